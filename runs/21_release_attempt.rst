.. ----------------------------------------------------------------------------
.. 21_release_attempt.rst: first release build, stopped at sign-off
.. ----------------------------------------------------------------------------

=================================================
Run 21: first release build, stopped at sign-off
=================================================

Run 21 was ``make release`` from a clean checkout of commit ac6a522 into an
empty build folder. The flow rebuilt both levels to GDS in 45 minutes, and the
DEF and netlists of both levels came out byte-identical to run 20's (the GDS
files differ only in their date stamps). The sign-off command then stopped on
both levels before any check::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

make release had passed ``--release --record``, which the command refuses: a
release run compares its figures with runs/signoff.csv, which run 20 recorded.
Commit 11e0d21 gives ``--release`` alone. The release sign-off was started
again in the same build folder, where make found every flow stage up to date
by content, but it did not finish within this session, so release 1.0 has not
been made. The own checks and make handoff of run 21 did not run either.
