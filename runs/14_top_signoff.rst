.. ----------------------------------------------------------------------------
.. 14_top_signoff.rst: first sign-off run of the top
.. ----------------------------------------------------------------------------

=================================
Run 14: first sign-off of the top
=================================

The routed top of run 13 was judged by every check of the sign-off command
except DRC (signoff run signoff/hop_estimator.toml -j 10 --only with all other
checks), in func and shift at the slow, typical and fast corners. DRC was left
out because it reads the four partitions' full GDS, and the partition's DRC
alone took an hour (run 12). The run took 17 minutes.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  lvs          11 of 11 items passed
   PASS  grid         7 of 7 items passed
   ERROR rtl          yosys exited with 1: final.v:79218: ERROR: Cannot add cell `\clk_east_0'
                      because a signal with the same name was already created
   FAIL  parasitics   37 of 24297 loaded nets have no or partial parasitics: clk_pad_11, ...
   FAIL  slack        setup/func/slow_1p08V_125C: -0.73758 ns, config_address[5]_reg/Q to
                      u_config_registers.gen_sets[0].u_set_gate.u_cell_copy/GATE; 5 of 6457 endpoints miss
   FAIL  electrical   slew 2 pins, capacitance 11 pins, fanout 13 pins over
   FAIL  gatesim      synth/test=workload: fails from seed3: accumulator_pipeline.sv:261:
                      Assertion failed in ...u_correlator_1.u_accumulator.drain_after_drain
   FAIL  levels       correlator: report.json says FAIL, but changed since: rtl/accumulator_pipeline.sv
   SIGNOFF FAIL hop_estimator (not signed off): 18 passed; failed: gatesim, equiv, rtl,
                structure, crossings, power, ir, parasitics, slack, electrical, levels

Causes and fixes
================

Name clash. The clock plan named each buffer's output net after the buffer.
Verilog and the SPEF's name map then hold a net and an instance of one name,
which Yosys refuses and the SPEF reader does not resolve. Equivalence, RTL,
structure, crossings, power, IR and the final netlist's simulation could not
run, and the 37 clock nets were unannotated. The nets now carry a _net suffix.

Clock tree fanout. The trees behind the clock gates were built with buffers
every 400 um, a setting meant for a tree across the die, and their root
buffers drove 16 to 32 cluster buffers against the kit's fanout limit of 8.
The leaf trees are built with 100 um again.

Reset during the gate-level runs. The synthesized top runs with random
initial values (+verilator+rand+reset+2), and the partition's protocol
assertion drain_after_drain fired at 4 ns, while every partition was still in
reset. The three protocol assertions in the accumulator pipeline now hold only
out of reset. The assertions are not synthesized, so the netlist is the same.
The RTL bench, which starts from zeros, had not shown it.

Open after this run. Setup misses by 0.74 ns on the copied clock gates of the
configuration sets, whose enable comes from the west across the die through
an sg13g2_and2_1 and an sg13g2_nand4_1 of 1.4 and 1.7 ns. Two data pins break
slew (3.05 ns against 2.51) and eleven capacitance. Hold passes (+0.069 ns
fast), and the register clock arrives at 2.29 ns mean (slow).

.. table:: Top sign-off figures, run 14

   =============================  ================
   figure                         value
   =============================  ================
   die                            3,830 x 1,532 um
   cell area                      420,973 um2
   placed cells                   24,828
   setup WNS, func slow           -0.738 ns
   hold WNS, fast                 +0.069 ns
   register clock latency, slow   2.29 ns
   port skew                      0.33 ns
   wire length                    2.31 m
   =============================  ================
