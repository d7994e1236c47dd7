#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_breakdown.py: workload power by group, unit and clock gate
# -----------------------------------------------------------------------------
"""Workload power of one level at one flow stage, by group, RTL unit and clock gate."""

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import CheckError, Design, cell_model, load_cells, parse_netlist, port_bits  # noqa: E402
from unit_sizes import Attribution, Hierarchy, elaborate, lef_areas  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/ihp-sg13g2"
STDCELL_LIB = PLATFORM / "lib/sg13g2_stdcell_typ_1p20V_25C.lib"
STDCELL_LEF = PLATFORM / "lef/sg13g2_stdcell.lef"
SRAM_DIR = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram"

PARTITION = "correlator"
TOP = "hop_estimator"
CORNER = "typ_1p20V_25C"

# Database, parasitics and clocks of each stage
STAGES = {
    "place": ("4_place.odb", "ideal"),
    "cts":   ("5_cts.odb",   "propagated"),
    "final": ("6_final.odb", "propagated"),
}

MIN_COVERAGE = 0.95
PHYSICAL_MASTERS = r"sg13g2_(fill|decap)\w*"
SIMULATION_TIMEOUT_S = 900
SESSION_TIMEOUT_S = 900

# OpenSTA carries activity across a register but not across the clock arc
# of a macro or a partition view, so every pin behind such an output was
# left with none. The session reads a copy of each macro view in which
# every clocked output also has an arc from the data input named here.
MACRO_ARCS = {
    "RM_IHPSG13_1P_512x32_c2_bm_bist": ("A_CLK", "A_MEN"),
    "RM_IHPSG13_1P_512x16_c2_bm_bist": ("A_CLK", "A_MEN"),
    PARTITION:                          ("clk", "readout_enable"),
}


def fail(message):
    print(f"POWER REPORT FAIL: {message}")
    sys.exit(1)


def shown(path):
    path = Path(path)
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def milliwatts(value):
    return value * 1e3


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def level_inputs(level, stage, build):
    database, clocks = STAGES[stage]
    folder = build / level
    inputs = {"level": level, "stage": stage, "clocks": clocks, "db": folder / database,
              "spef": folder / "6_final.spef" if stage == "final" else None,
              "sdc": ROOT / f"constraints/{level}_func.sdc"}
    if level == TOP:
        partition = build / PARTITION
        inputs.update(partition_db=partition / "6_final.odb", partition_spef=partition / "6_final.spef",
                      partition_lef=partition / "views" / f"{PARTITION}.lef",
                      partition_lib=partition / "views" / f"{PARTITION}_typ.lib",
                      partition_sdc=ROOT / f"constraints/{PARTITION}_func.sdc")
    for key, path in inputs.items():
        if isinstance(path, Path) and not path.is_file():
            fail(f"missing {key.replace('_', ' ')} {shown(path)}")
    return inputs


def sram_names(netlists):
    names = set()
    for netlist in netlists:
        names.update(re.findall(r"^\s*(RM_IHPSG13\w+)\s", Path(netlist).read_text(), re.M))
    return sorted(names)


def sram_file(name, kind):
    path = SRAM_DIR / kind / (f"{name}.v" if kind == "verilog" else f"{name}_{CORNER}.lib")
    if not path.is_file():
        fail(f"missing {path}")
    return path


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
# Written from each database, so that the simulated netlist is exactly the
# one whose power is computed.
NETLIST_TCL = """read_db {database}
set physical {{}}
foreach library [[ord::get_db] getLibs] {{
  foreach master [$library getMasters] {{
    if {{[regexp {{^{pattern}$}} [$master getName]]}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {netlist}
"""


def write_netlists(work, databases):
    processes = []
    for name, database in databases.items():
        netlist = work / f"{name}.v"
        script = work / f"{name}_netlist.tcl"
        script.write_text(NETLIST_TCL.format(database=database, pattern=PHYSICAL_MASTERS, netlist=netlist))
        netlist.unlink(missing_ok=True)
        log = open(work / f"{name}_netlist.log", "w")
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)]
        processes.append((name, netlist, subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)))
    netlists = {}
    for name, netlist, process in processes:
        if process.wait(timeout=SESSION_TIMEOUT_S) != 0 or not netlist.is_file():
            fail(f"no netlist written from {shown(databases[name])}, see {shown(work / (name + '_netlist.log'))}")
        netlists[name] = netlist
    return netlists


# -----------------------------------------------------------------------------
# Workload simulation
# -----------------------------------------------------------------------------
def cell_models(path, cells, netlists):
    used = set()
    for netlist in netlists:
        used.update(re.findall(r"^\s*(sg13g2_\w+)\s", Path(netlist).read_text(), re.M))
    missing = sorted(used - set(cells))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing)}")
    lines = ["// Generated by scripts/power_breakdown.py from the kit's typical Liberty"]
    lines += [cell_model(cells[name]) for name in sorted(used)]
    path.write_text("\n".join(lines) + "\n")


