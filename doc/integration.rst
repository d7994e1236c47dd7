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
specification.

2. Placement at the chip level
==============================

The block is 3,830 x 1,532 um (5.868 mm2). The input link, clk and rst_n are
on the west edge, so that the channelizer can abut the block. clk and rst_n are
centred 380 um above the south edge, and the input link's pins at 1,000 um, at
a pitch of 4.2 um. The output link is on the east edge and crosses the die to the
dehop NCO. Scan ports are on the south edge. The block uses routing layers up to
TopMetal2, and its supply straps on TopMetal2 are the supply pins (VDD, VSS).

3. Timing at the boundary
=========================

The block's constraints assume the outside delays below, counted from the mean
clock arrival at the block's registers, which is 3.31 ns after the clk pin at
the slow corner and 1.45 ns at the fast corner (run 19). Drivers and loads are
those of the sign-off configuration.

.. table:: Boundary budgets

   ==========================  ===========  ==================  ===============
   ports                       outside      driver              load
   ==========================  ===========  ==================  ===============
   in_*                        3.5 ns       sg13g2_buf_4        10 fF
   out_*                       4.4 ns       sg13g2_buf_4        20 fF
   rst_n, scan_en, test_mode   4.4 ns       sg13g2_buf_8        10 fF
   every port in scan shift    10 ns        sg13g2_buf_8        10 fF
   ==========================  ===========  ==================  ===============

rst_n is asserted asynchronously and must reach the block's synchronizers
within one period. Its release is synchronized inside the block.

4. Test
=======

Scan shift runs at 20 MHz with scan_en and test_mode high. Each of the twelve
chains runs through a segment of the top's own flops and then one partition
chain. test_mode also passes rst_n around every reset synchronizer.

5. Hand-off views
=================

``make views`` writes the hand-off views of both levels under build/: GDS, LEF,
Liberty for the slow, typical and fast corners, the netlist, SPEF and the SDC of
each mode. The partition's abstract carries its port budgets and its clock
latency.
