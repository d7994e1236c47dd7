.. ----------------------------------------------------------------------------
.. specification.rst: hop-timing and Doppler estimator specification
.. ----------------------------------------------------------------------------

=============================================
Bensheim-TDE hop-timing and Doppler estimator
=============================================

1. Design
=========

The estimator takes the dehopped baseband of one uplink beam, evaluates each
hop against 2,048 timing and Doppler hypotheses (16 Doppler bins by 128 chip
delays), accumulates the hypothesis powers over a dwell of 2 to 256 hops, and
at the end of each dwell sends a 64-bit correction word (timing, frequency and
frequency rate) to the dehop NCO. It is built in IHP SG13G2 for one clock of
115 MHz (8.70 ns).

The block is one top level, ``hop_estimator``, that holds four copies of one
hardened partition, ``correlator``. The instances ``correlator_0`` to
``correlator_3`` stand west to east and cover Doppler bins 0-3, 4-7, 8-11 and
12-15. Each partition has two accumulator SRAMs, and the top has two sample
buffer SRAMs, so the block holds ten SRAMs.

The ports, registers and word formats are given in the interface
specification (doc/interface.rst). This document gives the processing, the
schedule, the memories, clocking, reset and scan, the floorplan, the power grid,
the timing budgets and the sizes.

The processing chain is shown below.

.. code-block:: text

   in_data -> input link -> sample buffer (2 x 512x16, ping-pong)
           -> pass sequencer -> broadcast bus -> correlator_0..3
              (4 derotators, 4 x LANES delay lanes, 4 power units,
               accumulator pipeline, 2 x 512x32 ping-pong by dwell)
           -> readout bus -> peak search -> discriminators
           -> delay loop, frequency tracker -> output link -> out_data

2. Processing
=============

2.1 Hop framing
---------------

A hop is 256 sample words. The input link discards sample words until one
carries the hop-start flag. That word is sample 0 of a hop, and the following
sample words are samples 1 to 255. A hop is good when its sample 255 carries
the hop-end flag and no earlier sample of it does.

A hop is dropped whole, and the hop error is recorded, in three cases:

* a sample before sample 255 carries the hop-end flag (short hop); the link then
  discards words until the next hop start,
* sample 255 lacks the hop-end flag (long hop); the link then discards words
  until the next hop start,
* a sample after sample 0 carries the hop-start flag; that word then begins a
  new hop as its sample 0.

Framing therefore recovers by itself after a reset or a lost word. Configuration
words may be interleaved with the samples of a hop and do not affect framing.

2.2 Dwells and configuration sets
---------------------------------

A dwell is a run of good hops whose number is the dwell length of that dwell.
The first good hop after reset starts dwell 0, and the first good hop after the
last hop of a dwell starts the next one. Dropped hops do not count.

Every value that a dwell uses is held in a configuration set that is fixed for
that dwell, at both levels, from its first pass to its correction word. The set
holds the 16 bin centres, the dwell length, the power shift, the detection
threshold and the four loop gains.

Configuration writes go to shadow registers. A write to the COMMIT register
marks the shadow values as complete, and any later accepted write withdraws that
mark until the next commit. The set of a dwell is chosen when the sample-255
word of the dwell's first hop is accepted:

* if a commit is pending, the set is copied from the shadow registers and the
  commit is cleared,
* otherwise the set is that of the previous dwell (the reset values for dwell 0).

The whole set therefore changes at one dwell, whatever the timing of the writes.
A write that arrives after the first hop of a dwell has completed is held for a
later dwell.

The partitions receive the new bin centres and power shift over the broadcast
bus before the dwell's first pass, and that pass carries the apply flag, so all
four partitions switch in the same cycle. The top keeps two configuration sets,
indexed by accumulator bank, so that the search and tracking of one dwell use
its own set while the next dwell is already replaying.

2.3 Replay passes
-----------------

Sample 64 + n of a hop carries reference chip n (n = 0 to 127). Delay d (from
-64 to +63) correlates sample 64 + d + n with chip n.

Replay runs in passes. Pass p of a hop (p = 0 to 127/LANES) serves delays
d0 = -64 + p x LANES to d0 + LANES - 1 in all 16 bins. It broadcasts the window
of W = 128 + LANES - 1 samples that these delays need. Window position t
(t = 0 to W - 1) carries hop sample 64 + d0 + t and reference chip t, where the
chip is 0 from t = 128 on. Each lane starts at its own first chip, so nothing of
the previous pass reaches it.

2.4 Derotation
--------------

Each partition holds one derotator for each of its four bins. The phase of a
bin at window position t is

.. code-block:: text

   phase(t) = (t x centre) mod 2^16

where centre is the bin's 16-bit signed centre in units of 2^-16 cycles per
sample. The phase restarts at each pass. Its upper eight bits select a table
entry:

.. code-block:: text

   k    = phase[15:8]
   C(k) = floor(127 x cos(2 pi k / 256) + 0.5)
   S(k) = floor(127 x sin(2 pi k / 256) + 0.5)

The sample (I, Q), with I and Q 8-bit signed, is turned back by the phase:

