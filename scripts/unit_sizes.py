#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# unit_sizes.py: cells, flops and area by RTL unit
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import Cell, CheckError, Design, load_cells, parse_netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/ihp-sg13g2"
STDCELL_LIB = PLATFORM / "lib/sg13g2_stdcell_slow_1p08V_125C.lib"
STDCELL_LEF = PLATFORM / "lef/sg13g2_stdcell.lef"
SRAM_DIR = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram"

PARTITION = "correlator"
TOP = "hop_estimator"

# -----------------------------------------------------------------------------
# Cells of the layout flow
# -----------------------------------------------------------------------------
# Checked in this order, ahead of any module prefix: the tree builder names
# its buffers after the gated clock net (clkbuf_0_g_bin[0].u_bin...), and
# repair_tie_fanout names each tie after its load.
BUFFER = r"sg13g2_(buf|inv)_\d+"
FLOW_ROWS = [
    ("physical only", "fill, decap, tap and endcap masters",
     r".*", r"sg13g2_(fill|decap)\w*|\w*(tap|endcap)\w*"),
    ("antenna diodes", "master sg13g2_antennanp, under any name (ANTENNA_*, partition_diode_*)",
     r".*", r"sg13g2_antennan?p"),
    ("tie cells", "master sg13g2_tiehi or sg13g2_tielo, under any name",
     r".*", r"sg13g2_tie(hi|lo)"),
    ("scan lockup latches", "scan_lockup_<chain> with a latch master",
     r"scan_lockup_\d+", r"sg13g2_dl\w+"),
    ("hold buffers", "hold<n> of repair_timing -hold and hold_mend_<n>, with a delay or buffer master",
     r"hold\d+|hold_mend_\d+", r"sg13g2_(dlygate\w+|buf_\d+)"),
    ("clock tree", "clkbuf_*, clkload<n> and delaybuf_* of the tree builder, clk_trunk_*, clk_west_*, "
     "clk_east_*, clk_partition*, clk_pad_*, clk_trim_* and clk_reach_* of the clock plan and "
     "trim, with a buffer or inverter master, and clock gate copies *_copy",
     r"clkbuf_.*|clkload\d+|delaybuf_.*|clk_(trunk|west|east|pad|trim|reach)_\d+"
     r"|clk_partition\d+_(\d+|driver)", BUFFER),
    ("clock tree", None, r".*_copy", r"sg13g2_s?lgcp_\d+"),
    ("port buffers", "input<n> and output<n> of buffer_ports, partition_output_<n>, with a buffer master",
     r"input\d+|output\d+|partition_output_\d+", BUFFER),
    ("repair buffers", "place<n> of timing-driven placement, wire<n>, fanout<n>, load_slew<n>, max_cap<n>, "
     "max_length<n>, rebuffer<n> and split<n> of repair_design and repair_timing, with a buffer or "
     "inverter master",
     r"(place|wire|fanout|load_slew|max_cap|max_length|rebuffer|split)\d+", BUFFER),
    ("synthesis buffers", "unnamed buffers, which the floorplan stage removes",
     r"_\d+_", r"sg13g2_buf_\d+"),
]
ANONYMOUS = re.compile(r"_\d+_")

# Cells that pass a signal on, which the cone walks look through
TRANSPARENT = {"repair buffers", "port buffers", "hold buffers", "clock tree", "synthesis buffers"}


def flow_row(name, master):
    for label, _, names, masters in FLOW_ROWS:
        if re.fullmatch(names, name) and re.fullmatch(masters, master):
            return label
    return None


# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------
def lef_areas(path):
    areas = {}
    master = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "MACRO":
            master = fields[1]
        elif len(fields) >= 4 and fields[0] == "SIZE" and master:
            areas[master] = float(fields[1]) * float(fields[3])
    return areas


def block_cell(name, ports):
    pins = [("pin", [port], {"direction": entry["direction"]}, []) for port, entry in ports.items()]
    return Cell(("cell", [name], {}, pins))


def is_flop(cell):
    return cell.sequential is not None and cell.sequential[0] == "ff"