def module_file(files, module):
    for name in files:
        if re.search(rf"^\s*module\s+{module}\b", (ROOT / name).read_text(), re.M):
            return name
    fail(f"no RTL file defines {module}")


def simulation_sources(level, work, netlists, models):
    design = json.loads((ROOT / "design.json").read_text())
    bench = [ROOT / name for name in design["bench"]["files"]]
    if level == PARTITION:
        rtl = [name for name in design["files"] if name != module_file(design["files"], PARTITION)]
        design_files = [ROOT / name for name in rtl] + [netlists[PARTITION]]
    else:
        design_files = [netlists[TOP], netlists[PARTITION]]
    srams = set(sram_names(netlists.values())) | {name for name in design["macros"] if name.startswith("RM_")}
    sram_models = [sram_file(name, "verilog") for name in sorted(srams)]
    sram_models.append(SRAM_DIR / "verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    return design_files + [models] + sram_models + bench + [ROOT / "scripts/power_activity.sv"], sram_models


# Cell and memory models are not traced, so that the activity file holds
# the nets of each netlist and nothing inside a cell. The partition run
# traces only the copy that sign-off names.
def trace_config(path, level, models, sram_models, traced_copy):
    lines = ["`verilator_config", f'tracing_off -file "{models}"']
    lines += [f'tracing_off -file "{model}"' for model in sram_models]
    if level == PARTITION:
        for index in range(4):
            if f"dut.{PARTITION}_{index}" != traced_copy:
                lines.append(f'tracing_off -scope "power_activity.bench.dut.{PARTITION}_{index}"')
    path.write_text("\n".join(lines) + "\n")


def build_simulation(work, sources, config, jobs):
    """The simulation binary, built again only when a source changed."""
    binary = work / "obj" / "power_activity"
    harness = ROOT / "scripts/power_activity.cpp"

    # Only the code that runs every cycle is optimized, because at -O1
    # throughout the C++ build of a traced netlist took over ten times
    # longer. The data-flow graph pass is left out, which shortens
    # verilation by a fifth and changes no activity.
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--trace-saif", "--trace-underscore", "-fno-dfg",
               "--top-module", "power_activity", "-Mdir", str(work / "obj"), "-o", "power_activity",
               "-j", str(jobs), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "--output-split", "5000", "--output-split-cfuncs", "2000", "--output-split-ctrace", "2000",
               str(config)] + [str(source) for source in sources] + [str(harness)]

    digest = hashlib.sha256(" ".join(command).encode())
    for source in [config, harness] + list(sources):
        digest.update(Path(source).read_bytes())
    stamp = work / "obj" / "power_activity.sha256"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return binary, "reused"

    stamp.unlink(missing_ok=True)
    binary.unlink(missing_ok=True)
    log = work / "verilator.log"
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SIMULATION_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        fail(f"the Verilator build ran past {SIMULATION_TIMEOUT_S} s, see {shown(log)}")
    except FileNotFoundError:
        fail("verilator not found")
    if status != 0 or not binary.is_file():
        print("".join(log.read_text().splitlines(keepends=True)[-20:]))
        fail(f"the Verilator build failed, see {shown(log)}")
    stamp.write_text(digest.hexdigest())
    return binary, "built"


def start_simulation(work, binary, period_ns):
    saif = work / "activity.saif"
    saif.unlink(missing_ok=True)
    log = work / "simulation.log"
    command = [str(binary), "+test=workload", f"+period_ns={period_ns}", f"+saif={saif}"]
    process = subprocess.Popen(command, cwd=ROOT, stdout=open(log, "w"), stderr=subprocess.STDOUT)
    return {"process": process, "log": log, "saif": saif}


def finish_simulation(running):
    log, saif = running["log"], running["saif"]
    try:
        status = running["process"].wait(timeout=SIMULATION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        running["process"].kill()
        fail(f"the workload ran past {SIMULATION_TIMEOUT_S} s, see {shown(log)}")
    output = log.read_text()
    verdicts = [line for line in output.splitlines() if line.startswith("BENCH ")]
    if status != 0 or not verdicts or verdicts[-1] != "BENCH PASS" or "BENCH FAIL" in output:
        fail(f"the workload did not pass on the netlist, see {shown(log)}")
    if "POWER ACTIVITY samples" not in output or not saif.is_file():
        fail(f"the workload wrote no activity, see {shown(log)}")
    return saif


# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------
SAIF_NET = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)")


