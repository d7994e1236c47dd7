.. ----------------------------------------------------------------------------
.. 24_handoff_corrections.rst: release 1.1 development build and checks
.. ----------------------------------------------------------------------------

===================================================
Run 24: supply straps to the edges, hand-off checks
===================================================

Run 24 is the development build of release 1.1 in the usual build folder,
started from run 22's databases. The partition reran only its abstract stage,
whose functional views came out equal to run 22's, and gained its test views.
The top reran from the floorplan, since its grid changed. Every stage used the
flow's pinned thread counts, and the flow took 27 minutes for the top.

Supply straps and abstract
==========================

The top's TopMetal2 straps are built with ``-extend_to_boundary`` and now run
from x = 0 to 3,830 um. Nothing else in the top changed: its final netlist is
equal to run 22's, and sign-off read the same slack. flow/lef_outline.py then
sets every obstruction of the abstract to the whole outline (1.0 stopped at y =
1,525.68 um) and cuts TopMetal2 clear of the straps with 2 um around them:

.. code-block:: text

   outline 3830 x 1532 um, obstructed layers Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
   40 supply straps on TopMetal2 reach both edges; obstruction cut to 41 bands with 2 um clearance

Run on the 1.0 abstract, the script stops with "40 supply straps on TopMetal2
stop short of the outline edges". It first stopped on the 1.1 abstract too,
because the abstract writer gives each strap as three abutting pieces. The
pieces are now merged along x before the check.

Chip-level trial
================

``make chip-trial`` places two copies of the abstract, R0 and MX, in a die of
3,950 x 3,224.28 um, joins each strap at both ends with a TopMetal2 strap of
the chip's grid that ends 1 um inside the outline, ties the joins with a ring
in the margins, and routes a wire from a die pin to each of the 256 signal
pins. The ring is needed because check_power_grid takes a single source from
the die pins.

.. table:: Chip-level trial

   ==================  ===========  ===========  ==========  =====  ======
   abstract            joins legal  VDD and VSS  violations  opens  result
   ==================  ===========  ===========  ==========  =====  ======
   1.0 (run 22)        0 of 160     PSM-0069     0           0      FAIL
   1.1 (run 24)        160 of 160   pass         0           0      PASS
   ==================  ===========  ===========  ==========  =====  ======

On 1.0 each join misses the pin, which starts 4.8 um inside the outline, and
lands on the TopMetal2 obstruction, and check_power_grid reports both
instances' supply pins unconnected. The router reached every block pin (1,024
of 1,024 access points), so the signal pins need no cut in the obstruction.
The open check was seen to fail on a net cut by 1 um with both ends on their
pins. The trial runs no KLayout DRC or LVS of the chip.

Sign-off with feed points
=========================

The configurations now include generated feed points
(signoff/hop_estimator_sources.toml, signoff/correlator_sources.toml), and
``make checks`` compares them with the built top's DEF (supply-sources), which
fails on run 22's DEF because its straps stop short. Both levels gave SIGNOFF
PASS.

.. table:: IR drop and supply current, run 24

   =============  ================  ===============  ============================================
   level          VDD drop          VSS drop         worst point
   =============  ================  ===============  ============================================
   hop_estimator  0.50%, 5.95 mV    0.49%, 5.82 mV   correlator_1 supply pin, (1,500.6, 833.6) um
   correlator     0.05%, 0.58 mV    0.04%, 0.51 mV   a Metal1 rail, (124.8, 313.7) um
   =============  ================  ===============  ============================================

The 40 strap ends of each net carry 80.92 mA in all, at most 3.01 mA at one
end (VDD, west end at y = 839.16 um). A partition's feed points carry 0.31 mA
at most, 17.9 mA in all.

Current density
===============

``make checks current-density`` judged every resistor of both levels' grids
against the technology LEF's DC limits, per um of width for wires and per cut
for vias, and passed. The worst ratios to the limit are given below.

.. table:: Worst current density by layer, run 24

   =========  =============  ======  =====  ========================================
   layer      limit          worst   ratio  where
   =========  =============  ======  =====  ========================================
   Metal1     1 mA/um        0.319   0.32   a cell's own supply pin, top
   Metal2-5   2 mA/um        0.054   0.03   SRAM grid, top
   Via1-Via4  0.4 mA/cut     0.006   0.02   top
   TopVia1    1.4 mA/cut     0.042   0.03   top
   TopMetal1  15 mA/um       0.856   0.06   correlator_3 supply pin at the top
   TopVia2    10 mA/cut      0.427   0.04   onto correlator_3
   TopMetal2  16 mA/um       0.761   0.05   VDD strap near its east end
   =========  =============  ======  =====  ========================================

The check failed as it should on a copy of the technology LEF without
Metal5's limit ("carries up to 0.1081 mA, but the technology LEF states no
DCCURRENTDENSITY AVERAGE for it", 4 findings), and on raised currents, and
missing, empty or unparsed files.

Hand-off
========

``make handoff`` wrote both levels' views in 118 s. Each of the 12 hand-off
SDC files read in plain OpenSTA with only the hand-off views, at the sign-off
slack within 0.002 ps at every endpoint. The check refused the committed
hop_estimator_func.sdc put in place of a hand-off file ("source of
/opt/signoff/sdc.tcl refused, as it lies outside the hand-off folder"). The
top's functional views hold their constraints as tables over the input
transition, and the test views give scan_en setup and hold against clk.

.. table:: The top's view against its netlist, run 24 (model slack less netlist slack, ns)

   ===================  ==============  ==============
   ports                setup, largest  hold, largest
   ===================  ==============  ==============
   in_valid, in_data    +0.260          +0.088
   in_ready             -0.012          +1.166
   out_ready            +0.283          +0.084
   out_*                -0.012          +0.005
   rst_n                +0.191          false path
   scan_in              +0.149          +0.074
   scan_out             -0.012          +0.005
   ===================  ==============  ==============

in_ready has one clock-to-output arc, from its longest path, so hold on it
reads that path. The margins that follow from this table and from the
partition model's comparison are given in the integration notes.

The top's SDCs were also given the partition's rule that leaves the clock
driver out of the timing-model session. The hand-off then stopped, since the
view's clock tree arcs lay 0.031 ns from the flat arrivals with the SDC's
driver, and the change was taken back: the top's views keep the SDC's clk
driver, as in 1.0.

Own checks
==========

Flat timing (setup +0.245 ns, hold +0.081 ns, no budget missed), scan shift,
the four-state reset simulation, the nine targets, the stricter antenna deck
(31 rules, no item), the partition-edge antennas (0 of 304 nets over),
supply-sources, current-density and chip-trial passed. current-density first
stopped on the list form of the configuration's include, which it now reads.