# -----------------------------------------------------------------------------
# RTL hierarchy
# -----------------------------------------------------------------------------
# The flow's front end flattens while it elaborates, and each register
# takes the name of the net on its output. That net is often an input port
# of the module that reads it (the derotator's rotated_i comes out as
# g_lane[0].u_lane.rotated_i_reg), so a register's owner is looked up among
# all names of its output net, in an elaboration with the hierarchy kept.
REGISTERS = re.compile(r"\$(dff|dffe|adff|adffe|aldff|aldffe|sdff|sdffe|sdffce|dffsr|dffsre|dlatch|adlatch)")
WRITE_PORTS = re.compile(r"\$memwr(_v2)?")


def elaborate(level, design, work):
    srams = [name for name in design.get("macros", []) if name.startswith("RM_")]
    libraries = [STDCELL_LIB] + [SRAM_DIR / "lib" / f"{name}_slow_1p08V_125C.lib" for name in srams]
    slang = ["-D", "SYNTHESIS", "--ignore-assertions", "--keep-hierarchy", "--top", level]
    for folder in design.get("inc", []):
        slang += ["-I", folder]
    if level != PARTITION:
        slang += ["--blackboxed-module", PARTITION]

    hierarchy_json = work / f"{level}_hierarchy.json"
    flat_json = work / f"{level}_flat.json"
    script = work / f"{level}_elaborate.ys"
    script.write_text("\n".join([
        "read_liberty -lib " + " ".join(str(path) for path in libraries),
        "read_slang " + " ".join(slang + design["files"]),
        f"hierarchy -check -top {level}",
        f"write_json {hierarchy_json}",
        "flatten",
        "opt_expr",
        "opt_clean",
        f"write_json {flat_json}",
    ]) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / f"{level}_elaborate.log"), "-s", str(script)],
                            cwd=ROOT, text=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"elaboration of {level} failed: {result.stdout[-400:]}")
    return json.loads(hierarchy_json.read_text()), json.loads(flat_json.read_text())


