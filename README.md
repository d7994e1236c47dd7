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

**Status: not signed off.** The RTL is frozen (doc/specification.rst, section
10). The partition is signed off: the whole sign-off command reported SIGNOFF
PASS on it (run 15). The top has been taken to GDS and through every sign-off
check but DRC (run 16). It misses setup by 1.55 ns on paths from the
configuration registers in the west to registers in the east, the IR-drop
limit (1.58% against 1.0%), one antenna ratio, some slew and load limits, and
the equivalence of the partitions' scan_in pins behind the lockup latches.
Its DRC has not been run. Of the project's own checks, scan shift, the
four-state reset simulation, insertion, partition latency and hold buffers
pass, and flat timing, skew and lockstep fail. Every open item stands in
signoff/pending with its figure.

## Targets and results

The table gives each target with its measured figure and the run that gave
it. Runs are recorded in runs/. Runs 15 and 16 were made with the flow of
commit 2c53d58.

| target | limit | measured | source |
|---|---|---|---|
| hop time (throughput) | at most 4,600 cycles | 4,272 cycles | sign-off bench, run 15 |
| correction latency | at most 561 cycles | 552 cycles | sign-off bench, run 16 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS | run 15 |
| partition setup slack, slow | 0 ns | +0.440 ns | run 15 |
| partition hold slack, fast | 0 ns | +0.015 ns | run 15 |
| partition IR drop | at most 2.0% | 0.06% | run 15 |
| partition utilization | 52% | 52.7% | run 15 |
| partition clock latency budget | one value | 1.36 ns specified, 1.273 ns in this build | run 15 |
| partition register skew | 0.20 ns share | 0.26 ns, over the share | run 15 |
| top setup slack, slow | 0 ns | -1.549 ns (72 endpoints) | run 16 |
| top hold slack, fast | 0 ns | +0.089 ns | run 16 |
| top IR drop | at most 1.0% | 1.58% | run 16 |
| top DRC | clean | not run | run 16 |
| top LVS | clean | clean, partitions as black boxes | run 16 |
| flat timing, both levels | met, with port budgets | setup -1.003 ns, 3 budgets missed | make checks, run 16 |
| clock insertion | at most 5.1 ns | 3.136 ns | make checks, run 16 |
| skew, whole domain | at most 0.6 ns | 1.109 ns slow, 0.481 ns fast | make checks, run 16 |
| partition latency in all four placements | within 0.2 ns of the budget | within 0.035 ns | make checks, run 16 |
| channels between partitions | at most 25 um | 20.16 um | make checks, run 16 |
| top outline | 2.5:1 | 3,830 x 1,532 um, 5.868 mm2 | top floorplan, run 10 |
| scan chains | at most 1,300 flops | 12 x 990 at the top (256 own flops, a latch and a partition chain), 3 x 734 a partition | scan shift, run 16 |
| hold buffers | under 8% of cell area | 1.94% top, 1.43% partition | make checks, run 16 |
| lockstep broadcast and readout | same cycle | 138 faults in the flat cone check | make checks, run 16 |
| mutants caught | 26 of 30, 14 of 20 | passed at both levels | sign-off mutants, runs 15 and 16 |
| coverage | 90% of lines and branches | 100% and 100% (partition) | sign-off coverage, run 15 |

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
