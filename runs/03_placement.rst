.. ----------------------------------------------------------------------------
.. 03_placement.rst: first placement of both levels
.. ----------------------------------------------------------------------------

====================================
Runs 03 and 04: placement at 8.70 ns
====================================

Both levels were placed at full size with scan flops, clock gates, 5% OCV and
the 0.26 ns uncertainty in, with ideal clocks (make -f flow.mk LEVEL=NAME place).

.. table:: Placed timing at the slow corner

   =============  ========  ========  ==============================  ==================
   level          WNS (ns)  TNS (ns)  hold before repair utilization
   =============  ========  ========  ==============================  ==================
   correlator     +0.423    0.000     -0.040 ns                       48.5% (780 x 1350)
   hop_estimator  +0.137    0.000     +0.077 ns                       3,750 x 1,500 um
   =============  ========  ========  ==============================  ==================

The partition's worst path runs from an accumulator SRAM's output to the
readout_data register, where the macro's clock-to-output is 6.72 ns with
derate. The top's worst path runs inside the frequency tracker, from the
spacing register to the low half of its product.

Placement runs with scan_en and test_mode free, so that repair buffers the
scan-enable net (fanout about 2,200). Slack is then reported in a separate
session with the functional case analysis.

The partition's utilization was 48.5% at the plan's 780 x 1350 um, below the
52% target. The outline was reduced to 780 x 1300 um, which gives about 50% at
placement and about 52% once the clock tree and hold repair are added.
