.. ----------------------------------------------------------------------------
.. 06_partition_signoff.rst: first complete sign-off run of the partition
.. ----------------------------------------------------------------------------

================================================
Run 06: first complete sign-off of the partition
================================================

The first routed partition (780 x 1,350 um, before the readout capture) went
through a complete run of signoff run signoff/correlator.toml, in func and
shift at the slow, typical and fast corners. It took 48 minutes on 6 cores, of
which DRC took most.

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 737 s
   PASS  drc          3 of 3 items passed, 2879 s
   PASS  gatesim      24 of 24 items passed, 1616 s
   PASS  mutants      2 of 2 items passed, 2384 s
   PASS  ir           2 of 2 items passed, 1252 s
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 5 pins over; worst
         u_accumulator.u_bank1_ram.u_macro/A_ADDR[5] 0.6796 ns (at most 0.5952)
   FAIL  slack        fail setup/func/slow_1p08V_125C: -1.1538 ns (at least 0),
         u_accumulator.u_bank0_ram.u_macro/A_DOUT[15] to readout_data[15]_reg/D
   ERROR record       runs/signoff.csv has no row for correlator
   figures: cell_area_um2=3.7518e+05 power_mw=21.999 setup_slack_ns=-1.1538 hold_slack_ns=0.01317
   SIGNOFF FAIL correlator (not signed off): 26 passed; failed: slack, electrical, record

Every layout check, DRC and LVS included, passed on this first GDS. The setup
miss led to the readout capture of run 05. After that change the flow still
missed by 0.39 ns, because the placer left the new capture registers far from
the SRAMs (an o21ai_1 drove 0.112 pF with a 1.7 ns slew). The partition's
floorplan now holds the registers that take SRAM read data in an inclusive
region in the row between the banks, as the plan's floorplan intends.
