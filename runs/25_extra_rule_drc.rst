.. ----------------------------------------------------------------------------
.. 25_extra_rule_drc.rst: the kit's extra DRC rules on the top's GDS
.. ----------------------------------------------------------------------------

==============================================
Run 25: the kit's extra DRC rules on the top
==============================================

The sign-off command leaves the kit's extra DRC rules out of a release of over
10,000 cells, and the top's configuration leaves them out of every run. Run
25 ran them once on the 1.1 top's GDS: ``signoff run -j 4
signoff/hop_estimator_extra_rules.toml --only drc``, a configuration variant
with ``extra_rules = true`` and ``patience = 2``, which doubles each deck's
time-out to 360 minutes at this size. It ran in the background from 19:00 to
21:55, beside runs 24 and 26, and every deck finished within its time-out. The GDS was run 24's, whose layout run 26 repeated
exactly (runs/26_release_1_1.rst).

.. table:: Decks of run 25

   =======  =========================================  ==========  ======  ==========
   deck     rules                                      time (min)  items   state
   =======  =========================================  ==========  ======  ==========
   extra0   181 rules (Seal, pSD, CntB, NW, Pad, ...)  125         0       finished
   extra1   LU.a (latch-up)                            36          0       finished
   extra2   LU.d (latch-up)                            38          0       finished
   extra3   LU.d1 (latch-up)                           38          0       finished
   extra4   LU.c, LU.c1 (latch-up)                     172         0       finished
   extra5   90 rules (metal slots and fill)            18          0       finished
   wells    main deck, wells                           11          0       finished
   front    main deck, front end                       21          0       finished
   back     main deck, back end                        18          4,096   finished
   =======  =========================================  ==========  ======  ==========

Every extra-rule deck found nothing, the longest (extra4) after 172 minutes.
The run's verdict was nevertheless a failed drc check:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 10528 s
           fail rule/metal1_pin_Offgrid: 4096 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid
           (All features are on a drawing grid of 5 nm)' at (3259.00, 1341.48) in hop_estimator, ...
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist (the kit's)

The back-end deck of the
main rules, which sign-off runs in every release and which found nothing in
run 26, wrote 4,096 markers here, all of the rule metal1_pin_Offgrid. Each of
them lies inside one of the eight RM_IHPSG13_1P_512x32_c2_bm_bist SRAMs in the
four partitions, as a check of every marker against the SRAMs' outlines in
the checked GDS showed.

The cause is the partition's view in this run. Sign-off holds a hardened
partition as a black box when it finds an earlier run in which DRC and LVS
passed on the same GDS. Run 25 started while run 24's sign-off was rewriting
build/signoff/correlator, so it found none and read each partition whole,
with the kit's SRAMs inside (a checked GDS of 128 MB against 93 MB in run 26).
The SRAMs' own Metal1 pin shapes then lie off the 5 nm grid, as the kit draws
them. They are the kit's cells, and the sign-off command takes a kit macro as
a black box in both levels' runs. No marker lies in the project's own cells or
wires.

So the extra rules were checked on more than a release reads, the partitions'
insides included, and found nothing. The off-grid pin shapes are a property of
the kit's SRAM layout, and a chip-level DRC that reads the kit's SRAMs whole
will show them in every placement (integration notes, section 10). A run of
the variant with the partitions as black boxes was not repeated, since it
takes about three hours.
