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

<img src="runs/pictures/hop_estimator_routed.png" width="600" alt="routed top level">

<img src="runs/pictures/correlator_routed.png" width="200" alt="routed correlator partition">

The first picture shows the routed top (3,830 x 1,532 um) with its four
partitions in a row above the corridor, the sample-buffer SRAMs in the west
and the supply straps of both levels. The second shows the routed partition
(780 x 1,350 um), with its two accumulator SRAMs unturned in the north, R0
above MX, the SRAM read registers in the row between them, and the lane array
below. Both pictures are made by flow/picture.py from the GDS.

**Status: signed off at run 19.** The RTL is frozen (doc/specification.rst,
section 10). The whole sign-off command reports SIGNOFF PASS on the partition
and on the top, built by make from this repository (run 19), and every project
check passes: flat timing of both levels in both modes, scan shift through
every chain, the four-state reset simulation, insertion, whole-domain skew,
partition latency, utilization, channels, hold buffers, lockstep and the
correction latency. signoff/pending is empty. The top's DRC ran without the
kit's extra rules, as a release runs it above 10,000 cells. The kit's antenna
deck, changed so that no protection diode is counted, was run by hand on the
top's GDS with the partitions merged and reported no item.

## Targets and results

The table gives each target with its measured figure and the run that gave
it. Runs are recorded in runs/. Run 19 was made with the flow of commit
60ccb55 (the top's build d).

| target | limit | measured | source |
|---|---|---|---|
| hop time (throughput) | at most 4,600 cycles | 4,272 cycles | sign-off bench, run 19 |
| correction latency | at most 561 cycles | 552 cycles | sign-off bench, run 19 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS | run 19 |
| partition setup slack, slow | 0 ns | +0.553 ns | run 19 |
| partition hold slack | 0 ns | +0.030 ns | run 19 |
| partition IR drop | at most 2.0% | 0.05% | run 19 |
| partition utilization | 52% | 53.0% | make checks, run 19 |
| partition clock latency budget | one value | 1.306 ns in this build | run 19 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS | run 19 |
| top setup slack, slow | 0 ns | +0.368 ns | run 19 |
| top hold slack | 0 ns | +0.088 ns | run 19 |
| top clock slew, typ | at most 150 ps | 65.3 ps | run 19 |
| top IR drop | at most 1.0% | 0.05% | run 19 |
| top DRC | clean | clean, 590 rules, partitions and SRAMs as black boxes | run 19 |
| top LVS | clean | clean, partitions as black boxes | run 19 |
| flat timing, both levels | met, with port budgets | setup +0.388 ns, hold +0.081 ns, every port budget met | make checks, run 19 |
| clock insertion | at most 5.1 ns | 3.593 ns | make checks, run 19 |
| skew, whole domain | at most 0.6 ns | 0.466 ns slow, 0.277 ns fast | make checks, run 19 |
| partition latency in all four placements | within 0.2 ns of the budget | within 0.038 ns | make checks, run 19 |
| channels between partitions | at most 25 um | 20.16 um | make checks, run 19 |
| top outline | 2.5:1 | 3,830 x 1,532 um, 5.868 mm2 | top floorplan, run 10 |
| scan chains | at most 1,300 flops | 12 x 990 at the top (a partition chain, a latch and 256 own flops), 3 x 734 a partition | scan shift, run 19 |
| hold buffers | under 8% of cell area | 5.27% top, 1.77% partition | make checks, run 19 |
| lockstep broadcast and readout | same cycle | 0 faults in the flat cone check | make checks, run 19 |
| mutants caught | within the bars | 96.7% and 90% (control) at the top, 93.3% and 80% in the partition | sign-off mutants, run 19 |
| coverage | 90% of lines and branches | passed at both levels | sign-off coverage, run 19 |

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
