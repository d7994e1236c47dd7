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

<img src="runs/pictures/correlator_placed.png" width="180" alt="placed correlator partition">

The picture shows the placed partition (780 x 1,300 um), with its two
accumulator SRAMs unturned in the north, R0 above MX, and the lane array below.

**Status:** not signed off. Both levels are placed at full size at 8.70 ns;
the clock trees, routing and sign-off of the layout are still open (see
signoff/pending).

## Targets and results

The table gives each target with its measured figure and the run that gave it.

| target | limit | measured | source |
|---|---|---|---|
| hop time (throughput) | at most 4,600 cycles | 4,272 cycles | bench workload run, commit 1c82960 |
| correction latency | at most 561 cycles | 550 cycles | bench workload run, commit 1c82960 |
| placed setup slack, partition | no worse than -0.44 ns | +0.42 ns (ideal clock) | runs 03 |
| placed setup slack, top | no worse than -0.44 ns | +0.14 ns (ideal clock) | runs 04 |
| partition utilization | 52% | 50.5% at placement | CI floorplan check, commit 70ab7a6 |
| channels between partitions | at most 25 um | 20 um | top floorplan |
| top outline | 2.5:1 | 3,750 x 1,500 um | top floorplan |
| scan chains | at most 1,300 flops | 3 x 723 in each partition | runs 03 |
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
| `make cases` | regenerates tests/cases from the reference model |

## Documents

- doc/specification.rst: the specification, with the floorplan, clocking and budgets
- doc/interface.rst: ports, registers, word formats and the outcome where requests meet
- doc/design_review.rst: review findings and the tests that cover them
- doc/integration.rst: notes for chip integration
- runs/runs.rst: the table of flow runs, with a record of each
