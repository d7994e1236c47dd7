.. ----------------------------------------------------------------------------
.. integration.rst: notes for chip integration
.. ----------------------------------------------------------------------------

==============================
Bensheim-TDE integration notes
==============================

1. Block
========

``hop_estimator`` is a hard block with one clock, ``clk`` at 115 MHz, and one
asynchronous reset, ``rst_n``. The chip carries eight copies, one per uplink
beam. Each copy holds four placements of the hardened partition ``correlator``
and ten SRAMs. The ports and word formats are given in the interface
specification. Figures below come from run 20, the clean build recorded in the
run table, unless another run is named. Release 1.1 (runs 24 and 26) changed
the supply straps, the views and the constraint files, and left the logic and
its timing as they were. Release 1.2 (runs 27 and 28) adds the clip flag on
out_status[7] by an ECO on the routed top of release 1.1 (specification,
section 11). Release 1.3 (runs 30 to 32) rebuilds both levels from RTL with
the function of 1.2 and draws 84.8 mW at the workload instead of 97.1 mW
(specification, section 12). The outline, pins, supply straps, ports and
timing budgets at the block's edge are unchanged, and the views of both levels
are written anew. The top's views now come as a late and an early file for
each corner (section 6.1).

2. Placement at the chip level
==============================

The block is 3,830 x 1,532 um (5.868 mm2). Its rows stop 4.8 um inside the
outline, and every pin lies on the outline, so no halo is needed: a
neighbouring block or a chip route may come up to the outline. The abstract
obstructs every layer from Metal1 to TopMetal2 over the whole outline, except
that TopMetal2 is kept 2 um clear of each supply strap, and no chip wire may
cross the block.

The input link faces the channelizer on the west edge and the output link the
dehop NCO on the east edge. The block may be placed in R0 or MX. MX moves the
scan pins to the north edge and keeps the west and east edges. R180 and MY
swap the link edges and are not used. The supply straps run west to east in
every allowed orientation.

3. Pins
=======

The signal pins are 0.2 um wide, 0.8 um deep, and stand on a pitch of 4.2 um
(west and east) or 4.8 um (south). Positions are the pin centres in R0, with
the origin at the south-west corner.

.. table:: Signal pins by edge

   ====================  =====  ======  ========  ==============================
   pins                  edge   count   layer     position
   ====================  =====  ======  ========  ==============================
   clk                   west   1       Metal3    y = 378.0 um
   rst_n                 west   1       Metal3    y = 382.2 um
   in_valid, in_ready    west   2       Metal3    y = 947.5 and 951.7 um
   in_data[23:0]         west   24      Metal3    y = 955.9 to 1,052.5 um
   out_valid, out_ready  east   2       Metal3    y = 596.8 and 601.0 um
   out_data[63:0]        east   64      Metal3    y = 605.2 to 869.8 um
   out_status[7:0]       east   8       Metal3    y = 874.0 to 903.4 um
   scan_en, test_mode    south  2       Metal2    x = 279.8 and 284.6 um
   scan_in[11:0]         south  12      Metal2    x = 289.4 to 342.2 um
   scan_out[11:0]        south  12      Metal2    x = 347.0 to 399.8 um
   ====================  =====  ======  ========  ==============================

Each pin of the abstract carries the gate and diffusion area behind it
(ANTENNAGATEAREA with ANTENNAMODEL OXIDE1, and ANTENNADIFFAREA), so that the
chip's router can judge the antenna ratio of the wire that it brings to the
pin.

4. Supply
=========

VDD and VSS are the block's TopMetal2 straps, 5.0 um wide, running from the
west edge to the east edge of the outline at a pitch of 75.6 um for each net,
VDD and VSS alternating 37.8 um apart. There are 20 straps of each net.
TopMetal2 is the kit's top metal, so the chip's grid must join each strap at
its west and east ends, with TopMetal2 of its own that stays on the strap's
5 um. The chip-level trial (``make chip-trial``) joins two copies, R0 and MX,
in this way and passes check_power_grid and routing.

.. table:: Supply at the workload

   ====================================  ==================  ==================
   quantity                              value               source
   ====================================  ==================  ==================
   supply voltage                        1.20 V typical
   power at the workload                 84.8 mW             sign-off power
   of which partitions and SRAMs         77.4 mW             sign-off power
   supply current at the workload        70.6 mA             current density
   largest current at one strap end      2.60 mA             current density
   static IR drop, top grid              0.43% (5.15 mV)     sign-off ir
   static IR drop, inside a partition    0.13% (1.54 mV)     sign-off ir
   ====================================  ==================  ==================

