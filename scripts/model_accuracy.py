#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# model_accuracy.py: top Liberty views and their accuracy report
# -----------------------------------------------------------------------------
"""The top's late and early hand-off Liberty views, timed against its netlist."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(Path(__file__).resolve().parent))
from handoff import HandoffError, BUILDS, CORNERS, SIGNOFF_CORNERS, scaled_spef, shown, table, figure  # noqa: E402

TOP = "hop_estimator"
PARTITION = "correlator"
SLEWS = ("0.05", "0.1", "0.2", "0.4", "0.8")
SRAM = "RM_IHPSG13_1P_512x16_c2_bm_bist"
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
TEMPLATE = "constrained_transition"
SESSION_TIMEOUT_S = 600
ARC_TOLERANCE_NS = 0.001
# The view may claim this much more slack than the netlist at any port. The
# writer lumps each pin's wire into its capacitance, which leaves the view
# about 0.010 ns optimistic.
ACCURACY_TOLERANCE_NS = 0.015
CONSTANT_TOLERANCE_NS = 0.001
STA = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "1"]
OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1"]

CLASSES = (
    ("west inputs", r"in_(valid|data(\[\d+\])?)"),
    ("west output", r"in_ready"),
    ("east input", r"out_ready"),
    ("east outputs", r"out_(valid|data(\[\d+\])?|status(\[\d+\])?)"),
    ("rst_n", r"rst_n"),
    ("scan_in", r"scan_in(\[\d+\])?"),
    ("scan_out", r"scan_out(\[\d+\])?"),
)

# Functional mode holds both at 0, and the functional view gives them no arc.
STATIC = ("test_mode", "scan_en")


def class_of(port):
    for name, pattern in CLASSES:
        if re.fullmatch(pattern, port):
            return name
    raise HandoffError(f"port {port} belongs to no path class")


def run(command, log, environment):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, env=dict(os.environ, **environment),
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            return f"ran past {SESSION_TIMEOUT_S} s"
    return result.returncode


def failure(log, status, marker):
    lines = [line for line in Path(log).read_text().splitlines() if line.startswith(marker)] if Path(log).is_file() else []
    return lines[0] if lines else status


# -----------------------------------------------------------------------------
# Models at several transitions
# -----------------------------------------------------------------------------
def slew_session(corner, work, test=False):
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram"
    views = ROOT / "build" / PARTITION / "views"
    partition = f"{PARTITION}_test" if test else PARTITION
    spef = work / f"{TOP}.spef"
    environment = {
        "DESIGN": TOP, "RESULTS_DIR": str(BUILDS[TOP]), "REPORTS_DIR": str(work), "LEVEL_SETTINGS": f"flow/{TOP}.tcl",
        "THREADS": "1", "SDC": f"constraints/{TOP}_{'shift' if test else 'func'}.sdc", "CORNER": corner,
        "MACRO_LEFS": f"{sram}/lef/{SRAM}.lef {views}/{PARTITION}.lef", "MODEL_TEST": "1" if test else "0",
        "MODEL_SPEF": str(spef), "MODEL_OUT": str(work), "MODEL_SLEWS": "" if test else " ".join(SLEWS),
    }
    for name in CORNERS:
        environment[f"MACRO_{name.upper()}_LIBS"] = f"{sram}/lib/{SRAM}_{SRAM_CORNERS[name]}.lib {views}/{partition}_{name}.lib"
    log = work / f"{'test' if test else 'slews'}_{corner}.log"
    return run(OPENROAD + ["scripts/model_slews.tcl"], log, environment), log


def liberty_lines(path):
    """{(pin, timing_type, table): (first line, template, values, values line)} of every table, and the lines."""
    lines = Path(path).read_text().splitlines()
    found, pin, timing_type, table_name = {}, None, None, None
    for index, line in enumerate(lines):
        text = line.strip()
        match = re.match(r'pin\("([^"]+)"\)\s*\{', text)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"timing_type\s*:\s*(\w+)\s*;", text)
        if match:
            timing_type = match.group(1)
            continue
        match = re.match(r"(\w+)\((\w+)\)\s*\{", text)
        if match and pin:
            table_name = (match.group(1), match.group(2), index)
            continue
        match = re.match(r'values\("([^"]*)"\);', text)
        if match and table_name:
            values = [float(value) for value in match.group(1).split(",")]
            key = (pin, timing_type, table_name[0])
            if key in found:
                raise HandoffError(f"{shown(path)}: {key} appears twice")
            found[key] = (table_name[2], table_name[1], values, index)
            table_name = None
    if not found:
        raise HandoffError(f"{shown(path)} holds no timing tables")
    return lines, found


# -----------------------------------------------------------------------------
# Derated constraints and early arcs
# -----------------------------------------------------------------------------
CHECK_SIDES = (("setup", "max"), ("recovery", "max"), ("hold", "min"), ("removal", "min"))
TABLE_EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
CLOCK_TREE = ("min_clock_tree_path", "max_clock_tree_path")


def view_name(test, corner):
    return f"{TOP}_test_{corner}" if test else f"{TOP}_{corner}"


def read_figures(path):
    """Port slack with and without the derate, and the arrivals at the outputs, of one model session."""
    lines = Path(path).read_text().splitlines() if Path(path).is_file() else []
    if not lines or lines[-1] != "end":
        raise HandoffError(f"{shown(path)} is missing or cut short")
    slack, arrival = {}, {}
    for line in lines[:-1]:
        fields = line.split("\t")
        value = fields[-1]
        if not re.fullmatch(r"-|-?\d+\.\d+", value):
            raise HandoffError(f"{shown(path)}: unparsed line {line}")
        value = None if value == "-" else float(value)
        if fields[0] == "slack" and len(fields) == 7 and fields[2] in ("on", "off") \
                and fields[4] in ("max", "min") and fields[5] in ("rise", "fall"):
            slack[tuple(fields[1:6])] = value
        elif fields[0] == "arrival" and len(fields) == 5 and fields[2] in ("max", "min") \
                and fields[3] in ("rise", "fall"):
            arrival[tuple(fields[1:4])] = value
        else:
            raise HandoffError(f"{shown(path)}: unparsed line {line}")
    if not slack or not arrival:
        raise HandoffError(f"{shown(path)} gives no port slack or no output arrival")
    return slack, arrival


def derate_addition(slack, state, key, name):
    """The side of one constraint, what the derate inside the block adds to it, and the slack without it."""
    pin, timing_type, table_name = key
    side = next((side for prefix, side in CHECK_SIDES if timing_type.startswith(prefix)), None)
    edge = TABLE_EDGES.get(table_name)
    if side is None or edge is None:
        raise HandoffError(f"{name}: {key} is not a setup or hold constraint of a rising or falling input")
    with_derate = slack.get((state, "on", pin, side, edge))
    without = slack.get((state, "off", pin, side, edge))
    if with_derate is None or without is None:
        raise HandoffError(f"{name}: the model constrains {pin} ({timing_type}, {edge}), and the session at "
                           f"{state} gives it no {side} slack {'with' if with_derate is None else 'without'} the derate")
    addition = without - with_derate
    # Every constrained path has delay inside the block, so the derate must
    # add to every constraint.
    if addition <= 0:
        raise HandoffError(f"{name}: the derate adds {addition:+.6f} ns to the {timing_type} {edge} constraint of "
                           f"{pin} at {state}")
    return side, addition, without


def write_views(corner, work, folder, test=False):
    """The late and early views of one corner, with derated constraints and each output's shortest arc."""
    name = view_name(test, corner)
    slack, arrival = read_figures(work / f"{name}_figures.tsv")
    base_lines, base = liberty_lines(work / f"{name}_drive.lib")
    states = ["drive"] if test else list(SLEWS)
    models = {"drive": base} if test else {slew: liberty_lines(work / f"{name}_{slew}.lib")[1] for slew in SLEWS}
    for state, arcs in models.items():
        if set(arcs) != set(base):
            raise HandoffError(f"the {name} model at {state} holds other arcs than the SDC-driven one: "
                               f"{sorted(set(arcs) ^ set(base))[:3]}")

    late, early_values = list(base_lines), {}
    additions, shifts, constants = {"max": [], "min": []}, [], {"max": [], "min": []}
    for key, (index, template, values, at) in base.items():
        pin, timing_type, table_name = key

        # Constraints, derated
        if timing_type.startswith(tuple(prefix for prefix, _ in CHECK_SIDES)):
            if template != "scalar":
                raise HandoffError(f"{name}: {key} is not a scalar")
            row = []
            for state in states:
                side, addition, constant = derate_addition(slack, state, key, name)
                additions[side].append(addition)
                constants[side].append((models[state][key][2][0] + constant, pin, state))
                row.append(models[state][key][2][0] + addition)
            indent = re.match(r"\s*", late[index]).group(0)
            if test:
                late[at] = f'{indent}  values("{row[0]:.5f}");'
            else:
                late[index] = f"{indent}{table_name}({TEMPLATE}) {{"
                late[at] = (f'{indent}  index_1("{", ".join(SLEWS)}");\n'
                            f'{indent}  values("{", ".join(f"{value:.5f}" for value in row)}");')
            continue

        # Clock-to-output and clock tree arcs don't see the input transition.
        for state in states:
            apart = max(abs(a - b) for a, b in zip(models[state][key][2], values))
            if apart > ARC_TOLERANCE_NS:
                raise HandoffError(f"{name}: {key} moves {apart:.4f} ns with the input transition")
        if timing_type in CLOCK_TREE:
            continue
        if timing_type != "rising_edge":
            raise HandoffError(f"{name}: {pin} has a {timing_type} arc, and early arcs are written only from "
                               "the rising edge of clk")

        # Shortest clock-to-output, as the longest less their difference at the SDC's load
        edge = TABLE_EDGES.get(table_name)
        if edge is None:
            continue
        longest, shortest = arrival.get((pin, "max", edge)), arrival.get((pin, "min", edge))
        if longest is None or shortest is None or shortest > longest:
            raise HandoffError(f"{name}: the session gives {pin} no {edge} arrival range ({longest}, {shortest})")
        shifts.append((longest - shortest, pin))
        indent = re.match(r"\s*", late[at]).group(0)
        early_values[at] = f'{indent}values("{",".join(f"{value - longest + shortest:.5f}" for value in values)}");'
    if not additions["max"] or not shifts:
        raise HandoffError(f"{name}: the model holds no setup constraint or no clock-to-output arc")

    # A constraint and its port's slack without the derate add up to the
    # period less the setup uncertainty, or to minus the hold uncertainty,
    # wherever the slack follows the writer's own paths.
    for side, values in constants.items():
        if values and max(values)[0] - min(values)[0] > CONSTANT_TOLERANCE_NS:
            raise HandoffError(f"{name}: the {side} constraints and their port slack without the derate add up to "
                               f"{min(values)[0]:.4f} ns at {min(values)[1]} ({min(values)[2]}) and "
                               f"{max(values)[0]:.4f} ns at {max(values)[1]} ({max(values)[2]}), so the slack does not "
                               "follow the model's paths")

    early = list(late)
    for at, line in early_values.items():
        early[at] = line
    library = next((index for index, line in enumerate(early) if line.startswith(f"library ({name})")), None)
    if library is None:
        raise HandoffError(f"{name}: the model is not library {name}")
    early[library] = early[library].replace(f"({name})", f"({name}_early)", 1)

    # Template
    if not test:
        for lines in (late, early):
            at = next((i for i, line in enumerate(lines) if line.strip().startswith("lu_table_template(")), None)
            if at is None:
                raise HandoffError(f"{name}: the model holds no table template")
            lines[at:at] = [f"  lu_table_template({TEMPLATE}) {{", "    variable_1 : constrained_pin_transition;",
                            f'    index_1("{", ".join(SLEWS)}");', "  }"]

    # Head comments, with the pin notes of handoff.py
    target = folder / f"{name}.lib"
    notes = ""
    if target.is_file():
        text = target.read_text()
        if text.startswith("/*"):
            notes = text[:text.index("*/") + 2] + "\n"
    if test:
        source = ["Setup and hold constraints are scalars, computed with the shift constraints' driving cells."]
    else:
        slews = read_drive_slews(work / f"{name}_drive_slews.txt")
        low = min(min(values) for values in slews.values())
        high = max(max(values) for values in slews.values())
        source = [f"Setup and hold constraints are tables over the constrained pin's transition, merged from models "
                  f"written with every data input at {', '.join(SLEWS)} ns (scripts/model_slews.tcl). "
                  "Clock-to-output and clock tree arcs are those of the model with the SDC's driving cells, which "
                  f"give {low:.3f} to {high:.3f} ns at the inputs."]
    derate = (f"Every constraint carries the 5% derate inside the block, late paths by 1.05 and early ones by 0.95. "
              f"It adds {min(additions['max']):.3f} to {max(additions['max']):.3f} ns to setup"
              + (f" and {min(additions['min']):.3f} to {max(additions['min']):.3f} ns to hold" if additions["min"] else "")
              + ", so the chip must not derate these checks again (set_timing_derate -cell_check). Clock-to-output "
              "arcs are derated by the chip like any cell delay.")
    pair = {False: (f"This is the late view, read for max analysis (read_liberty -max). Each output's clock-to-output "
                    f"arcs follow its longest path. {name}_early.lib gives the shortest path and must be read with it "
                    "for min analysis (read_liberty -min), since a hold check on this view alone reads the longest."),
            True: (f"This is the early view, read for min analysis (read_liberty -min) beside {name}.lib. Each output's "
                   "clock-to-output arcs follow its shortest path, and every other arc equals the late view's.")}
    for lines, is_early in ((late, False), (early, True)):
        head = ["/*", f" * {TOP} hand-off {'test' if test else 'timing'} view, {SIGNOFF_CORNERS[corner]}, "
                       f"{'early' if is_early else 'late'}, written by scripts/model_accuracy.py", " *"]
        for paragraph in (*source, derate, pair[is_early]):
            head += [f" * {line}" for line in textwrap.wrap(paragraph, 92)] + [" *"]
        head[-1] = " */"
        path = folder / f"{name}{'_early' if is_early else ''}.lib"
        path.write_text("\n".join(head) + "\n" + notes + "\n".join(lines) + "\n")

    widest = max(shifts)
    return (f"top view {name}: {len(additions['max']) + len(additions['min'])} constraints derated, setup "
            f"+{min(additions['max']):.3f} to +{max(additions['max']):.3f} ns"
            + (f", hold +{min(additions['min']):.3f} to +{max(additions['min']):.3f} ns" if additions["min"] else "")
            + f"; early arcs on {len(shifts)} tables, up to {widest[0]:.3f} ns below the late ({widest[1]})")


