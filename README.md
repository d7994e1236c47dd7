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

<img src="runs/pictures/hop_estimator_routed.png" width="480" alt="routed top level">

The picture shows the routed top (3,830 x 1,532 um) with its four partitions
in a row above the corridor, the sample-buffer SRAMs in the west and the supply
straps of both levels. It is drawn from the GDS by flow/picture.py. The
partition's picture is in the specification's floorplan section.

**Status: signed off at run 20.** The RTL is frozen (doc/specification.rst,
section 10). One `make signoff` from a clean checkout of commit 881ec89 into an
empty build folder (run 20) gave SIGNOFF PASS on the partition and on the top,
with the outline goals of both levels, and runs/signoff.csv comes from that
run. Every project check passed on it: flat timing of both levels in both
modes, scan shift through every chain, the four-state reset simulation,
insertion, whole-domain skew, partition latency, utilization, channels, hold
buffers, lockstep, the correction latency and the antenna ratios of the nets
at the partition edge. The stricter antenna deck did not write its report in
that run because of a fault in its script, which is fixed. Run again with
the fixed script on run 20's GDS, it reported no item. The partition-edge
antenna check was run by hand on run 20 and is part of make checks since.
signoff/pending is empty. The top's DRC ran without the kit's extra rules, as
a release runs it above 10,000 cells.

## Targets and results

The table gives each target with its measured figure and the run that gave
it. Runs are recorded in runs/. Run 20 was made with the flow of commit
881ec89.

| target | limit | measured | source |
|---|---|---|---|
| hop time (throughput) | at most 4,600 cycles | 4,272 cycles | sign-off bench, run 20 |
| correction latency | at most 561 cycles | 552 cycles | sign-off bench, run 20 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS | run 20 |
| partition outline | at most 1,053,000 um2 | 780 x 1,350 um, 1,053,000 um2 | sign-off goals, run 20 |
| partition setup slack, slow | 0 ns | +0.553 ns | run 20 |
| partition hold slack | 0 ns | +0.030 ns | run 20 |
| partition IR drop | at most 2.0% | 0.05% | run 20 |
| partition utilization | 52% | 53.0% | make checks, run 20 |
| partition clock latency budget | one value | 1.306 ns in this build | run 20 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS | run 20 |
| top outline | 2.5:1, at most 5,867,560 um2 | 3,830 x 1,532 um, 5,867,560 um2 | sign-off goals, run 20 |
| top setup slack, slow | 0 ns | +0.226 ns | run 20 |
| top hold slack | 0 ns | +0.102 ns | run 20 |
| top clock slew, typ | at most 150 ps | 89.4 ps | run 20 |
| top IR drop | at most 1.0% | 0.05% | run 20 |
| top DRC | clean | clean, partitions and SRAMs as black boxes, no extra rules | run 20 |
| top LVS | clean | clean, partitions as black boxes | run 20 |
| flat timing, both levels | met, with port budgets | setup +0.245 ns, hold +0.081 ns, every port budget met | make checks, run 20 |
| clock insertion | at most 5.1 ns | 3.609 ns | make checks, run 20 |
| skew, whole domain | at most 0.6 ns | 0.504 ns slow, 0.296 ns fast | make checks, run 20 |
| partition latency in all four placements | within 0.2 ns of the budget | within 0.038 ns | make checks, run 20 |
| channels between partitions | at most 25 um | 20.16 um | make checks, run 20 |
| scan chains | at most 1,300 flops | 12 x 990 at the top (a partition chain, a latch and 256 own flops), 3 x 734 a partition | scan shift, run 20 |
| hold buffers | under 8% of cell area | 5.29% top, 1.77% partition | make checks, run 20 |
| lockstep broadcast and readout | same cycle | 0 faults in the flat cone check | make checks, run 20 |
| antennas at the partition edge | no ratio over the limit | 0 of 304 nets, worst 182 of 200 | make checks, run 20 |
| antennas, merged top GDS, stricter deck | no item | no item (31 rules), run again after a script fault | make checks, run 20 |
| mutants caught | within the bars | 96.7% and 90% (control) at the top, 93.3% and 80% in the partition | sign-off mutants, run 20 |
| coverage | 90% of lines and branches | passed at both levels | sign-off coverage, run 20 |

## Release

Release 1.0 is commit 11e0d21 (tag v1.0). Its release build, run 21, was
`make release` from a clean checkout into an empty build folder: both levels
to GDS, the sign-off command in release mode on both levels, the own checks and
`make handoff`. The flow's databases came out identical to run 20's. Both
levels gave SIGNOFF PASS in release mode, with every recorded figure within the
record of run 20, and every own check passed. Nothing is open. The first
attempt stopped because the command refuses `--release` with `--record`, and
the release run was made again at commit 11e0d21 in the same folder, where
make found every flow stage up to date (runs/21_release_attempt.rst). Run 22
repeated the release build in one uninterrupted `make release` from an empty
build folder at commit e74babf, which differs from 11e0d21 only in runs/ and
this file, with version 1.6d of the sign-off command: SIGNOFF PASS in release
mode at both levels, every own check passed, and every figure equal to run 20's
(runs/22_release_rebuild.rst). The whole run took 71 minutes. The
views are rebuilt from a checkout by `make release`, or by `make handoff` on a
built and signed-off tree.

## Use

The tools are those installed on the machine: `signoff` (the sign-off command,
required), Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout, with the IHP
SG13G2 kit in `$PDK_ROOT` and the flow platform files in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the CI test: signoff lock, design, bench, coverage and mutants, the partition's flow through placement with the floorplan check, and `signoff run --early` on both levels |
| `make place` | both levels through placement |
| `make views` | both levels to GDS, with the partition's abstract and Liberty views |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make release` | `make signoff` with the command's release bars (`--release`, which compares with runs/signoff.csv), then `make handoff` |
| `make handoff` | the hand-off views of both levels and the flat timing and clock reports, from a built and signed-off build, under build/handoff |
| `make handoff-sdc-check` | times each hand-off SDC file in plain OpenSTA with the hand-off views alone, against the sign-off slack (also part of `make handoff`) |
| `make checks` | flat timing, scan shift, four-state reset simulation, the antenna checks at the partition edge and the targets that signoff does not measure |
| `make cases` | regenerates tests/cases from the reference model |

## Documents

- doc/specification.rst: the specification, with the floorplan, clocking and budgets
- doc/interface.rst: ports, registers, word formats and the outcome where requests meet
- doc/design_review.rst: review findings and the tests that cover them
- doc/integration.rst: notes for chip integration
- runs/runs.rst: the table of flow runs, with a record of each
