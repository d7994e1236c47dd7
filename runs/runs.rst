.. ----------------------------------------------------------------------------
.. runs.rst: table of flow runs
.. ----------------------------------------------------------------------------

=========
Flow runs
=========

Each run that decided something is listed below, newest last, with the stage it
reached and its figures at the slow corner (5% derates, 0.26 ns setup
uncertainty). Clocks are ideal before the clock tree. Hold is before repair
where no tree is built. Overflow is that of global routing, and the DRC count
that of the detailed router. A dash marks a figure that the stage does not give.

.. table:: Runs

   ===  =============  =========  ========  ========  =========  ========  ===  ===================================
   run  level          stage      WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC  area
   ===  =============  =========  ========  ========  =========  ========  ===  ===================================
   01   both           synthesis  -         -         -          -         -    21,599 and 19,181 logic cells
   02   hop_estimator  synthesis  -         -         -          -         -    divider 38 cells deep, replaced
   03   correlator     placement  +0.423    0.000     -0.040     -         -    48.5% of 780 x 1,350 um
   04   hop_estimator  placement  +0.137    0.000     +0.077     -         -    3,750 x 1,500 um
   05   correlator     final      -0.943    -6.470    +0.026     0         0    52%, readout at the pins
   06   correlator     sign-off   -1.154    -         +0.013     0         0    DRC, LVS and IR passed
   07   correlator     tree       +0.724    0.000     +0.072     -         -    SRAM read registers FIRM
   08   correlator     final      +0.736    0.000     +0.035     0         0    53%, 540,106 um2
   09   hop_estimator  global rt  -2.988    -102.8    -1.503     17,505    -    5.625 mm2, no detailed route
   10   hop_estimator  placement  -1.921    -1848.3   -0.225     -         -    5.868 mm2, corridor blocked
   10   correlator     final      +0.725    0.000     -0.021     0         0    antenna rounds, SRAM hold miss
   11   correlator     final      +0.685    0.000     +0.046     0         0    SRAM address slew 0.62 ns
   12   correlator     sign-off   +0.392    -         -0.022     0         0    DRC, LVS passed, 52.9%
   13   hop_estimator  final      -0.176    -0.286    +0.070     0         0    420,973 um2 of cells
   14   hop_estimator  sign-off   -0.738    -         +0.069     0         -    no DRC, name clash
   15   correlator     sign-off   +0.440    -         +0.015     0         0    SIGNOFF PASS, 52.7%
   16   hop_estimator  sign-off   -1.549    -         +0.089     0         -    no DRC, 429,273 um2
   17   correlator     sign-off   +0.424    -         +0.028     0         0    SIGNOFF PASS, 384,787 um2
   18   hop_estimator  sign-off   -1.965    -         -0.094     0         0    DRC, LVS, IR passed, 585,911 um2
   19   correlator     sign-off   +0.553    -         +0.030     0         0    SIGNOFF PASS, 385,337 um2
   19a  hop_estimator  sign-off   +0.827    -         +0.038     0         0    clock slew 218 ps, skew 0.609 ns
   19b  hop_estimator  sign-off   +0.349    -         -0.042     0         0    two scan hold misses
   19c  hop_estimator  sign-off   +0.349    -         +0.035     0         0    SIGNOFF PASS, skew 0.701 ns
   19d  hop_estimator  sign-off   +0.368    -         +0.088     0         0    SIGNOFF PASS, skew 0.466 ns
   20   correlator     sign-off   +0.553    -         +0.030     0         0    clean build, SIGNOFF PASS
   20   hop_estimator  sign-off   +0.226    -         +0.102     0         0    clean build, SIGNOFF PASS
   21   both           sign-off   +0.226    -         +0.030     0         0    release 1.0, --release PASS
   22   both           sign-off   +0.226    -         +0.030     0         0    release from empty, one run, PASS
   23   both           sign-off   -         -         -          -         -    IR at the real feed, 0.49% top
   23   hop_estimator  eco        -3.968    -2891.3   +0.275     -         -    scan_en-free views, ECO stopped
   24   both           sign-off   +0.226    -         +0.030     0         0    straps to the edges, PASS, 0.50% IR
   25   hop_estimator  drc        -         -         -          -         -    extra rules: 0 items, 175 min
   26   both           sign-off   +0.226    -         +0.030     0         0    release 1.1, --release PASS
   27   hop_estimator  eco        +0.074    0.000     +0.107     -         0    ECO attempt 3, 7 fanout misses
   27   hop_estimator  eco        -0.049    -0.049    +0.107     -         0    ECO attempt 5, in_ready loaded
   27   hop_estimator  eco        +0.066    0.000     +0.107     -         0    ECO attempt 9, 49 cells added
   27   clipped top    sign-off   +0.122    -         +0.107     0         0    SIGNOFF PASS, 154 nets rerouted
   28   all three      sign-off   +0.122    -         +0.030     0         0    release 1.2, --release PASS
   29   hop_estimator  mutants    -         -         -          -         -    seed-2 draw 27 of 30, 17 of 20
   30   both           power      -         -         -          -         -    baseline 97.34 mW, levers by stage
   30   hop_estimator  tree       -1.638    -5.219    +0.064     -         -    group targets at CTS, 552 pads
   31   correlator     sign-off   +0.574    -         +0.032     0         0    SIGNOFF PASS, 18.761 mW
   31   hop_estimator  sign-off   +0.465    -         +0.066     0         0    SIGNOFF PASS, 84.78 mW
   32   both           sign-off   +0.465    -         +0.032     0         0    release 1.3, --release PASS
   33   both           sign-off   +0.465    -         +0.032     0         0    1.3 rebuilt on a new machine, PASS
   33   hop_estimator  drc        -         -         -          -         -    extra rules on 1.3: 0 items, 120 min
   33   both           drc        -         -         -          -         -    density rules: 8 minimums missed, no fill
   ===  =============  =========  ========  ========  =========  ========  ===  ===================================