def read_drive_slews(path):
    slews = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 3:
            raise HandoffError(f"{shown(path)}: unparsed line {line}")
        try:
            slews[fields[0]] = (float(fields[1]), float(fields[2]))
        except ValueError:
            raise HandoffError(f"{shown(path)}: unparsed line {line}")
    slews.pop("clk", None)
    if not slews:
        raise HandoffError(f"{shown(path)} lists no input")
    return slews


# -----------------------------------------------------------------------------
# Top's view against its netlist
# -----------------------------------------------------------------------------
def write_wrapper(netlist, path):
    text = Path(netlist).read_text()
    module = re.search(rf"module {TOP}\s*\((.*?)\);(.*?)(?=\n\s*(wire|sg13g2|RM_|correlator|assign)\b)", text, re.S)
    if not module:
        raise HandoffError(f"{shown(netlist)} holds no {TOP} module header")
    ports = [name.strip() for name in module.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", module.group(2), re.M)
    if {name for _, _, name in declarations} != set(ports):
        raise HandoffError(f"{shown(netlist)}: the {TOP} ports and their declarations differ")
    body = [f"module {TOP}_wrapper ({', '.join(ports)});"]
    body += [f" {direction} {width} {name};".replace("  ", " ") for direction, width, name in declarations]
    body.append(f" {TOP} u_block ({', '.join(f'.{name}({name})' for name in ports)});")
    body.append("endmodule")
    Path(path).write_text("\n".join(body) + "\n")


def accuracy_session(view, corner, out, work, reference=None):
    environment = {
        "ACCURACY_VIEW": view, "ACCURACY_CORNER": corner, "ACCURACY_OUT": str(work / f"{view}_{corner}.txt"),
        "ACCURACY_SDC": f"constraints/{TOP}_func.sdc", "ACCURACY_NETLIST": f"{BUILDS[TOP]}/6_final.v",
        "ACCURACY_SPEF": str(out / TOP / f"{TOP}_{corner}.spef"),
        "ACCURACY_PARTITION_LIB": str(out / PARTITION / f"{PARTITION}_{corner}.lib"),
        "ACCURACY_TOP_LIB": str(out / TOP / f"{TOP}_{corner}.lib"),
        "ACCURACY_TOP_EARLY_LIB": str(out / TOP / f"{TOP}_{corner}_early.lib"), "ACCURACY_WRAPPER": str(work / "wrapper.v"),
    }
    if reference:
        environment["ACCURACY_REFERENCE_LATE"], environment["ACCURACY_REFERENCE_EARLY"] = reference
    log = work / f"{view}_{corner}.log"
    return run(STA + ["scripts/model_accuracy.tcl"], log, environment), log


def read_accuracy(path):
    data = {"slack": {}, "direction": {}, "reference": None}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] == "#":
            continue
        if fields[0] == "reference" and len(fields) == 4 and "-" not in fields[2:]:
            data["reference"] = (fields[2], fields[3])
        elif fields[0] == "slack" and len(fields) == 6 and fields[2] in ("input", "output") \
                and re.fullmatch(r"-|-?\d+\.\d+", fields[4]) and fields[5] in ("0", "1"):
            data["slack"][fields[1]] = (None if fields[4] == "-" else float(fields[4]), fields[5] == "1")
            data["direction"][fields[1]] = fields[2]
        else:
            raise HandoffError(f"{shown(path)}: unparsed line {line}")
    if not data["slack"]:
        raise HandoffError(f"{shown(path)} holds no port slack")
    return data