Power is that of the sign-off workload (the bench's workload test, 313.8 us)
at the typical corner, and the figures are those of release 1.3 (run 32).
Release 1.2 drew 97.1 mW and 80.9 mA. The top's drop is
computed with each net fed at the west and east ends of its 20 straps, 1 um
inside the outline. Its worst point is correlator_1's supply pin at (1,500.6,
833.6) um for VDD and correlator_2's at (2,263.0, 833.3) um for VSS, in the
middle of the die. A partition's drop is computed with each net fed where the
top's TopMetal2 straps via down onto its TopMetal1 pins (170 VDD and 180 VSS
points, the same in all four placements), and its worst point is a Metal1
rail near the partition's west edge. The block's static IR-drop limit
of 3% a rail is split into 1.0% for the top's grid and 2.0% inside a
partition. The two levels use at most 0.56% together, so the chip's grid may
drop up to 2.44% of the supply on the way to the strap ends and keep the
total within 3%. The current that each strap end carries is given below,
and build/checks/current_density/report.txt lists it end by end.

.. table:: Current at the strap ends, run 32

   ====  ====  ====  ============  ============  ============
   net   end   ends  smallest      largest       total
   ====  ====  ====  ============  ============  ============
   VDD   west  20    1.00 mA       2.60 mA       37.1 mA
   VDD   east  20    1.05 mA       2.36 mA       33.5 mA
   VSS   west  20    0.99 mA       2.52 mA       38.0 mA
   VSS   east  20    0.88 mA       2.22 mA       32.6 mA
   ====  ====  ====  ============  ============  ============

Every supply wire and via carries at most 26% of the DC
current density that the kit's technology LEF allows (Metal1 inside a cell's
own pin), and TopMetal2 at most 4%.

5. Clock
========

clk has an input capacitance of 18.4 fF at the slow corner, 19.2 fF at the
typical corner and 20.3 fF at the fast corner. The block's constraints drive
it from an sg13g2_buf_8, and the chip's tree must drive it at least as
strongly. Its insertion inside the block, from the clk pin to the registers
and SRAM clock pins, is given below for balancing at the chip level.

.. table:: Insertion from the clk pin

   =======  ==================  ==================  ==================
   corner   minimum             maximum             mean
   =======  ==================  ==================  ==================
   slow     3.104 ns            3.609 ns            3.327 ns
   typ      1.970 ns            2.353 ns            2.125 ns
   fast     1.353 ns            1.649 ns            1.466 ns
   =======  ==================  ==================  ==================

The earliest sink is a sample-buffer SRAM's clock pin, which leads the
registers by design, and the latest a configuration register. The block's
boundary constraints count from the mean clock arrival at its registers as the
sign-off command computes it, 3.31 ns after the clk pin at the slow corner and
1.45 ns at the fast corner. The Liberty view's max_clock_tree_path equals the
maximum above. Its min_clock_tree_path (1.691 ns at the slow corner) is set by
a scan lockup latch, which opens on the falling edge, so the table above
should be used for balancing.

6. Timing at the boundary
=========================

The block's constraints assume the outside delays below, counted from the mean
clock arrival at the block's registers. Drivers and loads are those of the
sign-off configuration.

.. table:: Boundary budgets

   ==========================  ===========  ==================  ===============
   ports                       outside      driver              load
   ==========================  ===========  ==================  ===============
   in_*                        3.5 ns       sg13g2_buf_4        10 fF
   out_*                       4.4 ns       sg13g2_buf_4        20 fF
   rst_n, scan_en, test_mode   4.4 ns       sg13g2_buf_8        10 fF
   every port in scan shift    10 ns        sg13g2_buf_8        10 fF
   ==========================  ===========  ==================  ===============

scan_en and test_mode are held at 0 in functional operation. scan_en fans out
to every scan flop and misses setup by 2.58 ns at 115 MHz, so it must switch
only in scan test, where the test views time it (section 9).

6.1 Accuracy of the timing views
--------------------------------

Both levels' Liberty views are written by OpenSTA's write_timing_model from the
routed, extracted level, one corner a session. The writer takes the timing
derate out while it computes a view, and it gives each output one
clock-to-output arc, from its longest path. Output arcs are indexed by load and
are derated by the timer where they are used. Constraints are not, because the
timer does not derate a check.

The partition's views are handed off as the abstract stage wrote them, since
the top was built and signed off with them, so the derate inside the partition
is missing from their constraints. They hold scalar constraints, computed with
the SDC's driving cells, which give 0.023 to 0.037 ns at the slow corner and
0.010 to 0.015 ns at the fast corner. The top presents 0.43 to 0.96 ns on the
broadcast, readout request and scan inputs at the slow corner, and 0.02 to
0.04 ns at the fast corner. The table below, from the model accuracy sessions
on run 22's build, splits the partition model's error on its worst pins into
its causes, in ns of slack that the model claims and flat timing does not
have.