class Hierarchy:
    def __init__(self, level, hierarchy, flat):
        self.modules = {"": level}
        self.parent = {}
        self.blocks = {}
        library = hierarchy["modules"]
        for name, module in library.items():
            if "blackbox" in module.get("attributes", {}):
                self.blocks[name] = module["ports"]
        self.walk(library, level, "")

        # Registers and kit cells
        cells = flat["modules"][level]["cells"]
        self.registered = set()
        self.kit_cells = {}
        output_bits = {}
        for name, cell in cells.items():
            # flatten names a private cell $flatten\inst.\inst.$local
            owner = self.prefix_owner(name.removeprefix("$flatten").replace("\\", ""))
            if REGISTERS.fullmatch(cell["type"]):
                self.registered.add(owner)
                for bit in cell["connections"].get("Q", []):
                    output_bits[bit] = owner
            elif WRITE_PORTS.fullmatch(cell["type"]):
                self.registered.add(owner)
            elif not cell["type"].startswith("$"):
                self.kit_cells[name] = owner

        # Names of each net
        # The front end writes a continuous assignment as a $buf cell, so the
        # names on both sides of one are joined here.
        self.joined = {}
        for cell in cells.values():
            if cell["type"] in ("$buf", "$pos"):
                for source, target in zip(cell["connections"]["A"], cell["connections"]["Y"]):
                    if isinstance(source, int) and isinstance(target, int):
                        self.joined[self.find(target)] = self.find(source)
        self.output_bits = {self.find(bit): owner for bit, owner in output_bits.items()}

        self.drivers = {}
        for cell in cells.values():
            if REGISTERS.fullmatch(cell["type"]) or cell["type"] in ("$buf", "$pos"):
                continue
            directions = cell.get("port_directions", {})
            sources = [bit for port, bits in cell["connections"].items() if directions.get(port) == "input"
                       for bit in bits if isinstance(bit, int)]
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.drivers[self.find(bit)] = sources

        self.nets = {}
        for name, net in flat["modules"][level]["netnames"].items():
            offset = net.get("offset", 0)
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    position = offset + (width - 1 - index if net.get("upto") else index)
                    self.nets[name if width == 1 and not offset else f"{name}[{position}]"] = self.find(bit)

        # Units
        # Instances without a register in or below them (clock_gate, the SRAM
        # wrappers, sincos_table) are counted in the instance that holds them,
        # since the cone walks below cannot place logic in them.
        kept = {""}
        for path in self.registered:
            while path not in kept:
                kept.add(path)
                path = self.parent[path]
        self.fold = {}
        for path in self.modules:
            holder = path
            while holder not in kept:
                holder = self.parent[holder]
            self.fold[path] = holder

        self.ancestors = {}
        for path in self.modules:
            links = [path]
            while links[-1]:
                links.append(self.parent[links[-1]])
            self.ancestors[path] = tuple(reversed(links))

    def walk(self, library, module, path):
        for name, cell in library[module]["cells"].items():
            kind = cell["type"]
            if kind not in library or "blackbox" in library[kind].get("attributes", {}):
                continue
            child = f"{path}.{name}" if path else name
            self.modules[child] = kind.split("$")[0]
            self.parent[child] = path
            self.walk(library, kind, child)

    def find(self, bit):
        while self.joined.get(bit, bit) != bit:
            bit = self.joined[bit]
        return bit

    def prefix_owner(self, name):
        """The deepest instance whose path begins the name."""
        if ".$" in name:
            name = name.split(".$")[0]
            if name in self.modules:
                return name
        for index in range(len(name) - 1, 0, -1):
            if name[index] == "." and name[:index] in self.modules:
                return name[:index]
        return ""

    # A register whose output net lost its link to it in synthesis (centre
    # is active ^ reset_centre(partition_index), and keeps the name where
    # that constant bit is 0) is traced back through the elaborated logic to
    # the nearest registers.
    def register_owner(self, name):
        """The unit of the register behind a net name, and how it was found."""
        start = self.nets.get(name)
        if start is None:
            return None
        if start in self.output_bits:
            return self.fold[self.output_bits[start]], "alias"
        found, seen, level = None, {start}, [start]
        while level and found is None and len(seen) < 4096:
            following = []
            for bit in level:
                if bit in self.output_bits:
                    found = self.common(found, self.fold[self.output_bits[bit]])
                    continue
                for source in self.drivers.get(bit, []):
                    source = self.find(source)
                    if source not in seen:
                        seen.add(source)
                        following.append(source)
            level = following
        return (found, "traced") if found is not None else None

    def common(self, first, second):
        if first is None:
            return second
        if second is None:
            return first
        shared = ""
        for mine, theirs in zip(self.ancestors[first], self.ancestors[second]):
            if mine != theirs:
                break
            shared = mine
        return shared

    def below(self, inner, outer):
        return inner != outer and outer in self.ancestors[inner]


