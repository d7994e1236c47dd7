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

**Status: release 1.3, signed off at run 32.** Release 1.3 keeps the
function of release 1.2 and draws 84.78 mW at the workload, 12.7% below
release 1.2's 97.15 mW and within the goal of 87.4 mW (doc/specification.rst,
section 12). Both levels are rebuilt from RTL: the clip flag of 1.2 is part
of the base files, and the ECO stage of 1.2 has left the head. `make release`
from a clean checkout of the release commit into an empty build folder
(run 32) builds both levels to GDS, gives SIGNOFF PASS in release mode on the
partition and the top, with the power goal met, passes every project check,
signs off the partition's power with each copy named and hands off the views
of both levels. signoff/pending is empty. runs/signoff.csv holds the record of
run 31, against which the release runs compare.

## Targets and results

The table gives each target with its measured figure and the run that gave
it. Runs are recorded in runs/. Run 32 is the release build of 1.3.

| target | limit | measured | source |
|---|---|---|---|
| hop time (throughput) | at most 4,600 cycles | 4,272 cycles | sign-off bench, run 32 |
| correction latency | at most 561 cycles | 552 cycles | sign-off bench, run 32 |
| workload power | at most 87.4 mW (goal of 1.3) | 84.78 mW (97.15 mW in 1.2) | sign-off power, run 32 |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS in release mode | run 32 |
| partition outline | at most 1,053,000 um2 | 780 x 1,350 um, 1,053,000 um2 | sign-off goals, run 32 |
| partition setup slack, slow | 0 ns | +0.574 ns | run 32 |
| partition hold slack | 0 ns | +0.032 ns | run 32 |
| partition IR drop | at most 2.0% | 0.13% (1.54 mV), fed where the top's straps via down | sign-off ir, run 32 |
| partition utilization | 52% | 52.6% (53.0% in 1.2) | make checks, run 32 |
| partition clock latency budget | one value | 1.425 ns in this build | run 32 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS in release mode | run 32 |
| top outline | 2.5:1, at most 5,867,560 um2 | 3,830 x 1,532 um, 5,867,560 um2 | sign-off goals, run 32 |
| top setup slack, slow | 0 ns | +0.465 ns | run 32 |
| top hold slack | 0 ns | +0.066 ns | run 32 |
| top clock slew, typ | at most 150 ps | 84.0 ps | run 32 |
| top IR drop | at most 1.0% | 0.43% (5.15 mV), fed at the strap ends | sign-off ir, run 32 |
| supply current density | within the kit's DC limits | at most 26% of a limit (Metal1 in a cell pin), TopMetal2 4% | make checks, run 32 |
| chip-level trial | supply joined, routed, no open | two copies joined and routed, 0 violations, 0 opens | make checks, run 32 |
| top DRC | clean | clean, partitions and SRAMs as black boxes, no extra rules | run 32 |
| top DRC, the kit's extra rules | clean | clean on the 1.3 top: no item in the six extra-rule decks (120 minutes), partitions and SRAMs as black boxes | run 33 |
| DRC density rules, both levels | not in sign-off's configuration (no fill drawn) | not met without fill: on the top Activ 29.0%, Metal1 to Metal5 5.9% to 24.1%, TopMetal1 and 2 13.3% and 13.4%, against minimums of 35% and 25%; Metal1 to Metal5 under 25% in 9 to 27 windows of 800 x 800 um | run 33 |
| top LVS | clean | clean, partitions as black boxes | run 32 |
| flat timing, both levels | met, with port budgets | setup +0.484 ns, hold +0.066 ns, every port budget met | make checks, run 32 |
| clock insertion | at most 5.1 ns | 3.712 ns | make checks, run 32 |
| skew, whole domain | at most 0.6 ns | 0.571 ns slow, 0.308 ns fast | make checks, run 32 |
| partition latency in all four placements | within 0.2 ns of the budget | within 0.043 ns | make checks, run 32 |
| channels between partitions | at most 25 um | 20.16 um | make checks, run 32 |
| scan chains | at most 1,300 flops | 12 chains of 986 to 991 at the top (a partition chain, a latch and 252 to 257 own flops), 3 x 734 a partition | scan shift, run 32 |
| hold buffers | under 8% of cell area | 5.39% top, 1.81% partition | make checks, run 32 |
| lockstep broadcast and readout | same cycle | 0 faults in the flat cone check | make checks, run 32 |
| antennas at the partition edge | no ratio over the limit | 0 of 308 nets, worst 175 of 200 | make checks, run 32 |
| antennas, merged top GDS, stricter deck | no item | no item (31 rules) | make checks, run 32 |
| clock nets after antenna repair | at most 8 loads | at most 8, diodes on 5 top clock nets of at most 6 loads | make checks, run 32 |
| mutants caught | within the bars | 96.7% and 90% (control) at the top, 93.3% and 80% in the partition | sign-off mutants, run 32 |
| coverage | 90% of lines and branches | passed at both levels | sign-off coverage, run 32 |

