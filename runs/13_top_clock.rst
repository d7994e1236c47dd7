.. ----------------------------------------------------------------------------
.. 13_top_clock.rst: the top's clock structure, route and GDS
.. ----------------------------------------------------------------------------

=================================================
Run 13: top clock structure, route, final and GDS
=================================================

The tree builder's own tree across the die was tried first, with the
partitions on a trunk of their own. It reached the top's registers at a mean
of 4.9 ns (4.5 ns with buffers every 400 um instead of 100 um), its root
stages drove clock wires of about 1.5 mm unbuffered, and it treated the clock
gates as macro sinks on a tree apart from the registers.

.. code-block:: text

   2    0.038    0.101    1.249   11.033 ^ clkbuf_1_0_1_clk/X (sg13g2_buf_16)
   1    0.429    0.161    1.504   13.383 ^ wire9693/X (sg13g2_buf_16)
   1    0.066    0.125    1.549   14.932 ^ wire9692/X (sg13g2_buf_16)
   1    0.020    0.141    0.274   15.206 ^ ..u_frequency_divider.u_result_gate.u_cell/GCLK

Hold repair on that tree (spread 4.4 ns) put delay cells into the reset
synchronizer's output and left setup at -6.3 ns, so it was dropped.

The structure that was kept (flow/clock_plan.tcl) follows the specification's
section 5. A trunk of sg13g2_buf_16 every 500 um runs from the clk pin to the
corridor and along it to the midpoint between the partitions' clk pins, and
splits there into six branches: one to each partition's clk pin, ending in a
dedicated sg13g2_buf_8, and one to each cluster's tap at its sinks' centre.
The tree builder then builds only the taps' trees and one tree behind each
clock gate. Before that, 52 clock gates move to the centre of their registers,
and three configuration gates whose registers stand in both clusters get a
copy in the east. Each branch, and each cluster's tree of ungated registers,
is padded with sg13g2_buf_4 (about 0.12 ns each at the slow corner) until the
means agree, a partition counting as its clk pin arrival plus its latency
budget (1.385 ns in this build).

.. code-block:: text

   Clock balance west registers on the tap: 2.958 ns, behind gates 3.395 ns, 2 pads
   Clock balance east registers on the tap: 2.758 ns, behind gates 3.276 ns, 2 pads
   Clock balance: west        3.372 ns
   Clock balance: east        3.253 ns
   Clock balance: partition0  3.304 ns
   Clock balance: partition1  3.363 ns
   Clock balance: partition2  3.366 ns
   Clock balance: partition3  3.319 ns

.. table:: Top after the clock tree, placement parasitics, slow corner

   =====================================  ===========  ===========
   figure                                 stock tree   own trunk
   =====================================  ===========  ===========
   register latency, mean                 4.62 ns      3.26 ns
   register latency, max                  7.09 ns      3.73 ns
   setup WNS, functional, after repair    -6.308 ns    -0.754 ns
   hold WNS, fast, after repair           -1.085 ns    +0.019 ns
   hold buffers inserted                  117          469
   =====================================  ===========  ===========

The minimum of the register report (1.75 ns) is the lockup latches, which hang
on the partitions' branches ahead of the dedicated buffer and pass their bit
on the falling edge. Without them the registers span about 2.9 to 3.7 ns, so
the 0.6 ns skew target is still missed at this stage.

Route, final and GDS
====================

The top was then taken to GDS by make (make -f flow.mk LEVEL=hop_estimator
gds), with setup and hold repair at global route. Global routing had no
overflow, and detailed routing ended with no violation after three antenna
rounds.

.. code-block:: text

   Metal3          250964        109227           43.52%             0 /  0 /  0
   TopMetal2        27391           635            2.32%             0 /  0 /  0
   Total          1231473        318630           25.87%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

.. table:: Top by stage, flow reports, slow setup and fast hold

   ===================  ==========  ==========  ===========
   stage                setup WNS   setup TNS   hold WNS
   ===================  ==========  ==========  ===========
   tree, after repair   -0.754 ns   -1.53 ns    +0.019 ns
   global route         -0.009 ns   -0.01 ns    +0.121 ns
   final, extracted     -0.176 ns   -0.29 ns    +0.070 ns
   ===================  ==========  ==========  ===========

The stages took 5, 28, 1.5 and 0.5 minutes (tree, route, final, GDS) on 8
threads. Record 14 gives sign-off's view of this layout.
