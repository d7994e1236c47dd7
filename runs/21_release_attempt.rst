.. ----------------------------------------------------------------------------
.. 21_release_attempt.rst: release build of release 1.0
.. ----------------------------------------------------------------------------

=====================
Run 21: release build
=====================

Run 21 was ``make release`` from a clean checkout of commit ac6a522 into an
empty build folder. The flow rebuilt both levels to GDS in 45 minutes, and the
DEF and netlists of both levels came out byte-identical to run 20's (the GDS
files differ only in their date stamps). The sign-off command then stopped on
both levels before any check::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

make release had passed ``--release --record``, which the command refuses: a
release run compares its figures with runs/signoff.csv, which run 20 recorded.
Commit 11e0d21 gives ``--release`` alone. ``make release`` was then run again
at that commit in the same build folder. make found every flow stage up to
date by content, since no flow input had changed, and ran the rest.

.. table:: Release run at commit 11e0d21

   ============================  ==============================================
   step                          result
   ============================  ==============================================
   correlator, --release         SIGNOFF PASS, record 18 of 18 figures within
   hop_estimator, --release      SIGNOFF PASS, record 18 of 18 figures within
   flat timing                   func setup +0.245 ns, hold +0.081 ns, 0 budgets
   scan shift, reset             pass at both levels
   targets                       9 of 9 met
   stricter antenna deck         31 rules, no item
   partition-edge antennas       0 of 304 nets over the limit
   make handoff                  views of both levels written in 76 s
   ============================  ==============================================

Commit 11e0d21 is release 1.0 (tag v1.0).
