<!-- ---------------------------------------------------------------------------
README.md: Bensheim-TDE hop-timing and Doppler estimator
---------------------------------------------------------------------------- -->
# Bensheim-TDE hop-timing and Doppler estimator

A maximum-likelihood hop-timing and Doppler estimator for one uplink beam of a
fast-hop satcom payload, in IHP SG13G2 at 115 MHz (8.70 ns). Each dehopped hop
is correlated against 2,048 hypotheses (16 Doppler bins by 128 chip delays),
the powers are accumulated over a dwell of 2 to 256 hops, and each dwell ends
in a 64-bit correction word (timing, frequency, frequency rate) for the dehop
NCO. The top level `hop_estimator` holds four copies of the hardened
partition `correlator` and ten SRAMs.

<img src="runs/pictures/correlator_routed.png" width="200" alt="routed correlator partition">

The picture shows the routed partition (780 x 1,350 um), with its two
accumulator SRAMs unturned in the north, R0 above MX, the SRAM read registers
in the row between them, and the lane array below.

**Status: not signed off.** The RTL is frozen (doc/specification.rst, section
10). The partition has been routed to GDS and through one complete sign-off run
(run 06): every layout check, DRC and LVS passed, and it missed setup on the
SRAM reads, the SRAM address slew and the record. The rebuilt partition meets
setup and hold in both modes at every corner (run 08, timing and layout
checks), and still misses one antenna ratio and the SRAM address slew. The top is placed with
its scan chains and a first clock tree, but its global route still overflows
over the partitions, so it has no GDS and no sign-off run yet. The open items
stand in signoff/pending.

## Targets and results

The table gives each target with its measured figure and the run that gave it.
Runs are recorded in runs/.

| target | limit | measured | source |
|---|---|---|---|
| hop time (throughput) | at most 4,600 cycles | 4,272 cycles | bench workload run, commit c496069 |
| correction latency | at most 561 cycles | 552 cycles | bench workload run, commit c496069 |
| partition setup slack, slow, sign-off | 0 ns | +0.706 ns | run 08 |
| partition hold slack, fast, sign-off | 0 ns | +0.028 ns | run 08 |
| partition DRC and LVS | clean | clean | run 06 |
| partition IR drop | at most 2.0% | 0.05% | run 08 |
| partition utilization | 52% | 52.5% | run 08 |
| partition clock latency budget | one value | 1.36 ns | run 08 |
| partition register skew | 0.20 ns share | 0.30 ns, over the share | run 08 |
| top setup slack after the tree | 0 ns | -2.99 ns (reset paths) | run 09 |
| top hold slack after the tree, fast | 0 ns | -1.50 ns | run 09 |
| clock insertion | at most 5.1 ns | 7.09 ns max at the top | run 09 |
| skew, whole domain | at most 0.6 ns | 2.90 ns at the top | run 09 |
| top IR drop | at most 1.0% | not measured | no top GDS |
| channels between partitions | at most 25 um | 20 um | top floorplan |
| top outline | 2.5:1 | 3,750 x 1,500 um, 5.625 mm2 | top floorplan |
| scan chains | at most 1,300 flops | 12 x 979 at the top, 3 x 723 a partition | run 09 |
| hold buffers | under 8% of cell area | not measured on a final top | no top GDS |
| lockstep broadcast and readout | same cycle | one register stage for all four, structural | make targets |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | signoff mutants, commit 1c82960 |
| coverage | 90% of lines and branches | passed | signoff coverage, commit 1c82960 |

## Use

The tools are those installed on the machine: `signoff` (the sign-off command,
required), Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout, with the IHP
SG13G2 kit in `$PDK_ROOT` and the flow platform files in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the CI test: signoff lock, design, bench, coverage and mutants, the partition's flow through placement with the floorplan check, and `signoff run --early` on both levels |
| `make place` | both levels through placement |
| `make views` | both levels to GDS, with the partition's abstract and Liberty views |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks |
| `make checks` | flat timing, scan shift, four-state reset simulation and the targets that signoff does not measure |
| `make cases` | regenerates tests/cases from the reference model |

## Documents

- doc/specification.rst: the specification, with the floorplan, clocking and budgets
- doc/interface.rst: ports, registers, word formats and the outcome where requests meet
- doc/design_review.rst: review findings and the tests that cover them
- doc/integration.rst: notes for chip integration
- runs/runs.rst: the table of flow runs, with a record of each
