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

**Status: release 1.2, signed off at run 28.** Release 1.2 turns the
reserved out_status[7] into the clip flag by an ECO on the routed top of
release 1.1 (doc/specification.rst, section 11). The frozen RTL of release 1.1
(section 10) stays as it is, and the change reaches the design as patches in
eco/. `make release` from a clean checkout of the release commit into an empty
build folder (run 28) builds both levels of 1.1 to GDS, makes the ECO, gives
SIGNOFF PASS in release mode on the partition, the top of 1.1 and the ECO'd
top, passes every project check on the ECO'd top and hands off its views.
signoff/pending is empty. runs/signoff.csv holds the record of run 20 for the
partition and the top of 1.1, and of run 27 for the ECO'd top, against which
the release runs compare.

## Targets and results

The table gives each target with its measured figure and the run that gave
it. Runs are recorded in runs/. Run 28 is the release build of 1.2, and its
top figures are those of the ECO'd top. The partition's figures are those of
release 1.1, since the partition did not change.

| target | limit | measured | source |
|---|---|---|---|
| hop time (throughput) | at most 4,600 cycles | 4,272 cycles | sign-off bench, run 28 |
| correction latency | at most 561 cycles | 552 cycles | sign-off bench, run 28 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS | run 26 |
| partition outline | at most 1,053,000 um2 | 780 x 1,350 um, 1,053,000 um2 | sign-off goals, run 26 |
| partition setup slack, slow | 0 ns | +0.553 ns | run 26 |
| partition hold slack | 0 ns | +0.030 ns | run 26 |
| partition IR drop | at most 2.0% | 0.05% (0.58 mV), fed where the top's straps via down | sign-off ir, run 26 |
| partition utilization | 52% | 53.0% | make checks, run 26 |
| partition clock latency budget | one value | 1.306 ns in this build | run 26 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, ECO'd top in release mode | run 28 |
| top outline | 2.5:1, at most 5,867,560 um2 | 3,830 x 1,532 um, 5,867,560 um2 | sign-off goals, run 28 |
| top setup slack, slow | 0 ns | +0.122 ns (in_ready; +0.226 ns in 1.1) | run 28 |
| top hold slack | 0 ns | +0.107 ns | run 28 |
| top clock slew, typ | at most 150 ps | 89.4 ps | run 28 |
| top IR drop | at most 1.0% | 0.50% (5.95 mV), fed at the strap ends | sign-off ir, run 28 |
| supply current density | within the kit's DC limits | at most 32% of a limit (Metal1 in a cell pin), TopMetal2 5% | make checks-clipped, run 28 |
| chip-level trial | supply joined, routed, no open | two copies joined and routed, 0 violations, 0 opens (ECO'd abstract) | make checks-clipped, run 28 |
| top DRC | clean | clean, partitions and SRAMs as black boxes, no extra rules | run 28 |
| top DRC, the kit's extra rules | clean | no item in the six extra-rule decks (175 minutes); the kit's SRAM pins inside the partitions are off the 5 nm grid | run 25 |
| top LVS | clean | clean, partitions as black boxes | run 28 |
| flat timing, both levels | met, with port budgets | setup +0.141 ns, hold +0.081 ns, every port budget met | make checks-clipped, run 28 |
| clock insertion | at most 5.1 ns | 3.609 ns | make checks-clipped, run 28 |
| skew, whole domain | at most 0.6 ns | 0.474 ns slow, 0.287 ns fast | make checks-clipped, run 28 |
| partition latency in all four placements | within 0.2 ns of the budget | within 0.038 ns | make checks-clipped, run 28 |
| channels between partitions | at most 25 um | 20.16 um | make checks, run 26 |
| scan chains | at most 1,300 flops | 12 chains of 990 to 994 at the top (a partition chain, a latch and 256 to 260 own flops), 3 x 734 a partition | scan shift, run 28 |
| hold buffers | under 8% of cell area | 5.28% top (none from the ECO), 1.77% partition | make checks-clipped, run 28 |
| lockstep broadcast and readout | same cycle | 0 faults in the flat cone check | make checks-clipped, run 28 |
| antennas at the partition edge | no ratio over the limit | 0 of 304 nets, worst 182 of 200 | make checks-clipped, run 28 |
| antennas, merged top GDS, stricter deck | no item | no item (31 rules) | make checks-clipped, run 28 |
| mutants caught | within the bars | 96.7% and 90% (control) at the top, 93.3% and 80% in the partition | sign-off mutants, run 28 |
| coverage | 90% of lines and branches | passed at both levels | sign-off coverage, run 28 |

## Release 1.2

Release 1.2 is commit c994273. It adds one function: out_status[7],
reserved and zero until 1.1, becomes `clipped`, which is 1 in a correction
word when a sample word accepted in that dwell's window had its I or Q byte at
-128 or +127 (interface specification, status bits). The change is an ECO on
the routed top of release 1.1, and an all-layer one, since 1.1 holds no spare
cells. The partition, the frozen RTL and the flow scripts of 1.1 are
unchanged, and `make` still builds the 1.1 databases first.

- The RTL, reference model, testbench and test-case changes are patches in
  eco/, which `make eco-src` applies to a copy in build/eco/src. The new bench
  cases ride in the existing twelve runs.
- `make eco` synthesizes the patched RTL on its own for sign-off's
  equivalence check and runs flow/eco_clipped.tcl on the routed 1.1 top. The
  script finds each hop_error counterpart, adds 49 cells by name (7 flops, 30
  gates, 9 corridor repeaters, a port buffer, a fanout copy and a buffer beside
  a driver), removes the tie cell of out_status[7], moves no cell of 1.1, and
  routes 103 nets again. The final, GDS and abstract stages of 1.1 then run on
  the result. The ECO takes about 5.5 minutes, against 31 for the top's flow.
- signoff/hop_estimator_clipped.toml signs off the ECO'd top with the locked
  limits, the feed points and a frozen table that keeps the ports, pins, pin
  order, outline and every placed cell but the tie cell. Its goals bound cells
  added, removed and moved and nets routed again (specification, section 11).
- `make signoff` signs off the partition, the 1.1 top and the ECO'd top, and
  runs the own checks on the ECO'd top (`make checks-clipped`). `make handoff`
  writes the top's views from the ECO'd top.

The pictures below mark the added cells in the west region, where the flag is
detected and carried, and on the whole top, where the corridor repeaters run
to the output link in the east. The east region's picture is
runs/pictures/eco_east.png.

<img src="runs/pictures/eco_west.png" width="240" alt="west region with the ECO's cells marked">
<img src="runs/pictures/eco_top.png" width="560" alt="top with the ECO's cells marked">

The table sets the ECO'd top beside the top of 1.1.

| figure | 1.1 (run 26) | 1.2 (run 28) |
|---|---|---|
| cells added, removed, moved | - | 49, 1 (tie cell), 0 |
| nets routed again | - | 154 (103 by the ECO, 51 neighbours moved by the router) |
| top setup slack, slow | +0.226 ns | +0.122 ns (in_ready) |
| top hold slack | +0.102 ns | +0.107 ns |
| flat timing, both levels | +0.245 / +0.081 ns | +0.141 / +0.081 ns |
| skew, whole domain | 0.503 ns | 0.474 ns |
| hold cells, top | 5.29% | 5.28% (the ECO adds none) |
| scan chains at the top | 12 x 990 | 990 to 994 flops |
| power, workload | 97.10 mW | 97.15 mW |
| IR drop, top | 0.50% | 0.50% |
| ECO run time | - | 5.5 minutes (top flow 31 minutes) |

The release build, run 28, was `make release` from a clean checkout of commit
c994273 into an empty build folder. It built both levels of 1.1 to GDS, made
the ECO, and gave SIGNOFF PASS in release mode on the partition, the top of
1.1 and the ECO'd top, with the frozen table kept and every goal and record
met. Every own check passed on the ECO'd top, `make handoff` wrote the top's
views from it, and the partition's views came out equal to those of 1.1. The
whole run took 73 minutes (runs/28_release_1_2.rst). The development of the
ECO, its nine attempts and the first sign-off runs are in
runs/27_clip_flag_eco.rst. Release 1.1 still builds from its commit, e4c82fa.

Nothing is open, and signoff/pending is empty. The weaknesses that remain are
listed in the integration notes, section 10. Those of the ECO are the flops
that stand up to 265 um from their counterparts (the west region had no
nearer gap), the 0.104 ns that in_ready lost to coupling with the new wires,
and a second mutant draw (seed 2, not the configured one) that catches 24 of
30, its survivors all in logic of 1.1.

## Release 1.1

Release 1.1 is commit e4c82fa. It changes the hand-off of 1.0 and leaves the
RTL, the partition's layout and the top's netlist as they were. Each change
answers a hand-off finding in doc/design_review.rst (H1 to H7).

- The top's TopMetal2 supply straps run to the west and east edges of the
  outline, and the abstract's obstructions cover the whole outline with
  TopMetal2 kept clear of the straps. `make chip-trial` joins and routes two
  copies of the abstract in a trial chip, and fails on the 1.0 abstract.
- The IR drop is computed at the feed points of the real grid: the top at both
  ends of each strap, and the partition where the top's straps via down onto
  its pins. The top's drop rose from 0.05% to 0.50% against its share of
  1.0%. `make checks` compares the feed points with the layout and judges the
  DC current density of every supply wire and via.
- The hand-off SDC files are sign-off's own constraints with every boundary
  delay resolved, one per mode and corner, and `make handoff` reads each in a
  plain OpenSTA session at the sign-off slack.
- Each level has a test view beside its functional views, which times
  scan_en. The top's functional views give their constraints as tables over
  the input transition, and the margins that a chip-level path must keep on
  them are given in the integration notes.
- The kit's extra DRC rules were run once on the top's GDS (run 25), with
  doubled time-outs. All six decks finished, the longest after 172 minutes,
  and found nothing. That run read the partitions whole and marked 4,096
  Metal1 pin shapes of the kit's SRAMs inside them as off the 5 nm grid,
  which the release's DRC, with the kit's SRAMs as black boxes, does not
  read.

The table below sets the figures of both releases side by side where they
differ or where 1.1 adds one. Every other figure in the targets table is the
same in both.

| figure | 1.0 (run 22) | 1.1 (run 26) |
|---|---|---|
| top IR drop | 0.05%, fed along every strap | 0.50% (5.95 mV), fed at the strap ends |
| partition IR drop | 0.05%, fed along every strap | 0.05% (0.58 mV), fed at the top's via points |
| supply strap ends | 4.8 um inside the west and east edges | at the edges |
| chip-level trial | fails, 160 of 160 joins not legal | passes, 0 violations, 0 opens |
| hand-off SDC files | 2 a level, source the helper | 6 a level, self-contained, read at the sign-off slack |
| scan_en in the top's views | no arc | setup and hold in the test views |
| input constraints in the top's views | scalars | tables over the input transition |

The release build, run 26, was `make release` from a clean checkout of commit
e4c82fa into an empty build folder. Both levels gave SIGNOFF PASS in release
mode, every own check passed, and the whole run took 66 minutes
(runs/26_release_1_1.rst). The 1.1 views are those that `make handoff` wrote
in that run from the release build. They are rebuilt from a checkout by
`make release`, or by `make handoff` on a built and signed-off tree. Nothing
is open, and the weaknesses that remain are listed in the integration notes,
section 10.

## Release 1.0

Release 1.0 is commit 11e0d21. It was tagged v1.0 in the working clone, and the
tag is not kept in this repository, so the commit names the release. Its
release build, run 21, was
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
(runs/22_release_rebuild.rst). The whole run took 71 minutes. Release 1.0
still builds from its commit with `make release`.

## Use

The tools are those installed on the machine: `signoff` (the sign-off command,
required), Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout, with the IHP
SG13G2 kit in `$PDK_ROOT` and the flow platform files in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the CI test: signoff lock, design, bench, coverage and mutants, the bench of release 1.2 on the patched copy, the partition's flow through placement with the floorplan check, and `signoff run --early` on both levels |
| `make place` | both levels through placement |
| `make views` | both levels to GDS, with the partition's abstract and Liberty views |
| `make eco-src` | the patched copy of the RTL, bench, model and test cases for release 1.2 (eco/*.patch), in build/eco/src |
| `make eco` | the patched RTL synthesized on its own, then the clip flag ECO on the routed top of 1.1 to GDS and views, in build/hop_estimator_clipped |
| `make eco-pictures` | the pictures of the ECO's regions with the added cells marked (copied to runs/pictures/eco_*.png) |
| `make signoff` | every level from a clean checkout to GDS and the ECO, then the sign-off command on the partition, the top of 1.1 and the ECO'd top, and the own checks on the ECO'd top; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make release` | `make signoff` with the command's release bars (`--release`, which compares with runs/signoff.csv), then `make handoff` |
| `make handoff` | the hand-off views of both levels and the flat timing and clock reports, from a built and signed-off build, under build/handoff; the top is the ECO'd top of release 1.2 (build/hop_estimator_clipped), and `HANDOFF_TOP_BUILD=build/hop_estimator HANDOFF_TOP_SIGNOFF=hop_estimator` hands off the top of release 1.1 |
| `make handoff-sdc-check` | times each hand-off SDC file in plain OpenSTA with the hand-off views alone, against the sign-off slack (also part of `make handoff`) |
| `make checks` | flat timing, scan shift, four-state reset simulation, the antenna checks at the partition edge, the supply feed points and current density, the chip-level trial and the targets that signoff does not measure |
| `make checks-clipped` | `make checks` on the ECO'd top of release 1.2 (build/hop_estimator_clipped, sign-off run hop_estimator_clipped), with the patched RTL of `make eco-src`, into build/checks_clipped |
| `make power-report LEVEL=correlator\|hop_estimator STAGE=place\|cts\|final` | the workload's power at the typical corner on that stage's database, simulated on its own netlist: totals, groups, RTL units, every clock gate with its enable duty, and for the top each partition copy with its own activity, in build/power/LEVEL_STAGE; `POWER_BUILD=build/NAME` reads the levels from another build folder |
| `make chip-trial` | joins and routes two copies of the top's abstract in a trial chip (`TRIAL_LEF` names another abstract) |
| `make current-density` | the DC current density of both levels' supply wires and vias against the technology LEF, from sign-off's IR step |
| `make cases` | regenerates tests/cases from the reference model |

## Documents

- doc/specification.rst: the specification, with the floorplan, clocking and budgets
- doc/interface.rst: ports, registers, word formats and the outcome where requests meet
- doc/design_review.rst: review findings and the tests that cover them
- doc/integration.rst: notes for chip integration
- runs/runs.rst: the table of flow runs, with a record of each