def write_report(results, path):
    rows, summary, pairs, errors = [], [], {}, []
    for check, corner in (("setup", "slow"), ("hold", "fast")):
        netlist, model = results[("netlist", corner)]["slack"], results[("model", corner)]["slack"]
        if set(netlist) != set(model):
            raise HandoffError(f"the netlist and model sessions at {corner} list different ports")
        for pin in STATIC:
            if netlist.get(pin, (None,))[0] is not None:
                raise HandoffError(f"the netlist times {pin} at {corner}, which functional mode holds at 0")
        netlist = {port: value for port, value in netlist.items() if port not in STATIC}
        model = {port: value for port, value in model.items() if port not in STATIC}
        for cls, _ in CLASSES:
            members = [port for port in netlist if class_of(port) == cls]
            one_sided = [port for port in members if (netlist[port][0] is None) != (model[port][0] is None)]
            if one_sided:
                side = "netlist" if netlist[one_sided[0]][0] is not None else "model"
                raise HandoffError(f"{check}: only the {side} times {', '.join(one_sided[:4])}")
            both = [(model[port][0] - netlist[port][0], port) for port in members if netlist[port][0] is not None]
            if not both:
                if not (cls == "rst_n" and check == "hold"):
                    raise HandoffError(f"{check}: no {cls} port is timed")
                rows.append((cls, check, len(members), 0, "-", "-", "-", "-", "-", "-", "-"))
                continue
            crossing = "yes" if any(netlist[port][1] for _, port in both) else "no"
            low, high = min(both)[0], max(both)[0]
            largest = max(both, key=lambda entry: abs(entry[0]))
            pairs[(check, cls)] = high
            rows.append((cls, check, len(members), len(both),
                         figure(min(model[port][0] for _, port in both)),
                         figure(min(netlist[port][0] for _, port in both)),
                         figure(low), figure(high), figure(largest[0]), largest[1], crossing))
            if high > ACCURACY_TOLERANCE_NS:
                port = max(both)[1]
                errors.append(f"{check}: the view claims {high:.3f} ns more slack than the netlist at {port}")
        all_diffs = [model[port][0] - netlist[port][0] for port in netlist if netlist[port][0] is not None]
        summary.append(f"top model vs netlist {check:<5}  difference {min(all_diffs):+.3f} to {max(all_diffs):+.3f} ns")

    # Hold at the outputs with the late view alone
    netlist, late = results[("netlist", "fast")]["slack"], results[("late", "fast")]["slack"]
    late_rows = []
    for cls, _ in CLASSES:
        outputs = [port for port in netlist if port not in STATIC and class_of(port) == cls
                   and netlist[port][0] is not None and results[("netlist", "fast")]["direction"][port] == "output"]
        if not outputs:
            continue
        if any(late[port][0] is None for port in outputs):
            raise HandoffError(f"the late view alone does not time {cls} at hold")
        both = [(late[port][0] - netlist[port][0], port) for port in outputs]
        largest = max(both)
        late_rows.append((cls, len(outputs), figure(min(late[port][0] for port in outputs)),
                          figure(min(netlist[port][0] for port in outputs)), figure(largest[0]), largest[1]))

    with open(path, "w") as handle:
        handle.write("Top-level ports, the top's Liberty view against its netlist\n\n"
                     "Written by scripts/model_accuracy.py from scripts/model_accuracy.tcl sessions. Each port of\n"
                     f"{TOP} is timed twice in functional mode, as the functional views are written. The\n"
                     f"netlist is {TOP}'s netlist and hand-off SPEF with the partition's Liberty views, and the\n"
                     f"model is the pair of hand-off {TOP} Liberty views in a wrapper that holds only them,\n"
                     f"{TOP}_CORNER.lib read with -max and {TOP}_CORNER_early.lib with -min.\n"
                     "Setup is taken at the slow corner and hold at the fast corner, with the SDC's clock driver,\n"
                     "uncertainty, drivers, loads and 5% derates. The port budgets count from the netlist's\n"
                     "reference register, whose arrival is moved onto the model's budgets, and CRPR is off in\n"
                     "both. The difference is the model's slack less the netlist's: a positive difference is\n"
                     "slack that the model claims and the netlist does not have, and make handoff fails where it\n"
                     f"exceeds {ACCURACY_TOLERANCE_NS:.3f} ns. A class that crosses a partition pin adds that pin's model error\n"
                     "(model_vs_flat.rpt) to reach flat timing. scan_en and test_mode are held at 0 and have no\n"
                     "arc, and the reset's hold is a false path.\n\n")
        handle.write(table(("class", "check", "ports", "compared", "model worst", "netlist worst", "diff min",
                            "diff max", "largest", "largest at", "crosses partition"), rows))
        for check in ("setup", "hold"):
            high = max(value for (side, _), value in pairs.items() if side == check)
            handle.write(f"\nAt {check} the model claims at most {max(high, 0.0):.3f} ns more slack than the netlist.")
        handle.write("\n\nHold at the outputs with the late view read alone, as by a chip that leaves out the early view.\n"
                     "The late view's arcs follow the longest path, so the hold slack is overstated:\n\n")
        handle.write(table(("class", "outputs", "late alone worst", "netlist worst", "largest difference", "at"),
                           late_rows))
    if errors:
        raise HandoffError("\n".join(errors))
    return summary


