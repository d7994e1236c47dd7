.. ----------------------------------------------------------------------------
.. 02_top_divider.rst: divider and denominator paths at the top
.. ----------------------------------------------------------------------------

===========================================
Run 02: divider and denominators at the top
===========================================

The first timing of the synthesized top (OpenSTA at the slow corner, 5%
derates, 0.26 ns uncertainty, no wires) showed two paths that could not close
once placed.

* The restoring divider's iteration mapped 38 cells deep, about 8.2 ns before
  any wire. It was replaced by a non-restoring iteration, which gives the same
  quotient bits with one adder a step.
* The three-term 34-bit denominator sums (P + E + L and P + B- + B+) missed by
  about 0.5 ns. They are now formed in two registered steps.

Both cost one cycle of correction latency, which moved from the budgeted 548
to 550 cycles (limit 561). The bench's workload run prints
``FIGURE correction_latency_cycles 550``. After the change every
register-to-register path of the unplaced top met, with a worst slack of
+0.13 ns.