.. code-block:: text

   yI = (I x C + Q x S) >>> 7
   yQ = (Q x C - I x S) >>> 7

where >>> is an arithmetic shift right (floor). Both results lie in -254 to +254.
A constant phase offset changes the power of a lane only through the rounding of
the table, so restarting the phase at each pass costs almost nothing. The
rounding makes the results depend on LANES, through d0, and the reference model
uses the package's value.

2.5 Delay lanes and power
-------------------------

Lane k of a bin (k = 0 to LANES - 1) serves delay d = d0 + k. It adds yI and yQ
at window position t = k + n when chip n is 0, and subtracts them when chip n is
1. Its four partial sums (segments s = 0 to 3) each cover chips 32s to 32s + 31:

.. code-block:: text

   PI(s) = sum over n = 32s .. 32s+31 of (+/-) yI(k + n)
   PQ(s) = sum over n = 32s .. 32s+31 of (+/-) yQ(k + n)

Each partial lies in -8,128 to +8,128 (14-bit signed). After each segment the
bin's power unit forms PI(s)^2 + PQ(s)^2, and the hop power of the lane is

.. code-block:: text

   P = (sum over s of (PI(s)^2 + PQ(s)^2)) >> power_shift

The derotated sample is at most 180.8 in magnitude (yI^2 + yQ^2 <= 32,701 over
every input and table entry), so the hop power before the shift is at most
Pmax = 4 x 32^2 x 32,701 = 133,943,296, below 2^27.

2.6 Accumulation
----------------

Each partition accumulates the hop powers of its 512 hypotheses in one of its
two accumulator SRAMs. The address of a hypothesis is

.. code-block:: text

   address = local_bin x 128 + (d + 64)

where local_bin = bin - 4 x partition_index. On the first hop of a dwell the
hop power is written alone, so no clearing pass is needed. On later hops the
new value is the old one plus the hop power, saturated at 2^32 - 1.

The accumulator bank of a dwell alternates from dwell to dwell, starting with
bank 0 for dwell 0 after reset.

The smallest power shift that keeps a full-scale dwell (every hop at Pmax) below
saturation is given below for each dwell length.

.. table:: Smallest power shift by dwell length

   ==================  =============
   dwell length        power shift
   ==================  =============
   2 to 32             0
   33 to 64            1
   65 to 128           2
   129 to 256          3
   ==================  =============

2.7 Peak search
---------------

At the end of a dwell the search reads all 2,048 accumulators of the dwell's
bank. The global index of a hypothesis is g = bin x 128 + (d + 64). The peak P is
the largest value, and among equal values the one with the lowest g.

The neighbours of the peak at bin b and delay d are:

.. table:: Peak neighbours

   ========  ===================  =====================
   name      hypothesis           missing when
   ========  ===================  =====================
   E         (b, d - 1)           d = -64
   L         (b, d + 1)           d = +63
   B-        (b - 1, d)           b = 0
   B+        (b + 1, d)           b = 15
   ========  ===================  =====================

A missing neighbour reads as zero.

2.8 Detection and discriminators
--------------------------------

The dwell is detected when P is not zero and P >= THRESHOLD x 2^16. When the
dwell is not detected, both discriminators are zero, neither loop changes and
the lock flag of the correction word is clear.

When it is detected, the discriminators are 16-bit signed fractions (2^-15
units):

.. code-block:: text

   Dt = sign(L - E)   x floor(|L - E|   x 2^15 / (P + E + L))
   Df = sign(B+ - B-) x floor(|B+ - B-| x 2^15 / (P + B- + B+))

Dt is zero when E or L is missing, and Df is zero when B- or B+ is missing. Each
denominator is 34 bits wide and is not zero when the dwell is detected. Both
quotients lie in -16,384 to +16,384, because no neighbour exceeds P. A positive
Dt means that the true delay lies above the peak's delay, and a positive Df that
the true frequency lies above the peak's bin centre.

Dividing by the peak as well as by its neighbours keeps the result near zero
when both neighbours hold only sidelobes or noise.

2.9 Delay loop
--------------

The measured delay, in units of 1/256 chip, is

.. code-block:: text

   mt = d x 256 + (Dt >>> 7)

The delay loop is of second order, with a timing state tau and a rate state rho,
both 20-bit two's complement that wrap:

.. code-block:: text

   rho' = rho + (mt >>> DELAY_KI)
   tau' = tau + (mt >>> DELAY_KP) + rho'

2.10 Frequency and frequency-rate tracker
-----------------------------------------

The measured frequency, in units of 2^-24 cycles per sample, uses the centres c
of the dwell's set:

.. code-block:: text

   s  = c[b+1] - c[b]   when Df > 0
      = c[b] - c[b-1]   when Df < 0
      = 0               when Df = 0
   mf = (c[b] x 256) + ((s x Df) >>> 7)       (24-bit, wraps)

The spacing s is 17-bit signed. The tracker has a frequency state f (24-bit)
and a rate state r (20-bit), both two's complement that wrap:

.. code-block:: text

   r' = r + (mf >>> FREQUENCY_KI)
   f' = f + (mf >>> FREQUENCY_KP) + r'

