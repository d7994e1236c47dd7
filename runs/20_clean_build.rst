.. ----------------------------------------------------------------------------
.. 20_clean_build.rst: both levels signed off from one clean build
.. ----------------------------------------------------------------------------

===================================================
Run 20: both levels signed off from one clean build
===================================================

Run 19's top was signed off on four builds that restarted from saved stages.
Run 20 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 881ec89 into an empty build folder, with the flow at 4 threads (8 for
the tree, routing and ECO stages), the sign-off command at 12 and the stricter
antenna deck at 2. It gave SIGNOFF PASS at both levels, with the locked outline
goals, and runs/signoff.csv was written by it.

Commit 881ec89 carries three changes from reading run 19.

- Each signal pin of both levels' LEF abstracts carries the gate and diffusion
  area behind it, written by flow/lef_antenna.py from the routed DEF and the
  kit's cell figures, so that the top's antenna check and repair see what
  stands behind a partition pin.
- Every hold step lists the cells that it placed (flow/hold_record.tcl), and
  the hold-buffer target counts the listed cells that stand in the final
  database.
- The kit's antenna deck, in a stricter copy that counts only real diodes,
  runs on the top's merged GDS as an own check of make signoff.

The build took 1 h 31 min. The partition took 12 minutes to its views, the
top 31 minutes (routing 14, ECO 7, hold mending 2), and the sign-off runs 17
minutes each. The partition came out byte-identical (DEF and netlist) to a
development build of the same scripts made an hour earlier.

Sign-off
========

Both levels passed every check. The top repeats run 19's placement, tree and
routing, and differs from build d in the ECO, which now runs once on the
routed database instead of on build a's.

.. table:: Sign-off, run 19 and run 20

   =======================  ==================  ==================
   figure                   run 19              run 20
   =======================  ==================  ==================
   partition verdict        SIGNOFF PASS        SIGNOFF PASS
   partition setup, slow    +0.553 ns           +0.553 ns
   partition hold           +0.030 ns           +0.030 ns
   partition cell area      385,337 um2         385,337 um2
   top verdict              SIGNOFF PASS (d)    SIGNOFF PASS
   top setup, slow          +0.368 ns           +0.226 ns
   top hold                 +0.088 ns           +0.102 ns
   top clock slew, typ      65.3 ps             89.4 ps
   top IR drop, VDD         0.05%               0.05%
   top cell area            491,554 um2         491,644 um2
   top power, workload      97.1 mW             97.1 mW
   die area goals           not set             met at both levels
   =======================  ==================  ==================

Own checks
==========

Every own check passed except the stricter antenna deck, which did not run to
its end, so make signoff ended with an error from that check alone.

.. table:: Own checks of run 20

   ===========================  =============================================  ======
   check                        figure                                         result
   ===========================  =============================================  ======
   flat timing, func            setup +0.245 ns, hold +0.081 ns, 0 budgets     pass
   flat timing, shift           hold +0.081 ns, 0 budgets                      pass
   scan shift                   3 x 734 partition, 12 x 990 top                pass
   reset, four states           RTL and netlists, none unknown                 pass
   insertion                    3.609 ns                                       pass
   skew, whole domain           0.504 ns slow, 0.296 ns fast                   pass
   partition latency            within 0.038 ns of 1.306 ns                    pass
   utilization, partition       53.0%                                          pass
   channels                     20.16 um                                       pass
   hold buffers                 5.29% top, 1.77% partition                     pass
   lockstep                     0 faults                                       pass
   correction latency           552 cycles                                     pass
   stricter antenna deck        no report written; 0 items when run again      fail
   partition-edge antennas      0 of 304 nets over (run by hand, see below)    pass
   ===========================  =============================================  ======

The antenna deck ran for 16.5 minutes and then could not write its report::

   ERROR: RuntimeError: Unable to open file: .../clean_build/hop_estimator//build/checks/antenna/hop_estimator.lyrdb

The deck opens a relative report path from the GDS's folder, and klayout
still ended with 0. The judge then failed on the missing report, as it must.
scripts/antenna_strict.py now passes absolute paths and fails when klayout ends
without a report. Run again with the fixed script on run 20's GDS (16 minutes at 4 threads), the
deck judged its 31 rules and reported no item::

   antenna strict: 31 rules, 0 items
   ANTENNA STRICT PASS

The judgement was also tried on a copy of that report with one Ant.a item
added, and failed as it must (``31 rules, 1 items``, ``ANTENNA STRICT FAIL``).

Antennas at the partition edge
==============================

scripts/partition_antennas.tcl runs check_antennas on every top net that
enters or leaves a partition, reading the top's routed DEF with the partition's
abstract. It was run by hand on run 20 and is part of make checks from the
next commit. It was run three ways: as built, with the 337 diodes at the
partition edge disconnected, and with the abstract of a partition build
without the pin figures.

