#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_xsim.py: four-state reset simulation of the top level
# -----------------------------------------------------------------------------
"""Four-state reset simulation of hop_estimator in Icarus."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
STDCELL_DIR = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell"
SRAM_DIR = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram"
STDCELL_LIB = FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
BENCH = ROOT / "tests/reset/reset_xsim_tb.v"

# Icarus reports these constructs of the kit's cell models and skips them.
KNOWN_NOTES = re.compile(r"sorry: ifnone with an edge-sensitive path is not supported")


def fail(message):
    print(f"RESET XSIM FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout, env=None):
    try:
        result = subprocess.run(command, cwd=ROOT, env=env, timeout=timeout,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s")
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    log.write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return result.stdout


def sram_models(names):
    models = []
    for name in sorted(names):
        model = SRAM_DIR / "verilog" / f"{name}.v"
        if not model.exists():
            fail(f"no model for {name} at {model}")
        models.append(model)
    models.append(SRAM_DIR / "verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    return models


# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# Icarus reads neither the RTL's whole-array assignments nor its packages, so
# Yosys elaborates the RTL into plain Verilog first. Only process and
# bit-wise mux mapping run: no optimization that could remove an X.
def elaborate_rtl(work, design_file):
    if not (ROOT / design_file).is_file():
        fail(f"missing {design_file}")
    design = json.loads((ROOT / design_file).read_text())
    files = [str(ROOT / name) for name in design["files"]]
    srams = [name for name in design["macros"] if name.startswith("RM_IHPSG13")]
    libraries = [str(STDCELL_LIB)] + [str(SRAM_DIR / "lib" / f"{name}_typ_1p20V_25C.lib") for name in srams]
    for path in files + libraries:
        if not Path(path).exists():
            fail(f"missing {path}")

    output = work / "hop_estimator_rtl.v"
    script = "; ".join([
        "read_liberty -lib " + " ".join(libraries),
        "read_slang " + " ".join(files) + " --top hop_estimator",
        "hierarchy -top hop_estimator",
        "proc",
        "bwmuxmap",
        "opt_clean",
        f"write_verilog -noattr {output}",
    ])
    environment = dict(os.environ, TMPDIR="/tmp")
    run(["yosys", "-q", "-p", script], work / "yosys.log", 600, environment)
    return [output], srams


def netlist_sources(netlist, partition_netlist):
    sources = [Path(netlist)]
    if partition_netlist:
        sources.append(Path(partition_netlist))
    srams = set()
    for source in sources:
        if not source.exists():
            fail(f"missing netlist {source}")
        srams.update(re.findall(r"^\s*(RM_IHPSG13\w+)\s", source.read_text(), re.M))
    return sources, sorted(srams)


def chain_count(sources):
    for source in sources:
        text = source.read_text()
        if re.search(r"^module\s+hop_estimator\b", text, re.M):
            found = re.search(r"output\s+(?:reg\s+|wire\s+)?\[(\d+):0\]\s*scan_out\b", text)
            if found:
                return int(found.group(1)) + 1
    fail("no scan_out port found on hop_estimator")


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
def simulate(work, sources, srams, bad_input):
    chains = chain_count(sources)
    binary = work / "reset_xsim.vvp"
    command = ["iverilog", "-g2012", "-gno-assertions", "-DFUNCTIONAL",
               "-s", "reset_xsim_tb", f"-Preset_xsim_tb.CHAINS={chains}", "-o", str(binary),
               str(BENCH)] + [str(source) for source in sources]
    for model in [STDCELL_DIR / "verilog/sg13g2_stdcell.v", STDCELL_DIR / "verilog/sg13g2_udp.v"] + sram_models(srams):
        command += ["-l", str(model)]
    compile_log = run(command, work / "iverilog.log", 600)
    for line in compile_log.splitlines():
        if line.strip() and not KNOWN_NOTES.search(line):
            fail(f"unexpected compiler message: {line}")

    plusargs = ["+no_reset"] if bad_input else []
    return run(["vvp", "-n", str(binary)] + plusargs, work / "vvp.log", 600)


def judge(output):
    summary = None
    rise = None
    control_lines = []
    data_lines = []
    for line in output.splitlines():
        if not line.strip():
            continue
        if line.startswith("XSIM summary"):
            found = re.fullmatch(r"XSIM summary cycles (\d+) control_unknown (\d+) data_unknown (\d+)", line)
            if not found:
                fail(f"unparsed line: {line}")
            summary = tuple(int(value) for value in found.groups())
        elif line.startswith("XSIM control"):
            control_lines.append(line)
        elif line.startswith("XSIM data"):
            data_lines.append(line)
        elif line.startswith("XSIM in_ready_rise"):
            rise = line.split()[-1]
        elif line.startswith("XSIM reset"):
            print(line)
        elif re.match(r"\S+: \$finish called at", line):
            continue
        else:
            fail(f"unparsed line: {line}")

    if summary is None:
        fail("the bench printed no summary")
    cycles, control_unknown, data_unknown = summary
    if len(control_lines) != control_unknown or len(data_lines) != data_unknown:
        fail("the bench's counts disagree with its lines")

    for line in (control_lines + data_lines)[:10]:
        print(line)
    print(f"cycles sampled          {cycles}")
    print(f"in_ready first high     {'never' if rise in (None, '-1') else 'cycle ' + rise + ' after the release'}")
    print(f"control outputs unknown {control_unknown} cycles  {'PASS' if control_unknown == 0 else 'FAIL'}")
    print(f"data outputs unknown    {data_unknown} cycles  {'PASS' if data_unknown == 0 else 'FAIL'}")
    return control_unknown == 0 and data_unknown == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", help="top netlist in place of the RTL")
    parser.add_argument("--partition-netlist", help="partition netlist that the top netlist instantiates")
    parser.add_argument("--design", default="design.json",
                        help="design file whose RTL is simulated, with paths from the project's root")
    parser.add_argument("--work", default="build/checks/reset_xsim", help="work folder")
    parser.add_argument("--selftest", action="store_true",
                        help="withhold the reset, a bad input that must fail")
    arguments = parser.parse_args()

    work = ROOT / arguments.work
    work.mkdir(parents=True, exist_ok=True)

    if arguments.netlist:
        sources, srams = netlist_sources(arguments.netlist, arguments.partition_netlist)
        view = "netlist " + arguments.netlist
    else:
        sources, srams = elaborate_rtl(work, arguments.design)
        view = "RTL" if arguments.design == "design.json" else f"RTL of {arguments.design}"
    print(f"reset_xsim: hop_estimator {view}{', reset withheld' if arguments.selftest else ''}")

    passed = judge(simulate(work, sources, srams, arguments.selftest))
    print(f"RESET XSIM {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
