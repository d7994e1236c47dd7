.. ----------------------------------------------------------------------------
.. 22_release_rebuild.rst: release build of release 1.0, repeated in one run
.. ----------------------------------------------------------------------------

=================================================
Run 22: release build from empty, in one run
=================================================

Run 21 signed off release 1.0 in release mode, but its sign-off reused flow
stages that an earlier attempt had built in the same folder. Run 22 repeats
the release build with nothing reused: ``make release`` from a fresh clone of
commit e74babf into an empty build folder, in one uninterrupted run. Commit
e74babf differs from the release commit 11e0d21 only in runs/ and the README.
The sign-off command was version 1.6d.

.. table:: Run 22, make release at commit e74babf

   ============================  ==============================================
   step                          result
   ============================  ==============================================
   flow, both levels to GDS      40 minutes (partition 11, then top)
   correlator, --release         SIGNOFF PASS, 29 checks, record 18 of 18
   hop_estimator, --release      SIGNOFF PASS, 30 checks, record 18 of 18
   partition figures             setup +0.553 ns, hold +0.030 ns
   top figures                   setup +0.2256 ns, hold +0.1016 ns,
                                 power 97.104 mW, die 5.8676 mm2
   flat timing                   func setup +0.245 ns, hold +0.081 ns,
                                 0 budgets missed (func and shift, both corners)
   scan shift                    partition 3 x 734, top 12 x 990: pass
   four-state reset              RTL and final netlist: pass
   targets                       9 of 9 met (insertion 3.609 ns, skew 0.504 ns,
                                 partition latency 0.038 ns off its budget,
                                 hold cells 1.77% and 5.29%)
   stricter antenna deck         31 rules, no item
   partition-edge antennas       0 of 304 nets over their cumulative ratio
   make handoff                  views of both levels written in 83 s
   whole run                     71 minutes, 15:10 to 16:21
   ============================  ==============================================

Every figure equals run 20's and run 21's. The lock check reported N/A in
this run, since the clone stood outside the project's usual place and the
command found no lock to compare; CI compares it on every landing.

Timing views, one corner a session
==================================

With several corners loaded in one session, a timing model's fast view takes
the slow corner's clock-to-output and hides hold misses at the top. The flow
writes each view in a session of its own, with only that corner's libraries
loaded (flow/load.tcl, CORNER). The first entry of each clock-to-output table
in run 22's views shows the corners apart:

.. table:: Clock-to-output of the timing views, run 22 (first table entry)

   =============  ======  =================  =================
   view           arcs    smallest (ns)      largest (ns)
   =============  ======  =================  =================
   correlator     slow    1.755              2.593
   correlator     typ     1.123              1.632
   correlator     fast    0.766              1.095
   hop_estimator  slow    3.925              7.746
   hop_estimator  typ     2.485              4.772
   hop_estimator  fast    1.687              3.120
   =============  ======  =================  =================

The partition's fast view is 0.44 times its slow one, close to the cells'
ratio of 2.27 that the sign-off command reports between the corners, so the
top's hold, timed on the fast view, does not rest on slow delays. Flat timing
across both levels (hold +0.081 ns at the fast corner) agrees with the
model within 0.046 ns at hold.

Mutant survivors
================

The survivors are those of run 19 (partition 8, 30, 90, 95, 97 and 104; top
23, 92 and 104), each answered in runs/19_top_single_crossings.rst.
