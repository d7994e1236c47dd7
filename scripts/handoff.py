#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff.py: hand-off views and timing reports of both levels
# -----------------------------------------------------------------------------
"""Hand-off views and timing reports of both levels, from a finished build."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import statistics
import subprocess
import sys
import textwrap
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "hop_estimator"
PARTITION = "correlator"
LEVELS = (PARTITION, TOP)
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
FLAT_RUNS = (("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast"))

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------
# Sign-off extracts once with the kit's nominal rules and scales the
# capacitance by corner, as flow/load.tcl does.
CAPACITANCE_SCALE = {"slow": "1.12", "typ": "1", "fast": "0.88"}
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
LATENCY_TOLERANCE_NS = 0.2
LIBERTY_CLOCK_TOLERANCE_NS = 0.010
SKEW_MAX_NS = 0.6
INSERTION_MAX_NS = 5.1
SUPPLY_LAYER = "TopMetal2"
SESSION_TIMEOUT_S = 1500
# The plain session must give sign-off's slack within 0.1 ps, worst and at
# every endpoint. Both are printed to 1 fs, so the tolerance covers rounding,
# while a boundary delay counted from another corner's reference pin moves
# endpoints by picoseconds.
SLACK_TOLERANCE_NS = 0.0001
SDC_CHECK_SESSIONS = 3
STA = ["sta", "-no_init", "-no_splash", "-exit"]
OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1"]

CLASSES = ("broadcast", "readout_request", "readout_data", "scan", "reset")

# Build folder and sign-off run of each level. main() sets the top's from
# the command line, since release 1.2 hands off the ECO'd top.
BASE_TOP_BUILD = Path("build") / TOP
BUILDS = {PARTITION: Path("build") / PARTITION, TOP: BASE_TOP_BUILD}
SIGNOFF_RUNS = {PARTITION: PARTITION, TOP: TOP}


def signoff_folder(level):
    return ROOT / "build" / "signoff" / SIGNOFF_RUNS[level]


def written_by(level, stage, path, named=True):
    """The manifest's source of a build file. An ECO'd top's files always name their folder."""
    if level == TOP and BUILDS[TOP] != BASE_TOP_BUILD:
        return f"ECO build of the top (eco.mk), {path}"
    return f"{stage}, {path}" if named else stage


class HandoffError(Exception):
    pass


