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
run table, unless another run is named.

2. Placement at the chip level
==============================

The block is 3,830 x 1,532 um (5.868 mm2). Its rows stop 4.8 um inside the
outline, and every pin lies on the outline, so no halo is needed: a
neighbouring block or a chip route may come up to the outline. The abstract
obstructs every layer from Metal1 to TopMetal2 over the whole outline, and no
chip wire may cross the block.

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

VDD and VSS are the block's TopMetal2 straps, 5.0 um wide, running west to
east across the whole block at a pitch of 75.6 um for each net, VDD and VSS
alternating 37.8 um apart. There are 20 straps of each net. The chip's grid
must join each strap, from above or at its west and east ends.

.. table:: Supply at the workload

   ====================================  ==================  =================
   quantity                              value               source
   ====================================  ==================  =================
   supply voltage                        1.20 V typical
   power at the workload                 97.1 mW             sign-off power
   of which partitions and SRAMs         89.2 mW             sign-off power
   supply current at the workload        81 mA
   static IR drop, top grid              0.05% (0.61 mV)     sign-off ir
   static IR drop, inside a partition    0.05% (0.57 mV)     sign-off ir
   ====================================  ==================  =================

Power is that of the sign-off workload (the bench's workload test, 313.8 us)
at the typical corner. The block's static IR-drop budget of 3% a rail is split into 1.0% for the top's
grid and 2.0% inside a partition, both counted from the TopMetal2 straps with
every strap as a source. The chip's grid therefore must deliver the supply to
the straps with its own drop counted on top of these shares.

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

The block has twelve scan chains of 990 flops. Each chain runs from its
scan_in pin through one partition chain of 734 flops, a lockup latch
(sg13g2_dllrq_1) clocked from that partition's clock branch, and a segment of
256 of the top's own flops to its scan_out pin. Scan shift runs at 20 MHz with
scan_en and test_mode high, and one load takes 990 shift cycles. Clock gates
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
   LEVEL_slow/typ/fast.lib           timing model at each corner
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

build/handoff/timing holds the flat timing of both levels in each mode and
corner, every boundary path against its partition port budget, the clock
report by leaf group at each corner with each partition placement's latency
against the budget, and the comparison of the partition's model with flat
timing.

The partition's views carry its port budgets and its clock-latency budget. They
are needed only to rebuild or to time the top with the partition as a model.

10. Estimates and open points
=============================

The items below rest on an estimate or were not checked, and are listed so
that the chip's own checks can cover them.

- The timing models are written by OpenSTA's write_timing_model from the
  routed, extracted block, one corner a session, in functional mode, and hold
  scalar boundary arcs. test_mode is a static pin and has no arc, and neither
  has out_status[7], a reserved bit that is tied low. These views were written
  with scan_en held at 0 and give it no arc, so scan shift and scan_en must be
  timed with the netlist and SPEF. The head comment of each Liberty file states
  this for its own pins.
- Timed with the partition's model instead of flat, the top's boundary paths
  read up to 0.305 ns more setup slack and within 0.046 ns of the flat hold
  slack (build/handoff/timing/model_vs_flat.rpt, run 20). The block was
  signed off flat as well as on the model.
- The typical corner is used only for power and the typical Liberty view. The
  block is signed off at the slow and fast corners.
- The top's DRC was run without the kit's extra rules, which a release leaves
  out above 10,000 cells. The partition's DRC ran with them.
- A stricter copy of the kit's antenna deck, which counts only real diodes,
  runs on the top's merged GDS in make checks, and reported no item on run
  20's GDS.
- The IR drop was computed with every TopMetal2 strap as a source, not with the
  chip's bumps or pads.