.. table:: Partition model against flat, worst pins

   ================  =====  ======  ======  ==========  ======
   class             check  total   derate  input slew  clock
   ================  =====  ======  ======  ==========  ======
   broadcast         setup  +0.286  +0.103  +0.222      -0.048
   readout_request   setup  +0.307  +0.101  +0.242      -0.045
   scan_in           setup  +0.305  +0.082  +0.237      -0.047
   rst_n             setup  +0.124  +0.009  +0.066      +0.015
   readout_data      setup  +0.045  none    none        +0.068
   broadcast         hold   +0.047  +0.045  -0.001      +0.008
   scan_in           hold   +0.024  +0.036  -0.004      +0.011
   ================  =====  ======  ======  ==========  ======

The clock column is the real transition at the partition's clk pin less the
effect of the pin's lumped capacitance on the top's clock net. The remainder
of each total (at most 0.034 ns) comes from the wire and pin capacitance at
the data pin.

``make handoff`` completes the top's views at every corner, the functional and
the test views alike, and each view is a pair of files. The late view
(hop_estimator_CORNER.lib) gives each output the arcs of its longest path, as
the writer does, and is read for max analysis. The early view
(hop_estimator_CORNER_early.lib) gives the arcs of the shortest path and is
read for min analysis. In OpenSTA the two are read with ``read_liberty -max``
and ``read_liberty -min``, or with ``define_scene -liberty_max`` and
``-liberty_min``. The early tables are the late ones moved down by the
difference between the longest and the shortest arrival at the output, both
taken without the derate at the SDC's load, and every other arc of the two
files is the same. One file cannot carry both arcs, because OpenSTA 3.1 keeps
only the first of two timing groups between the same pins, with or without
min_delay_flag, and times setup and hold with it.

Every setup and hold constraint of the top's views carries the 5% derate
inside the block. The session that writes each model also times every input
from the clock edge, with and without the derate, and the difference in the
port's slack is added to each of its constraints, at each transition of the
table. Each constraint and its port's slack without the derate must add up to
the period less the setup uncertainty, or to minus the hold uncertainty, which
shows that the slack follows the writer's own paths. At the slow corner the
derate adds 0.122 to 0.330 ns to setup and 0.122 to 0.304 ns to hold, and at
the fast corner 0.054 to 0.143 ns and 0.054 to 0.129 ns. A chip that derates
its own cells and nets by 5% therefore times a boundary path as flat timing
does. It must not derate the views' checks again
(``set_timing_derate -cell_check``).

The functional views give each setup and hold constraint as a table over the
constrained pin's transition (0.05 to 0.8 ns), merged from views written at
each transition, so the chip's own drivers are taken into account. The driving
cell's delay is not part of these tables. The test views hold scalars computed
with the shift constraints' sg13g2_buf_8 drivers.

The top's functional views were timed against the top's netlist, SPEF and
partition views at its own ports, with the pair read as above
(build/handoff/timing/top_model_vs_netlist.rpt). ``make handoff`` fails where
the views claim more than 0.015 ns of slack that the netlist does not have.
With the derate and both arcs in place they differ from the netlist by about
0.012 ns at most, which comes from the writer's pin model, since it lumps each
pin's wire into the pin's capacitance. On the release build (run 32) the pair
differs from the netlist by -0.032 to +0.011 ns at setup and -0.005 to
+0.012 ns at hold. The table below gives the largest difference in each
class on the baseline build of run 30 (commit 015acd5), for the view as
``make handoff`` wrote it up to release 1.2 (one file, without the derate) and
for the hand-off pair. That build had five registers without a clock, behind
a clone of a clock gate with an open clock pin (run 31), so its figures were
taken with the hand-off's flat clock check set aside. None of them depends on
that check.

.. table:: The top's functional view against its netlist, model slack less netlist slack (ns)

   ===================================  ===========  ========  ===========  ==========
   ports                                setup,       setup,    hold,        hold,
                                        one file     pair      one file     pair
   ===================================  ===========  ========  ===========  ==========
   in_valid, in_data                    +0.322       +0.010    +0.119       0.000
   in_ready                             -0.011       -0.011    +1.103       +0.005
   out_ready                            +0.302       +0.010    +0.092       -0.005
   out_valid, out_data, out_status      -0.011       -0.011    +0.005       +0.005
   rst_n                                +0.213       +0.010    false path   false path
   scan_in                              +0.183       +0.010    +0.081       +0.010
   scan_out                             -0.011       -0.011    +0.005       +0.005
   ===================================  ===========  ========  ===========  ==========