def shown(path):
    path = Path(path)
    return path.relative_to(ROOT) if path.is_absolute() and path.is_relative_to(ROOT) else path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def table(header, rows):
    """Rows aligned in columns, text to the left and figures to the right."""
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    numeric = [all(re.fullmatch(r"[-+]?[\d.]+|-", row[column]) for row in cells[1:]) and len(cells) > 1
               for column in range(len(header))]
    lines = []
    for row in cells:
        lines.append("  ".join(cell.rjust(width) if numeric[column] else cell.ljust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines) + "\n"


def figure(value):
    return "-" if value is None else f"{value:.3f}"


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def level_inputs(level):
    build = BUILDS[level]
    files = {
        "odb": build / "6_final.odb",
        "gds": build / "6_final.gds",
        "lef": build / "views" / f"{level}.lef",
        "netlist": build / "6_final.v",
        "spef": build / "6_final.spef",
    }
    for corner in CORNERS:
        files[f"lib_{corner}"] = build / "views" / f"{level}_{corner}.lib"
        files[f"test_lib_{corner}"] = build / "views" / f"{level}_test_{corner}.lib"
    for mode in MODES:
        files[f"sdc_{mode}"] = Path("constraints") / f"{level}_{mode}.sdc"
    if level == PARTITION:
        files["latency_budget"] = build / "clock_latency_budget.txt"
    return files


def check_inputs(levels):
    missing = [str(path) for level in levels for path in level_inputs(level).values() if not (ROOT / path).is_file()]
    if missing:
        raise HandoffError(f"missing {len(missing)} files ({', '.join(missing)}); "
                           "make handoff reads a finished build and builds nothing")

    # Files of an earlier run
    for level in levels:
        files = level_inputs(level)
        final = (ROOT / files["odb"]).stat().st_mtime
        stale = [str(path) for key, path in files.items()
                 if key not in ("odb",) and not key.startswith("sdc") and (ROOT / path).stat().st_mtime < final - 1]
        if stale:
            raise HandoffError(f"{', '.join(stale)} older than {files['odb']}; the {level} build is not finished")

    # Partition views under the top
    # An ECO'd top without stamps of its own is held to those of the top that
    # the ECO started from, since the ECO leaves the partition views alone.
    if TOP in levels:
        stamps = ROOT / BUILDS[TOP] / "stamps"
        if not (stamps / "final").is_file() and BUILDS[TOP] != BASE_TOP_BUILD:
            stamps = ROOT / BASE_TOP_BUILD / "stamps"
        for stage in ("final", "gds"):
            stamp = stamps / stage
            if not stamp.is_file():
                raise HandoffError(f"missing {shown(stamp)}, so the partition views under the top are unknown")
            for line in stamp.read_text().splitlines():
                fields = line.split()
                if len(fields) == 2 and fields[1].startswith(f"build/{PARTITION}/"):
                    if not (ROOT / fields[1]).is_file() or sha256(ROOT / fields[1]) != fields[0]:
                        raise HandoffError(f"{fields[1]} has changed since the top's {stage} stage; "
                                           "the top was built on other partition views")


def signoff_run(level):
    """The sign-off verdict, per-corner parasitics and report of a run on this database, if one exists."""
    report = signoff_folder(level) / "report.json"
    if not report.is_file():
        return None, {}, None
    try:
        run = json.loads(report.read_text())
    except ValueError:
        return None, {}, None
    odb = f"{BUILDS[level]}/6_final.odb"
    if run.get("inputs", {}).get(odb) != sha256(ROOT / odb):
        return None, {}, None
    if level == TOP:
        for name, digest in run["inputs"].items():
            if name.startswith(f"build/{PARTITION}/") and sha256(ROOT / name) != digest:
                raise HandoffError(f"{name} has changed since {shown(report.parent)} signed off the top")
    parasitics = {}
    for corner, name in SIGNOFF_CORNERS.items():
        path = report.parent / "parasitics" / f"{name}.spef"
        if path.is_file():
            parasitics[corner] = path
    verdict = run.get("verdict", "unknown") + (" (partial run)" if run.get("not_run") else "")
    return verdict, parasitics, run


def sdc_commands(path):
    """The commands of an SDC file, continuation lines joined and comments left out."""
    commands, pending = [], ""
    for line in Path(path).read_text().splitlines():
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        commands.append(" ".join((pending + line).split()))
        pending = ""
    if pending:
        raise HandoffError(f"{shown(path)} ends inside a command")
    return commands


def first_difference(expected, found):
    missing = [command for command in expected if command not in set(found)]
    extra = [command for command in found if command not in set(expected)]
    if missing:
        return f"'{missing[0][:160]}' is not held ({len(missing)} commands)"
    if extra:
        return f"'{extra[0][:160]}' is held but not written ({len(extra)} commands)"
    return "the commands differ in number or order"


# Settings of the sign-off session that no SDC command carries. The hand-off
# SDC states them, and the plain session applies them.
SESSION_SETTINGS = ("sta::set_analysis_type_cmd on_chip_variation", "sta::set_recovery_removal_checks_enabled 1",
                    "sta::set_gated_clk_checks_enabled 1")


def signoff_session(level, mode, corner, report):
    """One sign-off timing session's constraints, checked to be whole, and the units they are written in."""
    folder = signoff_folder(level) / "timing" / mode / SIGNOFF_CORNERS[corner]
    files = {name: folder / name for name in ("effective.sdc", "sta.tcl", "sta.tsv")}
    missing = [name for name, path in files.items() if not path.is_file()]
    if missing:
        raise HandoffError(f"{shown(folder)} holds no {', '.join(missing)}")

    # Inputs of the session
    committed = f"constraints/{level}_{mode}.sdc"
    if report.get("inputs", {}).get(committed) != sha256(ROOT / committed):
        raise HandoffError(f"{committed} has changed since sign-off timed it")
    script = files["sta.tcl"].read_text()
    read = re.search(r'^set ::so::sdc \[list "([^"]+)"\]$', script, re.M)
    if not read or Path(read.group(1)).name != Path(committed).name:
        raise HandoffError(f"{shown(files['sta.tcl'])} does not read {committed} alone")
    units = re.search(r"^\s*set_cmd_units -time (\S+) -capacitance (\S+) -resistance (\S+)\n"
                      r"(?:.*\n)*?\s*constraints effective\.sdc$", script, re.M)
    if not units:
        raise HandoffError(f"{shown(files['sta.tcl'])} gives no units for effective.sdc")
    unstated = [setting for setting in SESSION_SETTINGS if setting not in script]
    if unstated:
        raise HandoffError(f"{shown(files['sta.tcl'])} lacks {', '.join(unstated)}, which the hand-off SDC states")

    # What the session held
    rows = [line.split("\t") for line in files["sta.tsv"].read_text().splitlines()]
    if not rows or rows[-1] != ["end"]:
        raise HandoffError(f"{shown(files['sta.tsv'])} is cut short")
    # The session's read-back passes over current_design.
    commands = [command for command in sdc_commands(files["effective.sdc"]) if not command.startswith("current_design")]
    read_back = sum(1 for row in rows if row[0] == "sdc")
    if read_back != len(commands):
        raise HandoffError(f"{shown(files['effective.sdc'])} holds {len(commands)} commands, and the session "
                           f"read back {read_back}")
    names = {command.split()[0] for command in commands}
    lost = sorted({row[1] for row in rows if row[0] == "call"} - names)
    if lost:
        raise HandoffError(f"{shown(files['effective.sdc'])} lacks {', '.join(lost)}, which the constraints called")
    nearest = {row[1].split(",", 1)[1] for row in rows if row[0] == "nearest"}
    references = set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", files["effective.sdc"].read_text()))
    if not references or references != nearest:
        raise HandoffError(f"{shown(files['effective.sdc'])} counts from {sorted(references)}, and at_mean_arrival "
                           f"chose {sorted(nearest)}")
    worst = {row[1]: float(row[2]) for row in rows if row[0] == "worst"}
    for side, check in (("max", "setup"), ("min", "hold")):
        key = f"{check}_slack_{mode}_{SIGNOFF_CORNERS[corner]}_ns"
        figure_value = report.get("figures", {}).get(key)
        if side not in worst or not isinstance(figure_value, (int, float)) or abs(worst[side] - figure_value) > 1e-6:
            raise HandoffError(f"{shown(files['sta.tsv'])} does not give the sign-off figure {key}")
    return {"effective": files["effective.sdc"], "units": units.groups(), "reference": sorted(references)}


def kit_libraries(corner):
    return {"HANDOFF_CELL_LIB": f"{os.environ['FLOW_HOME']}/platforms/ihp-sg13g2/lib/"
                                f"sg13g2_stdcell_{SIGNOFF_CORNERS[corner]}.lib",
            "HANDOFF_SRAM_DIR": f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.ref/sg13g2_sram/lib",
            "HANDOFF_SRAM_CORNER": SRAM_CORNERS[corner]}


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------
def scaled_spef(source, target, scale):
    with open(source, "rb") as reader, open(target, "wb") as writer:
        for count, line in enumerate(reader):
            if line.rstrip(b"\r\n") == b"*C_UNIT 1 PF":
                writer.write(f"*C_UNIT {scale} PF\n".encode())
                shutil.copyfileobj(reader, writer, 1 << 22)
                return
            writer.write(line)
            if count > 200:
                break
    raise HandoffError(f"{shown(source)} has no *C_UNIT 1 PF line in its header")


def write_spefs(level, folder, parasitics, manifest):
    source = ROOT / BUILDS[level] / "6_final.spef"
    for corner in CORNERS:
        target = folder / f"{level}_{corner}.spef"
        if corner in parasitics:
            header = parasitics[corner].open().read(4000)
            if f"*DESIGN \"{level}\"" not in header:
                raise HandoffError(f"{shown(parasitics[corner])} is not an extraction of {level}")
            shutil.copyfile(parasitics[corner], target)
            manifest.append((target.name, f"signoff run on this database, {shown(parasitics[corner])}"))
        else:
            scaled_spef(source, target, CAPACITANCE_SCALE[corner])
            manifest.append((target.name, f"{written_by(level, 'final stage (flow/final.tcl)', source.relative_to(ROOT))} "
                                          f"with its capacitance scaled {CAPACITANCE_SCALE[corner]} by handoff.py"))


SDC_PREAMBLE = ("set_units", "set_operating_conditions")


def sdc_header(level, mode, corner, session):
    rule = "# " + "-" * 77
    paragraphs = [
        f"Written by scripts/handoff.py from the constraints that the sign-off timing session held for "
        f"constraints/{level}_{mode}.sdc at this corner. Every boundary delay counts from the register clock pin "
        f"nearest the mean clock arrival at this corner ({', '.join(session['reference'])}), which differs by corner.",
        "Sign-off also times recovery, removal and inferred clock gating checks, which no SDC command switches on "
        "(in OpenSTA, sta_recovery_removal_checks_enabled and sta_gated_clock_checks_enabled).",
    ]
    lines = [rule, f"# {level}_{mode}_{corner}.sdc: {level}, {mode} mode, {SIGNOFF_CORNERS[corner]}", rule]
    for paragraph in paragraphs:
        lines += [f"# {line}" for line in textwrap.wrap(paragraph, 77, break_long_words=False)] + ["#"]
    lines[-1:] = ["set_units -time ns -capacitance pF -resistance kOhm",
                  "set_operating_conditions -analysis_type on_chip_variation", ""]
    return "\n".join(lines) + "\n"


# The hand-off SDC files are taken from the constraints that each sign-off
# timing session wrote back (effective.sdc), since those are what it timed.
# A separate session would have to repeat sign-off's reading of the layout
# to pick the same reference pins. Each file is checked whole against the
# session's own records, then rewritten in library units.
def write_sdcs(level, folder, work, report, manifest, view_libs):
    if report is None:
        raise HandoffError(f"no sign-off run of {BUILDS[level]}/6_final.odb was found, and the hand-off SDC files "
                           "are the constraints of its timing sessions")
    for mode in MODES:
        for corner in CORNERS:
            session = signoff_session(level, mode, corner, report)
            name = f"{level}_{mode}_{corner}"
            written, read_back = work / "sdc" / f"{name}.sdc", work / "sdc" / f"{name}_signoff_units.sdc"
            log = work / "sdc" / f"{name}.log"
            environment = {"HANDOFF_DESIGN": level, "HANDOFF_NETLIST": str(folder / f"{level}.v"),
                           "HANDOFF_VIEW_LIBS": " ".join(str(path) for path in view_libs(corner)),
                           "HANDOFF_EFFECTIVE": str(session["effective"]),
                           "HANDOFF_SIGNOFF_UNITS": " ".join(session["units"]),
                           "HANDOFF_OUT": str(written), "HANDOFF_ROUNDTRIP": str(read_back), **kit_libraries(corner)}
            status = run(STA + ["scripts/handoff_sdc.tcl"], log, environment, timeout=300)
            if status != 0 or not written.is_file():
                failure = [line for line in log.read_text().splitlines() if line.startswith("HANDOFF SDC FAIL")]
                raise HandoffError(failure[0][len("HANDOFF SDC FAIL: "):] if failure else
                                   f"the timer could not rewrite {shown(session['effective'])} ({status}); see {shown(log)}")
            if sdc_commands(read_back) != sdc_commands(session["effective"]):
                raise HandoffError(f"{shown(session['effective'])} read into OpenSTA and written back differs: "
                                   + first_difference(sdc_commands(session["effective"]), sdc_commands(read_back)))

            # The timer's own banner gives way to the file's.
            body = written.read_text().splitlines(keepends=True)
            if not body[1].startswith("# Created by write_sdc"):
                raise HandoffError(f"{shown(written)} does not open with the timer's banner")
            target = folder / f"{name}.sdc"
            target.write_text(sdc_header(level, mode, corner, session) + "".join(body[3:]))
            manifest.append((target.name, f"signoff run on this database, {shown(session['effective'])}, "
                                          "in library units by handoff.py"))


def pin_notes(level, lib, netlist, test_view=False):
    """Head comment on the scan and test pins, held against the view's arcs."""
    arcs, pins = read_liberty_arcs(lib)
    timed = lambda pin: {(related, kind) for owner, related, kind in arcs if owner == pin}
    for pin in ("scan_en", "test_mode") + (("out_status[7]",) if level == TOP else ()):
        if pin not in pins:
            raise HandoffError(f"{shown(lib)} has no pin {pin}")
    if level == TOP:
        check_status_bit(lib, netlist, arcs)
    if timed("test_mode"):
        raise HandoffError(f"{shown(lib)} gives test_mode timing arcs, and it is a static pin")

    synchronizers = "every reset synchronizer passes" if level == TOP else "the reset synchronizer passes"
    notes = [f"test_mode is a static pin. It is held at 0 in functional operation and at 1 for scan test, where "
             f"{synchronizers} rst_n straight through, so that the scan tester controls the reset (specification, "
             "section 5.2). It has no timing arcs and must not switch while clk runs."]
    scan = timed("scan_en")
    if test_view:
        kinds = {kind for _, kind in scan}
        if {related for related, _ in scan} != {"clk"} or not any(kind.startswith("setup") for kind in kinds) \
                or not any(kind.startswith("hold") for kind in kinds):
            raise HandoffError(f"{shown(lib)} times scan_en by {sorted(scan)}, not by setup and hold against clk")
        notes.append("This is the test view. It was written from the shift constraints with test_mode held at 1 "
                     "and scan_en free, so scan_en is timed against clk with setup and hold arcs. Functional "
                     f"paths are timed with the functional view, {level}_CORNER.lib.")
    else:
        if scan:
            raise HandoffError(f"{shown(lib)} gives scan_en arcs, and the functional view holds it at 0")
        notes.append(f"This is the functional view. It was written with scan_en and test_mode held at 0 and gives "
                     f"scan_en no arc. scan_en is static in functional operation, and its setup and hold against "
                     f"clk are given by the test view, {level}_test_CORNER.lib.")

    if level == TOP and status_bit_driver(netlist) == "tie":
        notes.append("out_status[7] is a reserved bit of out_status, tied low, so the view gives it no arc "
                     "(interface specification, section 5.3).")
    return notes


# -----------------------------------------------------------------------------
# out_status[7]
# -----------------------------------------------------------------------------
# Up to release 1.1 a tie cell holds out_status[7] low. The ECO of release
# 1.2 drives it from the clipped register through a port buffer of
# out_status[3]'s master. What the netlist holds decides which arcs the
# views must give the bit.
NETLIST_CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);", re.M)
STATUS_BIT_DRIVERS = {}


def status_bit_driver(netlist):
    """How the top's netlist drives out_status[7]: "tie" (low) or "buffer"."""
    netlist = Path(netlist)
    if netlist in STATUS_BIT_DRIVERS:
        return STATUS_BIT_DRIVERS[netlist]
    text = netlist.read_text()
    assigned = re.findall(r"^\s*assign out_status\[7\] = (\S+?)\s*;", text, re.M)
    if len(assigned) > 1:
        raise HandoffError(f"{shown(netlist)} assigns out_status[7] {len(assigned)} times")
    nets = {"out_status[7]", *assigned}

    drivers, port_buffer = [], None
    for master, name, connections in NETLIST_CELL.findall(text):
        for pin, net in re.findall(r"\.(\w+)\(\s*(\S+?)\s*\)", connections):
            if pin in ("X", "L_LO", "L_HI") and net in nets:
                drivers.append((master, name, pin))
            if pin == "X" and net == "out_status[3]":
                port_buffer = master
    if port_buffer is None:
        raise HandoffError(f"{shown(netlist)} holds no port buffer on out_status[3]")
    if len(drivers) != 1:
        raise HandoffError(f"{shown(netlist)} drives out_status[7] from {len(drivers)} cells "
                           f"({', '.join(name for _, name, _ in drivers) or 'none'})")
    master, name, pin = drivers[0]
    if master == "sg13g2_tielo" and pin == "L_LO":
        driver = "tie"
    elif master == port_buffer and pin == "X":
        driver = "buffer"
    else:
        raise HandoffError(f"{shown(netlist)} drives out_status[7] from {name} ({master}), neither a tie cell "
                           f"nor a port buffer of out_status[3]'s master {port_buffer}")
    STATUS_BIT_DRIVERS[netlist] = driver
    return driver


