#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# model_accuracy.py: top Liberty slew tables and accuracy report
# -----------------------------------------------------------------------------
"""The top's hand-off Liberty with slew-indexed constraints, timed against its netlist."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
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
def slew_session(corner, work):
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram"
    views = ROOT / "build" / PARTITION / "views"
    spef = work / f"{TOP}.spef"
    environment = {
        "DESIGN": TOP, "RESULTS_DIR": str(BUILDS[TOP]), "REPORTS_DIR": str(work), "LEVEL_SETTINGS": f"flow/{TOP}.tcl",
        "THREADS": "1", "SDC": f"constraints/{TOP}_func.sdc", "CORNER": corner,
        "MACRO_LEFS": f"{sram}/lef/{SRAM}.lef {views}/{PARTITION}.lef",
        "MODEL_SPEF": str(spef), "MODEL_OUT": str(work), "MODEL_SLEWS": " ".join(SLEWS),
    }
    for name in CORNERS:
        environment[f"MACRO_{name.upper()}_LIBS"] = f"{sram}/lib/{SRAM}_{SRAM_CORNERS[name]}.lib {views}/{PARTITION}_{name}.lib"
    log = work / f"slews_{corner}.log"
    return run(OPENROAD + ["scripts/model_slews.tcl"], log, environment), log


def liberty_lines(path):
    """{(pin, timing_type, table): (line index, values)} of every scalar table, and the lines."""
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
            found[key] = (table_name[2], table_name[1], values)
            table_name = None
    if not found:
        raise HandoffError(f"{shown(path)} holds no timing tables")
    return lines, found


def merge_liberty(corner, work, target, drive_slews):
    """The SDC-driven model with each scalar constraint replaced by a table over the input transition."""
    base_lines, base = liberty_lines(work / f"{TOP}_{corner}_drive.lib")
    swept = {slew: liberty_lines(work / f"{TOP}_{corner}_{slew}.lib")[1] for slew in SLEWS}
    for slew, arcs in swept.items():
        if set(arcs) != set(base):
            raise HandoffError(f"the {corner} model at {slew} ns holds other arcs than the SDC-driven one: "
                               f"{sorted(set(arcs) ^ set(base))[:3]}")
    lines = list(base_lines)
    constraints = 0
    for key, (index, template, values) in base.items():
        pin, timing_type, name = key
        if timing_type.startswith(("setup", "hold", "recovery", "removal")):
            if template != "scalar":
                raise HandoffError(f"{corner}: {key} is not a scalar")
            indent = re.match(r"\s*", lines[index]).group(0)
            row = ", ".join(f"{swept[slew][key][2][0]:.5f}" for slew in SLEWS)
            lines[index] = f"{indent}{name}({TEMPLATE}) {{"
            lines[index + 1] = f'{indent}  index_1("{", ".join(SLEWS)}");\n{indent}  values("{row}");'
            constraints += 1
        else:
            # Clock-to-output and clock tree arcs don't see the input transition.
            for slew in SLEWS:
                apart = max(abs(a - b) for a, b in zip(swept[slew][key][2], values))
                if apart > ARC_TOLERANCE_NS:
                    raise HandoffError(f"{corner}: {key} moves {apart:.4f} ns with the input transition")
    if not constraints:
        raise HandoffError(f"{corner}: the model holds no constraint arcs")

    # Template and head comment
    at = next((i for i, line in enumerate(lines) if line.strip().startswith("lu_table_template(")), None)
    if at is None:
        raise HandoffError(f"{corner}: the model holds no table template")
    lines[at:at] = [f"  lu_table_template({TEMPLATE}) {{", "    variable_1 : constrained_pin_transition;",
                    f'    index_1("{", ".join(SLEWS)}");', "  }"]
    low = min(min(values) for values in drive_slews.values())
    high = max(max(values) for values in drive_slews.values())
    head = [
        "/*",
        f" * {TOP} hand-off timing view, {SIGNOFF_CORNERS[corner]}, written by scripts/model_accuracy.py",
        " *",
        " * Setup and hold constraints are tables over the constrained pin's transition, merged from",
        f" * models written with every data input at {', '.join(SLEWS)} ns (scripts/model_slews.tcl).",
        " * Clock-to-output and clock tree arcs are those of the model with the SDC's driving cells,",
        f" * which give {low:.3f} to {high:.3f} ns at the inputs. The constraints leave out the 5% timing",
        " * derate inside the block, so a boundary path must keep the margin given in the integration",
        " * notes, section on timing at the boundary.",
        " */",
    ]
    notes = ""
    if target.is_file():
        text = target.read_text()
        if text.startswith("/*"):
            notes = text[:text.index("*/") + 2] + "\n"
    target.write_text("\n".join(head) + "\n" + notes + "\n".join(lines) + "\n")
    return constraints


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
        "ACCURACY_TOP_LIB": str(out / TOP / f"{TOP}_{corner}.lib"), "ACCURACY_WRAPPER": str(work / "wrapper.v"),
    }
    if reference:
        environment["ACCURACY_REFERENCE_LATE"], environment["ACCURACY_REFERENCE_EARLY"] = reference
    log = work / f"{view}_{corner}.log"
    return run(STA + ["scripts/model_accuracy.tcl"], log, environment), log


def read_accuracy(path):
    data = {"slack": {}, "reference": None}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] == "#":
            continue
        if fields[0] == "reference" and len(fields) == 4 and "-" not in fields[2:]:
            data["reference"] = (fields[2], fields[3])
        elif fields[0] == "slack" and len(fields) == 6 and fields[2] in ("input", "output") \
                and re.fullmatch(r"-|-?\d+\.\d+", fields[4]) and fields[5] in ("0", "1"):
            data["slack"][fields[1]] = (None if fields[4] == "-" else float(fields[4]), fields[5] == "1")
        else:
            raise HandoffError(f"{shown(path)}: unparsed line {line}")
    if not data["slack"]:
        raise HandoffError(f"{shown(path)} holds no port slack")
    return data


def write_report(results, path, merged):
    rows, summary, pairs = [], [], {}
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
        all_diffs = [model[port][0] - netlist[port][0] for port in netlist if netlist[port][0] is not None]
        summary.append(f"top model vs netlist {check:<5}  difference {min(all_diffs):+.3f} to {max(all_diffs):+.3f} ns")

    with open(path, "w") as handle:
        handle.write("Top-level ports, the top's Liberty view against its netlist\n\n"
                     "Written by scripts/model_accuracy.py from scripts/model_accuracy.tcl sessions. Each port of\n"
                     f"{TOP} is timed twice in functional mode, as the functional views are written. The\n"
                     f"netlist is {TOP}'s netlist and hand-off SPEF with the partition's Liberty views, and the\n"
                     f"model is the hand-off {TOP} Liberty view ({merged}) in a wrapper that holds only it.\n"
                     "Setup is taken at the slow corner and hold at the fast corner, with the SDC's clock driver,\n"
                     "uncertainty, drivers, loads and 5% derates. The port budgets count from the netlist's\n"
                     "reference register, whose arrival is moved onto the model's budgets, and CRPR is off in\n"
                     "both. The difference is the model's slack less the netlist's: a positive difference is\n"
                     "slack that the model claims and the netlist does not have. A class that crosses a\n"
                     "partition pin adds that pin's model error (model_vs_flat.rpt) to reach flat timing.\n"
                     "scan_en and test_mode are held at 0 and have no arc, and the reset's hold is a false path.\n\n")
        handle.write(table(("class", "check", "ports", "compared", "model worst", "netlist worst", "diff min",
                            "diff max", "largest", "largest at", "crosses partition"), rows))
        for check in ("setup", "hold"):
            high = max(value for (side, _), value in pairs.items() if side == check)
            handle.write(f"\nAt {check} the model claims at most {max(high, 0.0):.3f} ns more slack than the netlist.")
        handle.write("\n")
    return summary


# -----------------------------------------------------------------------------
# Hand-off step
# -----------------------------------------------------------------------------
def write_top_liberty(out, work, manifest, threads=3):
    """Replaces the top's hand-off Liberty views and writes timing/top_model_vs_netlist.rpt."""
    work = work / "model_accuracy"
    work.mkdir(parents=True, exist_ok=True)
    scaled_spef(ROOT / BUILDS[TOP] / "6_final.spef", work / f"{TOP}.spef", "1")
    write_wrapper(ROOT / BUILDS[TOP] / "6_final.v", work / "wrapper.v")
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=min(threads, 3))

    # Models at each transition, and netlist sessions
    sweeps = {corner: pool.submit(slew_session, corner, work) for corner in CORNERS}
    netlist = {corner: pool.submit(accuracy_session, "netlist", corner, out, work) for corner in ("slow", "fast")}
    errors = []
    for corner, future in sweeps.items():
        status, log = future.result()
        if status != 0 or not (work / f"{TOP}_{corner}_drive.lib").is_file():
            errors.append(f"model slews at {corner} failed ({failure(log, status, '[ERROR')}); see {shown(log)}")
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

    # Merged views
    for corner in CORNERS:
        target = out / TOP / f"{TOP}_{corner}.lib"
        slews = read_drive_slews(work / f"{TOP}_{corner}_drive_slews.txt")
        merge_liberty(corner, work, target, slews)
        for index, (name, _) in enumerate(manifest):
            if name == target.name:
                manifest[index] = (name, f"scripts/model_accuracy.py, merged from scripts/model_slews.tcl {corner} models")

    # Model sessions
    model = {}
    for corner in ("slow", "fast"):
        reference = results[("netlist", corner)]["reference"]
        if reference is None:
            raise HandoffError(f"the netlist session at {corner} gave no reference register arrival")
        model[corner] = pool.submit(accuracy_session, "model", corner, out, work, reference)
    for corner, future in model.items():
        status, log = future.result()
        if status != 0:
            errors.append(f"model session at {corner} failed ({failure(log, status, 'MODEL ACCURACY FAIL')}); "
                          f"see {shown(log)}")
        else:
            results[("model", corner)] = read_accuracy(work / f"model_{corner}.txt")
    pool.shutdown(wait=True)
    if errors:
        raise HandoffError("\n".join(errors))
    return write_report(results, out / "timing" / "top_model_vs_netlist.rpt", f"{TOP}_slow.lib, {TOP}_fast.lib")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/handoff", help="hand-off folder, written by make handoff")
    parser.add_argument("--work", default="build/handoff_work", help="work folder")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--top-build", default=str(BUILDS[TOP]), help="the top's build folder")
    arguments = parser.parse_args()
    BUILDS[TOP] = Path(arguments.top_build)
    out, work = ROOT / arguments.out, ROOT / arguments.work
    manifest = [(f"{TOP}_{corner}.lib", "") for corner in CORNERS]
    try:
        summary = write_top_liberty(out, work, manifest, arguments.threads)
    except HandoffError as error:
        for line in str(error).splitlines():
            print(f"MODEL ACCURACY FAIL: {line}")
        sys.exit(1)
    for line in summary:
        print(line)


if __name__ == "__main__":
    main()
