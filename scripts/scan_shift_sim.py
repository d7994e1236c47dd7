#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift_sim.py: scan chain trace and shift simulation
# -----------------------------------------------------------------------------
"""Scan chain trace and shift simulation of one level's netlist."""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
STDCELL_LIB = FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_DIR = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram"

PARTITION = "correlator"
MAX_CHAIN_FLOPS = 1300
SCAN_DATA_PIN = "SCD"
PATTERN_SEED = 20
OBSERVED_CYCLES = 256


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){};:,]|[^\s(){};:,"]+', re.S)


def parse_liberty(path):
    """Returns the tree of groups as (kind, names, attributes, groups)."""
    tokens = [token for token in LIBERTY_TOKEN.findall(Path(path).read_text())
              if not token.startswith("/*") and token != "\\\n"]
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            # The kit's SRAM views leave out some semicolons.
            stack[-1][2][token] = tokens[position + 2].strip('"')
            position += 4 if tokens[position + 3] == ";" else 3
        elif following == "(":
            end = tokens.index(")", position)
            names = [name.strip('"') for name in tokens[position + 2:end] if name != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = (token, names, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1][2].setdefault(token, names)
                position = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
        else:
            position += 1
    return root


class Cell:
    def __init__(self, group):
        self.name = group[1][0]
        self.attributes = group[2]
        self.pins = {}
        self.sequential = None
        for kind, names, attributes, groups in group[3]:
            if kind in ("pin", "bus"):
                for name in names:
                    self.pins[name] = attributes
            elif kind in ("ff", "latch"):
                self.sequential = (kind, names, attributes)
            elif kind == "statetable":
                self.sequential = ("statetable", names, attributes)

    def direction(self, pin):
        return self.pins.get(pin, {}).get("direction", "input")

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin.get("direction") == "input"]

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin.get("direction") == "output"]

    def is_scan_flop(self):
        return self.sequential is not None and self.sequential[0] == "ff" and SCAN_DATA_PIN in self.pins

    def is_latch(self):
        return self.sequential is not None and self.sequential[0] == "latch"

    def transfer(self):
        """For a buffer or inverter, (input, output, inversion); else None."""
        inputs, outputs = self.inputs(), self.outputs()
        if self.sequential or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.pins[outputs[0]].get("function")
        if function is None:
            return None
        values = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
        if values == [0, 1]:
            return inputs[0], outputs[0], 0
        if values == [1, 0]:
            return inputs[0], outputs[0], 1
        return None


def load_cells(paths):
    cells = {}
    for path in paths:
        if not Path(path).exists():
            raise CheckError(f"missing Liberty file {path}")
        for group in parse_liberty(path)[3]:
            for cell in group[3]:
                if cell[0] == "cell":
                    cells[cell[1][0]] = Cell(cell)
    return cells


# -----------------------------------------------------------------------------
# Liberty functions
# -----------------------------------------------------------------------------
FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&|+^]")


def function_tree(text):
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def both():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def unary():
        if peek() == "!":
            take()
            return ("not", [unary()])
        node = primary()
        while peek() == "'":
            take()
            node = ("not", [node])
        return node

    def primary():
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise CheckError(f"unbalanced function {text}")
            return node
        if token in ("0", "1"):
            return ("const", token)
        return ("pin", token)

    tree = either()
    if position != len(tokens):
        raise CheckError(f"unparsed function {text}")
    return tree


def evaluate(text, values):
    def walk(node):
        kind, body = node
        if kind == "const":
            return int(body)
        if kind == "pin":
            return values.get(body, 0)
        results = [walk(child) for child in body]
        if kind == "not":
            return 1 - results[0]
        if kind == "and":
            return int(all(results))
        if kind == "or":
            return int(any(results))
        value = 0
        for result in results:
            value ^= result
        return value
    return walk(function_tree(text))


