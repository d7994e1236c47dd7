.. ----------------------------------------------------------------------------
.. 19_top_single_crossings.rst: top signed off, each path across the die once
.. ----------------------------------------------------------------------------

==============================================
Run 19: top signed off, one crossing a path
==============================================

Run 18 left the top with four causes of its misses, each found in its reports
and layout.

- The peak bin's register (``u_config_registers.selected_bin``) and the three
  centre registers that it selects stood in the east cluster, while the
  selection from the 512 configuration bits stood west. Each such path crossed
  the die twice, through about 20 repeaters a crossing (-1.965 ns).
- The input link's hop framing sits beside the sample-buffer SRAMs' pins,
  900 um north of the link's pins, so in_ready's path ran north and back
  (-0.505 ns against its budget).
- Legalization moved a cell that stood on no row only straight up or down.
  A clock leaf buffer at the west region's east edge, where a 12 um buffer no
  longer fits before the rows end at the keep-out ring, went 930 um down to a
  corridor row (239 ps of clock slew at the typical corner).
- The clock trim counted 0.125 ns a pad. Legalization scattered the pads of
  the dense configuration groups, which then took up to 0.25 ns each, and
  those groups ended up to 0.66 ns late (skew 0.904 ns, and two hold misses
  between padded groups).

The fixes, in flow/load.tcl, flow/fences.tcl, flow/clock_trim.tcl,
flow/eco_hold.tcl and the top's settings, are these.

- Legalization takes the nearest point of any row that can hold the cell.
- The peak bin's register and its clock gate stand fixed at the west region's
  centre during global placement, and then move to the centre of what they
  drive there. The selection logic follows them west, so both crossings are
  register to register.
- The link's pins (in_valid, in_ready, in_data) are centred at 1,000 um on the
  west edge. clk and rst_n stay at 380 um, at the trunk's start.
- Repair bounds wires to 1,000 um instead of 400 um, near the resizer's own
  optimum of 1,174 um.
- The trim measures each group on placement estimates before and after its
  pads, and adds or removes a pad at a time until the change lies within
  0.6 pads of the one wanted. Clock loads more than 600 um from their driver
  first get a buffer of their own. Each sample-buffer SRAM leads the latest
  group by 0.20 ns instead of 0.30 ns.
- After the ECO, the top's result is extracted again. Each clock group more
  than 0.09 ns off the partitions' latest mean loses or gains up to two pads,
  and every endpoint within 0.05 ns of a hold miss (0.03 ns in build c) gets
  an sg13g2_buf_1 ahead of its pin, in rounds, where its setup slack allows.
  Only the changed nets are routed.

Three trials came before the build. Holding all 55 cells of the selection
(the centre registers too) in the west pulled the frequency tracker's
registers west and spread its multiplier along the corridor (-40 ns at
placement). Stacked on one point, the held cells stopped the placer's
buffering with RSZ-2008. Moved only after global placement, they found nothing
of theirs in the west (FLW-0071), since the selection logic had gone east with
them.

Partition
=========

The partition was rebuilt with the new legalization and signed off again. Its
results moved a little, as the table shows.

.. table:: Partition sign-off, runs 17 and 19

   =====================  ============  ============
   figure                 run 17        run 19
   =====================  ============  ============
   verdict                SIGNOFF PASS  SIGNOFF PASS
   setup slack, slow      +0.424 ns     +0.553 ns
   hold slack             +0.028 ns     +0.030 ns
   cell area              384,787 um2   385,337 um2
   IR drop, VDD           0.05%         0.05%
   latency budget         1.304 ns      1.306 ns
   mutants, control       75%           80%
   =====================  ============  ============

Top
===

The top was built four times on the run-19 partition. Build a was the flow of
commit 0159809, build b added the far-sink buffers and the 0.20 ns SRAM lead,
build c the hold mending after the ECO, and build d the correction of the
clock groups on that same extraction. Builds b to d repeat a's placement, tree
and routing exactly. The table gives each build's sign-off verdict and the
figures that decided it.

.. table:: Top builds of run 19

   =====  ==========  ==========  ==========  ========  ====================================
   build  setup       hold        clock slew  skew      sign-off
   =====  ==========  ==========  ==========  ========  ====================================
   a      +0.827 ns   +0.038 ns   217.8 ps    0.609 ns  clocks fail, 29 checks pass
   b      +0.349 ns   -0.042 ns   65.3 ps     -         slack fails, 29 checks pass
   c      +0.349 ns   +0.035 ns   65.3 ps     0.701 ns  SIGNOFF PASS, skew target missed
   d      +0.368 ns   +0.088 ns   65.3 ps     0.466 ns  SIGNOFF PASS
   =====  ==========  ==========  ==========  ========  ====================================

In build a, three threshold shadow registers stood on a corridor row at
x = 1,212 um and shared a leaf net with two in the west region, over
1,140 um of wire. In build b, the worst setup path became in_ready
(+0.349 ns against its budget), and two scan paths from
``gen_shadow_centre[2]`` to ``gen_shadow_centre[3]`` came out of the ECO's
estimate-based hold repair 0.042 ns short once extracted. Build c's hold
mending found three endpoints within 0.03 ns and placed five buffers in two
rounds::

   u_config_registers.gen_shadow_centre[3].centre[2]_reg/SCD     0   -0.042    7.994
   u_config_registers.gen_shadow_centre[3].centre[5]_reg/SCD     0   -0.011    7.961
   _35053_/SCD                                                   0    0.023    7.868
   5 buffers, 0 endpoints still short of hold

