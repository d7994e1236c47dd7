#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_targets.py: specification targets that sign-off does not measure
# -----------------------------------------------------------------------------
"""Specification targets that the sign-off command does not measure."""

import argparse
import glob
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "hop_estimator"
PARTITION = "correlator"
BASE_TOP_BUILD = Path("build") / TOP

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------
INSERTION_MAX_NS = 5.1
SKEW_MAX_NS = 0.6
LATENCY_TOLERANCE_NS = 0.2
UTILIZATION_BAND_PCT = (50.0, 54.0)
CHANNEL_MAX_UM = 25.0
HOLD_BUFFER_MAX_PCT = 8.0
CORRECTION_LATENCY_MAX = 561

# Every flow step that mends hold lists the cells that it placed in
# reports/hold_cells_STEP.txt (flow/hold_record.tcl), whatever their names:
# repair_timing -hold names its buffers hold<N>, and the top's hold mending
# hold_mend_<N>. A placed database has no hold step behind it yet.
HOLD_STEPS = {
    "final": {PARTITION: ("cts", "route", "eco"), TOP: ("cts", "route", "eco", "eco_hold")},
    "place": {PARTITION: (), TOP: ()},
}

# An ECO'd top holds the hold cells of the top that it started from, listed
# in that build, and those of the ECO's own step, listed in its own build.
ECO_HOLD_STEPS = ("eco_clipped",)

INPUT_PINS = re.compile(r"^(broadcast_\w+|readout_enable|readout_bank|readout_address)(\[\d+\])?$")
OUTPUT_PINS = re.compile(r"^(readout_valid|readout_data)(\[\d+\])?$")
CLOCK_GATES = re.compile(r"^sg13g2_s?lgcp_\d+$")
DIODES = re.compile(r"^sg13g2_antennan?p$")

DUMP_SCRIPT = """\
read_db $::env(TARGETS_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
puts "units [$block getDbUnitsPerMicron]"
puts "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts "inst [$inst getName] [$master getName] [$master getType] [$master getWidth] [$master getHeight] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
"""


class Target:
    def __init__(self, name, limit):
        self.name = name
        self.limit = limit
        self.measured = "-"
        self.passed = False
        self.note = ""

    def line(self):
        verdict = "PASS" if self.passed else "FAIL"
        note = f"  {self.note}" if self.note else ""
        return f"{self.name:40s} {self.measured:>12s} {self.limit:>14s}  {verdict}{note}"


class NotMeasured(Exception):
    pass


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def shown(path):
    path = ROOT / path
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def need(path):
    if not (ROOT / path).exists():
        raise NotMeasured(f"not measured: missing {shown(path)}")
    return ROOT / path


def dump_database(database, work):
    database = need(database)
    script = work / "dump_database.tcl"
    script.write_text(DUMP_SCRIPT)
    environment = dict(os.environ, TARGETS_DB=str(database))
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], cwd=ROOT,
                                env=environment, timeout=900, text=True,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    except subprocess.TimeoutExpired:
        raise NotMeasured(f"not measured: openroad ran past 900 s on {shown(database)}")
    if result.returncode != 0:
        raise NotMeasured(f"not measured: openroad failed on {shown(database)}: {result.stdout[-300:]}")

    units, core, instances = None, None, []
    for line in result.stdout.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "units":
            units = float(fields[1])
        elif fields[0] == "core":
            core = [int(value) for value in fields[1:5]]
        elif fields[0] == "inst" and len(fields) == 10:
            name, master, kind = fields[1:4]
            width, height, *box = (int(value) for value in fields[4:10])
            instances.append((name, master, kind, width, height, box))
    if units is None or core is None or not instances:
        raise NotMeasured(f"not measured: unreadable database dump of {shown(database)}")
    return units, core, instances


def read_report(path, stage):
    """The lines of a flat_timing.tcl report, and its header."""
    path = need(path)
    lines = path.read_text().splitlines()
    header = dict(zip(lines[0].split()[1::2], lines[0].split()[2::2])) if lines and lines[0].startswith("#") else {}
    if header.get("stage") != stage:
        raise NotMeasured(f"not measured: {shown(path)} is from stage {header.get('stage', 'unknown')}")
    return header, lines[1:]