## Release 1.3

Release 1.3 recovers power for the payload chip, which carries eight of these
blocks, with the function of release 1.2 and every target of the requirements
unchanged. It is a rebuild of both levels from RTL. The clip flag's patches
of 1.2 are merged into the base RTL, reference model, testbench and test
generator, the testbench and the workload's cases are held as locked, and
the ECO stage of 1.2 has left the head. Release 1.2 is rebuilt from its
release commit, c994273.

The baseline, the merged head with no power lever, was broken down by group,
RTL unit and clock gate with `make power-report`, which simulates the
workload on each stage's own netlist (run 30). The clock network took 53% of
the partition's 21.7 mW and 61% of the top's own 10.5 mW, so the levers were
taken in that order:

- Leaf trees of at most seven sinks over 150 um, with an sg13g2_buf_16 tree and
  sg13g2_buf_8 cluster drivers, at both levels, and a twin for any clock
  buffer left with more than eight loads. Seven sinks leave room for an
  antenna diode under the fanout limit of 8. In the partition, a clock gate
  whose group the tree builder left early gets pads ahead of it.
- Nine clock gates a partition, on the power units' magnitude and
  segment-power registers and on the accumulator's hop-power and stored-value
  registers, which change only when a lane captures or the drain runs.
- The top's tree built to group targets at CTS, SRAM chip enables, operand
  isolation and downsizing were judged and not taken (run 30): the first broke
  the insertion limit on estimates, and the breakdown left the others nothing
  to recover.

The candidates (run 31) also showed three faults of the flow, now fixed: the
tree builder had left a clone of the threshold clock gate with its clock pin
open (five registers without a clock, in the baseline too), the ECO's route
left one input net over the antenna ratio, and the stricter antenna deck found
the gates behind one SRAM data input over its limit. The clock plan now joins
such a clone to its original's clock, and the hold-mending stage repeats the
antenna repair and puts a diode beside each SRAM input.

The table gives the power at the workload by level and group, typical
corner, in mW. Run 28's partition is run 30's, since the partition of 1.2
is that of 1.1 and run 30 rebuilt it unchanged. The top's own groups of 1.2
are those of run 30's baseline top.

| figure | 1.2 | 1.3 (run 32) |
|---|---|---|
| top, as signed off (own logic + 4 x correlator_0) | 97.15 (run 28) | 84.78 |
| partition, correlator_0 | 21.72 | 18.76 |
| partition copies 0 to 3, each with its own activity | 21.72, 21.36, 21.33, 21.70 | 18.76, 18.41, 18.38, 18.75 |
| sum of the four copies, and the top with it | 86.11, 96.57 | 74.30, 84.03 |
| partition clock buffers / gates / register clock pins | 7.11 / 0.13 / 4.35 | 5.16 / 0.17 / 3.23 |
| partition registers / combinational / SRAMs | 2.78 / 6.32 / 1.03 | 2.79 / 6.38 / 1.03 |
| top's own logic and SRAMs | 10.47 (run 30) | 9.74 |
| top clock buffers / gates / register clock pins | 5.05 / 0.13 / 1.23 | 4.34 / 0.13 / 1.22 |
| top registers / combinational / SRAMs | 0.43 / 1.28 / 2.33 | 0.43 / 1.28 / 2.33 |

None of the levers depends on the dwell length: the gates open on each
capture and for each pass's drain. The table below sets the rest of the
release beside run 28.