def verilog_expression(text):
    def walk(node):
        kind, body = node
        if kind == "const":
            return "1'b" + body
        if kind == "pin":
            return body
        if kind == "not":
            return "~" + walk(body[0])
        operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
        return "(" + operator.join(walk(child) for child in body) + ")"
    return walk(function_tree(text))


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
# Flops and latches update by non-blocking assignment, so every flop behind
# the clock tree samples before any output moves. The kit's own models
# update in the active region and lose bits behind clock buffers in Icarus.
def cell_model(cell):
    pins = [pin for pin in cell.pins if cell.direction(pin) in ("input", "output", "inout")]
    lines = [f"module {cell.name} ({', '.join(pins)});"]
    for pin in pins:
        lines.append(f"  {cell.direction(pin)} {pin};")

    kind = cell.sequential[0] if cell.sequential else None
    if kind == "statetable":
        if cell.attributes.get("clock_gating_integrated_cell") not in ("latch_posedge", "latch_posedge_precontrol"):
            raise CheckError(f"no model for the state table of {cell.name}")
        role = {key: name for name, pin in cell.pins.items()
                for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin")
                if pin.get(key) == "true"}
        clock, out = role["clock_gate_clock_pin"], role["clock_gate_out_pin"]
        enables = " | ".join(role[key] for key in ("clock_gate_enable_pin", "clock_gate_test_pin") if key in role)
        lines += ["  reg enabled;",
                  f"  always @* if (!{clock}) enabled = {enables};",
                  f"  assign {out} = {clock} & enabled;"]
    elif kind in ("ff", "latch"):
        state, inverse = cell.sequential[1][:2]
        attributes = cell.sequential[2]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        clear = attributes.get("clear")
        preset = attributes.get("preset")
        if clear:
            lines.append(f"  wire clear = {verilog_expression(clear)};")
        if preset:
            lines.append(f"  wire preset = {verilog_expression(preset)};")
        if kind == "ff":
            lines.append(f"  wire next_state = {verilog_expression(attributes['next_state'])};")
            lines.append(f"  wire clocked_on = {verilog_expression(attributes['clocked_on'])};")
            events = ["posedge clocked_on"] + (["posedge clear"] if clear else []) + (["posedge preset"] if preset else [])
            body = "    " + (f"if (clear) {state} <= 1'b0; else " if clear else "") + \
                   (f"if (preset) {state} <= 1'b1; else " if preset else "") + f"{state} <= next_state;"
            lines += [f"  always @({' or '.join(events)})", body]
        else:
            lines.append(f"  wire data_in = {verilog_expression(attributes['data_in'])};")
            lines.append(f"  wire enable = {verilog_expression(attributes['enable'])};")
            body = "    " + (f"if (clear) {state} <= 1'b0; else " if clear else "") + \
                   (f"if (preset) {state} <= 1'b1; else " if preset else "") + f"if (enable) {state} <= data_in;"
            lines += ["  always @*", body]

    for pin in cell.outputs():
        function = cell.pins[pin].get("function") or cell.pins[pin].get("state_function")
        if kind == "statetable":
            continue
        if function is None or "three_state" in cell.pins[pin]:
            raise CheckError(f"no model for output {pin} of {cell.name}")
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
VERILOG_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_$][\w$]*|\d+|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []
        self.file = None


def parse_netlist(path):
    text = Path(path).read_text()
    tokens = [token for token in VERILOG_TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise CheckError(f"{path}: expected '{value}' near '{' '.join(tokens[position:position + 8])}'")
        position += 1

    def parse_range():
        nonlocal position
        if tokens[position] != "[":
            return None
        left = int(tokens[position + 1])
        expect_at = position + 2
        if tokens[expect_at] == ":":
            right = int(tokens[expect_at + 1])
            position = expect_at + 3
        else:
            right = left
            position = expect_at + 1
        return left, right

    def parse_expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            parts = []
            while True:
                if tokens[position].isdigit() and tokens[position + 1] == "{":
                    count = int(tokens[position])
                    position += 2
                    inner = parse_expression()
                    expect("}")
                    parts.append(("repeat", count, inner))
                else:
                    parts.append(parse_expression())
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return ("concat", parts)
        if "'" in token:
            position += 1
            return ("const", token)
        position += 1
        selection = parse_range()
        return ("name", token, selection)

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        module.file = path
        modules[module.name] = module
        position += 2
        expect("(")
        while tokens[position] != ")":
            if tokens[position] != ",":
                module.ports.append(tokens[position])
            position += 1
        position += 1
        expect(";")
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                position += 1
                while tokens[position] in ("wire", "reg", "signed"):
                    position += 1
                declared = parse_range()
                while True:
                    name = tokens[position]
                    position += 1
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
                    if declared:
                        module.ranges[name] = declared
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif keyword == "assign":
                position += 1
                while True:
                    left = parse_expression()
                    expect("=")
                    right = parse_expression()
                    module.assigns.append((left, right))
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            else:
                cell = keyword
                position += 1
                if tokens[position] == "#":
                    depth = 0
                    while True:
                        position += 1
                        if tokens[position] == "(":
                            depth += 1
                        elif tokens[position] == ")":
                            depth -= 1
                            if depth == 0:
                                position += 1
                                break
                name = tokens[position]
                position += 1
                expect("(")
                connections = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    connections[pin] = parse_expression() if tokens[position] != ")" else None
                    expect(")")
                position += 1
                expect(";")
                module.instances.append((cell, name, connections))
        position += 1
    return modules


def clean(name):
    return name[1:] if name.startswith("\\") else name


def bits(module, expression):
    """The net names of an expression, most significant first."""
    if expression is None:
        return []
    kind = expression[0]
    if kind == "concat":
        result = []
        for part in expression[1]:
            if part[0] == "repeat":
                result += bits(module, part[2]) * part[1]
            else:
                result += bits(module, part)
        return result
    if kind == "const":
        width, value = expression[1].split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        digits = value[1:].replace("_", "")
        if set(digits.lower()) & set("xz"):
            return ["1'bx"] * int(width)
        number = int(digits, base)
        return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]
    name, selection = expression[1], expression[2]
    if selection is None:
        selection = module.ranges.get(name)
        if selection is None:
            return [name]
    left, right = selection
    step = -1 if left > right else 1
    return [f"{name}[{index}]" for index in range(left, right + step, step)]