def check_status_bit(lib, netlist, arcs=None):
    """The view must time out_status[7] exactly when the netlist drives it."""
    arcs = read_liberty_arcs(lib)[0] if arcs is None else arcs
    timed = lambda pin: {(related, kind) for owner, related, kind in arcs if owner == pin}
    driver = status_bit_driver(netlist)
    if driver == "tie" and timed("out_status[7]"):
        raise HandoffError(f"{shown(lib)} times out_status[7] by {sorted(timed('out_status[7]'))}, and "
                           f"{shown(netlist)} ties it low")
    if driver == "buffer" and timed("out_status[7]") != timed("out_status[6]"):
        raise HandoffError(f"{shown(lib)} times out_status[7] by {sorted(timed('out_status[7]'))} and "
                           f"out_status[6] by {sorted(timed('out_status[6]'))}, and {shown(netlist)} drives "
                           "out_status[7] through a port buffer")
    return driver


def comment_lines(paragraphs):
    lines = []
    for paragraph in paragraphs:
        lines += [f" * {line}" for line in textwrap.wrap(paragraph, 88)]
        lines.append(" *")
    return lines


def read_lef_pins(path):
    """The macro's size and each pin's direction, use, shapes and antenna lines."""
    size, pins, pin = None, {}, None
    layer = None
    for line in Path(path).read_text().splitlines():
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "SIZE" and pin is None:
            size = (float(fields[1]), float(fields[3]))
        elif fields[0] == "PIN" and pin is None:
            pin = fields[1]
            pins[pin] = {"direction": "", "use": "SIGNAL", "shapes": [], "antenna": False}
        elif pin and fields[0] == "END" and fields[1:2] == [pin]:
            pin = None
        elif pin and fields[0] == "DIRECTION":
            pins[pin]["direction"] = fields[1]
        elif pin and fields[0] == "USE":
            pins[pin]["use"] = fields[1]
        elif pin and fields[0] == "LAYER":
            layer = fields[1]
        elif pin and fields[0] == "RECT":
            values = [float(value) for value in fields[-4:]]
            pins[pin]["shapes"].append((layer, *values))
        elif pin and fields[0].startswith("ANTENNA"):
            pins[pin]["antenna"] = True
    if size is None or not pins:
        raise HandoffError(f"{shown(path)} holds no macro size or no pins")
    return size, pins


def antenna_note(path, pins):
    signal = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
    figured = [name for name in signal if pins[name]["antenna"]]
    if not figured:
        raise HandoffError(f"{shown(path)} holds no antenna figures; it was written before flow/lef_antenna.py ran")
    return f"{len(figured)} of {len(signal)} signal pins carry antenna figures"


def read_liberty_arcs(path):
    """{(pin, related_pin, timing_type): [tables]} of a Liberty file, and its signal pins."""
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    token = re.compile(r'(?P<group>\w+)\s*\(\s*"?(?P<argument>[^")]*?)"?\s*\)\s*\{|(?P<close>\})|'
                       r'(?P<key>\w+)\s*:\s*"?(?P<value>[^";{}]*?)"?\s*;|(?P<table>\w+)\s*\((?P<numbers>[^)]*)\)\s*;')
    stack, arcs, pins = [], {}, set()
    for match in token.finditer(text):
        if match.group("group"):
            stack.append({"group": match.group("group"), "name": match.group("argument").strip(),
                          "attributes": {}, "tables": {}})
        elif match.group("close"):
            if not stack:
                raise HandoffError(f"{shown(path)} has an unbalanced brace")
            group = stack.pop()
            if group["group"] == "pin" and group["attributes"].get("direction") in ("input", "output"):
                pins.add(group["name"])
            if group["group"] == "timing":
                owner = next((entry["name"] for entry in reversed(stack) if entry["group"] in ("pin", "bus")), "")
                key = (owner, group["attributes"].get("related_pin", ""),
                       group["attributes"].get("timing_type", "combinational"))
                arcs.setdefault(key, []).append(group["tables"])
            elif stack and stack[-1]["group"] == "timing":
                stack[-1]["tables"][group["group"]] = group["tables"].get("values", [])
        elif match.group("key") and stack:
            stack[-1]["attributes"][match.group("key")] = match.group("value").strip()
        elif match.group("table") and stack:
            numbers = re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", match.group("numbers"))
            stack[-1]["tables"][match.group("table")] = [float(number) for number in numbers]
    if stack:
        raise HandoffError(f"{shown(path)} ends inside a group")
    return arcs, pins


def read_budgets(sdc_path, ports):
    """{port: (latest, earliest)} in ns after the reference clock edge, and the period."""
    text = Path(sdc_path).read_text()
    period = re.search(r"create_clock -name clk -period ([\d.]+)", text)
    if not period:
        raise HandoffError(f"{shown(sdc_path)} defines no clk")
    period = float(period.group(1))
    delays = {}
    pattern = re.compile(r"^set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{clk\}\].*?"
                         r"-(min|max) -add_delay \[get_ports \{(\S+)\}\]$", re.M)
    for direction, value, side, port in pattern.findall(text):
        entry = delays.setdefault(port, {"direction": direction})
        value = float(value)
        entry[side] = max(entry.get(side, value), value) if side == "max" else min(entry.get(side, value), value)
    budgets = {}
    for port in ports:
        entry = delays.get(port)
        if entry is None or "max" not in entry or "min" not in entry:
            continue
        # Zero without a sign
        if entry["direction"] == "input":
            budgets[port] = (entry["max"], entry["min"])
        else:
            budgets[port] = (period - entry["max"], -entry["min"] or 0.0)
    return period, budgets


def run(command, log, environment=None, timeout=SESSION_TIMEOUT_S):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, env=dict(os.environ, **(environment or {})),
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"ran past {timeout} s"
    return result.returncode


def bus_rows(budgets):
    """Budget rows with a bus's bits joined where they share their figures."""
    groups = {}
    for port, values in budgets.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        base, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        groups.setdefault((base, values), []).append(bit)
    rows = []
    for (base, values), bits in sorted(groups.items()):
        name = base if bits == [None] else f"{base}[{max(bits)}:{min(bits)}]"
        rows.append((name, values))
    return rows


# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------
LEF_PROPERTIES = """\
PROPERTYDEFINITIONS
  MACRO clockLatencyBudgetNs REAL ;
  MACRO clockLatencyToleranceNs REAL ;
  MACRO clockLatencyCorner STRING ;
  MACRO budgetReference STRING ;
  MACRO funcClockPeriodNs REAL ;
  MACRO shiftClockPeriodNs REAL ;
  PIN funcLatestNs REAL ;
  PIN funcEarliestNs REAL ;
  PIN shiftLatestNs REAL ;
  PIN shiftEarliestNs REAL ;
END PROPERTYDEFINITIONS
"""

BUDGET_REFERENCE = "ns after the mean clock arrival at the partition registers"


def partition_budgets(files, work, ports):
    budgets, periods = {}, {}
    for mode in MODES:
        written = work / f"{PARTITION}_{mode}_resolved.sdc"
        status = run(STA + ["scripts/handoff_budgets.tcl"], work / f"budgets_{mode}.log",
                     {"HANDOFF_NETLIST": str(files["netlist"]), "HANDOFF_DESIGN": PARTITION,
                      "HANDOFF_SDC": str(files[f"sdc_{mode}"]), "HANDOFF_OUT": str(written)}, timeout=600)
        if status != 0 or not written.is_file():
            raise HandoffError(f"the timer could not resolve {files[f'sdc_{mode}']} ({status}); "
                               f"see {shown(work / f'budgets_{mode}.log')}")
        periods[mode], budgets[mode] = read_budgets(written, ports)
    unbudgeted = [port for port in ports if port not in budgets["func"]]
    if unbudgeted != ["clk"]:
        raise HandoffError(f"{files['sdc_func']} gives no budget for {', '.join(unbudgeted[:5])}")
    return periods, budgets


def write_partition_lef(source, target, budgets, periods, latency):
    lines = source.read_text().splitlines()
    out, pin = [], None
    defined = False
    for line in lines:
        fields = line.split()
        if fields[:1] == ["MACRO"] and not defined:
            out.extend(LEF_PROPERTIES.splitlines())
            out.append("")
            defined = True
        if fields[:1] == ["PIN"] and pin is None:
            pin = fields[1]
        elif pin and fields[:2] == ["END", pin]:
            if pin in budgets["func"]:
                for mode in MODES:
                    latest, earliest = budgets[mode][pin]
                    out.append(f"    PROPERTY {mode}LatestNs {latest:.3f} ;")
                    out.append(f"    PROPERTY {mode}EarliestNs {earliest:.3f} ;")
            pin = None
        elif pin is None and fields[:2] == ["END", PARTITION]:
            out.append(f"  PROPERTY clockLatencyBudgetNs {latency:.3f} ;")
            out.append(f"  PROPERTY clockLatencyToleranceNs {LATENCY_TOLERANCE_NS:.3f} ;")
            out.append(f"  PROPERTY clockLatencyCorner \"{SIGNOFF_CORNERS['slow']}\" ;")
            out.append(f"  PROPERTY budgetReference \"{BUDGET_REFERENCE}\" ;")
            for mode in MODES:
                out.append(f"  PROPERTY {mode}ClockPeriodNs {periods[mode]:.3f} ;")
        out.append(line)
    if not defined:
        raise HandoffError(f"{shown(source)} holds no MACRO")
    target.write_text("\n".join(out) + "\n")