def read_saif(path, scopes):
    """Net activity (high time, toggles) in each wanted scope, and the duration."""
    if not Path(path).is_file():
        fail(f"missing activity file {shown(path)}")
    text = Path(path).read_text()
    found = re.search(r"\(DURATION (\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE 1ps\)", text)
    if not found or not timescale:
        fail(f"{shown(path)} has no duration in picoseconds")
    wanted = {tuple(scope): {} for scope in scopes}
    path_names = []
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("(INSTANCE "):
            path_names.append(line.split()[1])
        elif line == "(NET":
            path_names.append(None)
        elif line == ")":
            if path_names:
                path_names.pop()
        elif line.startswith("("):
            entry = SAIF_NET.fullmatch(line)
            if entry is None:
                if line.startswith(("(SAIF", "(DIRECTION", "(PROGRAM", "(DIVIDER", "(TIMESCALE", "(DURATION")):
                    continue
                fail(f"unparsed line in {shown(path)}: {line[:80]}")
            scope = tuple(name for name in path_names if name)
            if scope in wanted:
                name = entry.group(1).replace("\\", "")
                wanted[scope][name] = (int(entry.group(3)), int(entry.group(4)))
    for scope, nets in wanted.items():
        if not nets:
            fail(f"{shown(path)} holds no nets in {'/'.join(scope)}")
    return wanted, int(found.group(1))


class Activity:
    """Activity of each net of one netlist, from one scope of the run."""

    def __init__(self, design, nets, duration):
        self.design = design
        self.duration = duration
        names = {}
        for _, pins, _, _ in design.leaves.values():
            for bits in pins.values():
                for net in bits:
                    names[net.lstrip("\\")] = net
        for port in design.top.ports:
            names[port] = port
        self.net = {}
        for name, values in nets.items():
            self.net[design.find(names.get(name, name))] = values

        self.total_nets = set()
        self.total_pins = 0
        self.covered_pins = 0
        for _, pins, _, _ in design.leaves.values():
            for bits in pins.values():
                for net in bits:
                    if net.startswith("1'b"):
                        continue
                    root = design.find(net)
                    self.total_nets.add(root)
                    self.total_pins += 1
                    self.covered_pins += root in self.net
        self.covered_nets = len(self.total_nets & set(self.net))

    def of(self, net):
        return self.net.get(self.design.find(net)) if net and not net.startswith("1'b") else None

    def duty(self, net):
        values = self.of(net)
        return values[0] / self.duration if values else None

    def check(self, label):
        """Shares of nets and pins with activity, each at least the minimum."""
        shares = (self.covered_nets / max(len(self.total_nets), 1), self.covered_pins / max(self.total_pins, 1))
        for share, covered, total, kind in zip(shares, (self.covered_nets, self.covered_pins),
                                               (len(self.total_nets), self.total_pins), ("nets", "pins")):
            if share < MIN_COVERAGE:
                fail(f"activity of {label} covers {covered} of {total} {kind} "
                     f"({100 * share:.1f}%, at least {100 * MIN_COVERAGE:.0f}% needed)")
        return shares

    def write_pin_saif(self, path, top_name):
        def escaped(name):
            return name.replace("[", "\\[").replace("]", "\\]")

        def entry(name, values):
            high, toggles = values
            return f"({escaped(name)} (T0 {self.duration - high}) (T1 {high}) (TC {toggles}))"

        lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DIVIDER / )',
                 '(TIMESCALE 1ps)', f'(DURATION {self.duration})', f'(INSTANCE {top_name}', '(NET']
        for port in self.design.top.ports:
            for bit in port_bits(self.design.top, port):
                values = self.of(bit)
                if values:
                    lines.append(entry(bit, values))
        lines.append(")")
        written = len(lines) - 9
        for path_name, (_, pins, _, _) in self.design.leaves.items():
            entries = []
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    values = self.of(net)
                    if values:
                        name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                        entries.append(entry(name, values))
            if entries:
                lines += [f"(INSTANCE {escaped(path_name)}", "(NET"] + entries + [")", ")"]
                written += len(entries)
        lines += [")", ")"]
        Path(path).write_text("\n".join(lines) + "\n")
        return written


# -----------------------------------------------------------------------------
# Macro views with data arcs
# -----------------------------------------------------------------------------
def timing_groups(text):
    for found in re.finditer(r"timing\s*\(\s*\)\s*\{", text):
        depth = 0
        for index in range(found.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield found.start(), index + 1
                    break


def view_with_arcs(source, target, clock, data):
    text = Path(source).read_text()
    clocked = re.compile(rf'related_pin\s*:\s*"?{clock}"?\s*;')
    pieces, position, added = [], 0, 0
    for start, end in timing_groups(text):
        if start < position:
            continue
        group = text[start:end]
        pieces.append(text[position:end])
        position = end
        if clocked.search(group) and re.search(r"timing_type\s*:\s*rising_edge\s*;", group):
            copy = clocked.sub(f'related_pin : "{data}" ;', group)
            copy = re.sub(r"timing_type\s*:\s*rising_edge\s*;", "timing_type : combinational ;", copy)
            pieces.append("\n" + copy)
            added += 1
    pieces.append(text[position:])
    if not added:
        fail(f"{shown(source)} has no output arc from {clock} to copy")
    Path(target).write_text("".join(pieces))
    return target


# -----------------------------------------------------------------------------
# Power session
# -----------------------------------------------------------------------------
def registers_file(path, design, cells):
    lines = []
    for name, (master, _, _, _) in design.leaves.items():
        pin = clock_pin(cells.get(master))
        if pin:
            lines.append(f"{{{name}}} {pin}")
    Path(path).write_text("\n".join(lines) + "\n")


def clock_pin(cell):
    if cell is None or cell.sequential is None or cell.sequential[0] not in ("ff", "latch"):
        return None
    attributes = cell.sequential[2]
    expression = attributes.get("clocked_on") or attributes.get("enable") or ""
    pins = [name for name in re.findall(r"[A-Za-z_]\w*", expression) if name in cell.pins]
    if len(pins) != 1:
        fail(f"no single clock pin in {cell.name} ({expression})")
    return pins[0]


def start_session(work, name, settings, threads):
    environment = dict(os.environ, POWER_OUT=str(work), POWER_THREADS=str(threads), TMPDIR="/tmp")
    environment.update({key: " ".join(str(item) for item in value) if isinstance(value, list) else str(value)
                        for key, value in settings.items()})
    for activity in settings["POWER_ACTIVITY"][::2]:
        for suffix in ("_instances.tsv", "_checks.txt", "_annotation.txt", "_report_power.txt"):
            (work / f"{activity}{suffix}").unlink(missing_ok=True)
    log = open(work / f"{name}_session.log", "w")
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
               str(ROOT / "scripts/power_breakdown.tcl")]
    return name, subprocess.Popen(command, cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT)


