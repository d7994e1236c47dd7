.. ----------------------------------------------------------------------------
.. 10_top_regions.rst: west and east regions of the top, outline widened
.. ----------------------------------------------------------------------------

==================================================
Run 10: top placement in its west and east regions
==================================================

Run 09 let the placer spread the search and discriminators along the corridor,
and global routing then overflowed 17,505 times, mostly on Metal3 beside the
partitions. The corridor is meant for buses, their repeaters and the clock
trunk, so the top's logic was kept to its west and east regions in three ways.

.. table:: Placement trials

   =====================================  ==========================================  =======
   trial                                  outcome                                     kept
   =====================================  ==========================================  =======
   both clusters fenced, 3,750 um die     east fence needed a density of 0.84,        no
                                          legalization failed on 541 cells
   both clusters fenced, 3,830 um die     placer diverged (overflow 0.195),           no
                                          legalization failed on 41 cells
   east cluster fenced, corridor blocked  placer's repair stopped (RSZ-2008)          no
   corridor blocked for global placement  placed and legalized, corridor holds only   yes
                                          repeaters
   =====================================  ==========================================  =======

Fences were drawn from the registers' module names (flow synthesis is flat)
and a breadth-first walk over nets of at most 40 pins. The placer's lines for
the first trial were these.

.. code-block:: text

   [INFO GPL-1016] Region 'fence_east' placement finished at iteration 332
   [INFO GPL-1002] Placed Cell Area            272045.3448
   [INFO GPL-1003] Available Free Area         324780.6400
   [INFO GPL-1004] Minimum Feasible Density        0.8400 (cell_area / free_area)
   [ERROR DPL-0036] Detailed placement failed.

The east region was therefore widened from 250 to 330 um, which makes the die
3,830 x 1,532 um (5.868 mm2) at 2.5:1, and the corridor takes the 32 um of
height that this adds (partitions at y = 160 um). The final method blocks the
whole span between the regions during global placement only
(flow/fences.tcl), so repair buffers may still stand in the corridor.

.. table:: Top after placement and global route

   ============================  ================  ================
   figure                        run 09            runs 10 and 13
   ============================  ================  ================
   die                           3,750 x 1,500 um  3,830 x 1,532 um
   global route overflow         17,505            0
   Metal3 usage                  52.1%             43.5%
   setup WNS at global route     -2.988 ns         -0.009 ns
   ============================  ================  ================

The placement of run 10 was routed in run 13, after the clock structure of
run 13, and its setup figure is after one round of repair at global route.
The specification's section 6 carries the new outline.