| figure | 1.2 (run 28) | 1.3 (run 32) |
|---|---|---|
| clock-tree cells, partition / top | 869 / 1,636 (run 30) | 655 / 1,242 |
| clock gates, partition / top | 50 / 71 | 59 / 71 |
| hold cells, partition / top | 418 / 1,585 | 421 / 1,594 |
| repair buffers, partition / top | 2,188 / 5,334 (run 30) | 2,065 / 5,430 |
| routed clock trim at the top | 252 pads | 332 pads |
| skew, whole domain, slow | 0.474 ns | 0.571 ns |
| partition register spread / latency spread of the four | 0.203 / 0.038 ns | 0.230 / 0.043 ns |
| top setup / hold slack | +0.122 / +0.107 ns | +0.465 / +0.066 ns |
| flat timing, setup / hold | +0.141 / +0.081 ns | +0.484 / +0.066 ns |
| IR drop, top / partition | 0.50% / 0.05% | 0.43% / 0.13% |
| cell area, partition / top | 385,337 / 492,615 um2 | 381,117 / 486,740 um2 |

The routed trim adds 80 more pads than in 1.2, and the skew comes 0.1 ns
closer to its limit.

`make handoff` writes the views of both levels anew. The top's views now come
as a late and an early file for each corner, the early one with each output's
shortest clock-to-output arc, and every setup and hold constraint in them
carries the 5% derate, which closes the two view weaknesses listed since 1.1
(integration notes, section 6.1). The integration notes give the new power,
supply current (70.6 mA) and strap-end currents.

The release build, run 32, was `make release` from a clean checkout of commit
9698fce into an empty build folder. It built both levels to GDS in 38 minutes,
gave SIGNOFF PASS in release mode on the partition and the top, with the power
goal and every record met, passed every own check, signed off the partition's
power with each copy named and wrote the hand-off. The whole run took 58
minutes, and its databases are equal to those of run 31's final candidate
(runs/32_release_1_3.rst).

Open: the partition's own views, which only the top reads, still leave the
derate out and carry one clock-to-output arc, so the top's views keep a
margin on rst_n and scan_in (integration notes, section 10). The other
weaknesses are listed in the integration notes, section 10.

Run 33 rebuilt 1.3 on a new machine from an empty build folder: both levels
signed off again with run 32's figures, and every own check passed. It then
ran the kit's extra DRC rules on the rebuilt top's GDS, with the partitions
and SRAMs as black boxes, and every deck finished without an item
(runs/33_rebuild_extra_rules.rst). The same run measured the kit's density
rules, which neither level's sign-off configuration runs: neither level draws
fill, and every layer but GatPoly lies under its global minimum, so the block
does not meet them alone (integration notes, section 10).

## Release 1.2

Release 1.2 is commit c994273, and `make release` at that commit rebuilds
it. The make targets named in this section belong to that commit, since its
ECO stage left the head in release 1.3. It adds one function: out_status[7],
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
| `make test` | the CI test: signoff lock, design, bench, coverage and mutants, the partition's flow through placement with the floorplan check, and `signoff run --early` on both levels |
| `make place` | both levels through placement |
| `make views` | both levels to GDS, with the partition's abstract and Liberty views |
| `make signoff` | both levels from a clean checkout to GDS, then the sign-off command on the partition and the top, and the own checks; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make power-copies` | the sign-off power check of the partition with each of its four copies named in turn, and their sum beside the sign-off figure, in build/power/copies.txt |
| `make release` | `make signoff` with the command's release bars (`--release`, which compares with runs/signoff.csv), then `make power-copies` and `make handoff` |
| `make handoff` | the hand-off views of both levels and the flat timing and clock reports, from a built and signed-off build, under build/handoff |
| `make handoff-sdc-check` | times each hand-off SDC file in plain OpenSTA with the hand-off views alone, against the sign-off slack (also part of `make handoff`) |
| `make checks` | flat timing, scan shift, four-state reset simulation, the antenna checks at the partition edge, the supply feed points and current density, the chip-level trial, the loads of every clock net after antenna repair and the targets that signoff does not measure |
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
- runs/power/: the power reports of run 30 (make power-report), baseline and levers by stage