def read_arrivals(path, stage):
    header, lines = read_report(path, stage)
    if header.get("clocks") != "propagated":
        raise NotMeasured(f"not measured: {shown(path)} has ideal clocks")

    port, pins, sinks = None, {}, []
    for line in lines:
        fields = line.split()
        if fields[0] == "port" and len(fields) == 3:
            port = float(fields[2])
        elif fields[0] == "partition_pin" and len(fields) == 4:
            pins[fields[1]] = float(fields[2])
        elif fields[0] == "sink" and len(fields) == 4:
            sinks.append((fields[1], float(fields[2]), fields[3]))
        else:
            raise NotMeasured(f"not measured: unparsed line in {shown(path)}: {line}")
    if port is None or len(pins) != 4 or not sinks:
        raise NotMeasured(f"not measured: {shown(path)} lacks the port, the partition pins or the sinks")
    return header, port, pins, sinks


# -----------------------------------------------------------------------------
# Clock targets
# -----------------------------------------------------------------------------
def insertion(target, reports, stage):
    _, port, _, sinks = read_arrivals(reports / "func_slow/clock_arrivals.rpt", stage)
    worst = max(sinks, key=lambda sink: sink[1])
    value = worst[1] - port
    target.measured = f"{value:.3f} ns"
    target.passed = value <= INSERTION_MAX_NS
    target.note = f"slow corner, {len(sinks)} sinks, latest {worst[0]}"


def skew(target, reports, stage):
    worst, notes = None, []
    for corner in ("slow", "fast"):
        _, _, _, sinks = read_arrivals(reports / f"func_{corner}/clock_arrivals.rpt", stage)
        times = [sink[1] for sink in sinks]
        spread = max(times) - min(times)
        notes.append(f"{corner} {spread:.3f}")
        worst = spread if worst is None else max(worst, spread)
    target.measured = f"{worst:.3f} ns"
    target.passed = worst <= SKEW_MAX_NS
    target.note = "whole domain with SRAM clock pins, " + ", ".join(notes)


def partition_latency(target, reports, stage, budget_file):
    budget_path = need(budget_file)
    found = re.fullmatch(r"\s*(?:\w+\s+)?([0-9]*\.?[0-9]+)\s*(?:ns)?\s*", budget_path.read_text())
    if not found:
        raise NotMeasured(f"not measured: {budget_file} holds no single value in ns")
    budget = float(found.group(1))

    # Registers alone, as the flow counts the budget, without SRAM clock pins
    _, _, pins, sinks = read_arrivals(reports / "func_slow/clock_arrivals.rpt", stage)
    latencies = {}
    for instance, pin_arrival in sorted(pins.items()):
        own = [time for name, time, cell in sinks if name.startswith(instance + "/") and not cell.startswith("RM_")]
        if not own:
            raise NotMeasured(f"not measured: no sinks in {instance}")
        latencies[instance] = statistics.mean(own) - pin_arrival
    worst = max(abs(latency - budget) for latency in latencies.values())
    target.measured = f"{worst:.3f} ns"
    target.passed = worst <= LATENCY_TOLERANCE_NS
    target.note = f"budget {budget:.3f} ns, mean latency " + ", ".join(
        f"{instance} {latency:.3f}" for instance, latency in latencies.items())


# -----------------------------------------------------------------------------
# Floorplan and area targets
# -----------------------------------------------------------------------------
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP")


def utilization(target, dump):
    units, core, instances = dump
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(width * height for _, _, kind, width, height, _ in instances
               if not kind.startswith(PHYSICAL_ONLY))
    value = 100.0 * used / core_area
    target.measured = f"{value:.1f} %"
    target.passed = UTILIZATION_BAND_PCT[0] <= value <= UTILIZATION_BAND_PCT[1]
    target.note = f"cells and macros {used / units ** 2:,.0f} um2 over core {core_area / units ** 2:,.0f} um2"


def channels(target, dump):
    units, _, instances = dump
    boxes = sorted((box for _, master, _, _, _, box in instances if master == PARTITION), key=lambda box: box[0])
    if len(boxes) != 4:
        raise NotMeasured(f"not measured: {len(boxes)} partition instances in the top database")
    gaps = [(right[0] - left[2]) / units for left, right in zip(boxes, boxes[1:])]
    target.measured = f"{max(gaps):.2f} um"
    target.passed = all(0.0 <= gap <= CHANNEL_MAX_UM for gap in gaps)
    target.note = "channels " + ", ".join(f"{gap:.2f}" for gap in gaps)


def hold_lists(level, stage, build):
    """(step, path) of every hold list that a level's database stands on."""
    base = BASE_TOP_BUILD if level == TOP else Path("build") / level
    lists = [(step, base / "reports" / f"hold_cells_{step}.txt") for step in HOLD_STEPS[stage][level]]
    if level == TOP and build != BASE_TOP_BUILD:
        lists += [(step, build / "reports" / f"hold_cells_{step}.txt") for step in ECO_HOLD_STEPS]
    return lists