def port_bits(module, port):
    declared = module.ranges.get(port)
    if declared is None:
        return [port]
    left, right = declared
    step = -1 if left > right else 1
    return [f"{port}[{index}]" for index in range(left, right + step, step)]


class Design:
    """A flattened level: leaf instances and the nets between them."""

    def __init__(self, modules, top, cells):
        self.cells = cells
        self.parent = {}
        self.leaves = {}
        self.top = modules[top]
        bindings = {}
        for port in self.top.ports:
            for bit in port_bits(self.top, port):
                bindings[bit] = bit
        self.flatten(modules, self.top, "", bindings)
        self.connect()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def flatten(self, modules, module, prefix, bindings):
        def net(name):
            if name.startswith("1'b"):
                return name
            return bindings.get(name, prefix + name)

        for left, right in module.assigns:
            for first, second in zip(bits(module, left), bits(module, right)):
                self.join(net(first), net(second))

        for cell, name, connections in module.instances:
            path = prefix + clean(name)
            if cell in modules:
                child = modules[cell]
                inner = {}
                for port, expression in connections.items():
                    outer = [net(bit) for bit in bits(module, expression)]
                    for bit, value in zip(port_bits(child, port), outer):
                        inner[bit] = value
                self.flatten(modules, child, path + "/", inner)
                continue
            if cell not in self.cells:
                raise CheckError(f"no Liberty cell {cell} for {path}")
            pins = {}
            for pin, expression in connections.items():
                pins[pin] = [net(bit) for bit in bits(module, expression)]
            self.leaves[path] = (cell, pins, module.name, clean(name))

    def connect(self):
        self.driver = {}
        self.loads = {}
        for port in self.top.ports:
            for bit in port_bits(self.top, port):
                net = self.find(bit)
                if self.top.directions[port] == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for path, (cell, pins, _, _) in self.leaves.items():
            library_cell = self.cells[cell]
            for pin, nets in pins.items():
                for net in nets:
                    net = self.find(net)
                    if library_cell.direction(pin) == "output":
                        self.driver[net] = (path, pin)
                    else:
                        self.loads.setdefault(net, []).append((path, pin))

    def pin_net(self, path, pin):
        nets = self.leaves[path][1].get(pin) or []
        return self.find(nets[0]) if nets else None

    def scan_flops(self):
        return [path for path, leaf in self.leaves.items() if self.cells[leaf[0]].is_scan_flop()]


# -----------------------------------------------------------------------------
# Chain trace
# -----------------------------------------------------------------------------
def next_element(design, net, inversion):
    """The scan elements that a net reaches through buffers and inverters."""
    found = []
    pending = [(net, inversion)]
    seen = set()
    while pending:
        net, inversion = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for path, pin in design.loads.get(net, []):
            if path == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inversion))
                continue
            cell = design.cells[design.leaves[path][0]]
            if cell.is_scan_flop() and pin == SCAN_DATA_PIN:
                found.append(("flop", path, inversion))
            elif cell.is_latch() and pin == cell.sequential[2].get("data_in"):
                found.append(("latch", path, inversion))
            else:
                transfer = cell.transfer()
                if transfer and transfer[0] == pin:
                    output = design.pin_net(path, transfer[1])
                    if output is not None:
                        pending.append((output, inversion ^ transfer[2]))
    return found