# -----------------------------------------------------------------------------
# Attribution
# -----------------------------------------------------------------------------
class Attribution:
    def __init__(self, netlist, level, hierarchy, cells, areas):
        self.hierarchy = hierarchy
        self.cells = cells
        self.areas = areas
        self.notes = dict.fromkeys(("alias", "traced", "prefix", "kit", "clock", "cones", "fanout", "fanin", "none",
                                    "loops"), 0)
        self.unplaced = []

        modules = parse_netlist(netlist)
        if level not in modules:
            raise CheckError(f"{netlist} holds no module {level}")
        for module in modules.values():
            for master, _, _ in module.instances:
                if master not in self.cells and master not in modules:
                    self.cells[master] = block_cell(master, hierarchy.blocks.get(master, {}))
        self.design = Design(modules, level, self.cells)

        self.classify()
        self.walk_cones()
        self.tally()

    def classify(self):
        self.kind = {}
        self.owner = {}
        hierarchy = self.hierarchy
        for path, (master, _, _, _) in self.design.leaves.items():
            if master not in self.areas:
                self.kind[path] = "macro"
                if master != PARTITION and path in hierarchy.kit_cells:
                    self.owner[path] = hierarchy.fold[hierarchy.kit_cells[path]]
                continue
            label = flow_row(path, master)
            if label:
                self.kind[path] = label
                continue
            if ANONYMOUS.fullmatch(path):
                self.kind[path] = "anonymous register" if self.cells[master].sequential else "anonymous"
                continue

            self.kind[path] = "unit"
            found = hierarchy.register_owner(path.removesuffix("_reg")) if is_flop(self.cells[master]) else None
            if found:
                self.owner[path] = found[0]
                self.notes[found[1]] += 1
            elif path in hierarchy.kit_cells:
                self.owner[path] = hierarchy.fold[hierarchy.kit_cells[path]]
                self.notes["kit"] += 1
            elif hierarchy.prefix_owner(path):
                self.owner[path] = hierarchy.fold[hierarchy.prefix_owner(path)]
                self.notes["prefix"] += 1
            else:
                self.kind[path] = "unplaced"
                self.unplaced.append((path, master))

    # A register that synthesis left unnamed (most of the top's configuration
    # sets) belongs to the unit of the clock gate that clocks it. One on the
    # free-running clock is placed by its cones in walk_cones.
    def clock_gate_owner(self, path):
        design = self.design
        net = design.pin_net(path, "CLK")
        while net is not None:
            driver = design.driver.get(net)
            if not driver or driver[0] == "port":
                return None
            source = driver[0]
            if source.endswith("_copy") and source.removesuffix("_copy") in self.hierarchy.kit_cells:
                return self.hierarchy.fold[self.hierarchy.kit_cells[source.removesuffix("_copy")]]
            if self.kind.get(source) not in TRANSPARENT:
                return self.owner.get(source)
            net = design.pin_net(source, "A")
        return None

    # Unnamed logic belongs to the unit whose registers it feeds. Logic that
    # feeds several units goes to the unit that holds them all, unless the
    # registers that feed it lie deeper inside that unit: an output mux of
    # one module that fans out to four bins stays in that module.
    def walk_cones(self):
        design = self.design
        hierarchy = self.hierarchy
        registers = [path for path, kind in self.kind.items() if kind == "anonymous register"]
        for path in registers:
            owner = self.clock_gate_owner(path)
            if owner is not None:
                self.owner[path] = owner
                self.notes["clock"] += 1

        nodes = [path for path, kind in self.kind.items() if kind == "anonymous" or kind in TRANSPARENT]
        node_set = set(nodes)
        outputs = {path: [] for path in nodes}
        inputs = {path: [] for path in nodes}
        for path in nodes:
            master, pins, _, _ = design.leaves[path]
            for pin, nets in pins.items():
                side = outputs if self.cells[master].direction(pin) == "output" else inputs
                side[path] += [design.find(net) for net in nets if not net.startswith("1'b")]

        # Ports, partitions, ties and lockup latches belong to no unit.
        def unit(path):
            return self.owner.get(path)

        successors = {path: set() for path in nodes}
        waiting = dict.fromkeys(nodes, 0)
        for path in nodes:
            for net in outputs[path]:
                for load, _ in design.loads.get(net, []):
                    if load in node_set and load not in successors[path]:
                        successors[path].add(load)
                        waiting[load] += 1
        order = []
        ready = [path for path in nodes if not waiting[path]]
        while ready:
            path = ready.pop()
            order.append(path)
            for load in successors[path]:
                waiting[load] -= 1
                if not waiting[load]:
                    ready.append(load)
        if len(order) < len(nodes):
            placed = set(order)
            loops = [path for path in nodes if path not in placed]
            self.notes["loops"] = len(loops)
            order += loops

        fanin = {}
        for path in order:
            found = None
            for net in inputs[path]:
                driver = design.driver.get(net)
                if driver:
                    found = hierarchy.common(found, fanin.get(driver[0]) if driver[0] in node_set
                                             else unit(driver[0]))
            fanin[path] = found
        fanout = {}
        for path in reversed(order):
            found = None
            for net in outputs[path]:
                for load, _ in design.loads.get(net, []):
                    found = hierarchy.common(found, fanout.get(load) if load in node_set else unit(load))
            fanout[path] = found

        def choose(into, out):
            if out is not None and into is not None and hierarchy.below(into, out):
                return into, "fanin"
            if out is not None:
                return out, "fanout"
            if into is not None:
                return into, "fanin"
            return "", "none"

        for path in nodes:
            if self.kind[path] == "anonymous":
                self.owner[path], how = choose(fanin[path], fanout[path])
                self.notes[how] += 1

        for path in registers:
            if path in self.owner:
                continue
            master, pins, _, _ = design.leaves[path]
            into = out = None
            for pin, nets in pins.items():
                for net in (design.find(net) for net in nets if not net.startswith("1'b")):
                    if self.cells[master].direction(pin) == "output":
                        for load, _ in design.loads.get(net, []):
                            out = hierarchy.common(out, fanout.get(load) if load in node_set else unit(load))
                    elif pin != "CLK":
                        driver = design.driver.get(net)
                        if driver:
                            into = hierarchy.common(into, fanin.get(driver[0]) if driver[0] in node_set
                                                    else unit(driver[0]))
            self.owner[path], how = choose(into, out)
            self.notes["cones"] += 1


    def tally(self):
        self.rows = {}
        for path, (master, _, _, _) in self.design.leaves.items():
            kind = self.kind[path]
            if kind == "unplaced":
                continue
            if kind in ("unit", "anonymous", "anonymous register"):
                key = ("unit", re.sub(r"\[\d+\]", "[*]", self.owner[path]))
            elif kind == "macro":
                key = ("macro", master)
            else:
                key = ("flow", kind)
            row = self.rows.setdefault(key, {"cells": 0, "flops": 0, "area": 0.0, "instances": set(), "module": ""})
            row["cells"] += 1
            row["flops"] += is_flop(self.cells[master])
            row["area"] += self.areas.get(master, 0.0)
            if key[0] == "unit":
                row["instances"].add(self.owner[path])
                row["module"] = self.hierarchy.modules[self.owner[path]]


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
EMPTY = {"cells": 0, "flops": 0, "area": 0.0, "instances": set(), "module": ""}


