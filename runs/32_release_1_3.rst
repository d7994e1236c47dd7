.. ----------------------------------------------------------------------------
.. 32_release_1_3.rst: release build of release 1.3
.. ----------------------------------------------------------------------------

=================================
Run 32: release build of 1.3
=================================

Run 32 is the release build of 1.3: ``make release`` from a fresh clone of
commit 9698fce into an empty build folder, in one uninterrupted run with an
empty HOME and version 1.6d of the sign-off command. It built both levels to
GDS, ran the command with ``--release`` on the partition and the top, ran the
own checks, signed off the partition's power with each copy named and ran
``make handoff``.

.. table:: Run 32, make release at commit 9698fce

   ============================  ==============================================
   step                          result
   ============================  ==============================================
   flow, both levels to GDS      38 minutes (partition 11, then top 27)
   correlator, --release         SIGNOFF PASS, 29 checks, record passed
   hop_estimator, --release      SIGNOFF PASS, 30 checks, goals (power at most
                                 87.4 mW) and record passed
   figures                       partition 18.761 mW, setup +0.574 ns, hold
                                 +0.032 ns; top 84.780 mW, setup +0.465 ns,
                                 hold +0.066 ns, IR 0.43% at the strap ends
   flat timing                   func setup +0.484 ns, hold +0.066 ns,
                                 0 budgets missed (func and shift, both corners)
   scan shift                    partition 3 x 734, top 11 chains of 991 and
                                 one of 986
   four-state reset              RTL and final netlist: pass
   targets                       9 of 9 met (insertion 3.712 ns, skew 0.571 ns,
                                 partition latency 0.043 ns off its budget of
                                 1.425 ns, hold cells 1.81% and 5.39%)
   stricter antenna deck         31 rules, no item
   partition-edge antennas       0 of 308 nets over their cumulative ratio
   clock fanout                  at most 8 loads on every clock net; diodes on
                                 no partition clock net and on 5 top clock nets
                                 of at most 6 loads
   supply-sources                feed points of both levels equal the DEF's
   current-density               pass, at most 26% of a limit
   chip-trial                    two copies, 160 supply joins, VDD and VSS
                                 pass, 0 router violations, 0 opens
   power-copies                  18.761, 18.406, 18.380 and 18.747 mW, 74.295
                                 mW together against 75.045 mW counted
   make handoff                  130 s, top views as late and early pairs with
                                 derated constraints, model against netlist
                                 -0.032 to +0.012 ns
   whole run                     58 minutes, 08:02 to 09:00
   ============================  ==============================================

The DEF and netlist of both levels are equal byte for byte to those of run
31's final candidate, built step by step in the development folder. The lock
check reported N/A, since the clone stood outside the project's usual place.
CI compares it on every landing.

Before and after
================

The table sets release 1.3 beside release 1.2. Where run 28 recorded no
figure, run 30's baseline stands in, which rebuilt the same partition and a
top with the same function.

.. table:: Release 1.2 against release 1.3

   =============================================  ==================  ==================
   figure                                         1.2 (run 28)        1.3 (run 32)
   =============================================  ==================  ==================
   top power as signed off                        97.146 mW           84.780 mW
   partition power, correlator_0                  21.717 mW           18.761 mW
   four copies with their own activity            86.108 mW (run 30)  74.295 mW
   top's own logic and SRAMs                      10.465 mW (run 30)  9.737 mW
   partition clock network                        11.585 mW (run 30)  8.561 mW
   top clock network                              6.410 mW (run 30)   5.688 mW
   clock-tree cells, partition and top            869, 1,636 (30)     655, 1,242
   clock gates, partition and top                 50, 71              59, 71
   hold cells, partition and top                  418, 1,585          421, 1,594
   repair buffers, partition and top              2,188, 5,334 (30)   2,065, 5,430
   routed trim pads at the top                    252                 332
   skew, whole domain, slow                       0.474 ns            0.571 ns
   partition register spread                      0.203 ns            0.230 ns
   partition latency spread of the four           0.038 ns            0.043 ns
   top setup and hold slack                       +0.122, +0.107 ns   +0.465, +0.066 ns
   flat timing, setup and hold                    +0.141, +0.081 ns   +0.484, +0.066 ns
   IR drop, top and partition                     0.50%, 0.05%        0.43%, 0.13%
   cell area, partition and top                   385,337, 492,615    381,117, 486,740
   =============================================  ==================  ==================

The whole-domain skew has 0.029 ns left to its limit, against 0.126 ns in
1.2, and the routed trim adds 80 more pads. Both follow from the longer reach
of the leaf trees. Nothing else came closer to a limit.