def liberty_header(level, corner, budgets, periods, latency, notes):
    lines = [f"/*", f" * {level} hand-off timing view, {SIGNOFF_CORNERS[corner]}", " *", *comment_lines(notes),
             f" * Clock latency budget: {latency:.3f} ns from the clk pin to the mean clock arrival at the",
             f" * partition registers, at {SIGNOFF_CORNERS['slow']}. Every placement must see its registers",
             f" * within {LATENCY_TOLERANCE_NS:.1f} ns of it.", " *",
             " * Port budgets in ns after the mean clock arrival at the partition registers. An input is",
             " * stable from latest and an output valid from latest, and neither changes before earliest.",
             f" * The clock period is {periods['func']:.2f} ns in func and {periods['shift']:.2f} ns in shift.", " *"]
    rows = []
    for name, values in bus_rows({port: (budgets["func"][port], budgets["shift"][port]) for port in budgets["func"]}):
        (func_latest, func_earliest), (shift_latest, shift_earliest) = values
        rows.append((name, f"{func_latest:.3f}", f"{func_earliest:.3f}", f"{shift_latest:.3f}", f"{shift_earliest:.3f}"))
    rendered = table(("port", "func latest", "func earliest", "shift latest", "shift earliest"), rows)
    lines += [f" *   {line}".rstrip() for line in rendered.splitlines()]
    lines.append(" */")
    return "\n".join(lines) + "\n"


def check_lef_reads(lef_paths, work, name):
    script = work / f"read_{name}.tcl"
    tech = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
    script.write_text(f"read_lef {tech}\n" + "".join(f"read_lef {path}\n" for path in lef_paths))
    log = work / f"read_{name}.log"
    status = run(OPENROAD + [str(script)], log, timeout=300)
    text = log.read_text()
    if status != 0 or re.search(r"\[ERROR", text):
        raise HandoffError(f"openroad could not read {', '.join(str(shown(path)) for path in lef_paths)}; see {shown(log)}")


def write_partition(folder, work, verdict, parasitics, report):
    files = {key: ROOT / path for key, path in level_inputs(PARTITION).items()}
    manifest = []

    # Budgets
    size, pins = read_lef_pins(files["lef"])
    antenna = antenna_note(files["lef"], pins)
    ports = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
    periods, budgets = partition_budgets(files, work, ports)
    found = re.fullmatch(r"\s*([0-9]*\.?[0-9]+)\s*", files["latency_budget"].read_text())
    if not found:
        raise HandoffError(f"{shown(files['latency_budget'])} holds no single value in ns")
    latency = float(found.group(1))

    # Layout and abstract
    shutil.copyfile(files["gds"], folder / f"{PARTITION}.gds")
    manifest.append((f"{PARTITION}.gds", "gds stage (flow/gds.py), build/correlator/6_final.gds"))
    lef = folder / f"{PARTITION}.lef"
    write_partition_lef(files["lef"], lef, budgets, periods, latency)
    check_lef_reads([lef], work, PARTITION)
    manifest.append((lef.name, "abstract stage (flow/abstract.tcl, flow/lef_antenna.py), budgets added by handoff.py"))

    # Timing views
    for corner in CORNERS:
        target = folder / f"{PARTITION}_{corner}.lib"
        notes = pin_notes(PARTITION, files[f"lib_{corner}"], files["netlist"])
        header = liberty_header(PARTITION, corner, budgets, periods, latency, notes)
        target.write_text(header + files[f"lib_{corner}"].read_text())
        manifest.append((target.name, f"abstract stage (flow/abstract.tcl, {corner} session), budgets and pin "
                                      "notes added by handoff.py"))
        target = folder / f"{PARTITION}_test_{corner}.lib"
        notes = pin_notes(PARTITION, files[f"test_lib_{corner}"], files["netlist"], test_view=True)
        header = liberty_header(PARTITION, corner, budgets, periods, latency, notes)
        target.write_text(header + files[f"test_lib_{corner}"].read_text())
        manifest.append((target.name, f"abstract stage (flow/abstract.tcl, {corner} test session), budgets and "
                                      "pin notes added by handoff.py"))

    # Netlist, parasitics and constraints
    shutil.copyfile(files["netlist"], folder / f"{PARTITION}.v")
    manifest.append((f"{PARTITION}.v", "final stage (flow/final.tcl), build/correlator/6_final.v"))
    write_spefs(PARTITION, folder, parasitics, manifest)
    write_sdcs(PARTITION, folder, work, report, manifest, lambda corner: [])

    notes = [
        f"Sign-off of this database: {verdict or 'no sign-off run of this 6_final.odb was found'}.",
        f"Clock latency budget {latency:.3f} ns at {SIGNOFF_CORNERS['slow']} "
        f"(build/correlator/clock_latency_budget.txt, written by the abstract stage).",
        f"LEF: {antenna}.",
        SDC_NOTE,
    ]
    return latency, manifest, notes


# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
EDGES = ("west", "south", "east", "north")


def pin_edge(shape, size):
    _, left, bottom, right, top = shape
    distances = {"west": left, "east": size[0] - right, "south": bottom, "north": size[1] - top}
    edge = min(distances, key=distances.get)
    along = (bottom + top) / 2 if edge in ("west", "east") else (left + right) / 2
    return edge, along, distances[edge]


def write_pins_table(path, lef, size, pins):
    supply_rows, signal_rows = [], []
    for name, pin in pins.items():
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if pin["use"] in ("POWER", "GROUND"):
            supply_rows.append((name, pin["use"].lower(), " ".join(layers), len(pin["shapes"])))
            continue
        if not pin["shapes"]:
            raise HandoffError(f"{shown(lef)}: pin {name} has no shape")
        edge, along, distance = pin_edge(pin["shapes"][0], size)
        signal_rows.append((EDGES.index(edge), along, name, edge, pin["direction"].lower(),
                            " ".join(layers), f"{along:.2f}", f"{distance:.2f}"))

    problems = []
    for use, name in (("power", "VDD"), ("ground", "VSS")):
        rows = [row for row in supply_rows if row[1] == use]
        if not rows:
            problems.append(f"no {use} pin")
        elif not any(SUPPLY_LAYER in row[2].split() for row in rows):
            problems.append(f"{use} pin {rows[0][0]} on {rows[0][2]}, not {SUPPLY_LAYER}")
    if problems:
        raise HandoffError(f"{shown(lef)}: " + ", ".join(problems))

    signal_rows.sort(key=lambda row: (row[0], row[1], row[2]))
    counts = {edge: sum(1 for row in signal_rows if row[3] == edge) for edge in EDGES}
    with open(path, "w") as handle:
        handle.write(f"{TOP} pins, from {lef.name} ({size[0]:.2f} x {size[1]:.2f} um)\n\n")
        handle.write("Supply pins, with every layer that holds one of their shapes:\n\n")
        handle.write(table(("pin", "use", "layers", "shapes"), sorted(supply_rows)))
        handle.write(f"\nSignal pins by edge ({', '.join(f'{edge} {count}' for edge, count in counts.items())}), with "
                     "the position of each pin's centre\nalong its edge, from the south-west corner, and its distance "
                     "from the edge:\n\n")
        handle.write(table(("pin", "edge", "direction", "layer", "along_um", "inset_um"),
                           [row[2:] for row in signal_rows]))
    return supply_rows, counts


def write_top(folder, work, verdict, parasitics, report):
    files = {key: ROOT / path for key, path in level_inputs(TOP).items()}
    manifest = []

    size, pins = read_lef_pins(files["lef"])
    antenna = antenna_note(files["lef"], pins)

    # Layout, abstract and pins
    shutil.copyfile(files["gds"], folder / f"{TOP}.gds")
    manifest.append((f"{TOP}.gds", written_by(TOP, "gds stage (flow/gds.py)", files["gds"].relative_to(ROOT))))

    shutil.copyfile(files["lef"], folder / f"{TOP}.lef")
    check_lef_reads([folder / f"{TOP}.lef"], work, TOP)
    manifest.append((f"{TOP}.lef", written_by(TOP, "abstract stage (flow/abstract.tcl, flow/lef_antenna.py)",
                                              files["lef"].relative_to(ROOT), named=False)))
    supply_rows, counts = write_pins_table(folder / "pins.txt", files["lef"], size, pins)
    manifest.append(("pins.txt", "handoff.py, from hop_estimator.lef"))

    # Timing views
    for corner in CORNERS:
        notes = pin_notes(TOP, files[f"lib_{corner}"], files["netlist"])
        header = "\n".join(["/*", f" * {TOP} hand-off timing view, {SIGNOFF_CORNERS[corner]}", " *",
                            *comment_lines(notes)[:-1], " */"]) + "\n"
        (folder / f"{TOP}_{corner}.lib").write_text(header + files[f"lib_{corner}"].read_text())
        source = written_by(TOP, f"abstract stage (flow/abstract.tcl, {corner} session)",
                            files[f"lib_{corner}"].relative_to(ROOT), named=False)
        manifest.append((f"{TOP}_{corner}.lib", f"{source}, pin notes added by handoff.py"))
        notes = pin_notes(TOP, files[f"test_lib_{corner}"], files["netlist"], test_view=True)
        header = "\n".join(["/*", f" * {TOP} hand-off test view, {SIGNOFF_CORNERS[corner]}", " *",
                            *comment_lines(notes)[:-1], " */"]) + "\n"
        (folder / f"{TOP}_test_{corner}.lib").write_text(header + files[f"test_lib_{corner}"].read_text())
        source = written_by(TOP, f"abstract stage (flow/abstract.tcl, {corner} test session)",
                            files[f"test_lib_{corner}"].relative_to(ROOT), named=False)
        manifest.append((f"{TOP}_test_{corner}.lib", f"{source}, pin notes added by handoff.py"))

    # Netlist, parasitics and constraints
    shutil.copyfile(files["netlist"], folder / f"{TOP}.v")
    manifest.append((f"{TOP}.v", written_by(TOP, "final stage (flow/final.tcl)", files["netlist"].relative_to(ROOT))))
    write_spefs(TOP, folder, parasitics, manifest)
    write_sdcs(TOP, folder, work, report, manifest,
               lambda corner: [folder.parent / PARTITION / f"{PARTITION}_{corner}.lib"])

    supplies = ", ".join(f"{row[0]} on {row[2]}" for row in sorted(supply_rows))
    run_name = "" if BUILDS[TOP] == BASE_TOP_BUILD else f" ({signoff_folder(TOP).relative_to(ROOT)})"
    notes = [
        f"Sign-off of this database{run_name}: {verdict or 'no sign-off run of this 6_final.odb was found'}.",
        f"LEF: supply pins {supplies}; signal pins " + ", ".join(f"{edge} {count}" for edge, count in counts.items())
        + f"; {antenna}.",
        SDC_NOTE,
        "The design holds four instances of correlator; its views are in ../correlator.",
    ]
    return manifest, notes