Both loops update once per detected dwell, and every dwell produces one
correction word that carries tau, f and r after the update. Reset clears all
four states.

2.11 Correction and status
--------------------------

The correction word and its status bits are given in the interface
specification. The status of a dwell's correction word records whether a hop
was dropped, or a configuration write ignored, between the completion of the
previous dwell's last hop and the completion of this dwell's last hop.

3. Schedule
===========

3.1 Hop schedule
----------------

A pass takes W broadcast cycles and two turnaround cycles. Each hop adds 16
cycles of bank switching ahead of its first pass. The first hop of a dwell that
takes a commit adds 17 cycles of partition writes (16 bin centres and the power
shift).

.. table:: Hop time by lane count

   =====  ==============  =====================  ===================  =======================
   LANES  passes per hop  hop cycles             lanes per partition  accumulator SRAM cycles
   =====  ==============  =====================  ===================  =======================
   4      32              32 x 133 + 16 = 4,272  16                   32 of 133 per pass
   8      16              16 x 137 + 16 = 2,208  32                   64 of 137 per pass
   =====  ==============  =====================  ===================  =======================

The throughput target is one hop in at most 4,600 cycles. LANES = 2 would need
about 8,400 cycles, so the lane count is 4 or 8, whichever brings the partition
nearer 18,000 cells at the first synthesis.

3.2 Accumulator pipeline
------------------------

A single-port SRAM needs two cycles for each read-modify-write, so each lane
holds its hop power in a result register and the pipeline has a whole pass to
drain the 4 x LANES results. The control of each pass (bank, first-hop flag,
delay base and power shift) is kept beside the result registers, one pass deep,
because the next pass's control arrives before the drain ends.

The last accumulator write of a pass happens exactly LAST_WRITE_OFFSET cycles
after its pass start is on the partition pins (a constant of the package that
the partition asserts). A dwell ends, and its bank passes to the search, at the
last write of its last pass. A sample bank is released for the next hop in the
cycle after the last accumulator write of the hop that it holds.

3.3 Correction latency
----------------------

The correction latency runs from the last accumulator write of a dwell to the
correction word at out_data, with the output link free. Its limit is 561 cycles.
The budget is given below.

.. table:: Correction latency budget

   ====================================================  =======  =============
   step                                                  cycles   ends at cycle
   ====================================================  =======  =============
   readout address issued (east register of the search)  1        1
   partition address register, SRAM, capture, readout    4        5
   top capture register, compare stages, neighbours      4        9 (address 0), 520 (address 511)
   adjacent-bin rereads (two, at different addresses)    6        526
   denominator sums in two steps                         1        527
   two dividers in parallel, 16-bit quotient and sign    18       545
   delay loop and frequency tracker updates              4        549
   correction word and output register                   2        551
   ====================================================  =======  =============

The margin is 10 cycles. The RTL asserts the bound. The bench's workload run
measures 552 cycles, one more than the table, which stays within the limit.

4. Memories
===========

Every memory is an IHP single-port macro behind a wrapper, with the BIST inputs
tied off and A_DLY tied to 1.

.. table:: Memories

   ===============  ===============================  ================  =========  ==================================
   memory           macro                            size (um)         level      use
   ===============  ===============================  ================  =========  ==================================
   sample buffer 2  RM_IHPSG13_1P_512x16_c2_bm_bist  236.80 x 191.34   top        one hop of I and Q each
   accumulators 2   RM_IHPSG13_1P_512x32_c2_bm_bist  416.64 x 191.34   partition  512 hypotheses, ping-pong by dwell
   ===============  ===============================  ================  =========  ==================================

The sample buffer holds sample m of a hop at address m (0 to 255). The reference
chips of samples 64 to 191 are held in a 128-bit register for each bank. The
slow-corner clock-to-output of both macros is about 6.4 ns of the 8.70 ns
period, so every SRAM output goes straight into a register beside the macro,
through at most a bank-select multiplexer.

5. Clocks, reset, scan and modes
================================

5.1 Clock
---------

The design has one clock domain, ``clk``, at 8.70 ns in functional mode and
50 ns in scan shift. The top's tree starts at the clk pin on the west edge, runs
as a buffered trunk along the corridor, and splits into a balanced tree that
ends at each partition's clk pin and at the top's west and east clusters. A
buffer of its own drives each partition's clk pin.

In the layout, the trunk is a chain of sg13g2_buf_16 every 500 um from the clk
pin to the midpoint between the partitions' clk pins. It splits there into six
branches, one to each partition's clk pin, ending in a dedicated sg13g2_buf_8,
and one to a tap at the centre of each cluster's clock sinks. The tree builder
builds only the clusters' trees below the taps and the trees behind the clock
gates. Each clock gate stands at the centre of its registers, and a gate whose
registers lie in both clusters has a copy in the east. Each branch is then
padded with sg13g2_buf_4 until the clusters' mean register latency and each
partition's clk pin arrival plus the latency budget agree at the slow corner
(run 13). The lockup latches of the scan chains hang on the partitions'
branches.