def ordered_rows(keys):
    units = sorted((key for key in keys if key[0] == "unit"), key=lambda key: (key[1] != "", key[1]))
    labels = list(dict.fromkeys(label for label, _, _, _ in FLOW_ROWS))
    flows = [("flow", label) for label in labels if ("flow", label) in keys]
    macros = sorted(key for key in keys if key[0] == "macro")
    return units, flows, macros


def number(value):
    return f"{value:,.0f}"


def sums(rows, keys):
    return [number(sum(rows.get(key, EMPTY)[field] for key in keys)) for field in ("cells", "flops", "area")]


def text_table(level, final, synth, sources):
    keys = set(final.rows) | (set(synth.rows) if synth else set())
    units, flows, macros = ordered_rows(keys)
    header = ["unit", "module", "inst", "cells", "flops", "area_um2"]
    if synth:
        header += ["synth_cells", "synth_flops"]

    def line(key, label, module):
        row = final.rows.get(key, EMPTY)
        count = len((final.rows.get(key) or synth.rows[key])["instances"]) if key[0] == "unit" else ""
        fields = [label, module, count, number(row["cells"]), number(row["flops"]), number(row["area"])]
        if synth:
            early = synth.rows.get(key, EMPTY)
            fields += [number(early["cells"]), number(early["flops"])]
        return [str(field) for field in fields]

    lines = [line(key, key[1] or level, (final.rows.get(key) or synth.rows[key])["module"]) for key in units]
    lines += [line(key, key[1], "(flow)") for key in flows]
    total = ["standard cells", "", ""] + sums(final.rows, units + flows)
    if synth:
        total += sums(synth.rows, units + flows)[:2]
    lines.append(total)
    lines += [line(key, key[1], "(macro)") for key in macros]

    widths = [max(len(fields[column]) for fields in lines + [header]) for column in range(len(header))]
    rule = "  ".join("-" * width for width in widths)

    def render(fields):
        return "  ".join(field.ljust(width) if column < 2 else field.rjust(width)
                         for column, (field, width) in enumerate(zip(fields, widths))).rstrip()

    output = [f"{level}: " + ", synthesis ".join(str(source) for source in sources), render(header), rule]
    for fields in lines:
        if fields is total:
            output.append(rule)
        output.append(render(fields))

    output += ["", "flow rows, recognised by instance name and master:"]
    output += [f"  {label}: {how}" for label, how, _, _ in FLOW_ROWS if how]
    notes = final.notes
    output += ["", f"registers by output-net name {notes['alias']}, traced from it {notes['traced']}, "
               f"by name prefix {notes['prefix']}; unnamed registers by clock gate {notes['clock']}, "
               f"by their cones {notes['cones']}; kit cells {notes['kit']}; unnamed cells by the registers "
               f"they feed {notes['fanout']}, by the registers that feed them {notes['fanin']}, "
               f"unconnected {notes['none']}, in loops {notes['loops']}"]
    folded = sorted({module for path, module in final.hierarchy.modules.items()
                     if final.hierarchy.fold[path] != path})
    output.append("counted in the instance that holds them, having no register in or below them: "
                  + ", ".join(folded))
    return "\n".join(output)


