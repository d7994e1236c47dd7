.. ----------------------------------------------------------------------------
.. 31_power_candidates.rst: release 1.3 candidate builds
.. ----------------------------------------------------------------------------

=====================================
Run 31: candidate builds of 1.3
=====================================

Run 31 built both levels from RTL with the levers that run 30 accepted: the
clock gates on the power units' magnitude and segment-power registers and on
the accumulator's hop-power and stored-value registers, leaf trees of at most
seven sinks with a buf_16 tree and buf_8 cluster drivers at both levels, and
the split of clock buffers over eight loads. Each candidate ran the flow to
GDS, the sign-off command and the own checks, and each fault it showed went
into the next. The builds ran with 4 threads for placement and 8 for the tree,
routing and ECO, on the same machine as run 30.

Candidates
==========

The first candidate (commit de23eec) met every target of the targets script,
with the partition at 18.765 mW against 21.717 mW in the baseline. Its
partition's registers spread over 0.342 ns once routed, against 0.203 ns in
the baseline. The registers behind the new value gate of the accumulator,
which stand beside the SRAMs, came out 0.18 ns ahead of the rest, since the
tree builder balances a gate's tree against the free registers only coarsely.

.. code-block:: text

   GROUP u_accumulator.u_value_gate.u_cell       61   1.349   1.297   1.404
   GROUP g_bin[1].u_bin.u_power.u_magnitude_gate 26   1.436   1.433   1.438
   ...
   GROUP g_bin[1].u_bin.u_derotator.u_phase_gate 16   1.638   1.637   1.639

The second candidate (commit 0a12061) pads each clock gate whose group the
CTS estimate shows more than 0.6 pads ahead of the mean, two thirds of the gap
a round. CTS put one sg13g2_buf_4 ahead of three gates (the value gate at
1.488 ns against a mean of 1.655 ns). The routed spread fell to 0.230 ns and
the value gate's group moved to 1.469 ns, within the other groups. The
partition then passed the whole sign-off command, with its record written.

.. table:: Partition candidates, slow corner, routed and extracted

   ==========================  =========  ===========  ===========
   figure                      baseline   candidate 1  candidate 2
   ==========================  =========  ===========  ===========
   power, workload             21.717 mW  18.765 mW    18.761 mW
   register spread             0.203 ns   0.342 ns     0.230 ns
   latency budget              1.306 ns   1.410 ns     1.425 ns
   setup slack (flow)          +0.551 ns  +0.395 ns    +0.573 ns
   hold slack, fast (flow)     +0.081 ns  +0.090 ns    +0.075 ns
   hold cells                  418        436          421
   clock nets with a diode     0          0            0
   ==========================  =========  ===========  ===========

Unclocked clone of a clock gate
===============================

The hand-off's flat clock check and the sign-off command's constrained check
found five registers of the top's threshold shadow without a clock. The tree
builder had split the ten registers of the threshold gate over a clone of the
gate (clone_1_u_config_registers.u_threshold_gate.u_cell) and left the clone's
clock pin open. The baseline build of run 30 and both candidates carried it.
The first attempt at a fix looked for open clock pins after the clock plan's
repair_design and found none, since the clone only appears once the tree is
built. The clock plan now joins any clone of a clock gate to its original's
clock net right after the tree is built, and stops if a gate without a clock
is no clone or its original has none either.

.. code-block:: text

   Connected the clock pin of clone_1_u_config_registers.u_threshold_gate.u_cell
   to clknet_leaf_2_clk_tap_west

Top with the fix
================

The top built on the second candidate's partition, with the clone joined,
gave SIGNOFF FAIL on one check, the antenna rule, and 84.787 mW at the
workload. Every own check but the stricter antenna deck passed.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 38 s
           fail nets: 1 nets break an antenna rule: in_data[16] on Metal4 at
           hold17357/A (ratio 271.66, at most 200.00)
   antenna strict: 31 rules, 24 items
     Ant.b_Metal4: 6
     Ant.b_Metal5: 6
     Ant.b_TopMetal1: 6
     Ant.b_TopMetal2: 6

The ECO's antenna repair runs once after its route, and the route that
follows the new diodes left in_data[16] over the ratio. The stricter deck
flagged the gate of hold17357 on the same net and the gates behind A_DIN[5] of
both sample-buffer SRAMs, whose net check_antennas and sign-off had passed.
The hold-mending stage now repeats the diode repair after its route, up to
three rounds, and puts a diode beside each SRAM input that a logic cell
drives, outside the macro's halo.

.. table:: Top candidate with the clone joined, before the antenna fixes

   =====================================  ==========================
   figure                                 value
   =====================================  ==========================
   power, workload                        84.787 mW
   setup slack, slow (flow)               +0.483 ns
   hold slack, fast (flow)                +0.071 ns
   flat timing, func                      +0.478 ns setup, +0.071 ns hold
   insertion                              3.712 ns
   skew, whole domain                     0.571 ns slow, 0.308 ns fast
   partition latency                      within 0.043 ns of 1.425 ns
   hold cells                             1,594 (5.39%)
   routed trim                            332 pads, latest group 3.442 ns
   clock nets with a diode                5, at most 6 loads with diodes
   =====================================  ==========================

The whole-domain skew rose from 0.481 ns in the first candidate to 0.571 ns,
within the limit of 0.6 ns but with less room than run 28's 0.474 ns. The
release build (run 32) gives the figures of the final candidate.
