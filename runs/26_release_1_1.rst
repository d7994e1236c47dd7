.. ----------------------------------------------------------------------------
.. 26_release_1_1.rst: release build of release 1.1
.. ----------------------------------------------------------------------------

=================================
Run 26: release build of 1.1
=================================

Run 26 is the release build of 1.1: ``make release`` from a fresh clone of
commit e4c82fa into an empty build folder, in one uninterrupted run with
version 1.6d of the sign-off command. It built both levels to GDS, ran the
command with ``--release`` on both levels, the own checks (chip-trial,
supply-sources and current-density among them) and ``make handoff``.

.. table:: Run 26, make release at commit e4c82fa

   ============================  ==============================================
   step                          result
   ============================  ==============================================
   flow, both levels to GDS      42 minutes (partition 11, then top 31)
   correlator, --release         SIGNOFF PASS, 29 checks, record 18 of 18
   hop_estimator, --release      SIGNOFF PASS, 30 checks, record 18 of 18
   partition figures             setup +0.553 ns, hold +0.030 ns,
                                 IR 0.05% (0.58 mV) at the top's via points
   top figures                   setup +0.2256 ns, hold +0.1016 ns,
                                 power 97.104 mW, die 5.8676 mm2,
                                 IR 0.50% (5.95 mV) at the strap ends
   flat timing                   func setup +0.245 ns, hold +0.081 ns,
                                 0 budgets missed (func and shift, both corners)
   scan shift                    partition 3 x 734, top 12 x 990: pass
   four-state reset              RTL and final netlist: pass
   targets                       9 of 9 met (insertion 3.609 ns, skew 0.503 ns,
                                 partition latency 0.038 ns off its budget,
                                 hold cells 1.77% and 5.29%)
   stricter antenna deck         31 rules, no item
   partition-edge antennas       0 of 304 nets over their cumulative ratio
   supply-sources                feed points of both levels equal the top's DEF
   current-density               pass, every layer and cut within its limit
   chip-trial                    160 joins legal, VDD and VSS pass,
                                 0 router violations, 0 opens
   make handoff                  157 s, 12 SDC files read by plain OpenSTA
                                 within 0.002 ps of sign-off
   whole run                     66 minutes, 19:54 to 21:00
   ============================  ==============================================

Every figure equals run 24's. The top's DEF and netlist are equal to run 24's
byte for byte, and its GDS differs only in the date fields of its structures,
so the extra-rule DRC of run 25, made on run 24's GDS, holds for the release
GDS. The lock check reported N/A in this run, since the clone stood outside
the project's usual place and the command found no lock to compare. CI
compares it on every landing.

The kit's extra DRC rules were left out of both release runs, as the command
leaves them out of a release of over 10,000 cells, and the partition's
non-release runs include them. The mutant survivors are those of run 19, each
answered in runs/19_top_single_crossings.rst.
