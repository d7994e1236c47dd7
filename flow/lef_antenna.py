#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lef_antenna.py: gate and diffusion area behind each pin of a level's abstract
# -----------------------------------------------------------------------------
"""Writes each signal pin's antenna figures into a level's LEF abstract.

OpenROAD's write_abstract_lef leaves out the gate and diffusion area that
stands behind a pin, so the antenna check and repair of the level above see
a bare pin. This script reads the level's routed DEF for the cells on each
pin's net and the cell LEFs (the kit's cells and SRAMs, and a partition's
abstract at the top) for their pins' figures, and writes them into the
abstract in the form that the kit's cell LEF uses:

    ANTENNADIFFAREA d LAYER L ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA g LAYER L ;

with L the pin's layer. Gate area is the sum over the input pins on the net,
diffusion area the sum over its drivers and diodes. A net that reaches a
cell pin without figures stops the script, since its figure would be short.
"""

import argparse
import re
import sys
from pathlib import Path

MODEL = "OXIDE1"


def read_cell_figures(paths):
    """{master: {pin: [gate, diff, has_figure]}} from LEF files."""
    figures = {}
    for path in paths:
        macro = pin = None
        model = MODEL
        for line in Path(path).read_text().splitlines():
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
                figures[macro] = {}
            elif macro and fields[0] == "PIN" and pin is None:
                pin = fields[1]
                model = MODEL
                figures[macro][pin] = [0.0, 0.0, False]
            elif macro and pin and fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
            elif macro and pin is None and fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                macro = None
            elif macro and pin:
                if fields[0] == "ANTENNAMODEL":
                    model = fields[1]
                elif fields[0] == "ANTENNAGATEAREA" and model == MODEL:
                    figures[macro][pin][0] += float(fields[1])
                    figures[macro][pin][2] = True
                elif fields[0] == "ANTENNADIFFAREA":
                    figures[macro][pin][1] += float(fields[1])
                    figures[macro][pin][2] = True
    return figures


def read_def(path):
    """Masters by instance, and the instance pins on each port's net."""
    masters = {}
    ports = {}
    section = None
    net = None
    terms = []
    routing = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("COMPONENTS", "NETS") and section is None:
                section = fields[0]
                continue
            if fields[0] == "END" and len(fields) > 1 and fields[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and fields[0] == "-":
                masters[fields[1]] = fields[2]
            elif section == "NETS":
                index = 0
                if fields[0] == "-":
                    net, terms, routing = fields[1], [], False
                    index = 2
                while index < len(fields):
                    token = fields[index]
                    if token == "+":
                        routing = True
                    elif token == ";":
                        pins = [pin for instance, pin in terms if instance == "PIN"]
                        for port in pins:
                            ports[port] = (net, [(instance, pin) for instance, pin in terms if instance != "PIN"])
                        net, terms, routing = None, [], False
                    elif token == "(" and not routing and net is not None:
                        terms.append((fields[index + 1], fields[index + 2]))
                        index += 3
                    index += 1
    if not masters or not ports:
        sys.exit(f"lef_antenna: no components or no pin nets read from {path}")
    return masters, ports


def pin_figures(port, ports, masters, figures):
    net, terms = ports[port]
    gate = diff = 0.0
    for instance, pin in terms:
        master = masters.get(instance)
        if master is None:
            sys.exit(f"lef_antenna: net {net} names an instance {instance} that the DEF does not place")
        entry = figures.get(master, {}).get(pin)
        if entry is None or not entry[2]:
            sys.exit(f"lef_antenna: {master}/{pin} on net {net} has no antenna figure in the cell LEFs")
        gate += entry[0]
        diff += entry[1]
    return net, gate, diff, len(terms)


def rewrite(lef_path, ports, masters, figures, report_path):
    lines = Path(lef_path).read_text().splitlines()
    out = []
    rows = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^\s*PIN\s+(\S+)", line)
        if not match:
            out.append(line)
            index += 1
            continue
        name = match.group(1)
        end = index
        while not re.match(r"^\s*END\s+" + re.escape(name) + r"\s*$", lines[end]):
            end += 1
        block = lines[index:end + 1]
        if any(re.match(r"^\s*ANTENNA", text) for text in block):
            sys.exit(f"lef_antenna: pin {name} already holds antenna figures in {lef_path}")
        use = next((text.split()[1] for text in block if text.split()[:1] == ["USE"]), "SIGNAL")
        layer = next((text.split()[1] for text in block if text.split()[:1] == ["LAYER"]), None)
        lef_name = name
        def_name = name.replace("[", "\\[").replace("]", "\\]")
        key = def_name if def_name in ports else lef_name
        if use in ("POWER", "GROUND"):
            out.extend(block)
            index = end + 1
            continue
        if layer is None or key not in ports:
            sys.exit(f"lef_antenna: signal pin {name} has no layer or no net in the DEF")
        net, gate, diff, count = pin_figures(key, ports, masters, figures)
        rows.append((name, layer, count, gate, diff))
        # Antenna statements go after DIRECTION and USE, ahead of the first
        # PORT, as in the kit's cell LEF.
        port_at = next(position for position, text in enumerate(block) if text.strip() == "PORT")
        added = []
        if diff > 0:
            added.append(f"    ANTENNADIFFAREA {diff:.4f} LAYER {layer} ;")
        if gate > 0:
            added.append(f"    ANTENNAMODEL {MODEL} ;")
            added.append(f"      ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;")
        out.extend(block[:port_at] + added + block[port_at:])
        index = end + 1
    Path(lef_path).write_text("\n".join(out) + "\n")

    with open(report_path, "w") as report:
        report.write(f"# antenna figures written into {lef_path}, generated by flow/lef_antenna.py\n")
        report.write(f"{'pin':<40} {'layer':<8} {'terms':>5} {'gate_um2':>10} {'diff_um2':>10}\n")
        for name, layer, count, gate, diff in rows:
            report.write(f"{name:<40} {layer:<8} {count:>5} {gate:>10.4f} {diff:>10.4f}\n")
        bare = [row[0] for row in rows if row[3] == 0 and row[4] == 0]
        report.write(f"{len(rows)} signal pins, {len(bare)} with neither gate nor diffusion behind them\n")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="the level's abstract, rewritten in place")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed DEF")
    parser.add_argument("--cell-lefs", nargs="+", required=True, help="LEFs of every cell in the level")
    parser.add_argument("--report", required=True, help="table of the figures written")
    arguments = parser.parse_args()

    figures = read_cell_figures(arguments.cell_lefs)
    masters, ports = read_def(arguments.def_file)
    rows = rewrite(arguments.lef, ports, masters, figures, arguments.report)
    print(f"lef_antenna: {len(rows)} signal pins of {arguments.lef} given antenna figures")


if __name__ == "__main__":
    main()