def checksummed(folder, manifest):
    """Manifest rows with each file's SHA-256, the manifest itself last and without one."""
    listed = {name for name, _ in manifest} | {"MANIFEST.txt"}
    present = {str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file()} | {"MANIFEST.txt"}
    if present != listed:
        raise HandoffError(f"{shown(folder)}: files {sorted(present ^ listed)} are not in step with the manifest")
    rows = [(name, sha256(folder / name), stage) for name, stage in manifest]
    return table(("file", "sha256", "written by"), rows + [("MANIFEST.txt", "-", "scripts/handoff.py")])


def write_manifest(folder, level, manifest, notes):
    rows = checksummed(folder, manifest)
    with open(folder / "MANIFEST.txt", "w") as handle:
        handle.write(f"{level} hand-off views, written by make handoff (scripts/handoff.py) from a finished build.\n"
                     "Stages are those of flow.mk, and sha256 is each file's SHA-256 checksum.\n\n")
        handle.write(rows)
        handle.write("\n" + "\n".join(notes) + "\n")


# -----------------------------------------------------------------------------
# Timing sessions
# -----------------------------------------------------------------------------
def flat_timing_session(mode, corner, work):
    nominal = {level: f"{BUILDS[level]}/6_final.spef" for level in LEVELS}
    environment = {
        "FLAT_MODE": mode, "FLAT_CORNER": corner, "FLAT_STAGE": "final", "FLAT_CLOCKS": "propagated",
        "FLAT_TOP_NETLIST": f"{BUILDS[TOP]}/6_final.v", "FLAT_PARTITION_NETLIST": f"{BUILDS[PARTITION]}/6_final.v",
        "FLAT_TOP_SPEF": nominal[TOP], "FLAT_PARTITION_SPEF": nominal[PARTITION], "FLAT_OUT": str(work / "flat"),
    }
    log = work / "flat" / f"{mode}_{corner}.log"
    return run(STA + ["scripts/flat_timing.tcl"], log, environment), log


def handoff_session(view, corner, out, work):
    environment = {
        "HANDOFF_VIEW": view, "HANDOFF_CORNER": corner,
        "HANDOFF_TOP_NETLIST": f"{BUILDS[TOP]}/6_final.v", "HANDOFF_PARTITION_NETLIST": f"{BUILDS[PARTITION]}/6_final.v",
        "HANDOFF_TOP_SPEF": str(out / TOP / f"{TOP}_{corner}.spef"),
        "HANDOFF_PARTITION_SPEF": str(out / PARTITION / f"{PARTITION}_{corner}.spef"),
        "HANDOFF_PARTITION_LIB": str(out / PARTITION / f"{PARTITION}_{corner}.lib"),
        "HANDOFF_OUT": str(work / f"{view}_{corner}.txt"),
    }
    log = work / f"{view}_{corner}.log"
    return run(STA + ["scripts/handoff_timing.tcl"], log, environment), log


def sdc_check_session(level, mode, corner, out, work, gate):
    folder, name = out / level, f"{level}_{mode}_{corner}"
    views = [out / PARTITION / f"{PARTITION}_{corner}.lib"] if level == TOP else []
    environment = {
        "HANDOFF_FOLDER": str(out), "HANDOFF_DESIGN": level, "HANDOFF_SDC": str(folder / f"{name}.sdc"),
        "HANDOFF_NETLIST": str(folder / f"{level}.v"), "HANDOFF_SPEF": str(folder / f"{level}_{corner}.spef"),
        "HANDOFF_VIEW_LIBS": " ".join(str(path) for path in views), **kit_libraries(corner),
        "HANDOFF_OUT": str(work / "sdc_check" / f"{name}.txt"),
        "HANDOFF_ENDPOINTS": str(work / "sdc_check" / f"{name}_endpoints.tsv"),
        "HANDOFF_ROUNDTRIP": str(work / "sdc_check" / f"{name}_read.sdc"),
    }
    log = work / "sdc_check" / f"{name}.log"
    with gate:
        return run(STA + ["scripts/handoff_sdc_check.tcl"], log, environment), log


def sdc_check_results(sessions, reports, out, work):
    """Rows of each level's SDC check, and the failures."""
    rows, errors = {}, []
    for (level, mode, corner), future in sessions.items():
        status, log = future.result()
        name = f"{level}_{mode}_{corner}"
        result = work / "sdc_check" / f"{name}.txt"
        if status != 0 or not result.is_file():
            failure = [line for line in log.read_text().splitlines() if line.startswith("HANDOFF SDC FAIL")]
            errors.append(failure[0][len("HANDOFF SDC FAIL: "):] if failure else
                          f"the {name}.sdc session ended with {status}; see {shown(log)}")
            continue

        # Every line held
        handed = [command for command in sdc_commands(out / level / f"{name}.sdc")
                  if command.split()[0] not in SDC_PREAMBLE]
        held = sdc_commands(work / "sdc_check" / f"{name}_read.sdc")
        if handed != held:
            errors.append(f"{level} {name}.sdc: {first_difference(handed, held)} by the plain session")
            continue

        # Worst slack against sign-off
        plain = {}
        for line in result.read_text().splitlines():
            fields = line.split()
            if len(fields) != 2 or fields[0] not in ("setup", "hold"):
                raise HandoffError(f"{shown(result)}: unparsed line {line}")
            plain[fields[0]] = float(fields[1])
        # Every endpoint against the sign-off session's own list
        signed_ends = {}
        tsv = signoff_folder(level) / "timing" / mode / SIGNOFF_CORNERS[corner] / "sta.tsv"
        for line in tsv.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "slack":
                signed_ends[(fields[1], fields[5])] = float(fields[4])
        plain_ends = {}
        for line in (work / "sdc_check" / f"{name}_endpoints.tsv").read_text().splitlines():
            side, pin, value = line.split("\t")
            plain_ends[(side, pin)] = float(value)
        if not signed_ends or set(signed_ends) != set(plain_ends):
            apart = sorted(set(signed_ends) ^ set(plain_ends))
            errors.append(f"{level} {name}.sdc: {len(apart)} endpoints are timed in only one of sign-off and the "
                          f"plain session, such as {' '.join(apart[0]) if apart else 'all'}")
            continue
        spread, at = max((abs(plain_ends[key] - value), key) for key, value in signed_ends.items())
        if spread > SLACK_TOLERANCE_NS:
            errors.append(f"{level} {name}.sdc: slack at {at[1]} ({at[0]}) is {plain_ends[at]:.6f} ns, "
                          f"sign-off {signed_ends[at]:.6f} ns")

        row = [mode, corner]
        for check in ("setup", "hold"):
            key = f"{check}_slack_{mode}_{SIGNOFF_CORNERS[corner]}_ns"
            signed = reports[level].get("figures", {}).get(key)
            if not isinstance(signed, (int, float)) or check not in plain:
                errors.append(f"{level} {name}.sdc: no {check} figure from sign-off ({key}) or from the plain session")
                break
            difference = plain[check] - signed
            row += [f"{signed:.6f}", f"{plain[check]:.6f}", f"{difference * 1000:+.3f}"]
            if abs(difference) > SLACK_TOLERANCE_NS:
                errors.append(f"{level} {name}.sdc: worst {check} slack {plain[check]:.6f} ns, sign-off {signed:.6f} ns")
        else:
            rows.setdefault(level, []).append(row + [len(signed_ends), f"{spread * 1000:.3f}"])
    return rows, errors


def write_sdc_report(folder, level, rows):
    views = f"{level}.v, the hand-off SPEF of the corner, the kit's cell and SRAM Liberty of the corner"
    if level == TOP:
        views += f" and the {PARTITION} hand-off Liberty view of the corner"
    with open(folder / "sdc_check.rpt", "w") as handle:
        handle.write(f"{level} hand-off SDC files timed by plain OpenSTA\n\n")
        handle.write("\n".join(textwrap.wrap(
            f"Each SDC file was read by scripts/handoff_sdc_check.tcl in an OpenSTA session (sta) that holds only "
            f"{views}, with recovery, removal and clock gating checks enabled as in sign-off. The session refuses "
            "to source or read any file outside the hand-off folder, fails on any message while it reads the SDC, "
            "and writes its constraints back to show that it holds every command of the file. Its worst setup and "
            "hold slack (ns) are set against the sign-off figures of the level, and the slack at every endpoint "
            "against the sign-off session's, each with a tolerance of "
            f"{SLACK_TOLERANCE_NS * 1000:.1f} ps. Differences are in ps.", 100)) + "\n\n")
        handle.write(table(("mode", "corner", "sign-off setup", "plain setup", "setup diff", "sign-off hold",
                            "plain hold", "hold diff", "endpoints", "endpoint diff"), rows))


SDC_NOTE = ("There is one SDC file for each mode and corner, since the register clock pin that the boundary delays "
            "count from differs by corner. Each holds the constraints that sign-off timed at that corner, with "
            "every boundary delay resolved, and sources no other file. sdc_check.rpt shows each read by plain "
            "OpenSTA with the hand-off views alone, at the sign-off worst slack.")


