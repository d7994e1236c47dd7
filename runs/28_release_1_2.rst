.. ----------------------------------------------------------------------------
.. 28_release_1_2.rst: release build of release 1.2
.. ----------------------------------------------------------------------------

=================================
Run 28: release build of 1.2
=================================

Run 28 is the release build of 1.2: ``make release`` from a fresh clone of
commit c994273 into an empty build folder, in one uninterrupted run with
version 1.6d of the sign-off command. It built both levels of release 1.1 to
GDS, made the ECO, ran the command with ``--release`` on the partition, the
top of release 1.1 and the ECO'd top, ran the own checks on the ECO'd top and
``make handoff``.

.. table:: Run 28, make release at commit c994273

   ============================  ==============================================
   step                          result
   ============================  ==============================================
   flow, both levels to GDS      40 minutes (partition 12, then top 28)
   ECO, patched synthesis to     5.5 minutes (eco_clipped 211 s, final 31 s,
   views                         GDS 8 s, views 77 s)
   correlator, --release         SIGNOFF PASS, 29 checks, record passed
   hop_estimator, --release      SIGNOFF PASS, 30 checks, record passed
   hop_estimator_clipped,        SIGNOFF PASS, 31 checks, frozen, goals and
   --release                     record passed
   ECO figures                   49 cells added, 1 removed, 0 moved, 0 resized,
                                 154 nets routed again
   ECO'd top figures             setup +0.1218 ns, hold +0.1068 ns,
                                 power 97.146 mW, IR 0.50% at the strap ends
   flat timing                   func setup +0.141 ns, hold +0.081 ns,
                                 0 budgets missed (func and shift, both corners)
   scan shift                    partition 3 x 734, top 12 chains of 990 to 994
   four-state reset              patched RTL and final netlist: pass
   targets                       9 of 9 met (insertion 3.609 ns, skew 0.474 ns,
                                 partition latency 0.038 ns off its budget,
                                 hold cells 1.77% and 5.28%)
   stricter antenna deck         31 rules, no item
   partition-edge antennas       0 of 304 nets over their cumulative ratio
   supply-sources                feed points of both levels equal the DEF's
   current-density               pass, at most 32% of a limit
   chip-trial                    ECO'd abstract: 160 joins legal, VDD and VSS
                                 pass, 0 router violations, 0 opens
   make handoff                  118 s, out_status[7] buffered and timed from
                                 clk like out_status[6] in every view
   whole run                     73 minutes, 00:32 to 01:45
   ============================  ==============================================

Every figure equals run 27's, and the ECO'd top's DEF, netlist and views are
equal to run 27's byte for byte. The top of release 1.1 came out equal to run
26's, with the same figures. The partition's hand-off views (LEF, Liberty,
netlist and SDC files) are equal to those of release 1.1 byte for byte. Its
GDS differs from run 26's in 1,648 bytes of date fields and its SPEF files
in the date line. The lock check reported N/A, since the clone stood outside
the project's usual place. CI compares it on every landing.
