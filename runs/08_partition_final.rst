.. ----------------------------------------------------------------------------
.. 08_partition_final.rst: rebuilt partition, timing and layout sign-off
.. ----------------------------------------------------------------------------

===================================================
Run 08: rebuilt partition, timing and layout checks
===================================================

The partition was rebuilt from synthesis with the readout capture (run 05) and
the SRAM read registers placed beside the banks (run 07), and taken to GDS and
views (make -f flow.mk LEVEL=correlator gds abstract). Sign-off then ran its
timing and layout groups on it (signoff run signoff/correlator.toml --only
timing,layout), in func and shift at the slow, typical and fast corners.

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       10 of 10 items passed
   FAIL  antenna      net1883 on Metal3 at fanout1882/A (ratio 234.79, at most 200.00)
   OPEN  electrical   6 pins over; worst u_accumulator.u_bank0_ram.u_macro/A_ADDR[6] 0.7017 ns (at most 0.5952)
   figures: cell_area_um2=3.8067e+05 power_mw=21.739 setup_slack_ns=0.7059 hold_slack_ns=0.028367

The slack check failed only because its pending row no longer covered a miss,
and the row was removed.

.. table:: Partition before and after

   ================================  ===============  ===============
   figure (sign-off)                 run 06           run 08
   ================================  ===============  ===============
   setup WNS, slow                   -1.154 ns        +0.706 ns
   hold WNS, fast                    +0.013 ns        +0.028 ns
   utilization                       52%              52.5%
   register clock latency, slow      1.52 ns          1.48 ns
   register skew                     0.30 ns          0.30 ns
   SRAM A_ADDR slew misses           5                6
   antenna violations                0                1
   power at the workload             22.0 mW          21.7 mW
   IR drop                           passed           0.05%
   ================================  ===============  ===============

The clock latency budget, measured in the view session without a driving cell
on clk, is 1.361 ns, and the specification fixes it at 1.36 ns. The register
skew of 0.30 ns is over the 0.20 ns share that the plan gives the partition.
DRC, LVS and the function checks were not run again on this GDS; they passed on
the GDS of run 06, which differs in the SRAM read registers' placement and the
readout capture. The three chains of 734 flops each shift through in exactly
734 cycles (scripts/scan_shift_sim.py), and the four-state reset simulation of
the RTL passes (scripts/reset_xsim.py).