def read_session(path):
    data = {"slack": [], "sinks": [], "latches": [], "pins": {}, "port": None, "port_registers": {}}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] == "#":
            continue
        if fields[0] == "slack" and len(fields) == 7:
            data["slack"].append((fields[1], fields[2], fields[3], fields[4], None if fields[6] == "-" else float(fields[6])))
        elif fields[0] == "sink" and len(fields) == 6:
            data["sinks"].append((fields[1], fields[2], float(fields[3]), float(fields[4]), fields[5]))
        elif fields[0] == "latch" and len(fields) == 5 and "-" not in fields[3:]:
            data["latches"].append((fields[1], fields[2], float(fields[3]), float(fields[4])))
        elif fields[0] == "port" and len(fields) == 3:
            data["port"] = float(fields[2])
        elif fields[0] == "partition_pin" and len(fields) == 3:
            if fields[2] == "-":
                raise HandoffError(f"{shown(path)}: no clock arrival at {fields[1]}/clk")
            data["pins"][fields[1]] = float(fields[2])
        elif fields[0] == "port_register" and len(fields) == 3:
            data["port_registers"].setdefault(fields[1], set()).add(fields[2])
        else:
            raise HandoffError(f"{shown(path)}: unparsed line {line}")
    return data


# -----------------------------------------------------------------------------
# Clock reports
# -----------------------------------------------------------------------------
def sink_groups(data):
    """{(level, group): [(pin, cell, early, late)]}, counted from the clk pin."""
    port = data["port"]
    instances = sorted(data["pins"])
    groups = {}
    for pin, cell, early, late, root in data["sinks"]:
        level = next((instance for instance in instances if pin.startswith(instance + "/")), TOP)
        sink = (pin, cell, early - port, late - port)
        if cell.startswith("RM_"):
            groups.setdefault((level, f"SRAM {pin}"), []).append(sink)
        else:
            name = root[len(level) + 1:] if root.startswith(level + "/") else root
            groups.setdefault((level, f"tree {name}"), []).append(sink)
        cell_name = pin.rsplit("/", 1)[0]
        if level in data["port_registers"] and cell_name in data["port_registers"][level]:
            groups.setdefault((level, "port registers"), []).append(sink)
    return groups


def spread(sinks):
    early = min(sink[2] for sink in sinks)
    late = max(sink[3] for sink in sinks)
    return early, statistics.mean(sink[3] for sink in sinks), late, late - early


def partition_latencies(data):
    latencies = {}
    for instance, pin_arrival in sorted(data["pins"].items()):
        own = [late for pin, cell, early, late, root in data["sinks"]
               if pin.startswith(instance + "/") and not cell.startswith("RM_")]
        if not own:
            raise HandoffError(f"no register sinks in {instance}")
        latencies[instance] = (pin_arrival - data["port"], statistics.mean(own) - pin_arrival)
    return latencies


def write_clock_reports(flat, latency, timing, top_folder, lib_arcs):
    summary = []
    with open(timing / "clock_groups.rpt", "w") as handle:
        handle.write("Clock arrivals by leaf group, flat across both levels\n\n")
        handle.write("Arrivals are propagated, without derates, in functional mode, and count from the clk pin of\n"
                     "hop_estimator. The top's netlist and SPEF are timed with every partition's netlist and SPEF.\n"
                     "A leaf group is rooted at the first net above its sinks that a clock gate drives, that is\n"
                     "named as a tap, or that enters a partition. Each SRAM clock pin is a group, and so are the\n"
                     "registers that capture a partition input or launch a partition output (port registers),\n"
                     "which also count in their tree's group. Skew is the latest late arrival less the earliest\n"
                     "early one, and lockup latches are left out.\n")
        for corner in CORNERS:
            data = flat[corner]
            groups = sink_groups(data)
            everything = [(pin, cell, early - data["port"], late - data["port"])
                          for pin, cell, early, late, _ in data["sinks"]]
            srams = sum(1 for sink in everything if sink[1].startswith("RM_"))
            early, mean, late, skew = spread(everything)
            handle.write(f"\n\n{'=' * 78}\nCorner {corner} ({SIGNOFF_CORNERS[corner]})\n{'=' * 78}\n\n")
            handle.write(f"The arrival at the clk pin itself ({data['port']:.3f} ns) is taken off every figure.\n"
                         f"The domain holds {len(everything)} sinks, {len(everything) - srams} registers and "
                         f"{srams} SRAM clock pins.\n\n")
            handle.write(table(("quantity", "ns", "limit"), [
                ("insertion, earliest sink", f"{early:.3f}", "-"),
                ("insertion, latest sink", f"{late:.3f}", f"{INSERTION_MAX_NS:.3f}"),
                ("skew, whole domain", f"{skew:.3f}", f"{SKEW_MAX_NS:.3f}"),
            ]))
            summary.append(f"clock {corner:<4}  insertion {early:.3f} to {late:.3f} ns  skew {skew:.3f} ns  "
                           f"({len(everything)} sinks)  "
                           f"{'met' if late <= INSERTION_MAX_NS and skew <= SKEW_MAX_NS else 'MISSED'}")

            latencies = partition_latencies(data)
            handle.write(f"\nPartition placements, with the latency from each clk pin to the mean of its registers\n"
                         f"(budget {latency:.3f} ns at the slow corner, within {LATENCY_TOLERANCE_NS:.1f} ns):\n\n")
            rows = []
            for instance, (pin, own) in latencies.items():
                if corner == "slow":
                    difference = own - latency
                    verdict = "met" if abs(difference) <= LATENCY_TOLERANCE_NS else "MISSED"
                    rows.append((instance, f"{pin:.3f}", f"{own:.3f}", f"{difference:+.3f}", verdict))
                else:
                    rows.append((instance, f"{pin:.3f}", f"{own:.3f}", "-", "-"))
            handle.write(table(("instance", "clk pin", "latency", "against budget", "verdict"), rows))
            values = [own for _, own in latencies.values()]
            handle.write(f"\nThe four placements lie within {max(values) - min(values):.3f} ns of each other.\n")
            if corner == "slow":
                worst = max(abs(own - latency) for _, own in latencies.values())
                summary.append(f"partition latency  budget {latency:.3f} ns, worst placement {worst:.3f} ns off  "
                               f"{'met' if worst <= LATENCY_TOLERANCE_NS else 'MISSED'}")

            handle.write("\nLeaf groups:\n\n")
            rows = []
            for (level, name), sinks in sorted(groups.items()):
                early, mean, late, skew = spread(sinks)
                rows.append((level, name, len(sinks), f"{early:.3f}", f"{mean:.3f}", f"{late:.3f}", f"{skew:.3f}"))
            handle.write(table(("level", "group", "sinks", "min", "mean", "max", "skew"), rows))

    with open(top_folder / "clock.rpt", "w") as handle:
        handle.write(f"{TOP} clk pin insertion\n\n")
        handle.write("Insertion counts from the clk pin to every register and SRAM clock pin of the block, partition\n"
                     "registers and SRAMs included. It is timed flat (both levels' netlists and SPEF), propagated and\n"
                     "without derates, in functional mode. Lockup latches are left out.\n\n")
        rows = []
        for corner in CORNERS:
            data = flat[corner]
            everything = [(pin, cell, early - data["port"], late - data["port"])
                          for pin, cell, early, late, _ in data["sinks"]]
            first = min(everything, key=lambda sink: sink[2])
            last = max(everything, key=lambda sink: sink[3])
            srams = sum(1 for sink in everything if sink[1].startswith("RM_"))
            rows.append((corner, len(everything) - srams, srams, f"{first[2]:.3f}", f"{last[3]:.3f}",
                         f"{statistics.mean(sink[3] for sink in everything):.3f}", first[0], last[0]))
        handle.write(table(("corner", "registers", "SRAM pins", "min", "max", "mean", "earliest", "latest"), rows))
        handle.write("\nThe Liberty views are written with each partition as its own Liberty view, so their clock\n"
                     "tree arcs (min_clock_tree_path, max_clock_tree_path on clk) count the top's own registers,\n"
                     "SRAM clock pins and lockup latches. They are set against the flat arrivals at those sinks,\n"
                     f"and agree within {LIBERTY_CLOCK_TOLERANCE_NS:.3f} ns, so the views count from the clk pin:\n\n")
        handle.write(lib_arcs)
    return summary


def clock_tree_rows(libs, flat, supplies):
    """Liberty clock-tree arcs of the top's views against the flat arrivals at the same sinks."""
    rows, counts = [], []
    for corner in CORNERS:
        arcs, pins = read_liberty_arcs(libs[corner])
        data = flat[corner]
        inside = lambda pin: any(pin.startswith(instance + "/") for instance in data["pins"])
        own = [(pin, early - data["port"], late - data["port"]) for pin, _, early, late, _ in data["sinks"]
               if not inside(pin)]
        own += [(pin, early - data["port"], late - data["port"]) for pin, _, early, late in data["latches"]
                if not inside(pin)]
        figures = {}
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            found = [tables.get("cell_rise", []) for (pin, _, timing_type), entries in arcs.items()
                     for tables in entries if pin == "clk" and timing_type == kind]
            if len(found) != 1 or len(found[0]) != 1:
                raise HandoffError(f"{shown(libs[corner])} has no single scalar {kind} arc on clk")
            figures[kind] = found[0][0]
        first = min(own, key=lambda sink: sink[1])
        last = max(own, key=lambda sink: sink[2])
        apart = max(abs(figures["min_clock_tree_path"] - first[1]), abs(figures["max_clock_tree_path"] - last[2]))
        if apart > LIBERTY_CLOCK_TOLERANCE_NS:
            raise HandoffError(f"the clock tree arcs of {shown(libs[corner])} lie {apart:.3f} ns from the flat "
                               "arrivals, so the view does not count from the clk pin")
        rows.append((corner, f"{figures['min_clock_tree_path']:.3f}", f"{first[1]:.3f}",
                     f"{figures['max_clock_tree_path']:.3f}", f"{last[2]:.3f}", first[0], last[0]))

        by_source = {"clk": 0, "": 0}
        for (_, related, _), entries in arcs.items():
            key = related if related in by_source else "other"
            by_source[key] = by_source.get(key, 0) + len(entries)
        bare = sorted(pins - {pin for pin, _, _ in arcs} - {"clk"} - supplies)
        counts.append((corner, by_source["clk"], by_source[""], by_source.get("other", 0),
                       len(bare), " ".join(bare[:6]) + (" ..." if len(bare) > 6 else "")))
    return rows, counts