Placement estimates do not predict the routed tree closely enough for that
balance (run 16 left the top's registers 0.25 ns and its SRAMs 0.9 ns ahead of
the partitions' registers). After routing, the ECO stage therefore measures the
extracted arrivals of each leaf group at the slow corner: the registers behind
one clock gate, those on a tap's own tree, each SRAM clock pin and each
partition. Each group is padded with sg13g2_buf_4 (about 0.125 ns each) towards
the latest group's mean, and each sample-buffer SRAM towards 0.20 ns before it,
which keeps its read path's margin within the skew limit. A pad's delay depends
on where legalization puts it (0.11 to 0.25 ns at the slow corner in run 18),
so each group's change is measured on placement estimates and corrected a pad
at a time. A clock load more than 600 um from its driver gets a buffer of its
own first. Once the ECO's result is routed, it is extracted again, each group
more than 0.09 ns off the partitions' latest mean loses or gains up to two
pads, and every endpoint within 0.05 ns of a hold miss gets a buffer ahead of
its pin (run 19).

.. table:: Clock budgets at the slow corner

   =================================================  ============  ===================================
   quantity                                           plan          limit
   =================================================  ============  ===================================
   top tree, clk pin to partition clk pins            about 2.0 ns
   partition latency budget, clk pin to its sinks     about 1.4 ns  one value, within 0.2 ns in all four
   top sinks, matched to partition sinks              about 3.4 ns  insertion at most 5.1 ns
   skew over the whole domain                         0.55 ns       0.6 ns
   =================================================  ============  ===================================

The partition's latency budget is the mean arrival from its clk pin to its
registers on the routed partition at the slow corner, measured without a
driving cell on clk. It was 1.36 ns on the first routed partition (run 08), and
each build writes its own value with its views (1.306 ns in run 19). The top's tree must deliver the clock to
each partition's clk pin so that the partition's registers arrive with the
top's own, and every placement must see the partition within 0.2 ns of that
budget.

The skew budget is split into 0.15 ns for the top tree to its leaf roots and the
partition pins, 0.20 ns for the top's leaf trees and 0.20 ns inside a
partition. Skew and insertion are propagated arrivals without derates, at every
corner. The common trunk is about 0.8 ns of 3.4 ns, so 5% OCV costs about
0.26 ns of setup and hold on each boundary path, which the port budgets allow.

5.2 Reset
---------

rst_n is asserted asynchronously and released through a two-stage synchronizer
at the top and in each partition. rst_n must stay low across at least one rising
edge of clk. The raw rst_n reaches every synchronizer within one period. In
test_mode each synchronizer passes rst_n straight through.

A reset clears every register, both bank selects, the dwell count and the loop
states, abandons any hop in flight, and sets the configuration registers and
both configuration sets to their reset values. While the top or a partition is
in reset, none of its ports accepts a transfer: in_ready and out_valid are low,
and no broadcast or readout is sent. The top keeps in_ready low for eight cycles
after its own reset is released, so that every partition is out of reset before
the first transfer.

5.3 Scan and clock gates
------------------------

Scan flops replace every register at both levels. Clock gates are the kit's
sg13g2_slgcp_1 behind a wrapper, and scan_en opens them. Each partition has
three chains, and the top has twelve, each through one partition chain and then
a segment of the top's own flops, so that no chain exceeds 1,300 flops. The
partitions' scan_in pins thus keep the RTL's connection to the top's scan_in
ports. A lockup latch, clocked from the partition's branch, sits where a chain
leaves the partition for the top's tree.

.. table:: Modes

   ======  ==========  ========  =========
   mode    clk         scan_en   test_mode
   ======  ==========  ========  =========
   func    8.70 ns     0         0
   shift   50 ns       1         1
   ======  ==========  ========  =========

6. Floorplan
============

6.1 Partition outline
---------------------

The partition's outline is 780 x 1,350 um, fixed at RTL freeze for 52%
utilization. The core lies 4.8 um inside the die on every side. The outline
follows from the cells and SRAMs after the clock tree and hold repair, as
derived below.

.. table:: Partition outline derivation

   =====================================================  ==================
   quantity                                               value
   =====================================================  ==================
   cells and SRAMs after the tree and hold repair         534,275 um2
   of which the two SRAMs                                 159,440 um2
   target utilization                                     52%
   core area needed                                       1,027,452 um2
   core at 780 x 1,350 um (770.4 x 1,340.4 um)            1,032,644 um2
   utilization reached                                    51.7%
   =====================================================  ==================

The width of 780 um leaves 20 um channels at the 800 um pitch of the top's
placements. Its two SRAMs stand unturned in the northern half, one in R0 above
one in MX, so that both pin edges face a west-to-east row between them that
holds the accumulator pipeline and readout registers. The lane array sits
below, and the derotators and port registers lie along the south edge, where
every partition pin is placed. Turning the macros would run their Metal4 supply
stripes parallel to the Metal5 straps, which could then not reach them.

The routed partition is shown below, drawn from its GDS by flow/picture.py.

.. image:: ../runs/pictures/correlator_routed.png
   :width: 240
   :alt: routed correlator partition

6.2 Top outline
---------------

The top outline is a 2.5:1 rectangle, long side west to east, that follows from
the partition's outline and the area of the east cluster. The east region was
first 250 um wide, and the placer then needed a density of 0.84 there for the
search, discriminators and loops (run 10). It is 330 um wide, which brings the
east cluster to 0.60 and gives the corridor the height that the wider outline
adds.

.. table:: Top outline derivation

   ===========================================  ===========
   quantity                                     value (um)
   ===========================================  ===========
   west region                                  280
   four partitions                              4 x 780
   three channels                               3 x 20
   gap to the east region                       40
   east region                                  330
   width                                        3,830
   height, width / 2.5                          1,532
   corridor, y                                  0 to 160
   partitions, y                                160 to 1,510
   ===========================================  ===========

The die area of the top is 5.868 mm2. Its regions are given below. Global
placement sees the span between the west and east regions blocked, so that
the corridor holds only repeaters and the clock trunk.

.. table:: Top regions

   ===========  =================  ==============  ==============================================
   region       x (um)             y (um)          contents
   ===========  =================  ==============  ==============================================
   west         0 to 280           full height     in_*, clk and rst_n pins, sample buffer SRAMs,
                                                   input link, configuration, pass sequencer,
                                                   broadcast launch registers
   corridor     280 to 3,460       0 to 160        broadcast and readout buses, clock trunk,
                                                   reset and scan links
   partitions   280 + 800 i        160 to 1,510    correlator_0 to correlator_3, R0, 20 um
                                                   channels
   east         3,500 to 3,830     full height     readout capture, search, discriminators,
                                                   loops, output link, out_* pins
   ===========  =================  ==============  ==============================================

On the west edge, clk and rst_n are centred 380 um above the die's south edge,
where the clock trunk starts, and the input link's pins (in_valid, in_ready,
in_data) are centred at 1,000 um, just below the sample-buffer SRAMs. The
input link's hop framing serves the SRAMs' pins, and in_ready's path from the
link's pins at 380 um ran there and back (run 18). The peak bin's register is
held in the west region during placement, beside the selection of centres
that it drives (run 19).

