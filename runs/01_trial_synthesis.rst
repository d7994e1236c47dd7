.. ----------------------------------------------------------------------------
.. 01_trial_synthesis.rst: first synthesis and the lane count
.. ----------------------------------------------------------------------------

=================================
Run 01: trial synthesis and LANES
=================================

The first synthesis of both levels at full size, with every SRAM a kit macro,
counted logic cells without buffers and ties (flow/synth.tcl, report
synth_logic_cells.txt).

.. table:: Cell counts at the first synthesis

   ===============  =======  ===========  ===========  =========
   level            LANES    logic cells  all cells    plan
   ===============  =======  ===========  ===========  =========
   correlator       4        21,599       23,013       18,000
   hop_estimator    4        19,181       20,659       13,000
   ===============  =======  ===========  ===========  =========

A quick synthesis of the partition with Yosys's default mapping gave 16,429
cells at LANES = 4 and 21,856 at LANES = 8, so LANES = 8 adds about a third to
the partition. LANES = 8 was not run through the flow's synthesis. Under either
count LANES = 4 lies nearest 18,000 cells, and it is kept. The hop
takes 4,272 cycles at LANES = 4, within the 4,600-cycle throughput target.

The estimates are corrected to about 21,600 cells for the partition and 19,200
for the top, or 105,600 for the block. The top holds 3,071 flops. The counts
stay under the locked ceilings of 36,000 and 26,000 cells.

The partition has 2,169 flops, so three chains of 723 flops each hold it well
inside the 1,300-flop limit with room for the top's segments.