def read_hold_lists(level, stage, build):
    """Names of the cells that the hold steps of a level placed, by step."""
    placed = {}
    for step, path in hold_lists(level, stage, build):
        path = ROOT / path
        if not path.is_file():
            raise NotMeasured(f"not measured: no list of the {step} step's hold cells ({shown(path)})")
        lines = path.read_text().splitlines()
        if not lines or not lines[0].startswith("# "):
            raise NotMeasured(f"not measured: {shown(path)} does not open with the step's reason")
        names = set()
        for line in lines:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2:
                raise NotMeasured(f"not measured: unparsed line in {shown(path)}: {line}")
            names.add(fields[0])
        placed[step] = names
    return placed


def hold_buffers(target, dump, level, stage, build):
    units, _, instances = dump
    cells = {name: width * height for name, _, kind, width, height, _ in instances
             if kind.startswith("CORE") and not kind.startswith(PHYSICAL_ONLY)}
    total = sum(cells.values())
    placed = read_hold_lists(level, stage, build)
    standing = set().union(*placed.values()) & set(cells) if placed else set()
    hold = sum(cells[name] for name in standing)
    value = 100.0 * hold / total
    target.measured = f"{value:.2f} %"
    target.passed = value < HOLD_BUFFER_MAX_PCT
    by_step = ", ".join(f"{step} {len(names & standing)}" for step, names in placed.items())
    target.note = (f"{len(standing)} hold cells ({by_step or 'no hold step yet'}), "
                   f"{hold / units ** 2:,.0f} of {total / units ** 2:,.0f} um2 of cells")


# -----------------------------------------------------------------------------
# Lockstep
# -----------------------------------------------------------------------------
# Every partition input comes from a top register and goes straight into a
# partition register, every output leaves a partition register and goes
# straight into a top register, and each input pin is launched by the same
# registers at all four instances. The instances share one netlist, so a
# broadcast sample and a readout then take the same cycle everywhere.
def lockstep(target, reports, stage):
    _, lines = read_report(reports / "func_slow/boundary_cones.rpt", stage)
    cones = {}
    for line in lines:
        fields = line.split()
        if len(fields) != 7 or fields[0] != "cone":
            raise NotMeasured(f"not measured: unparsed line in boundary_cones.rpt: {line}")
        _, instance, pin, side, kind, name, cell = fields
        # Antenna diodes at a partition pin load the net but capture nothing.
        if DIODES.match(cell):
            continue
        cones.setdefault((pin, instance), {}).setdefault(side, []).append((kind, name, cell))

    instances = sorted({instance for _, instance in cones})
    pins = sorted({pin for pin, _ in cones})
    if len(instances) != 4 or not pins:
        raise NotMeasured(f"not measured: boundary_cones.rpt covers {len(instances)} instances")

    faults = []
    for pin in pins:
        launches = set()
        for instance in instances:
            cone = cones.get((pin, instance))
            if cone is None:
                faults.append(f"{instance}/{pin} missing")
                continue
            fanin, fanout = cone.get("fanin", []), cone.get("fanout", [])
            inside = instance + "/"
            if INPUT_PINS.match(pin):
                if any(kind != "register" or name.startswith(inside) for kind, name, _ in fanin):
                    faults.append(f"{instance}/{pin} is not launched by top registers alone")
                if any(kind != "register" or not name.startswith(inside) or cell.startswith("RM_")
                       for kind, name, cell in fanout):
                    faults.append(f"{instance}/{pin} is not captured by partition registers alone")
                launches.add(tuple(sorted(name for _, name, _ in fanin)))
            elif OUTPUT_PINS.match(pin):
                if fanout == [("none", "-", "-")]:
                    continue
                if any(kind != "register" or not name.startswith(inside) or cell.startswith("RM_")
                       for kind, name, cell in fanin):
                    faults.append(f"{instance}/{pin} does not leave a partition register")
                for kind, name, cell in fanout:
                    gate = kind == "pin" and CLOCK_GATES.match(cell) and name.endswith("/GATE")
                    if name.startswith(inside) or not (kind == "register" or gate):
                        faults.append(f"{instance}/{pin} is not captured by top registers alone")
            else:
                faults.append(f"{pin} is no broadcast or readout pin")
        if len(launches) > 1:
            faults.append(f"{pin} is launched by different registers at the four instances")

    open_pins = sum(1 for cone in cones.values() if cone.get("fanout") == [("none", "-", "-")])
    target.measured = f"{len(faults)} faults"
    target.passed = not faults
    target.note = f"{len(pins)} pins at 4 instances, {open_pins} outputs open at the top"
    if faults:
        target.note += "; " + "; ".join(faults[:3])


