.. ----------------------------------------------------------------------------
.. 16_top_rebuild_signoff.rst: rebuilt top, sign-off without DRC, own checks
.. ----------------------------------------------------------------------------

=====================================================
Run 16: rebuilt top, sign-off without DRC, own checks
=====================================================

The top was rebuilt by make on the partition of run 15, with the fixes that
run 14 called for: clock nets with a _net suffix, the leaf trees with buffers
every 100 um, and the ECO stage after routing. Sign-off then ran every check
but DRC (signoff run signoff/hop_estimator.toml -j 8 --only with all other
checks), and make -k checks ran the project's own scripts on the final
netlists and parasitics of both levels.

.. table:: Top by stage, flow reports, slow setup and fast hold

   ===================  ==========  ==========  ===========
   stage                setup WNS   setup TNS   hold WNS
   ===================  ==========  ==========  ===========
   tree, after repair   -0.420 ns   -0.83 ns    +0.074 ns
   global route         +0.065 ns   0.00 ns     +0.119 ns
   final, extracted     -0.845 ns   -9.68 ns    +0.088 ns
   ===================  ==========  ==========  ===========

The tree inserted 33 hold buffers (469 in run 13), and its registers spanned
1.84 to 3.51 ns at placement. The ECO found no setup miss: after its own
repair_design the resizer fell back to wire-load models for the nets it had
buffered (EST-0027), so the extracted misses of 0.85 ns were not seen.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  gatesim      (passed, with the assertion fix)
   PASS  lvs, routing, grid, power, mutants, coverage, bench, clocks, sdc
   FAIL  slack        setup/func/slow_1p08V_125C: -1.5491 ns, config_address[0]_reg/Q to
                      reply_data[13]_reg/D; 72 of 6457 endpoints miss
   FAIL  ir           drop/VDD: 1.5803 % (at most 1), 19 mV at place7966 (1269.67, 147.142)
   FAIL  antenna      net7907 on Metal3 at place7906/A (ratio 203.09, at most 200.00)
   FAIL  electrical   slew 18 pins, capacitance 9 pins, fanout 1 pin over
   FAIL  equiv, rtl   12 of 392 macro inputs differ: correlator_3/scan_in[0], ...
   FAIL  structure    out_status[7] constant
   FAIL  crossings    rst_n reaches correlator_0.rst_n, which is no flip-flop

The structure and crossings misses were configuration: out_status[7] is
reserved and zero, and each partition synchronizes rst_n behind its own pin.
Both are now listed with their reasons, and a run of those two checks alone
(--only structure,crossings) passed. The worst setup paths run from the
configuration registers in the west to registers in the east through x1
cells that drive long wires, which the flow's estimate at global route did
not see (+0.065 ns there). The lockup latches' partition scan_in pins are
compared with the netlist without them.

.. table:: Own checks, run 16

   ===========================  ================================  ======
   check                        figure                            result
   ===========================  ================================  ======
   scan shift, partition        3 chains, 990 cycles              pass
   scan shift, top              12 chains, 1,246 cycles           pass
   reset, four states           RTL and netlists, none unknown    pass
   flat timing, func slow       setup -1.003 ns, 3 budgets        fail
   flat timing, shift           1 budget by 0.064 ns              fail
   insertion                    3.136 ns                          pass
   skew, whole domain           1.109 ns slow, 0.481 ns fast      fail
   partition latency            within 0.035 ns of 1.273 ns       pass
   hold buffers                 1.43% and 1.94% of cell area      pass
   lockstep                     138 faults                        fail
   ===========================  ================================  ======

The flat timing script had failed on 816 drivers without parasitics, all the
tree builder's dummy loads and nine dead repair buffers, whose outputs drive
no load. It now counts only loaded nets, and it failed as it should when the
top's SPEF was given for the partitions (202,944 loaded nets without
parasitics). The top's figures from sign-off are a cell area of 429,273 um2, a
register clock latency of 2.78 ns mean at the slow corner, a port skew of
0.29 ns and 95.9 mW at the workload.