def rst_table(level, final, caption):
    units, flows, _ = ordered_rows(set(final.rows))
    lines = []
    for key in units:
        row = final.rows[key]
        lines.append([key[1] or level, row["module"], str(len(row["instances"])),
                      number(row["cells"]), number(row["flops"]), number(row["area"])])
    for key in flows:
        row = final.rows[key]
        lines.append([key[1], "", "", number(row["cells"]), number(row["flops"]), number(row["area"])])
    lines.append(["total", "", ""] + sums(final.rows, units + flows))

    header = ["unit", "module", "instances", "cells", "flops", "area (um2)"]
    widths = [max(len(fields[column]) for fields in lines + [header]) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def render(fields):
        return ("   " + "  ".join(field.ljust(width) for field, width in zip(fields, widths))).rstrip()

    output = [f".. table:: {caption}", "", rule, render(header), rule]
    output += [render(fields) for fields in lines]
    output.append(rule)
    return "\n".join(output) + "\n"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def shown(path):
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def main():
    parser = argparse.ArgumentParser(description="Cells, flops and area of a level's netlist by RTL unit.")
    parser.add_argument("level", choices=[PARTITION, TOP])
    parser.add_argument("--netlist", help="netlist to count (default build/LEVEL/6_final.v)")
    parser.add_argument("--synth", help="synthesis netlist for comparison (default build/LEVEL/1_synth.v)")
    parser.add_argument("--no-synth", action="store_true", help="leave out the synthesis columns")
    parser.add_argument("--rst", help="also write the table as an RST fragment to this file")
    parser.add_argument("--caption", help="caption of the RST table")
    parser.add_argument("--work", help="work folder (default build/unit_sizes_work)")
    arguments = parser.parse_args()

    level = arguments.level
    design_json = ROOT / ("design.json" if level == TOP else f"designs/{level}.json")
    netlist = ROOT / (arguments.netlist or f"build/{level}/6_final.v")
    synth_netlist = None if arguments.no_synth else ROOT / (arguments.synth or f"build/{level}/1_synth.v")
    work = ROOT / (arguments.work or "build/unit_sizes_work")
    work.mkdir(parents=True, exist_ok=True)

    try:
        if not netlist.exists():
            raise CheckError(f"missing netlist {shown(netlist)}")
        design = json.loads(design_json.read_text())
        hierarchy = Hierarchy(level, *elaborate(level, design, work))
        srams = [name for name in design.get("macros", []) if name.startswith("RM_")]
        cells = load_cells([STDCELL_LIB] + [SRAM_DIR / "lib" / f"{name}_slow_1p08V_125C.lib" for name in srams])
        areas = lef_areas(STDCELL_LEF)

        final = Attribution(netlist, level, hierarchy, dict(cells), areas)
        synth = None
        if synth_netlist and synth_netlist.exists():
            synth = Attribution(synth_netlist, level, hierarchy, dict(cells), areas)
    except CheckError as error:
        print(f"unit_sizes: {error}")
        sys.exit(1)

    sources = [shown(netlist)] + ([shown(synth_netlist)] if synth else [])
    print(text_table(level, final, synth, sources))
    if arguments.rst:
        Path(arguments.rst).write_text(rst_table(level, final, arguments.caption or f"Cells of {level} by unit"))

    failed = False
    for attribution, source in zip((final, synth), sources):
        if attribution is None:
            continue
        counted = sum(row["cells"] for row in attribution.rows.values())
        if attribution.unplaced or counted != len(attribution.design.leaves):
            failed = True
            print(f"\nunit_sizes: cells of {source} in no row: {len(attribution.unplaced)}")
            for path, master in attribution.unplaced[:20]:
                print(f"  {path} {master}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
