#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# current_density.py: DC current density in supply wires and vias
# -----------------------------------------------------------------------------
"""Judges every resistor of the IR step's supply grids against the
technology LEF's DCCURRENTDENSITY AVERAGE.

A resistor between two nodes on one layer is a wire. Its current is divided
by the width of the metal that carries it: the narrow side of the widest
shape of the net on that layer (grid wire, via enclosure, block pin, or the
pin of a cell or macro), taken at the narrowest point along the resistor.

A resistor between two layers belongs to the via of that layer pair that
lies nearest to both of its nodes. The IR step splits a via array into
several resistors and moves their nodes onto nodes that already lie on
each layer, up to a few um outside the via. The currents of all resistors
of one via are therefore added and shared evenly over its cuts. Vias of
one layer pair whose boxes overlap count as one via, with their distinct
cuts.

Cut limits are taken per cut. The LEF/DEF reference defines a cut layer's
DCCURRENTDENSITY in mA per square micron of cut area, but the kit's process
specification (section 2.15, Maximum Current Densities) states the same
figures in mA per via, and the kit's LEF copies them. --cut-unit area
applies them per square micron instead.
"""

import argparse
import csv
import math
import os
import re
import subprocess
import sys
import time
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

LEVELS = ("correlator", "hop_estimator")
NETS = ("VDD", "VSS")
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

TILE_UM = 10.0
VIA_REACH_UM = 10.0
EPS = 1.0
LISTED = 5

layer_rank = {}


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Technology limits
# -----------------------------------------------------------------------------
class Layer:
    def __init__(self, name, kind, limit, problem):
        self.name = name
        self.kind = kind
        self.limit = limit
        self.problem = problem


