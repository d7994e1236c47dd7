.. ----------------------------------------------------------------------------
.. 33_rebuild_extra_rules.rst: 1.3 rebuilt on a new machine, extra DRC rules
.. ----------------------------------------------------------------------------

=====================================================================
Run 33: release 1.3 rebuilt, and the kit's extra DRC rules on its top
=====================================================================

Run 33 rebuilt release 1.3 on a new machine of the same kind, into an empty
build folder, from commit 05a4c80. That commit differs from the release
commit 9698fce only in documents and run records, so it builds the same
design. It then ran the kit's extra DRC rules on the rebuilt top's GDS, which
the release's sign-off leaves out above 10,000 cells (run 25 had run them on
the 1.1 top only).

Steps, at the pinned thread counts (flow 4, routing 8):

- ``make views``: both levels to GDS and their views, 14:57 to 15:59, beside
  a CI run for the first six minutes.
- ``signoff run -j 12 signoff/correlator.toml``: the partition's sign-off,
  which the top's DRC needs to take the partitions as black boxes.
- ``signoff run -j 4 signoff/hop_estimator_extra_rules.toml --only drc
  --out build/signoff/extra_rules``, from 16:38: the configuration variant with
  ``extra_rules = true`` and ``patience = 2``.
- ``signoff run -j 8 signoff/hop_estimator.toml`` beside it, and then
  ``make -k checks``.
- ``signoff run --only drc`` with signoff/correlator_density.toml and
  signoff/hop_estimator_density.toml, each with its own ``--out``, from 18:51.

Rebuild
=======

.. code-block:: text

   SIGNOFF PASS correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults
     power_mw=18.761 setup_slack_ns=0.57358 hold_slack_ns=0.032119 record: 18 of 18 items passed
   SIGNOFF PASS hop_estimator: 31 passed; not applicable: frozen, rebuilt, faults
     power_mw=84.78 setup_slack_ns=0.46511 hold_slack_ns=0.066306

Both levels signed off with the figures of run 32, and the partition's record
check compared them with runs/signoff.csv. Every own check passed with run
32's figures: scan shift (12 chains at the top), four-state reset at both
levels, targets 9 of 9 (insertion 3.712 ns, skew 0.571 ns, partition latency
0.043 ns, hold cells 1.81% and 5.39%), the stricter antenna deck, the
partition-edge antennas (0 of 308 nets), supply sources, current density and
the chip trial (0 opens).

Extra DRC rules on the 1.3 top
==============================

The partitions and the kit's SRAMs were read as black boxes (a checked GDS of
93 MB, as in a release run), since the partition's sign-off had passed DRC
and LVS on the same GDS before the run started. The column 'ends' gives
the minutes from the run's start at 16:42 to the date of each deck's report
file; with four cores the decks did not all start at once.

.. table:: Decks of run 33

   =======  =========================================  ==========  ======  ==========
   deck     rules                                      ends (min)  items   state
   =======  =========================================  ==========  ======  ==========
   extra0   181 rules (Seal, pSD, CntB, NW, Pad, ...)  43          0       finished
   extra1   LU.a (latch-up)                            5           0       finished
   extra2   LU.d (latch-up)                            4           0       finished
   extra3   LU.d1 (latch-up)                           9           0       finished
   extra4   LU.c, LU.c1 (latch-up)                     116         0       finished
   extra5   90 rules (metal slots and fill)            7           0       finished
   wells    main deck, wells                           10          0       finished
   front    main deck, front end                       11          0       finished
   back     main deck, back end                        13          0       finished
   =======  =========================================  ==========  ======  ==========

Every deck finished within its doubled time-out and found nothing. The drc
check passed (3 of 3 items, 7,191 s, 862 rules run, against 590 without the
extra rules):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7191 s
           note: black boxes, not checked inside: correlator (passed in build/signoff/correlator/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist (the kit's)
           note: density was not checked

With the partitions as black boxes the run took 120 minutes, against 175 in
run 25, which read the partitions whole, and no off-grid pin shape of the
kit's SRAMs was read. Inside the partition, the extra rules are part of its
own sign-off in every run (run 33 above included).

Density rules on both levels
============================

Both levels' DRC notes "density was not checked": their configurations leave
out the kit's density rules, and neither level carries metal or Activ fill.
Run 33 ran the rules once on each rebuilt GDS, with the configuration variants
signoff/correlator_density.toml and signoff/hop_estimator_density.toml
(``--only drc``). The partition's run failed on eight rules:

.. code-block:: text

   FAIL  drc          3 of 11 items passed, 792 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (390.00, 675.00) in correlator
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (390.00, 675.00) in correlator
           fail rule/M2.j: ...  M3.j, M4.j, M5.j, TM1.c, TM2.c: the same, at the same place

The density deck's own report gives each layer's density over the level's
whole area (the partition's 1,053,000 um2 and the top's 5,867,560 um2):

.. table:: Global densities without fill, run 33

   ==========  ===========  =========  ===========
   layer       partition    top        limits
   ==========  ===========  =========  ===========
   Activ       30.52%       28.99%     35% to 55%
   GatPoly     19.04%       18.45%     at least 15%
   Metal1      25.79%       24.13%     35% to 60%
   Metal2      13.28%       11.80%     35% to 60%
   Metal3      13.58%       13.40%     35% to 60%
   Metal4      14.28%       12.96%     35% to 60%
   Metal5      4.73%        5.85%      35% to 60%
   TopMetal1   12.68%       13.27%     25% to 70%
   TopMetal2   0.00%        13.36%     25% to 70%
   ==========  ===========  =========  ===========

Every layer but GatPoly lies under its minimum, and none over its maximum. The
minimums are global rules, which the fill that a chip places over its whole
area must meet; this block draws no fill, so it does not meet them alone. The
item stays open, in the integration notes (section 10) and the README.

The top's run (1,137 s, without the extra rules) failed on the same eight
global minimums and, in addition, on the coverage of 800 x 800 um windows
(at least 25%): Metal1 in 9 windows and Metal2 to Metal5 in 27 each.

.. code-block:: text

   fail rule/M1Fil.h: 9 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
   fail rule/M2Fil.h: 27 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
   SIGNOFF FAIL hop_estimator_density (not signed off): 0 passed; failed: drc

A first run of the top's variant also ran the extra rules, since the variant
left them at their default; it was stopped after its density deck had
written the figures above, and the variant now sets ``extra_rules = false``.
