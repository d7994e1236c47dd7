.. ----------------------------------------------------------------------------
.. 11_partition_sram_drivers.rst: SRAM input drivers and route-stage hold margin
.. ----------------------------------------------------------------------------

================================================
Run 11: partition SRAM drivers and hold at route
================================================

Run 10 of the partition repaired slews at global route with a 25% margin and
took antenna repair through up to three rounds after detailed routing. The
antenna check was then clean, but two misses were left in the flow's own final
report, both at the SRAM pins.

.. code-block:: text

   run 10   u_accumulator.u_bank0_ram.u_macro/A_DIN[22]   hold, fast   -0.021 ns
   run 11   u_accumulator.u_bank0_ram.u_macro/A_ADDR[2]   slew, slow   0.62 ns (at most 0.60)

The hold miss came from extraction, which took 0.09 ns from the SRAM data
inputs' hold compared with global routing's estimate (+0.065 ns there). Hold is
now repaired at global route whenever it is under the tree's margin plus
0.05 ns. The slew miss is a sg13g2_buf_2 that drives 0.14 pF of routed wire to
the SRAM, which global routing had estimated well under three quarters of the
limit, so repair_design's margin did not reach it. Every buffer that drives an
SRAM input is now at least sg13g2_buf_8 before global routing (36 in the
partition, 18 at the top).

.. table:: Partition flow reports, nominal extraction

   ========================  ==========  ==========  ==========
   figure                    run 10      run 11      run 12
   ========================  ==========  ==========  ==========
   setup WNS, slow           +0.725 ns   +0.685 ns   +0.573 ns
   hold WNS, fast            -0.021 ns   +0.046 ns   +0.005 ns
   SRAM pin slew misses      1           1           0
   antenna violations        0           0           0
   ========================  ==========  ==========  ==========

Run 12 is the partition that sign-off judged (record 12). Its hold at the fast
corner fell from +0.046 ns to +0.005 ns in the flow, because the stronger SRAM
drivers are faster.
