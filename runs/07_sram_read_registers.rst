.. ----------------------------------------------------------------------------
.. 07_sram_read_registers.rst: placing the SRAM read registers by the macros
.. ----------------------------------------------------------------------------

=============================================
Run 07: SRAM read registers beside the macros
=============================================

After the readout capture (run 05) the partition's flow still missed setup at
the slow corner by 0.39 ns on the SRAM reads.

.. code-block:: text

   u_accumulator.u_bank0_ram.u_macro/A_CLK        1.585
   u_accumulator.u_bank0_ram.u_macro/A_DOUT[18]   6.739    8.324 ^
   _39622_/Y (sg13g2_inv_2)                        0.051    8.375 v
   _39624_/Y (sg13g2_o21ai_1)   0.112 pF  1.685     1.331    9.705 ^
   u_accumulator.readout_capture[18]_reg/D                  9.733
   slack (VIOLATED)                                         -0.389

The capture registers had been pulled towards the readout_data registers at
the south pins, so one o21ai_1 drove about 0.11 pF of wire.

First attempt. An inclusive region in the row between the banks for the
stored_value and readout_capture registers. Global placement did not converge:
it ran its 1,600 iterations and stopped at an overflow of 0.194 with the HPWL
growing from 182 to 1,322 m-units, and slack before the tree fell to -2.29 ns
(TNS -2,661 ns). The run was stopped.

Second attempt. The floorplan places each of the 64 registers in the row
between the banks, below its bit's A_DOUT pin, even and odd bits in separate
rows, and marks them FIRM so that global placement works around them. Global
placement converged in 876 iterations.

.. table:: SRAM read registers, partition flow at the slow corner

   ==================================  =========  =========  ==================
   stage                               setup WNS  setup TNS  hold WNS (fast)
   ==================================  =========  =========  ==================
   final, readout capture placed free  -0.389     -1.136     +0.041
   region, before the tree             -2.293     -2,661     -0.049
   FIRM placement, before the tree     -0.601     -16.234    -0.049
   FIRM placement, after the tree      +0.724     0.000      +0.072
   ==================================  =========  =========  ==================
