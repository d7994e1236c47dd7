.. ----------------------------------------------------------------------------
.. 12_partition_signoff.rst: complete sign-off run of the partition
.. ----------------------------------------------------------------------------

==========================================
Run 12: complete sign-off of the partition
==========================================

The partition of run 11, with the SRAM drivers upsized, was built by make and
judged by the whole sign-off command (signoff run signoff/correlator.toml -j 4
--record), in func and shift at the slow, typical and fast corners. The run
took 62 minutes, DRC most of it, and wrote its figures to runs/signoff.csv.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3722 s
   PASS  lvs          10 of 10 items passed, 686 s
   PASS  gatesim      24 of 24 items passed, 2768 s
   PASS  mutants      2 of 2 items passed, 3258 s
   FAIL  slack        40 of 42 items passed, 915 s
         fail hold/func/fast_1p32V_m40C: -0.022147 ns (at least 0), readout_address_q[7]_reg/Q
              to u_accumulator.u_bank0_ram.u_macro/A_ADDR[7]; 3 of 4541 endpoints miss
   SIGNOFF FAIL correlator (not signed off): 25 passed; failed: antenna, slack, electrical, record

Antenna, electrical and record failed only because their pending rows no longer
covered a miss, and the rows were removed. The one real miss is hold at the
fast corner on three SRAM address pins, in both modes. Sign-off takes 0.88
times the nominal capacitance at that corner, while the flow's report, on
nominal extraction, had these paths at +0.005 ns.

.. table:: Partition sign-off, run 08 (timing and layout groups) and run 12 (complete)

   ================================  ===============  ===============
   figure                            run 08           run 12
   ================================  ===============  ===============
   setup WNS, slow                   +0.706 ns        +0.392 ns
   hold WNS, fast                    +0.028 ns        -0.022 ns
   utilization                       52.5%            52.9%
   register clock latency, slow      1.48 ns          1.53 ns
   register skew                     0.30 ns          0.32 ns
   SRAM pin slew, worst              0.70 ns (miss)   0.52 ns
   antenna violations                1                0
   IR drop                           0.05%            0.05%
   DRC and LVS                       not run          passed
   power at the workload             21.7 mW          21.8 mW
   ================================  ===============  ===============

The setup WNS is now an output port path (readout_data[9] against its 6.7 ns
budget), 0.39 ns to spare. The clock latency budget that the views give the
top is 1.385 ns in this build, against the 1.36 ns fixed in the
specification. The hold miss is left for an ECO on the routed database
(flow/eco.tcl), which repairs hold on extracted parasitics with 0.06 ns to
spare and routes only the touched nets.