7. Power grid
=============

Partitions route signals on Metal1 to Metal5 and build their grid with Metal1
rails, Metal5 straps (which also cross the SRAMs' Metal4 supply pins) and
TopMetal1 straps, which are their supply pins. The top routes up to TopMetal2
and joins each partition's TopMetal1 pins from TopMetal2 straps. The static
IR-drop limit of 3% is shared, at most 2.0% inside a partition and 1.0% at the
top.

The top's TopMetal1 straps in the corridor end at their last via below the
partitions' keep-out ring. The row just below the ring is therefore cut back to
the west and east regions, since its VDD rail would be fed only from the
corridor's ends (1.58% drop in run 16).

8. Timing budgets
=================

The west link has 3.5 ns of outside delay in both directions and the east link
4.4 ns, both against the mean clock arrival at the registers. Reset and test
ports have 4.4 ns in functional mode, and every port has 10 ns in scan shift.
The setup uncertainty is 0.26 ns and the hold uncertainty 50 ps, with 5% OCV
derates.

Every partition input is captured in a register at its pin and every output
leaves a register, so each boundary crossing is one cycle. The partition's port
budgets are given below.

.. table:: Partition port budgets

   ==========================================  ============================  =================================
   crossing                                    budget at the partition pin   longest route
   ==========================================  ============================  =================================
   broadcast from the pass sequencer (west)    arrive by 4.0 ns              to correlator_3, about 2,900 um
   readout requests from the search (east)     arrive by 4.0 ns              to correlator_0, about 3,100 um
   readout data, partition to top              valid by 2.0 ns               correlator_0 to east, 3,100 um
   ==========================================  ============================  =================================

9. Sizes
========

The sizes below are those of run 20, counted by RTL unit in the final netlist
of each level. The tables are generated by scripts/unit_sizes.py.

Each register is counted in the RTL instance that declares it, which is found
from the names of the net that it drives. A logic cell that synthesis left
unnamed is counted in the instance whose registers it feeds, or in the
instance whose registers feed it where that instance lies inside the first.
A register that synthesis left unnamed is counted with the clock gate that
clocks it. The clock gate and SRAM wrappers and the sine and cosine table hold
no registers, so their cells are counted in the instance that holds them. Cells
that the layout flow added are counted by kind and recognised by their
instance names and masters (``clkbuf_*`` and the clock plan's ``clk_*``
buffers for the clock tree, ``hold<n>`` and ``hold_mend_<n>`` for hold,
``place<n>``, ``wire<n>`` and ``fanout<n>`` for repair). Every flop is a scan
flop, and the area is the LEF size of each master. Fill cells are left out of
the netlist, and SRAMs and partitions are not counted.

The partition's cells are given below.

.. table:: Partition cells by unit

   ===============================  ====================  =========  ======  =====  ==========
   unit                             module                instances  cells   flops  area (um2)
   ===============================  ====================  =========  ======  =====  ==========
   correlator                       correlator            1          168     83     5,973
   g_bin[*].u_bin                   bin_correlator        4          4       0      123
   g_bin[*].u_bin.g_lane[*].u_lane  delay_lane            16         3,785   448    61,158
   g_bin[*].u_bin.u_derotator       derotator             4          6,140   200    73,316
   g_bin[*].u_bin.u_power           power_unit            4          9,547   1,146  148,799
   u_accumulator                    accumulator_pipeline  1          1,728   153    23,144
   u_chip_line                      chip_delay_line       1          85      34     2,533
   u_config                         correlator_config     1          169     136    9,077
   u_reset_sync                     reset_sync            1          3       2      145
   antenna diodes                                                    49      0      267
   tie cells                                                         223     0      1,618
   hold buffers                                                      418     0      6,826
   clock tree                                                        869     0      33,673
   port buffers                                                      84      0      610
   repair buffers                                                    2,188   0      18,073
   total                                                             25,460  2,202  385,337
   ===============================  ====================  =========  ======  =====  ==========

The top's own cells, without its four partitions, are given below.

.. table:: Top-level cells by unit

   ===================================  =================  =========  ======  =====  ==========
   unit                                 module             instances  cells   flops  area (um2)
   ===================================  =================  =========  ======  =====  ==========
   hop_estimator                        hop_estimator      1          72      5      943
   u_config_registers                   config_registers   1          4,427   980    91,143
   u_delay_loop                         delay_loop         1          794     101    12,441
   u_discriminator                      discriminator      1          1,014   118    15,119
   u_discriminator.u_delay_divider      divider            1          1,825   102    20,817
   u_discriminator.u_frequency_divider  divider            1          1,789   109    20,800
   u_frequency_tracker                  frequency_tracker  1          3,839   194    45,404
   u_input_link                         input_link         1          204     46     4,335
   u_output_link                        output_link        1          252     167    11,628
   u_pass_sequencer                     pass_sequencer     1          1,196   112    16,651
   u_peak_search                        peak_search        1          2,844   842    70,464
   u_reset_sync                         reset_sync         1          3       2      147
   u_sample_buffer                      sample_buffer      1          922     294    24,003
   antenna diodes                                                     459     0      2,498
   tie cells                                                          150     0      1,089
   scan lockup latches                                                12      0      348
   hold buffers                                                       1,585   0      25,882
   clock tree                                                         1,496   0      51,879
   port buffers                                                       243     0      2,700
   repair buffers                                                     5,093   0      73,353
   total                                                              28,219  3,072  491,644
   ===================================  =================  =========  ======  =====  ==========

The first estimates were 18,000 cells for a partition and 13,000 for the top's
own logic. At the first synthesis the partition's logic came to 21,599 cells
at LANES = 4. LANES = 8 adds about a third, so LANES = 4 lies nearer 18,000.
In this build the RTL units hold 21,629 cells in the partition and 19,181 at
the top. Layout only resizes these cells, so they are the cells of synthesis
less its buffers, which the floorplan stage removes. The layout flow then adds
3,831 cells to the partition and 9,038 to the top, and the block holds
4 x 25,460 + 28,219 = 130,059 cells against the estimate of 85,000.

The four power units are the partition's largest units. Each one squares the
I and Q magnitudes of one lane at a time and keeps a 29-bit running sum and a
29-bit hop power for each of its four lanes. These are 928 of the partition's
2,202 flops, and the hop powers are the result registers from which the
accumulator pipeline drains a pass (section 3.2). The derotators (phase
accumulator, sine and cosine table and Booth complex multiply) and the 16
delay lanes, two 14-bit accumulators each, come next.

At the top, the configuration registers hold the 16 bin centres and the other
settings three times, as shadow registers and as two configuration sets, one
for each accumulator bank. The peak search keeps 32-bit capture, previous,
peak, early and late values for each of the four partitions. The frequency
tracker, with its two 17 x 8 partial products, and the two sequential dividers
hold another 7,453 cells.

Most cells that the flow adds are buffers. The kit's fanout limit of 8 holds
on every net, so timing-driven placement buffers the partition's wide nets
(316 nets over the limit in this build) and the clock tree keeps to it behind
the 59 clock gates. At the top, repair also breaks every wire longer than
1,000 um, and hold repair adds 1,594 buffers (5.4% of the cell area in release
1.3), 1,033 of them in the ECO, which repairs with 0.15 ns to spare because the clock trim
moves whole clock groups against each other. Of the partition's 223 tie cells,
222 hold the SRAMs' BIST inputs, bit masks and A_DLY, one cell for each pin.
Scan replacement adds no cells, but a scan flop (63.5 um2) is 30% larger than
a plain one (49.0 um2), which adds about 32,000 um2 to a partition and
45,000 um2 to the top.

10. RTL freeze
==============

The RTL is frozen from the commit that captures the accumulator read beside the
SRAMs, the change that the first routed partition called for. The partition's
outline (780 x 1,350 um) is fixed with it. The top's outline was first fixed at
3,750 x 1,500 um and widened to 3,830 x 1,532 um (a die area of 5.868 mm2) when
the east cluster did not fit (run 10), as section 6 derives. A later RTL change
needs a reason from a report, a review or a failing test, and is recorded in
runs/.

11. Release 1.2: clip flag ECO
==============================

Release 1.2 turns out_status[7], reserved and zero until release 1.1, into
``clipped``: the NCO and the chip's gain control learn from it that the
channelizer's output clipped during a dwell. The bit's meaning is given in the
interface specification (status bits). The change is made as an ECO on the
routed top of release 1.1. The partition, the frozen RTL and the flow scripts
of release 1.1 stay as they are, so that make still rebuilds the databases of
release 1.1, and the ECO'd top is built from them.

From release 1.3 the clip flag is part of the base RTL, reference model,
testbench and test generator, and both levels are built from them (section
12). The patches, the ECO script and its sign-off configuration named below
left the head with that change. Release 1.2 is rebuilt from its release
commit, c994273.

11.1 Function
-------------

A sample word accepted by the input link sets the flag when its I or Q byte
is -128 (0x80) or +127 (0x7F), whether its hop is kept or dropped and whether
or not a hop start has opened a hop. The flag follows hop_error stage for
stage: it is held over the dwell window, stored with each hop's descriptor,
carried by the pass sequencer to the dwell's result and taken into the
correction register. Two points differ from hop_error. The word that completes
a dwell's last hop lies in the window, and in that cycle the input link clears
its window flags while the sample buffer stores them, so the sample buffer
stores the flag ORed with that word's own compare (hop_error never meets this
case, since one word cannot both drop and complete a hop). A clip is an event
that a later word does not supersede, so a correction word that replaces one
never presented takes the OR of both words' flags. The RTL change is the patch
eco/rtl.patch, and the reference model, testbench and test cases follow by
patches of their own.