# -----------------------------------------------------------------------------
# Hand-off step
# -----------------------------------------------------------------------------
def write_top_liberty(out, work, threads=3):
    """Replaces the top's hand-off Liberty views, adds the early ones and writes timing/top_model_vs_netlist.rpt."""
    work = work / "model_accuracy"
    work.mkdir(parents=True, exist_ok=True)
    scaled_spef(ROOT / BUILDS[TOP] / "6_final.spef", work / f"{TOP}.spef", "1")
    write_wrapper(ROOT / BUILDS[TOP] / "6_final.v", work / "wrapper.v")
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=min(threads, 3))

    # Models, and netlist sessions
    sweeps = {(test, corner): pool.submit(slew_session, corner, work, test) for test in (False, True) for corner in CORNERS}
    netlist = {corner: pool.submit(accuracy_session, "netlist", corner, out, work) for corner in ("slow", "fast")}
    errors = []
    for (test, corner), future in sweeps.items():
        status, log = future.result()
        if status != 0 or not (work / f"{view_name(test, corner)}_figures.tsv").is_file():
            errors.append(f"model session {view_name(test, corner)} failed ({failure(log, status, '[ERROR')}); "
                          f"see {shown(log)}")
    results = {}
    for corner, future in netlist.items():
        status, log = future.result()
        if status != 0:
            errors.append(f"netlist session at {corner} failed ({failure(log, status, 'MODEL ACCURACY FAIL')}); "
                          f"see {shown(log)}")
        else:
            results[("netlist", corner)] = read_accuracy(work / f"netlist_{corner}.txt")
    if errors:
        pool.shutdown(wait=True)
        raise HandoffError("\n".join(errors))

    # Late and early views
    summary = [write_views(corner, work, out / TOP, test) for test in (False, True) for corner in CORNERS]

    # Model sessions, and the late view alone
    model = {}
    for view, corner in (("model", "slow"), ("model", "fast"), ("late", "fast")):
        reference = results[("netlist", corner)]["reference"]
        if reference is None:
            raise HandoffError(f"the netlist session at {corner} gave no reference register arrival")
        model[(view, corner)] = pool.submit(accuracy_session, view, corner, out, work, reference)
    for (view, corner), future in model.items():
        status, log = future.result()
        if status != 0:
            errors.append(f"{view} session at {corner} failed ({failure(log, status, 'MODEL ACCURACY FAIL')}); "
                          f"see {shown(log)}")
        else:
            results[(view, corner)] = read_accuracy(work / f"{view}_{corner}.txt")
    pool.shutdown(wait=True)
    if errors:
        raise HandoffError("\n".join(errors))
    return summary + write_report(results, out / "timing" / "top_model_vs_netlist.rpt")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/handoff", help="hand-off folder, written by make handoff")
    parser.add_argument("--work", default="build/handoff_work", help="work folder")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--top-build", default=str(BUILDS[TOP]), help="the top's build folder")
    arguments = parser.parse_args()
    BUILDS[TOP] = Path(arguments.top_build)
    out, work = ROOT / arguments.out, ROOT / arguments.work
    try:
        summary = write_top_liberty(out, work, arguments.threads)
    except HandoffError as error:
        for line in str(error).splitlines():
            print(f"MODEL ACCURACY FAIL: {line}")
        sys.exit(1)
    for line in summary:
        print(line)


if __name__ == "__main__":
    main()