# -----------------------------------------------------------------------------
# Model against flat
# -----------------------------------------------------------------------------
def write_model_report(model, flat, path):
    summary = []
    checks = (("setup", "slow"), ("hold", "fast"))
    pairs = {}
    for check, corner in checks:
        model_slack = {(instance, pin): (cls, value) for cls, instance, pin, _, value in model[corner]["slack"]}
        flat_slack = {(instance, pin): (cls, value) for cls, instance, pin, _, value in flat[corner]["slack"]}
        if set(model_slack) != set(flat_slack):
            raise HandoffError(f"the model and flat sessions at {corner} list different partition pins")
        pairs[check] = {key: (model_slack[key][0], model_slack[key][1], flat_slack[key][1]) for key in model_slack}

    with open(path, "w") as handle:
        handle.write("Partition boundary slack, Liberty model against flat\n\n")
        handle.write("Each partition pin is timed twice in functional mode. The model is the top's netlist and SPEF\n"
                     "with the partition as its Liberty view (correlator_slow.lib, correlator_fast.lib), as sign-off\n"
                     "times the top. Flat is both levels' netlists and SPEF, as scripts/flat_timing.tcl times them.\n"
                     "Setup is taken at the slow corner and hold at the fast corner, with the SDC's uncertainty and\n"
                     "5% derates, and both read the hand-off SPEF files. An input is measured where it enters the\n"
                     "partition (the macro pin in the model), an output at the top's loads, so each figure is the\n"
                     "worst path across that pin. The difference is the model's slack less the flat slack: a\n"
                     "positive difference is slack that the model claims and the flat design does not have.\n\n")
        rows, worst_pins = [], []
        for check, _ in checks:
            for cls in CLASSES + ("all",):
                members = [(key, values) for key, values in pairs[check].items() if cls in ("all", values[0])]
                both = [(key, model_value, flat_value) for key, (_, model_value, flat_value) in members
                        if model_value is not None and flat_value is not None]
                model_only = sum(1 for _, (_, model_value, flat_value) in members if model_value is not None and flat_value is None)
                flat_only = sum(1 for _, (_, model_value, flat_value) in members if model_value is None and flat_value is not None)
                untimed = len(members) - len(both) - model_only - flat_only
                model_values = [value for _, (_, value, _) in members if value is not None]
                flat_values = [value for _, (_, _, value) in members if value is not None]
                if both:
                    differences = [(model_value - flat_value, key) for key, model_value, flat_value in both]
                    low, high = min(differences)[0], max(differences)[0]
                    largest = max(differences, key=lambda entry: abs(entry[0]))
                    at = f"{largest[1][0]}/{largest[1][1]}"
                    if cls != "all":
                        worst_pins += [(abs(difference), check, cls, f"{key[0]}/{key[1]}", difference)
                                       for difference, key in differences]
                else:
                    low = high = largest = None
                    at = "-"
                rows.append((cls, check, len(members), len(both), model_only, flat_only, untimed,
                             figure(min(model_values) if model_values else None),
                             figure(min(flat_values) if flat_values else None),
                             figure(low), figure(high), figure(largest[0] if largest else None), at))
                if cls == "all":
                    summary.append(f"model vs flat {check:<5}  model worst {rows[-1][7]} ns, flat worst {rows[-1][8]} ns, "
                                   f"largest difference {rows[-1][11]} ns at {at}")
        handle.write("Slack in ns by path class. Pins are those of all four placements, and a pin is compared where\n"
                     "both analyses time it. A pin that neither times carries no path that the check constrains\n"
                     "(an output that the top leaves open, or the reset's hold, which is a false path). The last\n"
                     "columns give the range of the difference and the largest one:\n\n")
        handle.write(table(("class", "check", "pins", "compared", "model only", "flat only", "neither", "model worst",
                            "flat worst", "diff min", "diff max", "largest", "largest at"), rows))
        handle.write("\n")
        for row in rows:
            if row[0] == "all" and row[9] != "-":
                margin = max(float(row[10]), 0.0)
                handle.write(f"At {row[1]} the model's slack less the flat slack runs from {float(row[9]):+.3f} to "
                             f"{float(row[10]):+.3f} ns, so a boundary path\nwith less than {margin:.3f} ns of model "
                             f"slack at {row[1]} must be checked flat.\n")

        handle.write("\nWorst slack by placement, model against flat:\n\n")
        rows = []
        for check, _ in checks:
            for cls in CLASSES:
                row = [cls, check]
                for instance in sorted({key[0] for key in pairs[check]}):
                    values = [values for key, values in pairs[check].items() if key[0] == instance and values[0] == cls]
                    model_values = [value[1] for value in values if value[1] is not None]
                    flat_values = [value[2] for value in values if value[2] is not None]
                    row.append(f"{figure(min(model_values) if model_values else None)} / "
                               f"{figure(min(flat_values) if flat_values else None)}")
                rows.append(row)
        instances = sorted({key[0] for key in pairs["setup"]})
        handle.write(table(("class", "check", *instances), rows))

        handle.write("\nThe twenty largest differences, pin by pin:\n\n")
        rows = [(check, cls, pin, f"{difference:+.3f}")
                for _, check, cls, pin, difference in sorted(worst_pins, reverse=True)[:20]]
        handle.write(table(("check", "class", "pin", "model less flat"), rows))
    return summary


# -----------------------------------------------------------------------------
# Flat timing reports
# -----------------------------------------------------------------------------
FLAT_REPORTS = ("summary.txt", "setup.rpt", "hold.rpt", "boundary.rpt", "boundary_paths.rpt",
                "boundary_cones.rpt", "clock_arrivals.rpt")


def collect_flat_run(mode, corner, work, timing, status, log):
    source = work / "flat" / f"{mode}_{corner}"
    target = timing / f"{mode}_{corner}"
    text = log.read_text() if log.is_file() else ""
    lines = [line for line in text.splitlines() if line.startswith("flat ")]
    if not (source / "summary.txt").is_file() or not lines:
        failure = [line for line in text.splitlines() if line.startswith("FLAT TIMING FAIL")]
        return None, f"flat timing {mode} {corner} did not run ({failure[0] if failure else status}); see {shown(log)}"
    target.mkdir()
    written = []
    for name in FLAT_REPORTS:
        if (source / name).is_file():
            shutil.copyfile(source / name, target / name)
            written.append(name)
    shutil.copyfile(log, target / "flat_timing.log")
    return lines[-1], written


def write_timing_manifest(timing, flat_files):
    rows = []
    for (mode, corner), names in flat_files.items():
        for name in names + ["flat_timing.log"]:
            rows.append((f"{mode}_{corner}/{name}", "scripts/flat_timing.tcl"))
    rows += [("clock_groups.rpt", "scripts/handoff.py, from scripts/handoff_timing.tcl flat sessions"),
             ("model_vs_flat.rpt", "scripts/handoff.py, from scripts/handoff_timing.tcl model and flat sessions"),
             ("top_model_vs_netlist.rpt", "scripts/model_accuracy.py, from scripts/model_accuracy.tcl sessions"),
             ("summary.txt", "scripts/handoff.py")]
    listing = checksummed(timing, rows)
    with open(timing / "MANIFEST.txt", "w") as handle:
        handle.write("Flat timing and clock reports across both levels, written by make handoff (scripts/handoff.py).\n"
                     "sha256 is each file's SHA-256 checksum.\n\n")
        handle.write(listing)
        handle.write("\nscripts/flat_timing.tcl reads each level's 6_final.v and its 6_final.spef, scaled by corner as\n"
                     "sign-off scales it. The other reports read the hand-off SPEF files of ../correlator and\n"
                     "../hop_estimator.\n")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def handoff(arguments):
    levels = [PARTITION] if arguments.partition_only else list(LEVELS)
    out, work = ROOT / arguments.out, ROOT / arguments.work
    check_inputs(levels)

    if work.exists():
        shutil.rmtree(work)
    for name in ("flat", "sdc", "sdc_check"):
        (work / name).mkdir(parents=True)
    # The top's views and the flat reports stand on the partition's, so
    # none of them outlives a new partition hand-off.
    folders = [out / name for name in (*LEVELS, "timing")]
    for folder in folders:
        if folder.exists():
            shutil.rmtree(folder)
    for name in levels + ([] if arguments.partition_only else ["timing"]):
        (out / name).mkdir(parents=True)
    try:
        return write_handoff(arguments, levels, out, work)
    except HandoffError:
        # A hand-off is whole or absent, so a partial one is removed.
        for folder in folders:
            shutil.rmtree(folder, ignore_errors=True)
        raise