Read alone, the late view still overstates the hold slack of in_ready by
1.103 ns at the fast corner, since its arc follows the longest path.

A chip-level path timed with the top's views must keep the margin below. For
rst_n and scan_in the margin adds the partition model's error on the release
build (0.266 and 0.489 ns at setup, 0.037 ns at hold on scan_in), since those
paths enter a partition. A path with less than its margin must be timed with
the netlists and SPEF of both levels.

.. table:: Margin on the top's functional views

   ===================================  =========  =========
   ports                                setup      hold
   ===================================  =========  =========
   in_valid, in_data                    0.01 ns    0
   in_ready                             0          0.01 ns
   out_ready                            0.01 ns    0
   out_valid, out_data, out_status      0          0.01 ns
   rst_n                                0.28 ns    none
   scan_in                              0.50 ns    0.05 ns
   scan_out                             0          0.01 ns
   ===================================  =========  =========

7. Reset
========

rst_n is asserted asynchronously and must reach the block's synchronizers
within one period. Its release passes a two-stage synchronizer at the top and
one in each partition. in_ready stays low for eight cycles after the top's
synchronizer releases, so that every partition is out of reset before the
first transfer. The chip may therefore present input words as soon as
in_ready rises. In test_mode each synchronizer passes rst_n straight through.

8. Test
=======

The block has twelve scan chains. Each chain runs from its scan_in pin
through one partition chain of 734 flops, a lockup latch (sg13g2_dllrq_1)
clocked from that partition's clock branch, and a segment of the top's own
flops to its scan_out pin. In release 1.2 the segments hold 256 flops, except
chain 1 with 260 and chains 2, 7 and 10 with 257, since the ECO's seven flops
sit in their counterparts' chains, so the chains hold 990 to 994 flops. Scan
shift runs at 20 MHz with scan_en and test_mode high, and one load takes 994
shift cycles. Clock gates
are opened by scan_en. The chains were shifted through the final netlists by
the project's own simulation (make checks).

9. Views
========

``make handoff`` writes the views of both levels from a signed-off build into
build/handoff, one folder per level, each with a list that names every file,
its SHA-256 checksum and the stage that wrote it.

.. table:: Hand-off views

   ================================  ================================================
   view                              content
   ================================  ================================================
   LEVEL.gds                         layout, partitions and SRAMs merged at the top
   LEVEL.lef                         abstract with supply and pin antenna figures
   LEVEL_slow/typ/fast.lib           functional view at each corner, late at the top
   LEVEL_test_slow/typ/fast.lib      test view, test_mode at 1 and scan_en free
   hop_estimator_*_early.lib         the top's early view beside each of the above
   LEVEL.v                           final netlist
   LEVEL_slow/typ/fast.spef          extracted parasitics at each corner
   LEVEL_MODE_CORNER.sdc             constraints of each mode at each corner
   sdc_check.rpt                     the SDC files timed with the views alone
   MANIFEST.txt                      each file, its checksum and its stage
   pins.txt, clock.rpt               the top's pins by edge, and its clk insertion
   ================================  ================================================

The SDC files hold the constraints that sign-off timed, as the timer held them,
with every boundary delay counted from the register clock pin nearest the mean
clock arrival (``-reference_pin``). That pin differs by corner, so each mode has
one file per corner. The files give their units (ns, pF, kOhm) and source no
other file. Sign-off also times recovery, removal and inferred clock gating
checks, which no SDC command switches on, so the chip's timer must enable them
(in OpenSTA, ``sta_recovery_removal_checks_enabled`` and
``sta_gated_clock_checks_enabled``). ``make handoff`` reads each file in a plain
OpenSTA session that holds only the level's netlist, the SPEF of the corner, the
kit's cell and SRAM Liberty files and, for the top, the partition's Liberty
view. It fails unless the worst setup and hold slack and the slack at every
endpoint agree with sign-off within 0.1 ps. ``make handoff-sdc-check`` runs this
check alone.

The functional views are written with scan_en and test_mode held at 0 and
give neither an arc. The test views are written from the shift constraints
with test_mode held at 1 and scan_en free, so they give scan_en its setup and
hold against clk, and they time scan shift. test_mode is a static pin in both,
with no arc, and must not switch while clk runs. The head comment of each
Liberty file states this for its own pins, and make handoff fails if a view
does not agree with its comment. From release 1.2, out_status[7] (clipped) is
driven by a register and a port buffer like out_status[6:0], and the top's
views time it from clk with the same arcs as out_status[6]. make handoff reads
from the netlist whether the bit is tied or buffered and fails unless the
views agree. The clock-to-output arc of out_status[7] in the functional views
is given below at a load of 23.4 fF (run 27).