.. table:: check_antennas on the 304 partition nets of run 20

   ===============================  ==============  ================  ===========================
   abstract and diodes              over the limit  not judged        worst
   ===============================  ==============  ================  ===========================
   pin figures, diodes as built     0               3                 182.1 of 200 (broadcast_valid)
   pin figures, edge diodes off     31              3                 7,518 of 200 (readout_enable)
   no pin figures, diodes as built  0               64 (61 inputs)    -
   no pin figures, edge diodes off  16              64 (61 inputs)    -
   ===============================  ==============  ================  ===========================

Without the figures, the check could not judge 61 nets into partition inputs,
and saw only 16 of the 31 nets that the edge diodes protect. The three nets
that are never judged are readout_valid of correlator_1 to correlator_3, which
the top leaves open. In routing and in the ECO, the flow's own check named no
partition pin among the nets over their limit, and antenna repair added 113
diodes in routing and 9 in the ECO on those nets.

Hold-buffer figure
==================

The top's hold mending placed no buffer in run 20, so the figure is the same
under the old count and the new one. To show the difference, the mending was
run on a copy of run 20's ECO database with a margin of 0.12 ns instead of
0.05 ns, and placed 23 buffers (``hold_mend_0`` to ``hold_mend_22``).

.. table:: Top hold-buffer figure on that copy

   ======================================  ==========  =========================================
   count                                   figure      cells
   ======================================  ==========  =========================================
   cells named hold<N> (old count)         5.29%       1,585
   cells listed by the hold steps          5.32%       1,608 (tree 342, route 207, ECO 1,036,
                                                       mending 23)
   ======================================  ==========  =========================================

The target fails with "not measured" when a step's list is missing, which was
tried on the partition by moving its route list aside.

Hand-off reports
================

``make handoff`` on run 20's databases took 101 seconds. Its summary of the
flat timing and clock reports of both levels reads::

   flat func  slow setup   0.245  hold   0.266  boundary setup   3.463 hold   0.737  budgets missed 0  (propagated clocks, 6_final.spef, final)  PASS
   flat func  fast setup   2.787  hold   0.081  boundary setup   6.568 hold   0.254  budgets missed 0  (propagated clocks, 6_final.spef, final)  PASS
   flat shift slow setup  21.604  hold   0.266  boundary setup  44.763 hold   0.737  budgets missed 0  (propagated clocks, 6_final.spef, final)  PASS
   flat shift fast setup  23.437  hold   0.081  boundary setup  47.868 hold   0.254  budgets missed 0  (propagated clocks, 6_final.spef, final)  PASS
   clock slow  insertion 3.104 to 3.609 ns  skew 0.505 ns  (11890 sinks)  met
   partition latency  budget 1.306 ns, worst placement 0.038 ns off  met
   clock typ   insertion 1.970 to 2.353 ns  skew 0.383 ns  (11890 sinks)  met
   clock fast  insertion 1.353 to 1.649 ns  skew 0.296 ns  (11890 sinks)  met
   model vs flat setup  model worst 0.997 ns, flat worst 0.954 ns, largest difference 0.305 ns at correlator_0/scan_in[1]
   model vs flat hold   model worst 0.194 ns, flat worst 0.179 ns, largest difference 0.046 ns at correlator_1/readout_address[1]

The partition's Liberty model against flat timing, by path class, in ns (the
difference is the model's slack less the flat slack)::

   class            check  pins  compared  model only  flat only  neither  model worst  flat worst  diff min  diff max  l
   ---------------  -----  ----  --------  ----------  ---------  -------  -----------  ----------  --------  --------  -
   broadcast        setup   120       120           0          0        0        4.904       4.731     0.069     0.283
   readout_request  setup    44        44           0          0        0        4.488       4.385     0.068     0.301
   readout_data     setup   132       129           0          0        3        3.504       3.463     0.027     0.044
   scan             setup    24        24           0          0        0        0.997       0.954     0.036     0.305
   reset            setup     4         4           0          0        0        1.617       1.493     0.063     0.125
   all              setup   324       321           0          0        3        0.997       0.954     0.027     0.305
   broadcast        hold    120       120           0          0        0        0.428       0.403    -0.018     0.046
   readout_request  hold     44        44           0          0        0        0.496       0.512    -0.025     0.046
   readout_data     hold    132       129           0          0        3        0.252       0.254    -0.009    -0.003
   scan             hold     24        24           0          0        0        0.194       0.179    -0.021     0.023
   reset            hold      4         0           0          0        4            -           -         -         -
   all              hold    324       317           0          0        7        0.194       0.179    -0.025     0.046

The model claims up to 0.305 ns more setup slack than the flat design has, and
is within 0.046 ns at hold. The flat check of make checks is therefore the one
that signs off the boundary paths. The cause of the setup difference was not
traced.