# -----------------------------------------------------------------------------
# Correction latency
# -----------------------------------------------------------------------------
def correction_latency(target, bench_log, bench_run):
    if bench_log:
        log = need(bench_log)
    else:
        runs = f"build/signoff/{bench_run or '*'}"
        logs = [Path(name) for name in glob.glob(str(ROOT / runs / "bench/run.*workload*.log"))]
        if not logs:
            raise NotMeasured(f"not measured: no workload bench log under {runs}")
        log = max(logs, key=lambda name: name.stat().st_mtime)
    text = log.read_text()
    figures = re.findall(r"^FIGURE correction_latency_cycles (\d+)$", text, re.M)
    if len(figures) != 1 or "BENCH PASS" not in text:
        raise NotMeasured(f"not measured: {shown(log)} holds no single figure of a passing run")
    value = int(figures[0])
    target.measured = f"{value} cycles"
    target.passed = value <= CORRECTION_LATENCY_MAX
    target.note = f"from {shown(log)}"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stage", choices=["final", "place"], default="final",
                        help="judge the final databases (default) or the placed ones")
    parser.add_argument("--reports", default="build/checks/flat_timing", help="reports of flat_timing.tcl")
    parser.add_argument("--latency-budget", default=f"build/{PARTITION}/clock_latency_budget.txt",
                        help="partition clock-latency budget in ns, as the flow writes it")
    parser.add_argument("--bench-log", help="bench log with the correction-latency figure")
    parser.add_argument("--bench-run", help="sign-off run whose workload bench gives the correction latency "
                                           "(default the latest of any run)")
    parser.add_argument("--top-build", default=str(BASE_TOP_BUILD), help="the top's build folder")
    parser.add_argument("--work", default="build/checks/targets", help="work folder")
    arguments = parser.parse_args()

    work = ROOT / arguments.work
    work.mkdir(parents=True, exist_ok=True)
    reports = Path(arguments.reports)
    database = "6_final.odb" if arguments.stage == "final" else "4_place.odb"
    builds = {PARTITION: Path("build") / PARTITION, TOP: Path(arguments.top_build)}
    dumps = {}

    def level_dump(level):
        if level not in dumps:
            try:
                dumps[level] = dump_database(builds[level] / database, work)
            except NotMeasured as error:
                dumps[level] = error
        if isinstance(dumps[level], NotMeasured):
            raise dumps[level]
        return dumps[level]

    checks = [
        (Target("targets_insertion_ns", f"<= {INSERTION_MAX_NS} ns"),
         lambda target: insertion(target, reports, arguments.stage)),
        (Target("targets_skew_ns", f"<= {SKEW_MAX_NS} ns"),
         lambda target: skew(target, reports, arguments.stage)),
        (Target("targets_partition_latency_ns", f"+-{LATENCY_TOLERANCE_NS} ns"),
         lambda target: partition_latency(target, reports, arguments.stage, arguments.latency_budget)),
        (Target("targets_utilization_pct", f"{UTILIZATION_BAND_PCT[0]:.0f}-{UTILIZATION_BAND_PCT[1]:.0f} %"),
         lambda target: utilization(target, level_dump(PARTITION))),
        (Target("targets_channel_um", f"<= {CHANNEL_MAX_UM:.0f} um"),
         lambda target: channels(target, level_dump(TOP))),
        (Target(f"targets_hold_buffers_{PARTITION}_pct", f"< {HOLD_BUFFER_MAX_PCT:.0f} %"),
         lambda target: hold_buffers(target, level_dump(PARTITION), PARTITION, arguments.stage,
                                     builds[PARTITION])),
        (Target(f"targets_hold_buffers_{TOP}_pct", f"< {HOLD_BUFFER_MAX_PCT:.0f} %"),
         lambda target: hold_buffers(target, level_dump(TOP), TOP, arguments.stage, builds[TOP])),
        (Target("targets_lockstep", "0 faults"),
         lambda target: lockstep(target, reports, arguments.stage)),
        (Target("targets_correction_latency_cycles", f"<= {CORRECTION_LATENCY_MAX} cycles"),
         lambda target: correction_latency(target, arguments.bench_log, arguments.bench_run)),
    ]

    print(f"check_targets: {arguments.stage} databases ({database}) of {builds[PARTITION]} and {builds[TOP]}, "
          f"flat reports under {reports}")
    failed = 0
    for target, measure in checks:
        try:
            measure(target)
        except NotMeasured as error:
            target.passed = False
            target.note = str(error)
        failed += not target.passed
        print(target.line())
    print(f"TARGETS {'PASS' if not failed else 'FAIL'}: {len(checks) - failed} of {len(checks)} met")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