def read_technology(path):
    if not Path(path).is_file():
        raise CheckError(f"missing technology LEF {path}")
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    layers = []
    # A layer block opens with a bare "LAYER name" line. The LAYER
    # statements of via definitions end in a semicolon on the same line.
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        kind = kind.group(1) if kind else "UNKNOWN"
        limit = None
        problem = None
        statements = re.findall(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if len(statements) > 1:
            problem = "more than one DCCURRENTDENSITY AVERAGE"
        elif statements:
            try:
                limit = float(statements[0])
            except ValueError:
                problem = f"DCCURRENTDENSITY AVERAGE as a table ({' '.join(statements[0].split()[:3])} ...)"
        layers.append(Layer(name, kind, limit, problem))
    if not layers:
        raise CheckError(f"no layer found in {path}")
    return layers


def cut_between(layers):
    routing = [index for index, layer in enumerate(layers) if layer.kind == "ROUTING"]
    pairs = {}
    for lower, upper in zip(routing, routing[1:]):
        cuts = [layer for layer in layers[lower + 1:upper] if layer.kind == "CUT"]
        if len(cuts) == 1:
            pairs[(layers[lower].name, layers[upper].name)] = cuts[0].name
    return pairs


# -----------------------------------------------------------------------------
# Supply shapes of the layout
# -----------------------------------------------------------------------------
class Index:
    def __init__(self, tile):
        self.tile = tile
        self.cells = defaultdict(list)

    def add(self, item):
        tile = self.tile
        for tx in range(int(item[0] // tile), int(item[2] // tile) + 1):
            for ty in range(int(item[1] // tile), int(item[3] // tile) + 1):
                self.cells[(tx, ty)].append(item)

    def query(self, xl, yl, xh, yh):
        tile = self.tile
        found = {}
        for tx in range(int(xl // tile), int(xh // tile) + 1):
            for ty in range(int(yl // tile), int(yh // tile) + 1):
                for item in self.cells.get((tx, ty), ()):
                    found[id(item)] = item
        return found.values()


class Via:
    def __init__(self, box, cuts, name):
        self.box = list(box)
        self.cuts = set(cuts)
        self.names = {name}
        self.current = 0.0
        self.resistors = 0

    def absorb(self, other):
        self.box = [min(self.box[0], other.box[0]), min(self.box[1], other.box[1]),
                    max(self.box[2], other.box[2]), max(self.box[3], other.box[3])]
        self.cuts |= other.cuts
        self.names |= other.names

    def cut_area(self):
        return sum((xh - xl) * (yh - yl) for xl, yl, xh, yh in self.cuts)


def dump_layout(layout, nets, output):
    if not Path(layout).is_file():
        raise CheckError(f"missing layout {layout}")
    output.parent.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, SUPPLY_LAYOUT=str(layout), SUPPLY_OUT=str(output), SUPPLY_NETS=" ".join(nets))
    command = ["openroad", "-python", "-no_splash", "-threads", "1", "-exit",
               str(ROOT / "scripts/supply_shapes.py")]
    try:
        run = subprocess.run(command, env=env, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"supply shapes of {layout}: {error}")
    if run.returncode != 0:
        tail = "\n".join((run.stdout + run.stderr).splitlines()[-5:])
        raise CheckError(f"supply shapes of {layout} failed:\n{tail}")


class Layout:
    def __init__(self, path, nets):
        self.units = None
        self.wires = {net: {} for net in nets}
        self.vias = {net: {} for net in nets}
        self.ports = {net: [] for net in nets}
        wires = {net: defaultdict(list) for net in nets}
        vias = {net: defaultdict(list) for net in nets}
        complete = False
        via = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#") or fields[0] == "net":
                    continue
                kind = fields[0]
                if kind == "units":
                    self.units = int(fields[1])
                elif kind == "end":
                    complete = True
                elif kind == "wire":
                    xl, yl, xh, yh = map(int, fields[3:7])
                    wires[fields[1]][fields[2]].append((xl, yl, xh, yh, min(xh - xl, yh - yl), fields[7]))
                elif kind == "via":
                    net, bottom, top = fields[1], fields[2], fields[4]
                    via = (int(fields[5]), Via(map(int, fields[6:10]), (), fields[10]))
                    vias[net][(bottom, top)].append(via)
                elif kind == "cut" and via is not None:
                    via[1].cuts.add(tuple(map(int, fields[3:7])))
                elif kind == "port":
                    self.ports[fields[1]].append((fields[2], tuple(map(int, fields[3:7])), fields[7]))
                else:
                    raise CheckError(f"{path}:{number}: cannot parse {line.strip()}")
        if self.units is None or not complete:
            raise CheckError(f"{path} is incomplete")

        tile = TILE_UM * self.units
        for net in nets:
            for layer, boxes in wires[net].items():
                self.wires[net][layer] = Index(tile)
                for box in boxes:
                    self.wires[net][layer].add(box)
            for pair, found in vias[net].items():
                for cuts, item in found:
                    if len(item.cuts) != cuts:
                        raise CheckError(f"{path}: via {min(item.names)} lists {len(item.cuts)} of its {cuts} cuts")
                self.vias[net][pair] = self.merge([item for _, item in found], tile)

    @staticmethod
    def merge(vias, tile):
        parent = list(range(len(vias)))

        def root(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        placed = Index(tile)
        for number, via in enumerate(vias):
            box = via.box
            for xl, yl, xh, yh, other in placed.query(*box):
                if xl < box[2] and box[0] < xh and yl < box[3] and box[1] < yh:
                    parent[root(other)] = root(number)
            placed.add((*box, number))
        merged = {}
        for number, via in enumerate(vias):
            top = root(number)
            if top in merged:
                merged[top].absorb(via)
            else:
                merged[top] = via
        index = Index(tile)
        for via in merged.values():
            index.add((*via.box, via))
        return index


# -----------------------------------------------------------------------------
# Widths and vias
# -----------------------------------------------------------------------------
def holds(box, x, y):
    return box[0] - EPS <= x <= box[2] + EPS and box[1] - EPS <= y <= box[3] + EPS


def wire_width(index, x0, y0, x1, y1):
    """Narrowest width along the resistor, and the shape that sets it."""
    if index is None:
        return None
    if abs(y0 - y1) <= EPS or abs(x0 - x1) <= EPS:
        horizontal = abs(y0 - y1) <= EPS < abs(x0 - x1)
        if horizontal:
            across, start, end = y0, min(x0, x1), max(x0, x1)
        else:
            across, start, end = x0, min(y0, y1), max(y0, y1)
        shapes = []
        for box in index.query(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)):
            low, high, side_low, side_high = (box[0], box[2], box[1], box[3]) if horizontal else \
                                             (box[1], box[3], box[0], box[2])
            if side_low - EPS <= across <= side_high + EPS and low - EPS <= end and high + EPS >= start:
                shapes.append((low, high, box))
        points = sorted({start, end} | {value for low, high, _ in shapes for value in (low, high)
                                       if start < value < end})
        if len(points) == 1:
            points = [start, start]
        narrowest = None
        for left, right in zip(points, points[1:]):
            widest = None
            for low, high, box in shapes:
                if low - EPS <= left and high + EPS >= right and (widest is None or box[4] > widest[4]):
                    widest = box
            if widest is None:
                return None
            if narrowest is None or widest[4] < narrowest[4]:
                narrowest = widest
        return narrowest

    # Diagonal resistors run inside a cell's pin, from its rail to the pin's
    # node, so both ends are judged on the shape that holds them.
    narrowest = None
    for x, y in ((x0, y0), (x1, y1)):
        widest = None
        for box in index.query(x, y, x, y):
            if holds(box, x, y) and (widest is None or box[4] > widest[4]):
                widest = box
        if widest is None:
            return None
        if narrowest is None or widest[4] < narrowest[4]:
            narrowest = widest
    return narrowest


def distance_to(box, x, y):
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


def nearest_vias(index, lower, upper, reach):
    """Vias nearest to both nodes, and their summed distance; a tie gets
    the current at every via of the tie."""
    if index is None:
        return [], None
    scored = []
    for item in index.query(min(lower[0], upper[0]) - reach, min(lower[1], upper[1]) - reach,
                            max(lower[0], upper[0]) + reach, max(lower[1], upper[1]) + reach):
        score = distance_to(item, *lower) + distance_to(item, *upper)
        if score <= reach:
            scored.append((score, item[4]))
    if not scored:
        return [], None
    best = min(score for score, _ in scored)
    return [via for score, via in scored if score <= best + EPS], best


# -----------------------------------------------------------------------------
# Feed points
# -----------------------------------------------------------------------------
# The IR step feeds a net at the sources of the sign-off configuration, else
# over its block pins on their highest layer.
def power_settings(path):
    """The [power] table of a configuration, its included files merged in."""
    settings = tomllib.loads(Path(path).read_text())
    include = settings.get("include") or []
    power = {}
    for name in [include] if isinstance(include, str) else include:
        if not (ROOT / name).is_file():
            raise SystemExit(f"FAIL: {path} includes {name}, which is missing")
        for key, value in power_settings(ROOT / name).items():
            if isinstance(value, dict):
                power.setdefault(key, {}).update(value)
            else:
                power[key] = value
    for key, value in settings.get("power", {}).items():
        if isinstance(value, dict):
            power.setdefault(key, {}).update(value)
        else:
            power[key] = value
    return power


def feed_points(config, net, layout):
    if config and not Path(config).is_file():
        raise CheckError(f"no sign-off configuration {config}, so the feed points are unknown")
    power = power_settings(config) if config else {}
    units = layout.units
    points = power.get("sources", {}).get(net)
    if points:
        return [(f"source {layer} ({x:.2f}, {y:.2f})", layer, None, (x * units, y * units))
                for layer, x, y in points]

    feeds = []
    boxes = defaultdict(list)
    for layer, box, port in layout.ports[net]:
        boxes[port].append((layer, box))
    for port, shapes in boxes.items():
        highest = max(layer_rank.get(layer, -1) for layer, _ in shapes)
        for layer, box in shapes:
            if layer_rank.get(layer, -1) == highest:
                feeds.append((f"pin {port} {layer} ({box[0] / units:.2f}, {box[1] / units:.2f})", layer, box, None))
    return feeds


def feed_currents(segments, feeds, units):
    """Current leaving each feed point, over the resistors from its nodes
    to any node that is not a feed node."""
    nodes = defaultdict(set)
    for layer0, x0, y0, layer1, x1, y1, _ in segments:
        nodes[layer0].add((x0, y0))
        nodes[layer1].add((x1, y1))
    owner = {}
    table = []
    for number, (label, layer, box, point) in enumerate(feeds):
        members = set()
        distance = None
        if box is not None:
            members = {(layer, x, y) for x, y in nodes.get(layer, ()) if holds(box, x * units, y * units)}
        elif nodes.get(layer):
            x, y = min(nodes[layer], key=lambda node: math.hypot(node[0] * units - point[0], node[1] * units - point[1]))
            distance = math.hypot(x * units - point[0], y * units - point[1]) / units
            members = {(layer, x, y)}
        for member in members:
            owner.setdefault(member, number)
        table.append([label, len(members), distance, 0.0])
    for layer0, x0, y0, layer1, x1, y1, amps in segments:
        first = owner.get((layer0, x0, y0))
        second = owner.get((layer1, x1, y1))
        if (first is None) != (second is None):
            table[second if first is None else first][3] += amps * 1e3
    return table, bool(owner)


# -----------------------------------------------------------------------------
# One net
# -----------------------------------------------------------------------------
def read_currents(path):
    if not Path(path).is_file():
        raise CheckError(f"missing {path}")
    segments = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise CheckError(f"{path} is empty")
        if [field.strip() for field in header] != HEADER:
            raise CheckError(f"{path}: unexpected header {','.join(header)}")
        for row in reader:
            try:
                if len(row) != 7 or not row[0] or not row[3]:
                    raise ValueError
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{reader.line_num}: cannot parse '{','.join(row)}'")
            segments.append((row[0], values[0], values[1], row[3], values[2], values[3], abs(values[4])))
    if not segments:
        raise CheckError(f"{path} has no segments")
    return segments


def check_net(net, path, layout, layers, pairs, cut_unit, config):
    by_name = {layer.name: layer for layer in layers}
    segments = read_currents(path)
    units = layout.units
    count = defaultdict(int)
    over = defaultdict(int)
    carried = defaultdict(float)
    worst = {}
    unfound = defaultdict(list)
    used = {}
    moved = defaultdict(int)
    farthest = defaultdict(float)
    tied = defaultdict(int)
    errors = []

    for layer0, x0, y0, layer1, x1, y1, amps in segments:
        milliamps = amps * 1e3

        # Wires
        if layer0 == layer1:
            count[layer0] += 1
            carried[layer0] = max(carried[layer0], milliamps)
            box = wire_width(layout.wires[net].get(layer0), x0 * units, y0 * units, x1 * units, y1 * units)
            where = f"({x0:.3f}, {y0:.3f}) - ({x1:.3f}, {y1:.3f})"
            if box is None or box[4] <= 0:
                unfound[layer0].append(f"{where} {milliamps:.4g} mA")
                continue
            width = box[4] / units
            density = milliamps / width
            limit = by_name[layer0].limit if layer0 in by_name else None
            if limit is not None and density > limit:
                over[layer0] += 1
            if layer0 not in worst or density > worst[layer0][0]:
                worst[layer0] = (density, f"{where}, {milliamps:.4g} mA over {width:.3f} um, {box[5]}")
            continue

        # Vias
        (lower, xl, yl), (upper, xu, yu) = sorted(((layer0, x0, y0), (layer1, x1, y1)),
                                                  key=lambda node: layer_rank.get(node[0], -1))
        cut = pairs.get((lower, upper))
        if cut is None:
            errors.append(f"{lower} to {upper} at ({xl:.3f}, {yl:.3f}): no single cut layer joins them")
            continue
        count[cut] += 1
        carried[cut] = max(carried[cut], milliamps)
        found, offset = nearest_vias(layout.vias[net].get((lower, upper)), (xl * units, yl * units),
                                     (xu * units, yu * units), VIA_REACH_UM * units)
        if not found:
            unfound[cut].append(f"({xl:.3f}, {yl:.3f}) {lower} - ({xu:.3f}, {yu:.3f}) {upper} {milliamps:.4g} mA")
            continue
        if offset > EPS:
            moved[cut] += 1
            farthest[cut] = max(farthest[cut], offset / units)
        if len(found) > 1:
            tied[cut] += 1
        for via in found:
            via.current += milliamps
            via.resistors += 1
            used[id(via)] = (cut, via)

    for cut, via in used.values():
        if cut_unit == "cut":
            density = via.current / len(via.cuts)
        else:
            density = via.current / (via.cut_area() / units / units)
        limit = by_name[cut].limit
        if limit is not None and density > limit:
            over[cut] += 1
        if cut not in worst or density > worst[cut][0]:
            x = (via.box[0] + via.box[2]) / 2 / units
            y = (via.box[1] + via.box[3]) / 2 / units
            worst[cut] = (density, f"({x:.3f}, {y:.3f}), {via.current:.4g} mA in {via.resistors} resistors "
                                   f"over {len(via.cuts)} cuts, {'+'.join(sorted(via.names))}")

    # Verdicts by layer
    rows = []
    names = sorted(count, key=lambda name: layer_rank.get(name, len(layer_rank)))
    for name in names:
        layer = by_name.get(name)
        routing = layer is None or layer.kind == "ROUTING"
        unit = "mA/um" if routing else ("mA/cut" if cut_unit == "cut" else "mA/um2")
        limit = layer.limit if layer else None
        density, where = worst.get(name, (None, "-"))
        if layer is None:
            errors.append(f"{name}: not a layer of the technology LEF")
        elif layer.problem:
            errors.append(f"{name}: {layer.problem}")
        elif limit is None and carried[name] > 0:
            errors.append(f"{name}: carries up to {carried[name]:.4g} mA, but the technology LEF states "
                          f"no DCCURRENTDENSITY AVERAGE for it")
        if unfound[name]:
            errors.append(f"{name}: {len(unfound[name])} resistors with no {'width' if routing else 'via'} "
                          f"found, first " + "; ".join(unfound[name][:LISTED]))
        if over[name]:
            errors.append(f"{name}: {over[name]} over the limit of {limit:g} {unit}, worst {density:.4g} at {where}")
        ratio = density / limit if density is not None and limit else None
        rows.append((name, limit, unit, density, ratio, count[name], over[name], where))
    offsets = [(name, moved[name], farthest[name], tied[name]) for name in names if moved[name] or tied[name]]

    feeds, fed = feed_currents(segments, feed_points(config, net, layout), units)
    if not fed:
        errors.append("no node of the grid lies at a feed point")
    return rows, offsets, feeds, errors, len(segments)


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def figure(value, digits=4):
    return "-" if value is None else f"{value:.{digits}f}"


def report_net(lines, rows, offsets, feeds):
    lines.append(f"{'layer':<10} {'limit':>8} {'unit':<7} {'worst':>9} {'ratio':>7} {'resistors':>10} "
                 f"{'over':>5}  location")
    for name, limit, unit, density, ratio, resistors, over, where in rows:
        lines.append(f"{name:<10} {figure(limit, 3):>8} {unit:<7} {figure(density):>9} {figure(ratio):>7} "
                     f"{resistors:>10} {over:>5}  {where}")
    if offsets:
        lines.append("")
        lines.append(f"{'cut':<10} {'resistors off their via':>24} {'farthest_um':>12} {'tied':>6}")
        for name, moved, farthest, tied in offsets:
            lines.append(f"{name:<10} {moved:>24} {farthest:>12.3f} {tied:>6}")
    lines.append("")
    lines.append(f"{'feed point':<52} {'nodes':>6} {'current_mA':>11}")
    for label, members, distance, milliamps in feeds:
        note = "" if distance is None else f"  nearest node {distance:.3f} um away"
        lines.append(f"{label:<52} {members:>6} {milliamps:>11.4f}{note}")
    lines.append(f"{'total':<52} {'':>6} {sum(feed[3] for feed in feeds):>11.4f}")


def main():
    parser = argparse.ArgumentParser(description="DC current density in supply wires and vias")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS))
    parser.add_argument("--nets", nargs="+", default=list(NETS))
    parser.add_argument("--tech-lef", default=str(FLOW_HOME / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--currents", default="build/signoff/{level}/ir/{net}.current.csv")
    parser.add_argument("--layout", default="build/signoff/{level}/layout/final.odb")
    parser.add_argument("--config", default="signoff/{level}.toml")
    parser.add_argument("--cut-unit", choices=("cut", "area"), default="cut")
    parser.add_argument("--work", default="build/checks/current_density")
    parser.add_argument("--report", default="build/checks/current_density/report.txt")
    args = parser.parse_args()

    started = time.time()
    lines = ["# Supply current density, written by scripts/current_density.py",
             f"# technology LEF {args.tech_lef}, cut limits per {args.cut_unit}"]
    failures = []
    try:
        layers = read_technology(args.tech_lef)
    except CheckError as error:
        layers = []
        failures.append(str(error))
    for rank, layer in enumerate(layers):
        layer_rank[layer.name] = rank
    pairs = cut_between(layers)

    for level in args.levels if layers else ():
        level_started = time.time()
        layout_path = args.layout.format(level=level)
        try:
            shapes = Path(args.work) / f"{level}.shapes"
            dump_layout(layout_path, args.nets, shapes)
            layout = Layout(shapes, args.nets)
        except CheckError as error:
            failures.append(f"{level}: {error}")
            lines.append(f"\n{level}: FAIL {error}")
            continue

        for net in args.nets:
            title = f"{level} {net}"
            path = args.currents.format(level=level, net=net)
            lines += ["", "-" * 79, f"{title}: {path}", "-" * 79]
            try:
                rows, offsets, feeds, errors, total = check_net(net, path, layout, layers, pairs, args.cut_unit,
                                                                args.config.format(level=level))
            except CheckError as error:
                errors = [str(error)]
            else:
                lines.append(f"{total} resistors, layout {layout_path}")
                lines.append("")
                report_net(lines, rows, offsets, feeds)
            lines.append("")
            for error in errors:
                lines.append(f"FAIL {error}")
                failures.append(f"{title}: {error}")
            lines.append(f"{title}: {'FAIL' if errors else 'PASS'}")
        lines.append(f"\n{level}: {time.time() - level_started:.0f} s")

    verdict = "CURRENT DENSITY PASS" if not failures else f"CURRENT DENSITY FAIL ({len(failures)} findings)"
    lines += ["", verdict]
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{verdict}: {report} ({time.time() - started:.0f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
