.. ----------------------------------------------------------------------------
.. 18_top_rebuild.rst: top rebuilt on the run-17 partition
.. ----------------------------------------------------------------------------

===========================================
Run 18: top rebuilt on the run-17 partition
===========================================

The top was rebuilt by make on the partition of run 17, with the fixes that
run 16 called for.

- IR drop: the row just below the partitions' keep-out ring is cut back to
  the west and east regions. Its VDD rail had no strap in the corridor, since
  the TopMetal1 straps end at their last via below the ring, and the whole
  1.58% drop of run 16 lay on that one rail (1,377 nodes over 1.0%, all at
  y = 147 um).
- Equivalence: each chain now enters its partition straight from its
  scan_in port, as the RTL connects it, and the lockup latch and the top's
  segment follow the partition's scan_out pin. The partitions' scan_in pins
  then keep their synthesized drivers.
- Flat timing budgets: a buffer beside each partition output that the top
  reads, since the partitions' port buffers had driven the wire to the east
  cluster (readout budgets of correlator_0 and correlator_1 missed by up to
  0.35 ns).
- Setup: repair bounds wires to 400 um and the top's slow-corner estimate
  takes 1.4 times the capacitance (run 17).
- Skew: after routing, each leaf group of the clock is padded on the
  extracted arrivals towards the latest group (flow/clock_trim.tcl).
- Electrical: a clock buffer with more than eight loads gets a twin.

Trial builds of the top on the run-15 partition's views found five more
faults before this run, each fixed in the flow:

.. table:: Faults found in trial builds

   ==========================================  ========================================  ===========================================
   seen                                        cause                                     fix
   ==========================================  ========================================  ===========================================
   legalization not ended after 13 minutes     1,900 repeaters over the partitions       cells on no row moved onto the nearest one
   20 x1 buffers in a row on one path (4 ns)   setup repair's own buffering              the top's setup repair only sizes, swaps
                                                                                         and splits
   enable nets of 1 pF, 5.9 ns slew            copied clock gates fed across the die     those nets repaired after the copies
   GRT-0228 in setup repair at global route    undoing the removal of a repeater         no buffer removal in the top's setup repair
   RSZ-0074 in the ECO's repair                global routes rebuilt on the routed top   the top's ECO repairs on placement estimates
   ==========================================  ========================================  ===========================================

Setup repair at global route then ran without stopping, and the ECO stage
trimmed 258 pads into the clock and repaired hold with 0.15 ns to spare (793
buffers). A first pass of this run left three trim nets unrouted (their pads
came before incremental routing started), two nets named after the moved
scan_out ports, and the partition output buffers' supply pins unconnected,
since global_connect passes over dont_touch cells. Those three faults were
fixed in the ECO and final stages and the ECO was run again, which is the run
recorded here.

.. table:: Top by stage, flow reports at slow setup and the worse hold

   ===========================  ==========  ==========  ==========
   stage                        setup WNS   setup TNS   hold WNS
   ===========================  ==========  ==========  ==========
   tree, after repair           -1.849 ns   -63.1 ns    +0.075 ns
   global route                 -3.042 ns   -150.7 ns   +0.008 ns
   global route, after repair   -2.357 ns   -79.4 ns    +0.041 ns
   final, extracted and scaled  -1.965 ns   -66.7 ns    -0.094 ns
   ===========================  ==========  ==========  ==========

.. code-block:: text

   PASS  structure, crossings, equiv, rtl, antenna, electrical, grid, routing,
         parasitics, lvs, drc, ir, gatesim, bench, coverage, mutants, power
   OPEN  slack   setup/func/slow_1p08V_125C: -1.9646 ns,
                 u_config_registers.selected_bin[1]_reg/Q to centre_above[13]_reg/D
                 output_setup/func/slow_1p08V_125C: -0.50541 ns, config_address[5]_reg/Q to in_ready
                 hold/func/slow_1p08V_125C: -0.094321 ns, config_value[15]_reg/Q to _35090_/D
   FAIL  clocks  slew/func/typ_1p20V_25C: 239.29 ps (at most 150),
                 u_config_registers.gen_sets[1].centre[5]_reg/CLK; 32 of 3084 pins over

.. table:: Top sign-off, runs 16 and 18

   =======================  =================  ==================
   figure                   run 16             run 18
   =======================  =================  ==================
   setup slack, slow        -1.549 ns          -1.965 ns
   hold slack               +0.089 ns          -0.094 ns
   IR drop, VDD             1.58%              0.07%
   antenna                  1 net over         pass
   electrical               28 pins over       pass
   equivalence              12 pins differ     pass
   DRC                      not run            clean, without the extra rules
   cell area                429,273 um2        585,911 um2
   =======================  =================  ==================

The worst setup paths now cross the die twice: the peak bin goes west to the
centre-frequency registers and the selected centres come back east, and a
configuration read does the same. With wires bounded to 400 um and the
repeaters legalized into the corridor, one crossing takes about 20
repeaters and 2.9 ns, where about 1.2 ns would follow from the resizer's own
optimum of 1,174 um (RSZ-0065). The bound, and where those registers stand,
are the next changes. The trim brought the whole-domain skew from 1.109 to
0.904 ns, but the groups behind the configuration registers' copied gates
overshot by up to 0.6 ns, and those 32 registers also carry the clock slew
miss. The two hold misses lie between padded groups.

.. table:: Own checks, run 18

   ===========================  =============================================  ======
   check                        figure                                         result
   ===========================  =============================================  ======
   scan shift, partition        3 chains, 990 cycles                           pass
   scan shift, top              12 chains, 1,246 cycles                        pass   
   reset, four states           RTL and netlists, none unknown                 pass
   flat timing, func            setup -1.965 ns, hold -0.094 ns, 0 budgets     fail
   flat timing, shift           hold -0.094 ns, 0 budgets                      fail
   insertion                    4.003 ns                                       pass
   skew, whole domain           0.904 ns slow, 0.469 ns fast                   fail
   partition latency            within 0.038 ns of 1.304 ns                    pass
   hold buffers                 1.66% and 4.31% of cell area                   pass
   lockstep                     0 faults                                       pass
   ===========================  =============================================  ======

The top's DRC ran without the kit's extra rules, as a release runs it above
10,000 cells. On run 16's GDS, five of the seven extra-rule decks had found
nothing after 35 minutes, and the other two were stopped after 110 minutes
without a result.

The lockstep check had counted the partition edge diodes as loads that
capture nothing (138 faults in run 16). It now passes over antenna diodes,
and still fails when one of them is given as a buffer. Flat timing now
scales each extraction as sign-off does, which reproduced sign-off's run-16
setup slack to the picosecond, and carries the top's reset bound to the
partitions' synchronizers in the top constraint's own form. The scan-shift
check was brought to the new order of the chains (partition first).