Build c was signed off, but its clock spread over 0.701 ns: the configuration
groups whose pads legalization had scattered came out up to 0.44 ns later than
the estimates showed (``gen_shadow_centre[3]`` at 3.72 ns against 3.28 ns),
and the far-sink buffer on the threshold gate's input left its registers at
3.02 ns. Build d corrects each group on the extraction of the ECO's result
before the hold mending. Sixteen groups moved by a pad or two, and no endpoint
was then within 0.05 ns of a hold miss.

.. table:: Top by stage, flow reports at slow setup and the worse hold

   ===========================  ==========  ==========  ==========
   stage                        setup WNS   setup TNS   hold WNS
   ===========================  ==========  ==========  ==========
   placement, ideal clocks      -1.970 ns   -61.2 ns    -0.364 ns
   tree, after repair           -0.807 ns   -3.2 ns     +0.077 ns
   global route                 -0.632 ns   -6.8 ns     +0.058 ns
   global route, after repair   -0.195 ns   -0.2 ns     +0.130 ns
   final, build d               +0.319 ns   0.0 ns      +0.088 ns
   ===========================  ==========  ==========  ==========

Routing took 27 to 32 minutes (80 in run 18), with 95,000 um2 fewer repeaters
in the corridor, and global routing had no overflow.

.. table:: Top sign-off, runs 18 and 19

   =======================  =================  ==================
   figure                   run 18             run 19, build d
   =======================  =================  ==================
   verdict                  SIGNOFF OPEN       SIGNOFF PASS
   setup slack, slow        -1.965 ns          +0.368 ns
   hold slack               -0.094 ns          +0.088 ns
   clock slew, typ          239 ps             65.3 ps
   IR drop, VDD             0.07%              0.05%
   cell area                585,911 um2        491,554 um2
   power, workload          97.5 mW            97.1 mW
   =======================  =================  ==================

.. table:: Own checks on build d

   ===========================  =============================================  ======
   check                        figure                                         result
   ===========================  =============================================  ======
   scan shift, partition        3 chains, 990 cycles                           pass
   scan shift, top              12 chains, 1,246 cycles                        pass
   reset, four states           RTL and netlists, none unknown                 pass
   flat timing, func            setup +0.388 ns, hold +0.081 ns, 0 budgets     pass
   flat timing, shift           hold +0.081 ns, 0 budgets                      pass
   insertion                    3.593 ns                                       pass
   skew, whole domain           0.466 ns slow, 0.277 ns fast                   pass
   partition latency            within 0.038 ns of 1.306 ns                    pass
   utilization, partition       53.0%                                          pass
   channels                     20.16 um                                       pass
   hold buffers                 5.27% top, 1.77% partition                     pass
   lockstep                     0 faults                                       pass
   correction latency           552 cycles                                     pass
   ===========================  =============================================  ======

Mutant survivors
================

The bench gained two tests for survivors of runs 17 and 18. reset_mid_hop
now ends with a reset pulse of 1 ns in test mode, between two clock edges, at
the cycle in which the pass sequencer's launch stage holds the last pass start
of a replayed hop, and then checks that no sample word waits more than
4,600 cycles for in_ready. config_straddle has a fifth dwell whose power shift
alone decides that nothing is detected. The other nine survivors were traced
through the RTL, and no test can reach them, for the reasons below.

.. table:: Survivors and their answer

   ==========  =========================================  =================================================================
   mutant      change                                     answer
   ==========  =========================================  =================================================================
   top 29      control_pipe never reset                   caught by reset_mid_hop (a sample word waits over 4,600 cycles)
   top 23      readout_valid never reset                  reloaded from a register in reset at the first edge, and the one
                                                          stray capture it allows is cleared by the next search's start
   top 104     readout_enable_q never reset               as top 23, through one extra read of address 0
   top 92      readout_bank_q never reset                 used only with readout_enable_q, which is in reset
   part 93     power-shift decode stuck at 0              caught by config_straddle (correction 4 differs)
   part 8      apply taken from every pass start          shadow equals active at every pass start after a write phase
   part 90     shift write without the write strobe       the active shift is loaded only by apply, after a rewrite
   part 30     next_base never reset                      loaded at every pass start before the drain reads it
   part 95     drain reads in first-hop slots             extra reads only, which first-hop writes ignore
   part 97     bank 1 read enable stuck at 1              shows only in a readout of the accumulating bank, which the
                                                          top never issues and the interface leaves unspecified
   part 104    start_aligned never reset                  its only effect is cleared at every valid pass start
   ==========  =========================================  =================================================================

Mutants now stand at 96.7% of all and 90% of control at the top, and 93.3%
and 80% in the partition.

Not checked
===========

The top's DRC ran without the kit's extra rules, as a release runs it above
10,000 cells. Sign-off reads no antenna values in the partition's abstract,
so the kit's antenna deck was also run by hand on build d's GDS, with the
partitions merged and no protection diode counted (34 minutes). It reported no
item. That run is not part of make.