.. table:: out_status[7] from clk

   ======  ===========  ===========  =====================
   corner  rise (ns)    fall (ns)    out_status[6], rise
   ======  ===========  ===========  =====================
   slow    4.041        4.016        4.643
   typ     2.555        2.535        2.928
   fast    1.733        1.694        1.980
   ======  ===========  ===========  =====================

out_status[7] leaves its register through the port buffer alone, while
out_status[6] passes a hold delay cell that release 1.1's hold repair placed,
so bit 7 arrives about 0.6 ns earlier at the slow corner. Sign-off times both
against the east link's port budget, and both meet it.

build/handoff/timing holds the flat timing of both levels in each mode and
corner, every boundary path against its partition port budget, the clock
report by leaf group at each corner with each partition placement's latency
against the budget, the comparison of the partition's model with flat timing,
and the comparison of the top's functional view with its netlist.

The partition's views carry its port budgets and its clock-latency budget. They
are needed only to rebuild or to time the top with the partition as a model.

10. Estimates and open points
=============================

The items below rest on an estimate or were not checked, and are listed so
that the chip's own checks can cover them.

- The partition's views leave the 5% derate out of their constraints and give
  each output one clock-to-output arc, as the top was signed off with them.
  They serve only inside the block, but their error reaches the top's views on
  rst_n and scan_in, which keep the margins of section 6.1. The top's test
  views were not compared with the netlist.
- Timed with the partition's model instead of flat, the top's boundary paths
  read up to 0.489 ns more setup slack and within 0.061 ns of the flat hold
  slack on the release build of 1.3 (run 32,
  build/handoff/timing/model_vs_flat.rpt). The block was signed off flat as
  well as on the model.
- The typical corner is used only for power and the typical Liberty view. The
  block is signed off at the slow and fast corners.
- The top's DRC in sign-off runs without the kit's extra rules, which a
  release leaves out above 10,000 cells. They were run on the 1.1 top's GDS
  (run 25) and on the 1.3 top's (run 33), with doubled time-outs: every deck
  finished, the longest after 116 minutes on 1.3, and none found an item. The
  partition's DRC runs with them.
- The DRC of both levels takes the kit's SRAMs as black boxes. Read whole
  (run 25), the SRAMs' own Metal1 pin shapes lie off the 5 nm grid (rule
  metal1_pin_Offgrid, 4,096 markers in the eight partition SRAMs), so a chip
  DRC that reads the kit's SRAMs whole will show them.
- Neither level draws metal or Activ fill, and neither level's sign-off
  configuration runs the kit's density rules (its DRC notes "density was not
  checked"). Run 33 ran them once on each level: over the top's whole area
  Activ is at 28.99%, Metal1 to Metal5 at 24.13%, 11.80%, 13.40%, 12.96% and
  5.85%, and TopMetal1 and TopMetal2 at 13.27% and 13.36%, against global
  minimums of 35% (25% on the top metals), and Metal1 to Metal5 are under
  the 25% coverage of an 800 x 800 um window in 9 to 27 windows each. The
  partition's figures are in the run's record, and no layer of either level
  is over its maximum. The chip's fill must bring every
  layer over the block's area up to its minimum. This is open.
- The ECO of release 1.2 placed five of its seven flops 129 to 265 um from
  their counterparts, in the nearest gaps wide enough, and the two
  info_clipped flops take their clock from a leaf 301 to 304 um away. Sign-off
  and flat timing pass with them, and the whole-domain skew reads 0.474 ns.
- The ECO took 0.104 ns of setup slack from in_ready, the top's worst path
  (+0.122 ns at sign-off against +0.226 ns in release 1.1), mostly by coupling
  to the new wires around the input link.
- A second draw of mutants on the patched RTL (seed 2, not the configured
  draw) caught 24 of 30. Its survivors lie in logic of release 1.1 and are
  listed in run 27. The configured draw passes.
- A stricter copy of the kit's antenna deck, which counts only real diodes,
  runs on the top's merged GDS in make checks, and reported no item on run
  20's GDS.
- The IR drop of each level is computed from its own feed points (section 4),
  and the two levels' drops are added as a bound. The chip's grid up to the
  strap ends is not part of the figures.
- The partition's abstract obstructs its layers from 4.655 to 775.2 um in x
  and up to 1,342.53 um in y, as OpenROAD wrote it. It is used only inside the
  top.