def trace_chain(design, chain):
    found = [(design.find(f"scan_in[{chain}]"), 0)]
    flops, latches = [], 0
    while True:
        found = [element for net, inversion in found for element in next_element(design, net, inversion)]
        if len(found) != 1:
            names = ", ".join(item[1] for item in found[:4]) or "nothing"
            where = flops[-1] if flops else f"scan_in[{chain}]"
            raise CheckError(f"chain {chain} leaves {where} for {len(found)} scan elements ({names})")
        kind, name, inversion = found[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise CheckError(f"chain {chain} ends at {name}")
            return flops, latches, inversion
        if kind == "flop":
            flops.append(name)
        else:
            latches += 1
        if len(flops) > 4 * MAX_CHAIN_FLOPS:
            raise CheckError(f"chain {chain} does not end")

        # The chain may leave from either output of the element.
        cell = design.cells[design.leaves[name][0]]
        found = []
        for output in cell.outputs():
            net = design.pin_net(name, output)
            if net is not None:
                inverted = cell.pins[output].get("function") == cell.sequential[1][1]
                found.append((net, inversion ^ inverted))
        if not found:
            raise CheckError(f"chain {chain} stops at the open outputs of {name}")


def chain_count(module):
    declared = module.ranges.get("scan_in")
    if "scan_in" not in module.directions:
        raise CheckError(f"{module.name} has no scan_in port")
    return 1 if declared is None else abs(declared[0] - declared[1]) + 1


def trace_level(design):
    chains = []
    for chain in range(chain_count(design.top)):
        chains.append(trace_chain(design, chain))
    return chains


def check_structure(design, chains, partition_chains):
    problems = []
    chained = set()
    for chain, (flops, _, _) in enumerate(chains):
        repeated = chained.intersection(flops)
        if repeated:
            problems.append(f"chain {chain} repeats {len(repeated)} flops of other chains")
        chained.update(flops)
        if len(flops) > MAX_CHAIN_FLOPS:
            problems.append(f"chain {chain} holds {len(flops)} flops, more than {MAX_CHAIN_FLOPS}")

    missing = [flop for flop in design.scan_flops() if flop not in chained]
    if missing:
        own = [flop for flop in missing if "/" not in flop]
        problems.append(f"{len(missing)} scan flops on no chain ({len(own)} of them the level's own), e.g. {missing[0]}")

    if partition_chains is None:
        return problems

    if not any("/" not in flop for flops, _, _ in chains for flop in flops):
        problems.insert(0, "no chain holds any of the top's own flops: the top's stitching is not built")

    # Top chain PARTITION_CHAINS * i + j runs through chain j of partition
    # instance i and then through a segment of the top's own flops.
    per_partition = len(partition_chains)
    for chain, (flops, _, _) in enumerate(chains):
        index, local = divmod(chain, per_partition)
        instance = f"{PARTITION}_{index}/"
        own = [flop for flop in flops if "/" not in flop]
        inside = [flop for flop in flops if "/" in flop]
        expected = [instance + flop for flop in partition_chains[local][0]]
        if not own:
            problems.append(f"chain {chain} has no segment of the top's own flops")
        if inside != expected:
            problems.append(f"chain {chain} does not run through {instance}chain {local} as one segment")
        elif flops[:len(inside)] != inside:
            problems.append(f"chain {chain} takes top flops before it leaves {instance}")
    return problems


# -----------------------------------------------------------------------------
# Shift simulation
# -----------------------------------------------------------------------------
def write_bench(work, top, chains, cycles):
    inputs = [port for port in top.ports if top.directions[port] == "input"]
    outputs = [port for port in top.ports if top.directions[port] == "output"]
    held = {"rst_n": "1'b1", "scan_en": "1'b1", "test_mode": "1'b1"}
    lines = ["`timescale 1ns / 1ps", "module scan_shift_tb;"]
    for port in inputs + outputs:
        declared = top.ranges.get(port)
        width = f"[{declared[0]}:{declared[1]}] " if declared else ""
        kind = "reg" if port in inputs else "wire"
        lines.append(f"  {kind} {width}{port};")
    lines.append(f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    connections = ",\n".join(f"    .{port}({port})" for port in top.ports)
    lines.append(f"  {top.name} dut (\n{connections}\n  );")
    lines.append("  initial begin")
    lines.append('    $readmemb("pattern.txt", pattern);')
    for port in inputs:
        if port != "scan_in":
            lines.append(f"    {port} = {held.get(port, 0)};")
    lines.append("    clk = 1'b0;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      scan_in = pattern[cycle];")
    lines.append("      #20;")
    lines.append('      $display("SHIFT %0d %b", cycle, scan_out);')
    lines.append("      #5 clk = 1'b1;")
    lines.append("      #25 clk = 1'b0;")
    lines.append("    end")
    lines.append('    $display("SHIFT END");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    (work / "scan_shift_tb.v").write_text("\n".join(lines) + "\n")


def write_pattern(work, chains, cycles):
    generator = random.Random(PATTERN_SEED)
    pattern = [[generator.randint(0, 1) for _ in range(chains)] for _ in range(cycles)]
    # Row bits are written most significant first, chain 0 last.
    (work / "pattern.txt").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    return pattern


def run(command, work, log, timeout):
    try:
        result = subprocess.run(command, cwd=work, timeout=timeout, text=True,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {timeout} s")
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    (work / log).write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {work / log}")
    return result.stdout


def simulate(work, design, sources, cycles, chains):
    used = sorted({leaf[0] for leaf in design.leaves.values()})
    models = [cell_model(design.cells[name]) for name in used if not name.startswith("RM_IHPSG13")]
    (work / "cell_models.v").write_text("// Generated by scan_shift_sim.py from the kit's Liberty\n"
                                        "`timescale 1ns / 1ps\n" + "\n\n".join(models) + "\n")
    srams = [SRAM_DIR / "verilog" / f"{name}.v" for name in used if name.startswith("RM_IHPSG13")]
    if srams:
        srams.append(SRAM_DIR / "verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for model in srams:
        if not model.exists():
            raise CheckError(f"missing SRAM model {model}")

    write_bench(work, design.top, chains, cycles)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", "scan_shift.vvp",
               "scan_shift_tb.v", "cell_models.v"] + [str(source) for source in sources] + [str(model) for model in srams]
    for line in run(command, work, "iverilog.log", 900).splitlines():
        if line.strip():
            raise CheckError(f"unexpected compiler message: {line}")
    return run(["vvp", "-n", "scan_shift.vvp"], work, "vvp.log", 1800)


def compare(output, pattern, chains, lengths, inversions):
    observed = {}
    ended = False
    for line in output.splitlines():
        if line.startswith("SHIFT END"):
            ended = True
        elif line.startswith("SHIFT "):
            found = re.fullmatch(r"SHIFT (\d+) ([01xz]+)", line)
            if not found or len(found.group(2)) != chains:
                raise CheckError(f"unparsed line: {line}")
            observed[int(found.group(1))] = found.group(2)[::-1]
        elif line.strip() and not re.match(r"\S+: \$finish called at", line):
            raise CheckError(f"unparsed line: {line}")
    if not ended or len(observed) != len(pattern):
        raise CheckError("the shift simulation stopped early")

    results = []
    cycles = len(pattern)
    for chain in range(chains):
        stream = [observed[cycle][chain] for cycle in range(cycles)]

        def matches(delay):
            return all(stream[cycle] == str(pattern[cycle - delay][chain] ^ inversions[chain])
                       for cycle in range(delay, cycles))

        # A delay counts when at least 64 bits compare, so a chain somewhat
        # longer than traced still shows its length.
        delay = next((delay for delay in range(cycles - 64 + 1) if matches(delay)), None)
        unknown = sum(1 for cycle in range(lengths[chain], cycles) if stream[cycle] not in "01")
        results.append((delay, unknown))
    return results


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------
# Chain 0 of the simulated netlist skips one flop, so that the shift shows
# one cycle less than the trace counts.
def skip_one_flop(design, work, sources, flops):
    skipped, following = flops[len(flops) // 2], flops[len(flops) // 2 + 1]
    module_name, local = design.leaves[following][2], design.leaves[following][3]
    source_net = design.leaves[skipped][1][SCAN_DATA_PIN]
    skipped_module, skipped_local = design.leaves[skipped][2], design.leaves[skipped][3]
    if skipped_module != module_name:
        raise CheckError("self-test needs two neighbouring flops in one module")

    patched = []
    for source in sources:
        text = Path(source).read_text()
        skipped_at = re.search(r"\s" + re.escape(escaped(skipped_local)) + r"\s*\(", text)
        following_at = re.search(r"\s" + re.escape(escaped(local)) + r"\s*\(", text)
        if skipped_at and following_at:
            head = text[skipped_at.start():text.index(";", skipped_at.start())]
            feed = re.search(r"\.SCD\(([^()]*)\)", head).group(1)
            end = text.index(";", following_at.start())
            body = re.sub(r"\.SCD\([^()]*\)", lambda match: f".SCD({feed})", text[following_at.start():end])
            text = text[:following_at.start()] + body + text[end:]
            print(f"self-test: {following} now takes its scan data from ahead of {skipped}")
        target = work / f"selftest_{Path(source).name}"
        target.write_text(text)
        patched.append(target)
    return patched


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w$]", name) else name


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["correlator", "hop_estimator"])
    parser.add_argument("--netlist", help="level netlist (default build/LEVEL/6_final.v)")
    parser.add_argument("--partition-netlist", help="partition netlist for the top (default build/correlator/6_final.v)")
    parser.add_argument("--work", help="work folder (default build/checks/scan_LEVEL)")
    parser.add_argument("--selftest", action="store_true", help="simulate chain 0 with one flop bypassed, which must fail")
    arguments = parser.parse_args()

    level = arguments.level
    netlist = Path(arguments.netlist or f"build/{level}/6_final.v")
    work = ROOT / (arguments.work or f"build/checks/scan_{level}")
    work.mkdir(parents=True, exist_ok=True)
    print(f"scan_shift_sim: {level} from {netlist}")

    try:
        sources = [netlist]
        if level != PARTITION:
            sources.insert(0, Path(arguments.partition_netlist or f"build/{PARTITION}/6_final.v"))
        for source in sources:
            if not (ROOT / source).exists():
                raise CheckError(f"missing netlist {source}")
        sources = [ROOT / source for source in sources]

        modules = {}
        for source in sources:
            modules.update(parse_netlist(source))
        if level not in modules:
            raise CheckError(f"{netlist} holds no module {level}")
        used = {cell for module in modules.values() for cell, _, _ in module.instances if cell not in modules}
        srams = sorted(cell for cell in used if cell.startswith("RM_IHPSG13"))
        libraries = [STDCELL_LIB] + [SRAM_DIR / "lib" / f"{name}_typ_1p20V_25C.lib" for name in srams]
        cells = load_cells(libraries)

        partition_chains = None
        if level != PARTITION:
            partition_chains = trace_level(Design(modules, PARTITION, cells))
        design = Design(modules, level, cells)
        chains = trace_level(design)
        for chain, (flops, latches, inversion) in enumerate(chains):
            own = sum(1 for flop in flops if "/" not in flop)
            extra = f", {own} of the level's own" if level != PARTITION else ""
            print(f"chain {chain:2d}: {len(flops)} flops{extra}, {latches} lockup latches"
                  f"{', inverting' if inversion else ''}")
        problems = check_structure(design, chains, partition_chains)
        for problem in problems:
            print(f"structure: {problem}")
        if problems:
            raise CheckError(f"the chains of {level} differ from the specified structure")

        if arguments.selftest:
            sources = skip_one_flop(design, work, sources, chains[0][0])

        lengths = [len(flops) for flops, _, _ in chains]
        inversions = [inversion for _, _, inversion in chains]
        cycles = max(lengths) + OBSERVED_CYCLES
        pattern = write_pattern(work, len(chains), cycles)
        output = simulate(work, design, sources, cycles, len(chains))
        results = compare(output, pattern, len(chains), lengths, inversions)
    except CheckError as error:
        print(f"SCAN SHIFT FAIL: {error}")
        sys.exit(1)

    passed = True
    for chain, ((delay, unknown), length) in enumerate(zip(results, lengths)):
        good = delay == length and unknown == 0
        passed &= good
        shown = "no match" if delay is None else f"{delay} cycles"
        print(f"chain {chain:2d}: length {length:4d}, scan_out follows scan_in by {shown}, "
              f"{unknown} unknown bits  {'PASS' if good else 'FAIL'}")
    print(f"SCAN SHIFT {'PASS' if passed else 'FAIL'}: {level}, {len(results)} chains, {cycles} shift cycles")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
