.. ----------------------------------------------------------------------------
.. 23_feed_points_scan_views.rst: IR feed probes and scan-free views
.. ----------------------------------------------------------------------------

=========================================================
Run 23: IR drop at the real feed, and views with scan_en
=========================================================

Two questions for release 1.1 were settled on run 22's layout before the top
was rebuilt: whether the grids meet their IR-drop shares when fed where the
chip and the top really feed them, and how the views should give scan_en an
arc.

IR drop at the real feed
========================

The sign-off command's ir check was run alone (``--only ir``) on run 22's
databases with feed points in place of whole block pins. The top was fed at
both ends of each of its 40 TopMetal2 straps, 0.2 um inside the 1.0 straps'
ends (x = 5.0 and 3,825.0 um). The partition was fed at the 170 VDD and 180
VSS points where the top's TopMetal2 straps via down onto its TopMetal1 pins,
read off the top's DEF by scripts/supply_sources.py.

.. table:: Static IR drop of run 22's grids by feed

   =============  ======================  ================  ===============  =======
   level          feed                    VDD drop          VSS drop         share
   =============  ======================  ================  ===============  =======
   hop_estimator  every strap, run 22     0.05%, 0.61 mV    0.05%            1.0%
   hop_estimator  strap ends              0.49%, 5.92 mV    0.48%, 5.80 mV   1.0%
   correlator     every strap, run 22     0.05%             0.04%            2.0%
   correlator     top's TopVia2 points    0.05%, 0.58 mV    0.04%, 0.51 mV   2.0%
   =============  ======================  ================  ===============  =======

The top's worst point moved to correlator_1's supply pin at (1,500.6, 833.6)
um, in the middle of the die and farthest from both strap ends. Both levels
stay well within their shares, so the grids are kept as they are and only the
feed changes.

Functional views with scan_en free
==================================

The first attempt left scan_en free in the functional views of both levels
(``unset_case_analysis`` in flow/abstract.tcl). The partition's views gained
setup and hold on scan_en (268 timing groups against 264), and the top was
rebuilt on them. The top's flow times the scan controls free, so its repair
now saw the partitions' scan_en arcs:

.. code-block:: text

   run 22, ECO start    slow  setup_wns -2.397  setup_tns -2067.736
   run 23, ECO start    slow  setup_wns -3.968  setup_tns -2891.329
   [WARNING RSZ-0062] Unable to repair all setup violations.   (-1.288 at reply_data[0]_reg/D)
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'correlator_3/readout_data[9]'.

The ECO stage stopped, and the run was abandoned. Timed as a data input at
8.70 ns, scan_en misses setup by 2.584 ns at the top's port (the top's netlist
with scan_en free, from the model accuracy sessions on run 22's build), since
it fans out to every scan flop of the block. scan_en is static in functional
operation and switches only in scan test, at 50 ns. The functional views
therefore keep scan_en and test_mode at 0, as 1.0's do, and each level gets a
test view beside them, written from the shift constraints with test_mode at 1
and scan_en free. The partition's functional views came out byte for byte
equal to run 22's, so the top's flow is unchanged by them.