def finish_session(work, session):
    name, process = session
    log = work / f"{name}_session.log"
    try:
        status = process.wait(timeout=SESSION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        process.kill()
        fail(f"power session {name} ran past {SESSION_TIMEOUT_S} s, see {shown(log)}")
    text = log.read_text()
    if status != 0 or "POWER SESSION DONE" not in text:
        print("".join(text.splitlines(keepends=True)[-15:]))
        fail(f"power session {name} failed, see {shown(log)}")


def read_session(work, activity, pins_written):
    rows = {}
    table = work / f"{activity}_instances.tsv"
    checks = work / f"{activity}_checks.txt"
    annotation = work / f"{activity}_annotation.txt"
    for path in (table, checks, annotation):
        if not path.is_file():
            fail(f"the power session wrote no {shown(path)}")
    with open(table) as handle:
        for record in csv.DictReader(handle, delimiter="\t"):
            try:
                rows[record["instance"]] = {key: float(record[key]) for key in
                                            ("internal_w", "switching_w", "leakage_w", "clock_pin_w")}
                rows[record["instance"]]["master"] = record["master"]
            except (KeyError, TypeError, ValueError):
                fail(f"unparsed row in {shown(table)}: {record}")
    if not rows:
        fail(f"{shown(table)} holds no instance")

    text = checks.read_text()
    found = re.search(r"^design_power ((?:\S+ ){23}\S+)$", text, re.M)
    unknown = re.search(r"^unknown_pins (\d+)(.*)$", text, re.M)
    instances = re.search(r"^instances (\d+)$", text, re.M)
    if not found or not unknown or not instances:
        fail(f"{shown(checks)} lacks the design power, the instance count or the unknown-pin count")
    if int(instances.group(1)) != len(rows):
        fail(f"{shown(table)} holds {len(rows)} of the session's {instances.group(1)} instances")
    design_total = float(found.group(1).split()[3])
    if int(unknown.group(1)):
        fail(f"{unknown.group(1)} annotated pins got no activity in the power session:{unknown.group(2)[:300]}")

    annotated = re.search(r"^saif\s+(\d+)$", annotation.read_text(), re.M)
    if not annotated:
        fail(f"{shown(annotation)} has no count of annotated pins")
    if int(annotated.group(1)) != pins_written:
        fail(f"the session annotated {annotated.group(1)} pins of the {pins_written} written")

    summed = sum(row["internal_w"] + row["switching_w"] + row["leakage_w"] for row in rows.values())
    if abs(summed - design_total) > 1e-4 * design_total + 1e-12:
        fail(f"instance power adds up to {summed} W against the design's {design_total} W")
    return rows


# -----------------------------------------------------------------------------
# Groups and clock gates
# -----------------------------------------------------------------------------
GROUPS = ["clock buffers and inverters", "clock gates", "register clock pins", "registers, non-clock",
          "combinational", "SRAM macros", "partition pins", "leakage"]


def is_clock_gate(cell):
    return cell is not None and cell.attributes.get("clock_gating_integrated_cell") is not None


def clock_gate_pins(cell):
    roles = {}
    for name, pin in cell.pins.items():
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin"):
            if pin.get(role) == "true":
                roles[role] = name
    return roles["clock_gate_clock_pin"], roles["clock_gate_enable_pin"], roles["clock_gate_out_pin"]


class ClockNetwork:
    """Clock buffers, gates and the registers that each gate drives."""

    def __init__(self, design, cells, clock_port):
        self.design = design
        self.cells = cells
        self.buffers = set()
        self.gates = {}
        root = design.find(clock_port)
        if root not in design.loads:
            fail(f"clock port {clock_port} drives nothing")
        self.ungated = self.walk(root, None)

        # A gate that the clock does not reach is listed all the same, with
        # the registers behind it, since those registers are never clocked.
        self.stranded = []
        for name, (master, _, _, _) in design.leaves.items():
            cell = cells.get(master)
            if is_clock_gate(cell) and name not in self.gates:
                self.stranded.append(name)
                self.gates[name] = self.walk(design.pin_net(name, clock_gate_pins(cell)[2]), name)

        reached = set(self.ungated[0]).union(*(registers for registers, _ in self.gates.values()))
        self.unclocked = [name for name, (master, _, _, _) in design.leaves.items()
                          if clock_pin(cells.get(master)) and name not in reached]

    def walk(self, net, gate):
        registers, buffers = [], []
        pending = [net]
        while pending:
            current = pending.pop()
            for load, pin in self.design.loads.get(current, []):
                if load == "port":
                    continue
                master = self.design.leaves[load][0]
                cell = self.cells.get(master)
                if cell is None:
                    continue
                if is_clock_gate(cell):
                    clock, enable, out = clock_gate_pins(cell)
                    if pin == clock and load not in self.gates:
                        self.gates[load] = None
                        self.gates[load] = self.walk(self.design.pin_net(load, out), load)
                elif cell.transfer() is not None and pin == cell.transfer()[0]:
                    self.buffers.add(load)
                    buffers.append(load)
                    output = self.design.pin_net(load, cell.transfer()[1])
                    if output is not None:
                        pending.append(output)
                elif clock_pin(cell) == pin:
                    registers.append(load)
        return registers, buffers


def group_of(name, master, cells, network):
    cell = cells.get(master)
    if master == PARTITION:
        return "partition pins"
    if master.startswith("RM_"):
        return "SRAM macros"
    if is_clock_gate(cell):
        return "clock gates"
    if clock_pin(cell):
        return "registers"
    if name in network.buffers:
        return "clock buffers and inverters"
    return "combinational"


def tally_groups(rows, design, cells, network):
    groups = {group: [0.0, 0.0] for group in GROUPS}
    for name, row in rows.items():
        if name in design.leaves:
            group = group_of(name, design.leaves[name][0], cells, network)
        elif re.fullmatch(PHYSICAL_MASTERS, row["master"]):
            group = "combinational"
        else:
            fail(f"instance {name} of the database is not in the netlist")
        if group == "registers":
            groups["register clock pins"][0] += row["clock_pin_w"]
            groups["registers, non-clock"][0] += row["internal_w"] - row["clock_pin_w"]
            groups["registers, non-clock"][1] += row["switching_w"]
        else:
            groups[group][0] += row["internal_w"]
            groups[group][1] += row["switching_w"]
        groups["leakage"][0] += row["leakage_w"]
    return groups


def totals_of(rows):
    internal = sum(row["internal_w"] for row in rows.values())
    switching = sum(row["switching_w"] for row in rows.values())
    leakage = sum(row["leakage_w"] for row in rows.values())
    return {"internal": internal, "switching": switching, "leakage": leakage,
            "total": internal + switching + leakage}


def instance_total(row):
    return row["internal_w"] + row["switching_w"] + row["leakage_w"]


def gate_rows(network, rows, activity, owners, cells, design):
    table = []
    for gate, (registers, buffers) in network.gates.items():
        _, enable, _ = clock_gate_pins(cells[design.leaves[gate][0]])
        duty = activity.duty(design.pin_net(gate, enable))
        if duty is None:
            fail(f"no activity on the enable of clock gate {gate}")
        marked = " *" if gate in network.stranded else ""
        table.append({"gate": gate + marked, "unit": owners.get(gate, ""), "duty": duty, "registers": len(registers),
                      "register_w": sum(instance_total(rows[name]) for name in registers),
                      "gate_w": instance_total(rows[gate]) + sum(instance_total(rows[name]) for name in buffers)})
    table.sort(key=lambda row: -row["register_w"])
    registers, buffers = network.ungated
    table.append({"gate": "(ungated clock)", "unit": "", "duty": 1.0, "registers": len(registers),
                  "register_w": sum(instance_total(rows[name]) for name in registers),
                  "gate_w": sum(instance_total(rows[name]) for name in buffers)})
    if network.unclocked:
        table.append({"gate": "(no clock path)", "unit": "", "duty": 0.0, "registers": len(network.unclocked),
                      "register_w": sum(instance_total(rows[name]) for name in network.unclocked), "gate_w": 0.0})
    return table


# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------
def attribution(level, netlist, cells, work):
    design = json.loads((ROOT / ("design.json" if level == TOP else f"designs/{level}.json")).read_text())
    hierarchy = Hierarchy(level, *elaborate(level, design, work))
    found = Attribution(netlist, level, hierarchy, cells, lef_areas(STDCELL_LEF))

    # The tree builder copies a clock gate under the name clone_<n>_<gate>,
    # which the unit table does not know, so a copy joins its original.
    unplaced = []
    for name, master in found.unplaced:
        original = re.fullmatch(r"clone_\d+_(.+)", name)
        if original and original.group(1) in found.owner:
            found.kind[name] = found.kind[original.group(1)]
            found.owner[name] = found.owner[original.group(1)]
        else:
            unplaced.append((name, master))
    found.unplaced = unplaced
    if found.unplaced:
        fail(f"{len(found.unplaced)} cells of {shown(netlist)} belong to no unit, such as {found.unplaced[0][0]}")
    return found


def unit_key(found, name):
    kind = found.kind.get(name, "physical only")
    if kind in ("unit", "anonymous", "anonymous register"):
        return re.sub(r"\[\d+\]", "[*]", found.owner[name]) or found.hierarchy.modules[""]
    if kind == "macro":
        return found.design.leaves[name][0]
    return kind


def tally_units(found, rows):
    units = {}
    for name, row in rows.items():
        unit = units.setdefault(unit_key(found, name), {"cells": 0, "internal": 0.0, "switching": 0.0,
                                                        "leakage": 0.0})
        unit["cells"] += 1
        unit["internal"] += row["internal_w"]
        unit["switching"] += row["switching_w"]
        unit["leakage"] += row["leakage_w"]
    for unit in units.values():
        unit["total"] = unit["internal"] + unit["switching"] + unit["leakage"]
    return dict(sorted(units.items(), key=lambda item: -item[1]["total"]))


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def table(header, lines, numeric_from=1):
    widths = [max(len(str(fields[column])) for fields in lines + [header]) for column in range(len(header))]

    def render(fields):
        return "  ".join(str(field).rjust(width) if column >= numeric_from else str(field).ljust(width)
                         for column, (field, width) in enumerate(zip(fields, widths))).rstrip()

    return [render(header), "  ".join("-" * width for width in widths)] + [render(fields) for fields in lines]


def write_csv(path, header, lines):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(lines)


def mw(value):
    return f"{milliwatts(value):.3f}"


def section(title):
    return ["", title, "=" * len(title)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=[PARTITION, TOP])
    parser.add_argument("--stage", required=True, choices=list(STAGES))
    parser.add_argument("--build", default="build", help="folder that holds the levels' build folders")
    parser.add_argument("--out", help="report folder (default build/power/LEVEL_STAGE)")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    started = time.time()
    level, stage = arguments.level, arguments.stage
    build = Path(arguments.build) if Path(arguments.build).is_absolute() else ROOT / arguments.build
    out = ROOT / (arguments.out or f"build/power/{level}_{stage}")
    work = out / "work"
    work.mkdir(parents=True, exist_ok=True)
    for stale in out.glob("*.csv"):
        stale.unlink()
    (out / "power_report.txt").unlink(missing_ok=True)
    threads = arguments.threads

    try:
        inputs = level_inputs(level, stage, build)
        design_settings = json.loads((ROOT / "design.json").read_text())
        period_ns = design_settings["clocks"][0]["period_ns"]
        clock_port = design_settings["clocks"][0]["port"]
        traced_copy = json.loads((ROOT / f"designs/{PARTITION}.json").read_text())["bench"]["instance"]

        # Netlists
        databases = {level: inputs["db"]}
        if level == TOP:
            databases[PARTITION] = inputs["partition_db"]
        netlists = write_netlists(work, databases)
        srams = sram_names(netlists.values())
        cells = load_cells([STDCELL_LIB] + [sram_file(name, "lib") for name in srams])
        if level == TOP:
            cells.update(load_cells([inputs["partition_lib"]]))

        # Simulation, with the unit attribution beside its run
        models = work / "cell_models.v"
        cell_models(models, cells, netlists.values())
        sources, sram_models = simulation_sources(level, work, netlists, models)
        config = work / "trace.vlt"
        trace_config(config, level, models, sram_models, traced_copy)
        binary, how = build_simulation(work, sources, config, threads)
        built_at = time.time()
        running = start_simulation(work, binary, period_ns)
        found = attribution(level, netlists[level], dict(cells), work)
        partition_design = Design(parse_netlist(netlists[PARTITION]), PARTITION, cells) if level == TOP else None
        saif = finish_simulation(running)
        simulated_at = time.time()

        # Activity of the level and of each partition copy
        prefix = ["TOP", "power_activity", "bench"]
        scopes = {"level": prefix + (traced_copy.split(".") if level == PARTITION else ["dut"])}
        if level == TOP:
            for index in range(4):
                scopes[f"copy{index}"] = prefix + ["dut", f"{PARTITION}_{index}"]
        nets, duration = read_saif(saif, scopes.values())
        activities, coverage, written = {}, {}, {}
        for name, scope in scopes.items():
            design = found.design if name == "level" else partition_design
            activities[name] = Activity(design, nets[tuple(scope)], duration)
            coverage[name] = activities[name].check("/".join(scope[3:]))
            written[name] = activities[name].write_pin_saif(work / f"{name}.saif",
                                                           level if name == "level" else PARTITION)

        # Power sessions
        arcs = {}
        for name in srams:
            clock, data = MACRO_ARCS[name]
            arcs[name] = view_with_arcs(sram_file(name, "lib"), work / f"{name}_{CORNER}_arcs.lib", clock, data)
        registers_file(work / "level_registers.txt", found.design, cells)
        level_srams = sram_names([netlists[level]])
        settings = {"POWER_DB": inputs["db"], "POWER_SDC": inputs["sdc"], "POWER_SPEF": inputs["spef"] or "",
                    "POWER_CLOCKS": inputs["clocks"], "POWER_SCOPE": level,
                    "POWER_REGISTERS": work / "level_registers.txt",
                    "POWER_LEFS": [SRAM_DIR / "lef" / f"{name}.lef" for name in level_srams],
                    "POWER_LIBS": [STDCELL_LIB] + [arcs[name] for name in level_srams],
                    "POWER_ACTIVITY": ["level", work / "level.saif"]}
        sessions = []
        if level == TOP:
            clock, data = MACRO_ARCS[PARTITION]
            settings["POWER_LEFS"].append(inputs["partition_lef"])
            settings["POWER_LIBS"].append(view_with_arcs(inputs["partition_lib"],
                                                         work / f"{PARTITION}_typ_arcs.lib", clock, data))
            registers_file(work / "partition_registers.txt", partition_design, cells)
            partition_srams = sram_names([netlists[PARTITION]])
            copies = {"POWER_DB": inputs["partition_db"], "POWER_SDC": inputs["partition_sdc"],
                      "POWER_SPEF": inputs["partition_spef"], "POWER_CLOCKS": "propagated",
                      "POWER_SCOPE": PARTITION, "POWER_REGISTERS": work / "partition_registers.txt",
                      "POWER_LEFS": [SRAM_DIR / "lef" / f"{name}.lef" for name in partition_srams],
                      "POWER_LIBS": [STDCELL_LIB] + [arcs[name] for name in partition_srams],
                      "POWER_ACTIVITY": [item for index in range(4)
                                         for item in (f"copy{index}", work / f"copy{index}.saif")]}
            sessions.append(start_session(work, "copies", copies, max(threads // 2, 1)))
        sessions.insert(0, start_session(work, "level", settings, max(threads // 2, 1) if level == TOP else threads))
        for session in sessions:
            finish_session(work, session)
        rows = {name: read_session(work, name, written[name]) for name in scopes}
    except CheckError as error:
        fail(str(error))

    # Tables
    design = found.design
    network = ClockNetwork(design, cells, clock_port)
    level_rows = rows["level"]
    totals = totals_of(level_rows)
    groups = tally_groups(level_rows, design, cells, network)
    units = tally_units(found, level_rows)
    gates = gate_rows(network, level_rows, activities["level"], found.owner, cells, design)
    copies = []
    if level == TOP:
        copy_network = ClockNetwork(partition_design, cells, clock_port)
        for index in range(4):
            copy_rows = rows[f"copy{index}"]
            copy_groups = tally_groups(copy_rows, partition_design, cells, copy_network)
            clock_network = sum(sum(copy_groups[group]) for group in GROUPS[:3])
            copies.append((f"{PARTITION}_{index}", totals_of(copy_rows), clock_network))

    report = write_report(out, level, stage, inputs, totals, groups, units, gates, copies, coverage,
                          activities["level"], period_ns, build)
    elapsed = time.time() - started
    report.append("")
    report.append(f"Run time {elapsed / 60:.1f} minutes (simulation {how} by "
                  f"{(built_at - started) / 60:.1f}, workload run by {(simulated_at - started) / 60:.1f}).")
    text = "\n".join(report) + "\n"
    (out / "power_report.txt").write_text(text)
    print(text)
    print(f"power_breakdown: {shown(out / 'power_report.txt')}")


def write_report(out, level, stage, inputs, totals, groups, units, gates, copies, coverage, activity,
                 period_ns, build):
    cycles = activity.duration / (period_ns * 1000.0)
    lines = [f"Power of {level} at {stage}, typical corner ({CORNER}), workload activity",
             f"database {shown(inputs['db'])}, parasitics "
             f"{shown(inputs['spef']) if inputs['spef'] else 'estimated from placement'}, "
             f"{inputs['clocks']} clock",
             f"workload {activity.duration / 1e6:.2f} us ({cycles:,.0f} cycles of {period_ns} ns), "
             f"{100 * coverage['level'][0]:.2f}% of nets and {100 * coverage['level'][1]:.2f}% of pins "
             "simulated"]

    # Totals
    own = "own logic" if level == TOP else level
    header = ["figure", "mW"]
    rows = [[f"{own}, internal", mw(totals["internal"])], [f"{own}, switching", mw(totals["switching"])],
            [f"{own}, leakage", mw(totals["leakage"])], [f"{own}, total", mw(totals["total"])]]
    if copies:
        named = sum(copy[1]["total"] for copy in copies)
        rows += [["partition copies, each with its own activity", mw(named)],
                 [f"partition copies, four times {copies[0][0]}", mw(4 * copies[0][1]["total"])],
                 ["top total, copies with their own activity", mw(totals["total"] + named)],
                 [f"top total, as sign-off counts it (four times {copies[0][0]})",
                  mw(totals["total"] + 4 * copies[0][1]["total"])]]
    lines += section("1 Totals") + table(header, rows)
    write_csv(out / "totals.csv", ["figure", "mw"], [[row[0], row[1]] for row in rows])

    # Groups
    header = ["group", "internal mW", "switching mW", "total mW", "share"]
    rows = []
    for group in GROUPS:
        if group == "partition pins" and not sum(groups[group]):
            continue
        internal, switching = groups[group]
        total = internal + switching
        rows.append([group, mw(internal) if group != "leakage" else "", mw(switching) if group != "leakage" else "",
                     mw(total), f"{100 * total / totals['total']:.1f}%"])
    clock = sum(sum(groups[group]) for group in GROUPS[:3])
    rows.append(["clock network, first three rows", "", "", mw(clock), f"{100 * clock / totals['total']:.1f}%"])
    lines += section("2 Groups") + table(header, rows)
    write_csv(out / "groups.csv", ["group", "internal_mw", "switching_mw", "total_mw", "share_pct"],
              [[row[0], row[1], row[2], row[3], row[4].rstrip("%")] for row in rows])

    # Units
    header = ["unit", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share"]
    rows = [[name, unit["cells"], mw(unit["internal"]), mw(unit["switching"]), mw(unit["leakage"]),
             mw(unit["total"]), f"{100 * unit['total'] / totals['total']:.1f}%"] for name, unit in units.items()]
    lines += section("3 Units") + table(header, rows[:10])
    if len(rows) > 10:
        lines.append(f"{len(rows) - 10} more rows in units.csv")
    write_csv(out / "units.csv", ["unit", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
                                  "share_pct"], [row[:6] + [row[6].rstrip("%")] for row in rows])

    # Clock gates
    header = ["clock gate", "unit", "enable duty", "registers", "registers mW", "gate and tree mW"]
    rows = [[row["gate"], row["unit"], f"{100 * row['duty']:.2f}%", row["registers"], mw(row["register_w"]),
             mw(row["gate_w"])] for row in gates]
    lines += section("4 Clock gates") + table(header, rows, numeric_from=2)
    stranded = [row["gate"] for row in gates if row["gate"].endswith(" *")]
    if stranded:
        lines.append("The clock port has no path to the clock pin of the gates marked *, so the registers "
                     "behind them are never clocked.")
    write_csv(out / "clock_gates.csv", ["clock_gate", "unit", "enable_duty_pct", "registers", "registers_mw",
                                        "gate_and_tree_mw"], [row[:2] + [row[2].rstrip("%")] + row[3:] for row in rows])

    # Partition copies
    if copies:
        header = ["copy", "internal mW", "switching mW", "leakage mW", "clock network mW", "total mW"]
        rows = [[name, mw(total["internal"]), mw(total["switching"]), mw(total["leakage"]), mw(clock),
                 mw(total["total"])] for name, total, clock in copies]
        named = sum(copy[1]["total"] for copy in copies)
        rows.append(["sum of the four", "", "", "", "", mw(named)])
        rows.append([f"four times {copies[0][0]}", "", "", "", "", mw(4 * copies[0][1]["total"])])
        lines += section("5 Partition copies") + table(header, rows)
        lines.append(f"Each copy is the partition's final database ({shown(build / PARTITION / '6_final.odb')}) "
                     "with its extraction, run with the activity of its own place in the top.")
        write_csv(out / "partition_copies.csv", ["copy", "internal_mw", "switching_mw", "leakage_mw",
                                                 "clock_network_mw", "total_mw"], rows)

    # Notes
    lines += section("Notes")
    lines.append("Activity comes from the workload run on this stage's netlist without cell delays, sampled at "
                 "both clock edges, so glitches are left out.")
    lines.append("Each macro view is read with an added arc from a data input to its clocked outputs, so that "
                 "activity reaches the logic behind SRAM and partition outputs.")
    lines.append("Register clock pins is the registers' internal power with every pin but the clock held still. "
                 "Clock buffers and inverters are those between the clock port and the gates and registers, and "
                 "each gate's tree is the part behind it.")
    lines.append("Units are those of scripts/unit_sizes.py: registers by name, unnamed logic by the registers it "
                 "feeds, cells that the flow added in rows of their own.")
    if inputs["clocks"] == "ideal":
        lines.append("The clock is ideal before CTS, so clock nets have no wire and the net of the clock port "
                     "counts nowhere.")
    if copies:
        lines.append("Own logic holds the top's cells and SRAMs. The partition's view has no supply pins, so "
                     "OpenSTA gives the nets that partition pins drive no switching power.")
    return lines


if __name__ == "__main__":
    main()