The flag's path is given below by stage, with its hop_error counterpart.

.. table:: Clip flag stages

   ================  ====================  ===========================================  ==========================================
   stage             unit, region          register                                     counterpart
   ================  ====================  ===========================================  ==========================================
   detect and hold   input_link, west      clipped                                      hop_error
   per bank          sample_buffer, west   info_clipped[1:0]                            info_hop_error[1:0]
   per pass          pass_sequencer, west  current_clipped, result_clipped              current_hop_error, result_hop_error
   corridor          top nets              (repeaters only)                             result_hop_error's repeaters
   output            output_link, east     correction_clipped, out_status[7]            correction_flags[2], out_status[3]
   ================  ====================  ===========================================  ==========================================

11.2 Netlist change
-------------------

The ECO is the script flow/eco_clipped.tcl, which reads the routed database of
release 1.1. It finds each counterpart by name, checks that the logic around
it is what the edit expects (it stops otherwise), and adds the new cells by
name. Where a stage of hop_error's logic only selects or holds, its gates are
copied with the flag's nets in place of hop_error's. The compare, the window
OR of the sample buffer and the overrun OR of the output link are new. The
cells added are listed below by stage.

.. table:: Cells added by the ECO

   ==================================  =====  ======================================================
   stage                               cells  cells
   ==================================  =====  ======================================================
   flops                               7      the seven registers of section 11.1, each of its
                                              counterpart's scan flop master
   compare                             17     per byte nand4, nand3, nor2 (all ones), or4, or3, nor2
                                              (all zeros) and mux2 on bit 7; nor2, inv and nor4 for
                                              a sample word with either byte at an extreme
   window hold                         2      nor2, nor2 (cleared with hop_error's clear term)
   per bank                            5      or2 for the flag with the completing word's compare, and
                                              per bank a load decode (nor2b, and2) and a mux2
   per pass                            5      copies of current_hop_error's inv, a22oi and o21ai, a
                                              copy of the bank-select nor2, and a mux2 for the result
   corridor                            9      one repeater of the same master beside each of
                                              result_hop_error's nine repeaters
   output                              3      a21o (overrun OR), nor2b (copy of out_status[3]'s
                                              load gate) and the port buffer, sg13g2_buf_1 like
                                              out_status[3]'s
   fanout and slack                    1      sg13g2_buf_1 beside hop_complete's driver
   total                               49
   ==================================  =====  ======================================================

The ECO keeps to the kit's fanout limit of 8 on every net that it loads. A new
load goes on the net itself, or on the nearest net of its buffer tree that has
room. Where the whole tree is full, the net's driving gate is copied (the bank
select of the pass sequencer). A net with less than 0.5 ns of setup slack in
release 1.1 takes its new loads through a buffer beside its driver. This keeps
the wire to the new cells off in_ready's path, the top's worst (0.17 ns in the
flow's report of release 1.1). The first attempt loaded the sample buffer's
bank hold nets, which lie on that path, and cost it 0.20 ns, so the banks'
loads are decoded from hop_complete and write_bank instead.

The tie cell that held out_status[7] low is removed, and the port buffer takes
its place beside the pin. Sign-off proves the result equal to the patched RTL
synthesized on its own (the equiv check) and compares it with the patched RTL
(the rtl check).

11.3 Placement, clock, reset and scan
-------------------------------------

Every cell of release 1.1 is locked, the fill is lifted, and each new cell is
put on its counterpart and legalized into the nearest free sites. The flops
are legalized first, so that the small gates do not take the few gaps that are
wide enough for a flop (16.8 um). No cell of release 1.1 moves. The west
region is nearly full around the input link, so the flops of the west stages
stand 129 to 265 um from their counterparts, the nearest gaps that hold them.
The gates stand within 77 um of theirs.

A new flop takes the clock from the nearest leaf of its counterpart's clock
group (the leaves that the tree builder built below the same root, driving
registers only) with fewer than seven loads, so that a diode of antenna repair
still keeps it within the limit of eight. Reset and scan enable come the same
way from the nearest net of the counterpart's buffer tree. Most of the
counterparts' own reset and scan-enable nets already hold eight loads. Each new
flop is stitched into its counterpart's scan chain directly after it, so the
top's chains grow from 990 flops to 994 (one chain) and 991 (three chains)
against the limit of 1,300.

11.4 Routing and sign-off
-------------------------

Only the nets with a new or changed pin lose their wires. Incremental global
routing gives them new guides, and the detailed router routes them. Antenna
repair runs on the result, the fill is placed again where cells went in, and
the final stage extracts the ECO'd top as it does the top of release 1.1. This
is an all-layer ECO, since release 1.1 holds no spare cells.

The ECO'd top is signed off by signoff/hop_estimator_clipped.toml with the
top's locked limits and feed points. Its frozen table starts from the routed
database of release 1.1 and keeps its ports, pin shapes, pin order, outline and
the place of every cell but the tie cell. Its goals bound the ECO by the counts
above: at most 53 cells added (the 49 and up to four antenna diodes), one cell
removed and none moved. The ECO script routes 103 nets again: the 48 new nets,
and 55 nets of release 1.1 that gain a pin (the 16 sample bits or their
buffers, the new flops' clock, reset, scan-enable and scan-chain nets, and the
enables and selects that the copied gates share). The detailed router moves
some neighbours of these to make room (51 in run 27), so the bound is 160.

12. Release 1.3: power recovery
===============================

Release 1.3 keeps the function of release 1.2 and draws 84.78 mW at the
workload, against 97.15 mW in release 1.2 (run 28). Both levels are rebuilt
from RTL with the changes of this section. The sign-off goal is a power of at
most 87.4 mW, 10% below release 1.2, counted as the sign-off command counts
it: the top's own logic plus four copies of correlator_0's power.

12.1 Clock gates
----------------

Nine clock gates are added to each partition, in front of registers that
change only when their data is used. Between those cycles the registers hold
their value, which no reader sees, so every output is unchanged. The table
gives the new gates with their enable and their duty over the workload.

.. table:: Clock gates added in release 1.3

   ================================  ===============================  ===============  =========  ======
   gate                              registers                        enable           registers  duty
   ================================  ===============================  ===============  =========  ======
   power unit, u_magnitude_gate      magnitude_i, magnitude_q         any capture      26         11.9%
   power unit, u_segment_gate        segment_power                    any square_lane  27         11.9%
   accumulator, u_value_gate         power_value, stored_value        drain_active     61         23.7%
   ================================  ===============================  ===============  =========  ======

Each of the four power units has its own pair, and the accumulator one gate,
so the partition holds 59 clock gates. The stored value and the hop power are
read only by the drain's writes, which take place while the drain is active.

12.2 Clock trees
----------------

The leaf trees of both levels are built with at most seven sinks a cluster,
over a diameter of 150 um, with an sg13g2_buf_16 tree and sg13g2_buf_8
cluster drivers and no dummy loads. Seven sinks leave room for an antenna
diode under the kit's fanout limit of 8. A buffer that the tree builder left
with more than eight loads gets a twin on the same input, which takes half of
its loads, until none is over. In the partition, a clock gate whose group
the CTS estimate puts more than 0.6 pads ahead of the mean of all registers
gets sg13g2_buf_4 pads ahead of the gate (three gates got one in run 31).

The tree builder can split a clock gate's registers over a clone of the gate
and leave the clone's clock pin open. The top's clock plan joins each such
clone to its original's clock net once the tree is built.

The top's trunk and branches, their balance to the partition's latency
budget at CTS and the routed trim of section 5.1 are unchanged. Group targets
set at CTS on placement estimates overshot the insertion limit (run 30), so
the routed trim remains the correction.

12.3 Power at the workload
--------------------------

The table gives the workload power at the typical corner by level, from the
release builds of 1.2 and 1.3, in mW.

.. table:: Workload power by level

   =======================================================  ============  ============
   figure                                                   1.2 (run 28)  1.3 (run 32)
   =======================================================  ============  ============
   partition, correlator_0                                  21.717        18.761
   partition copies, each with its own activity, together   86.108        74.295
   top's own logic and SRAMs                                10.28         9.74
   top, as signed off (4 x correlator_0)                    97.15         84.78
   =======================================================  ============  ============

The copies of release 1.2 were measured in run 30, on the same partition.
None of the 1.3 changes depends on the dwell length. The gates open on each
capture and for each pass's drain, however long the dwell is.

12.4 Partition utilization
--------------------------

The partition's cells shrink from 385,337 um2 to 381,117 um2 of standard
cells, since the tree has fewer and smaller buffers, so its utilization within
the fixed outline falls from 53.0% to 52.6%, against the planned 52%.
