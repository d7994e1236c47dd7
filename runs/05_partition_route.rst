.. ----------------------------------------------------------------------------
.. 05_partition_route.rst: first routed partition and its sign-off timing
.. ----------------------------------------------------------------------------

========================================================
Runs 05 to 07: partition tree, route and sign-off timing
========================================================

The partition was taken through the clock tree, routing, the final database
and GDS for the first time, at 780 x 1,300 um and then at 780 x 1,350 um
(make -f flow.mk LEVEL=correlator gds abstract).

Outline
=======

At 780 x 1,300 um the tree and hold repair took the cells and SRAMs to
535,835 um2, 54% of the core, over the 52% target. That run routed clean
(overflow 0, no router or antenna violation), so routability is not at risk
at the larger outline. The outline went back to 780 x 1,350 um, which the same
cells fill to 52%.

.. code-block:: text

   [INFO GRT-0096] overflow 0 / 0 / 0   (Metal2 59.67%, Metal3 35.44%, Metal4 27.25%, Metal5 2.05%)
   [INFO DRT-0199]   Number of violations = 4830. (iteration 0) ... 0 (iteration 4)
   [INFO ANT-0002] Found 0 net violations.   (final)
   Design area 534621 um^2 52% utilization.

Readout path
============

Sign-off timing of the routed partition (signoff run signoff/correlator.toml)
missed setup at the slow corner on 17 endpoints, all SRAM reads into
readout_data.

.. code-block:: text

   FAIL  slack   fail setup/func/slow_1p08V_125C: -1.1538 ns (at least 0),
         u_accumulator.u_bank0_ram.u_macro/A_DOUT[15] to readout_data[15]_reg/D;
         17 of 4474 endpoints miss, by 8.733 ns in all
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 5 pins over; worst
         u_accumulator.u_bank1_ram.u_macro/A_ADDR[5] 0.6796 ns (at most 0.5952)

The readout_data registers are the partition's output registers, so the placer
put them at the south pins, about 1 mm from the SRAMs. The SRAM's 6.75 ns
clock-to-output left no time for that wire, and the tree delays the SRAM clock
pins to match the registers. The RTL now captures the read in a register beside
the macros and sends it from the output register a cycle later. The partition
answers a readout at c + 4, and the bench's correction latency became 552
cycles, within the 561-cycle limit.

The SRAM address pins miss the macro's slew limit only at sign-off's maximum RC,
which is 12% above the flow's nominal extraction, so the flow needs a slew
margin on those nets.

.. table:: Partition before and after the readout capture

   ===============================  ================  ================
   figure                           before            after
   ===============================  ================  ================
   setup WNS, slow, sign-off        -1.154 ns         see run 08
   hold WNS, fast, sign-off         +0.013 ns         see run 08
   correction latency (bench)       550 cycles        552 cycles
   readout latency at the pins      3 cycles          4 cycles
   ===============================  ================  ================