def write_handoff(arguments, levels, out, work):
    runs = {level: signoff_run(level) for level in levels}
    for level, (verdict, parasitics, _) in runs.items():
        source = f"sign-off parasitics for {', '.join(parasitics)}" if parasitics else "the flow's extraction, scaled"
        print(f"handoff: {level} from {BUILDS[level]}: sign-off {verdict or 'not run on this database'} "
              f"({signoff_folder(level).relative_to(ROOT)}), SPEF from {source}")

    # Flat timing of the flow's own files, first
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads)
    flat_runs = {}
    if not arguments.partition_only:
        for mode, corner in FLAT_RUNS:
            flat_runs[(mode, corner)] = pool.submit(flat_timing_session, mode, corner, work)

    sessions, checks = {}, {}
    gate = threading.BoundedSemaphore(SDC_CHECK_SESSIONS)
    try:
        latency, partition_manifest, partition_notes = write_partition(out / PARTITION, work, *runs[PARTITION])
        for mode in MODES:
            for corner in CORNERS:
                checks[(PARTITION, mode, corner)] = pool.submit(sdc_check_session, PARTITION, mode, corner, out, work, gate)
        if not arguments.partition_only:
            manifest, notes = write_top(out / TOP, work, *runs[TOP])
            for view, corner in (("flat", "slow"), ("flat", "fast"), ("flat", "typ"), ("model", "slow"), ("model", "fast")):
                sessions[(view, corner)] = pool.submit(handoff_session, view, corner, out, work)
            for mode in MODES:
                for corner in CORNERS:
                    checks[(TOP, mode, corner)] = pool.submit(sdc_check_session, TOP, mode, corner, out, work, gate)
    except HandoffError:
        pool.shutdown(wait=True, cancel_futures=True)
        raise
    pool.shutdown(wait=True)

    # Hand-off SDC files in a plain session
    sdc_rows, errors = sdc_check_results(checks, {level: runs[level][2] for level in levels}, out, work)
    sdc_summary, summary = [], []
    if not errors:
        for level in levels:
            write_sdc_report(out / level, level, sdc_rows[level])
            largest = max(abs(float(value)) for row in sdc_rows[level] for value in (row[4], row[7], row[9]))
            sdc_summary.append(f"sdc check {level}: {len(sdc_rows[level])} files read by plain OpenSTA, worst and "
                               f"endpoint slack within {largest:.3f} ps of sign-off")
        partition_manifest.append(("sdc_check.rpt", "scripts/handoff.py, from scripts/handoff_sdc_check.tcl sessions"))
        write_manifest(out / PARTITION, PARTITION, partition_manifest, partition_notes)
    if arguments.partition_only:
        if errors:
            raise HandoffError("\n".join(errors))
        return sdc_summary + ["partition hand-off written, without the top and the flat reports"]

    # Session results
    flat_files = {}
    timing = out / "timing"
    for (mode, corner), future in flat_runs.items():
        status, log = future.result()
        line, written = collect_flat_run(mode, corner, work, timing, status, log)
        if line is None:
            errors.append(written)
        else:
            summary.append(line)
            flat_files[(mode, corner)] = written

    results = {}
    for (view, corner), future in sessions.items():
        status, log = future.result()
        output = work / f"{view}_{corner}.txt"
        if status != 0 or not output.is_file():
            failure = [line for line in log.read_text().splitlines() if line.startswith("HANDOFF TIMING FAIL")]
            errors.append(f"{view} session at {corner} failed ({failure[0] if failure else status}); see {shown(log)}")
            continue
        results[(view, corner)] = read_session(output)
    if errors:
        raise HandoffError("\n".join(errors))

    flat = {corner: results[("flat", corner)] for corner in CORNERS}
    model = {corner: results[("model", corner)] for corner in ("slow", "fast")}
    for corner, data in flat.items():
        if data["port"] is None or not data["sinks"] or len(data["pins"]) != 4:
            raise HandoffError(f"the flat session at {corner} gave no clock port, sinks or partition pins")

    # Top's Liberty clock arcs
    libs = {corner: out / TOP / f"{TOP}_{corner}.lib" for corner in CORNERS}
    supplies = {name for name, pin in read_lef_pins(out / TOP / f"{TOP}.lef")[1].items()
                if pin["use"] in ("POWER", "GROUND")}
    arc_rows, arc_counts = clock_tree_rows(libs, flat, supplies)
    if any(row[1] == 0 for row in arc_counts):
        raise HandoffError("a Liberty view of the top has no arc from clk: "
                           + ", ".join(f"{row[0]} {row[1]}" for row in arc_counts))
    lib_text = table(("corner", "Liberty min", "flat min", "Liberty max", "flat max", "earliest", "latest"), arc_rows)
    latches = {pin for pin, _, _, _ in flat["slow"]["latches"]}
    if all(row[5] in latches for row in arc_rows):
        lib_text += ("\nAt every corner the Liberty minimum is set by a lockup latch, which opens half a cycle away.\n"
                     "The earliest register is given in the first table.\n")
    lib_text += ("\nArcs of each view by the pin they count from, and the signal pins that have none:\n\n"
                 + table(("corner", "from clk", "clock tree", "from other pins", "pins without", "such as"), arc_counts))

    # Reports
    summary += write_clock_reports(flat, latency, timing, out / TOP, lib_text)
    manifest.append(("clock.rpt", "scripts/handoff.py, from scripts/handoff_timing.tcl flat sessions and the "
                                  "Liberty views' clock tree arcs"))
    manifest.append(("sdc_check.rpt", "scripts/handoff.py, from scripts/handoff_sdc_check.tcl sessions"))

    # Top's late and early views, timed against its netlist
    # A separate process, since model_accuracy.py imports this module.
    log = work / "model_accuracy.log"
    status = run([sys.executable, "scripts/model_accuracy.py", "--out", str(out), "--work", str(work),
                  "--top-build", str(BUILDS[TOP]), "--threads", str(min(arguments.threads, 3))], log)
    if status != 0:
        failure = [line for line in log.read_text().splitlines() if line.startswith("MODEL ACCURACY FAIL")]
        raise HandoffError(f"model accuracy failed ({failure[0] if failure else status}); see {shown(log)}")
    summary += [line for line in log.read_text().splitlines() if line.startswith(("top view", "top model vs netlist"))]

    # The pin notes and out_status[7] held against the views as written
    netlist = ROOT / BUILDS[TOP] / "6_final.v"
    driver = None
    for corner in CORNERS:
        for test in (False, True):
            for early in ("", "_early"):
                lib = out / TOP / f"{TOP}_{'test_' if test else ''}{corner}{early}.lib"
                if not lib.is_file():
                    raise HandoffError(f"model accuracy wrote no {shown(lib)}")
                pin_notes(TOP, lib, netlist, test_view=test)
                driver = check_status_bit(lib, netlist)
    summary.append("out_status[7] " + ("tied low, without an arc" if driver == "tie" else
                                       "driven by a port buffer, timed from clk like out_status[6]") + " in every view")
    database = "" if BUILDS[TOP] == BASE_TOP_BUILD else f" of {BUILDS[TOP]}/6_final.odb"
    listed = []
    for name, stage in manifest:
        view = re.fullmatch(rf"{TOP}_(test_)?(slow|typ|fast)\.lib", name)
        if not view:
            listed.append((name, stage))
            continue
        source = "a scripts/model_slews.tcl model" if view.group(1) else "scripts/model_slews.tcl models"
        for written in (name, name.replace(".lib", "_early.lib")):
            listed.append((written, f"scripts/model_accuracy.py, from {source}{database} with the derate and early "
                                    "arcs of the same session, pin notes by handoff.py"))
    manifest = listed
    write_manifest(out / TOP, TOP, manifest, notes)

    summary += write_model_report(model, flat, timing / "model_vs_flat.rpt")
    (timing / "summary.txt").write_text("Flat timing and clocks across both levels, written by make handoff\n\n"
                                        + "\n".join(summary) + "\n")
    write_timing_manifest(timing, flat_files)

    # Scaled copies of flat_timing.tcl
    for copy in (work / "flat").rglob("*.spef"):
        copy.unlink()
    return sdc_summary + summary


def check_sdcs(arguments):
    """The SDC check alone, on a hand-off already written."""
    out, work = ROOT / arguments.out, ROOT / arguments.work
    levels = [level for level in LEVELS if (out / level).is_dir()]
    if not levels:
        raise HandoffError(f"{arguments.out} holds no hand-off")
    if (work / "sdc_check").exists():
        shutil.rmtree(work / "sdc_check")
    (work / "sdc_check").mkdir(parents=True)
    reports = {}
    for level in levels:
        reports[level] = signoff_run(level)[2]
        if reports[level] is None:
            raise HandoffError(f"no sign-off run of {BUILDS[level]}/6_final.odb was found")

    gate = threading.BoundedSemaphore(SDC_CHECK_SESSIONS)
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(arguments.threads, SDC_CHECK_SESSIONS)) as pool:
        checks = {(level, mode, corner): pool.submit(sdc_check_session, level, mode, corner, out, work, gate)
                  for level in levels for mode in MODES for corner in CORNERS}
    rows, errors = sdc_check_results(checks, reports, out, work)
    if errors:
        raise HandoffError("\n".join(errors))
    return [f"sdc check {level} {' '.join(str(cell) for cell in row)}" for level in levels for row in rows[level]]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/handoff", help="hand-off folder")
    parser.add_argument("--work", default="build/handoff_work", help="work folder, emptied first")
    parser.add_argument("--threads", type=int, default=6, help="timing sessions run side by side")
    parser.add_argument("--top-build", default=str(BASE_TOP_BUILD), help="the top's build folder")
    parser.add_argument("--top-signoff", default=TOP, help="the top's sign-off run, under build/signoff")
    parser.add_argument("--partition-only", action="store_true",
                        help="hand off the partition alone, while the top is still being built")
    parser.add_argument("--sdc-check-only", action="store_true",
                        help="time the SDC files of a written hand-off in plain OpenSTA, and nothing else")
    arguments = parser.parse_args()
    BUILDS[TOP] = Path(arguments.top_build)
    SIGNOFF_RUNS[TOP] = arguments.top_signoff
    if BUILDS[TOP].is_absolute():
        sys.exit("handoff: --top-build must be relative to the project's root")

    started = time.monotonic()
    try:
        summary = check_sdcs(arguments) if arguments.sdc_check_only else handoff(arguments)
    except HandoffError as error:
        for line in str(error).splitlines():
            print(f"HANDOFF FAIL: {line}")
        sys.exit(1)
    for line in summary:
        print(line)
    done = "SDC files checked" if arguments.sdc_check_only else "written to"
    print(f"handoff: {done} {arguments.out} in {time.monotonic() - started:.0f} s")


if __name__ == "__main__":
    main()
