.. ----------------------------------------------------------------------------
.. 30_power_levers.rst: power baseline and lever study of 1.3
.. ----------------------------------------------------------------------------

=============================================
Run 30: power baseline and levers of 1.3
=============================================

Run 30 measured the merged head with no power lever (commit 015acd5, the
function of 1.2 in the base files) and judged each lever of the plan against
it at its stage. Every figure comes from ``make power-report``, which writes
the stage's netlist, runs the locked workload on it and computes power at the
typical corner with that activity, so that new gates and nets carry their own
activity. The clock is ideal at placement and propagated from CTS on, and
parasitics are estimated before routing. The tool's reports are in
runs/power/ with the run's prefix. On the routed databases it gave 21.718 mW
for the partition against 21.717 mW from the sign-off command, and 10.465 mW
for the top's own logic against 10.472 mW.

Baseline
========

The baseline was built on the machine of runs 31 and 32, with the flow's
thread counts. Its partition is the partition of release 1.1. The table gives
its power by group at each stage, in mW.

.. table:: Baseline power by group (mW)

   ============================  ======  ======  ======  ======  ======  ======
   group                         partition               top, own logic
   ----------------------------  ----------------------  ----------------------
   stage                         place   CTS     final   place   CTS     final
   ============================  ======  ======  ======  ======  ======  ======
   clock buffers and inverters   0       7.161   7.107   0       4.695   5.053
   clock gates                   0.361   0.131   0.131   0.144   0.132   0.128
   register clock pins           4.389   4.346   4.347   1.241   1.229   1.229
   registers, non-clock          2.832   2.832   2.781   0.416   0.421   0.434
   combinational                 6.355   6.414   6.316   0.997   1.076   1.283
   SRAM macros                   1.029   1.030   1.030   2.332   2.332   2.330
   leakage                       0.005   0.006   0.006   0.005   0.008   0.009
   total                         14.971  21.918  21.718  5.134   9.892   10.465
   ============================  ======  ======  ======  ======  ======  ======

The sign-off command counts four copies of correlator_0, so the top reads
10.472 + 4 x 21.717 = 97.34 mW. The clock network (buffers, gates and
register clock pins) takes 53% of the partition and 61% of the top's own
logic. The partition's clock tree of 869 cells draws 7.1 mW for 2,202
registers, and 544 registers without a gate draw 3.5 mW, of which
the power units' magnitude and segment-power registers and the accumulator's
hop-power and stored-value registers change only when a lane captures or the
drain runs. The largest units after the tree are the derotators (4.50 mW)
and the delay lanes (4.40 mW), whose gates are open 97.3% of the time.

.. table:: Baseline clock gates at the final stage, grouped

   =========  ===============================================  ======  =========  ============
   level      gates                                            duty    registers  registers mW
   =========  ===============================================  ======  =========  ============
   partition  4 lane gates                                     97.3%   448        2.78
   partition  4 derotator phase gates                          97.3%   64         0.41
   partition  16 running-sum gates                             2.2%    464        0.16
   partition  4 configuration shadow gates                     0.0%    64         0.15
   partition  16 result gates                                  0.7%    464        0.11
   partition  accumulator capture and readout gates            5.7%    32 each    0.03
   partition  no gate                                          -       544        3.47
   top        pass sequencer and sample buffer sample gates    97.3%   16 each    0.30
   top        peak search capture and previous gates           5.7%    128 each   0.12
   top        sample buffer chip gates                         1.4%    256        0.04
   top        every other gate (mostly configuration)          <6.4%   -          <0.04
   top        no gate                                          -       222        1.10
   =========  ===============================================  ======  =========  ============

Every gate with its duty and registers is listed in
runs/power/30_baseline_correlator_clock_gates.csv and
30_baseline_hop_estimator_clock_gates.csv.

With each partition copy run with the activity of its own place, the four
copies give 21.718, 21.356, 21.334 and 21.700 mW, 86.108 mW together against
86.870 mW for four times correlator_0. Copies 0 and 3 draw the most.

Levers
======

Each lever was built on its own from the baseline and judged at its stage.
The clock gates were synthesized and placed, and the tree settings were run
from the baseline's placement of each level. The table gives the level's
total at the stage, in mW.

.. table:: Levers at their stage

   ==========================================  =====  =========  ========  =======  ==========
   lever                                       stage  baseline   lever     gain     decision
   ==========================================  =====  =========  ========  =======  ==========
   partition clock gates on the magnitude,     place  14.971     13.935    -1.036   taken
   segment-power, hop-power and stored-value
   registers
   partition leaf trees: seven sinks over      CTS    21.918     20.156    -1.762   taken
   150 um, buf_16 tree, buf_8 drivers
   top leaf trees, same settings               CTS    9.892      9.123     -0.769   taken
   top tree to group targets at CTS            CTS    9.892      9.480     -0.412   not taken
   SRAM chip enables per used access           -      -          -         none     not built
   operand isolation on derotators and         -      -          -         none     not built
   squarers
   downsizing of repair buffers                -      -          -         <0.19    not built
   ==========================================  =====  =========  ========  =======  ==========

The clock gates take 1.12 mW off the register clock pins at placement. The
magnitude and segment-power gates are open in 11.9% of the cycles and the
value gate in 23.7%. Each gate
serves 26 to 61 registers, which is large enough that its own tree costs less
than it saves. The bench passes on the gated RTL with 4,272 cycles a hop and
552 cycles of correction latency, and the configured mutant draw is unchanged
(29 of 30, 18 of 20). The seed-2 draw gives 27 of 30 and 17 of 20 with the same
six survivors as run 29.

The partition's leaf trees cut its clock buffers from 7.16 to 5.40 mW at
CTS, with the registers' spread at 0.297 ns against 0.245 ns and 155 hold cells
against 183. Variants of the same lever were tried at placement on an earlier
build machine, whose reports were not kept: a tree of sg13g2_buf_8 drew about
6.0 mW but spread the registers over 0.38 to 0.43 ns, and splitting every
clock net to seven loads spread them over 0.57 ns. Neither was taken. The
top's leaf trees cut its clock buffers from 4.70 to 3.93 mW at CTS, with 405
hold cells against 419 and the CTS setup slack at -0.270 ns against -0.341 ns
before routing.

The top's tree was also built to the routed trim's group targets at CTS, on
placement estimates, as the plan proposes for finding P1. It added 552 pads,
and the estimates put the latest group at 4.838 ns and the latest register at
5.29 ns, over the insertion limit of 5.1 ns, while the baseline's routed
registers arrive by 3.96 ns. Setup after repair read -1.638 ns. The tree thus
stays balanced at CTS to the partition budget, and the routed trim remains
the correction.

Three levers were not built, since the breakdown leaves them nothing to
recover. The SRAMs are enabled only for accesses whose data is used: each
sample-buffer read is broadcast to all four partitions, and the accumulator
banks are enabled only for the drain and readouts, with first-hop reads
skipped since release 1.0. Operand isolation on the derotators and lanes would
hold inputs that change in under 3% of the cycles. The repair buffers draw
1.20 mW in a partition, but only 0.185 mW is their own internal power, and
the switching power of the nets they drive stays with a smaller buffer.

Every lever taken holds for any dwell length. The magnitude and segment gates
open on each capture and the value gate for each pass's drain, whatever the
dwell. The saving that depends on the dwell, the skipped first-hop read,
dates from release 1.0 and is unchanged.

The levers were confirmed together on routed, extracted databases in run 31,
where the partition came out at 18.762 mW against 21.718 mW and the top's own
logic at 9.737 mW against 10.465 mW.
