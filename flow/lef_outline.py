#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lef_outline.py: abstract obstructions to the outline, supply pins kept clear
# -----------------------------------------------------------------------------
"""Rewrites the obstructions of a level's LEF abstract.

write_abstract_lef bloats each occupied layer to the bounding box of its
shapes, which can stop short of the outline. Every obstructed layer is set
to the whole outline here. On the layer named by --clear-layer, the supply
pins are cut out of the obstruction with the layer's spacing around them, so
that the level above can land on them from the side. Every supply pin on
that layer must run from the west to the east edge of the outline, or the
script stops: a strap that ends inside an obstruction cannot be joined.
"""

import argparse
import re
import sys
from pathlib import Path

SCALE = 1000


def micro(text):
    return round(float(text) * SCALE)


def text(value):
    return f"{value / SCALE:g}"


def read_abstract(lines):
    size, supplies, layers = None, [], []
    pin = use = layer = None
    in_obs = False
    for line in lines:
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "SIZE" and pin is None:
            size = (micro(fields[1]), micro(fields[3]))
        elif fields[0] == "PIN" and pin is None and not in_obs:
            pin, use, layer = fields[1], "SIGNAL", None
        elif pin and fields[:2] == ["END", pin]:
            pin = None
        elif pin and fields[0] == "USE":
            use = fields[1]
        elif pin and fields[0] == "LAYER":
            layer = fields[1]
        elif pin and fields[0] == "RECT" and use in ("POWER", "GROUND"):
            supplies.append((pin, layer, *[micro(value) for value in fields[1:5]]))
        elif fields[0] == "OBS":
            in_obs = True
        elif in_obs and fields[0] == "LAYER":
            layers.append(fields[1])
        elif in_obs and fields[0] == "END":
            in_obs = False
    return size, supplies, layers


def merge_straps(shapes):
    """Joins the abutting or overlapping pieces of each strap along x."""
    pieces = {}
    for pin, layer, x1, y1, x2, y2 in shapes:
        pieces.setdefault((pin, layer, y1, y2), []).append((x1, x2))
    merged = []
    for (pin, layer, y1, y2), spans in sorted(pieces.items()):
        spans.sort()
        west, east = spans[0]
        for x1, x2 in spans[1:]:
            if x1 > east:
                merged.append((pin, layer, west, y1, east, y2))
                west = x1
            east = max(east, x2)
        merged.append((pin, layer, west, y1, east, y2))
    return merged


def clear_bands(size, shapes, spacing):
    """Rectangles of the outline left once each shape, bloated by spacing, is cut out."""
    width, height = size
    cuts = sorted((max(0, y1 - spacing), min(height, y2 + spacing)) for _, _, _, y1, _, y2 in shapes)
    bands, bottom = [], 0
    for low, high in cuts:
        if low > bottom:
            bands.append((0, bottom, width, low))
        bottom = max(bottom, high)
    if bottom < height:
        bands.append((0, bottom, width, height))
    return bands


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--clear-layer", default="")
    parser.add_argument("--spacing", type=float, default=0.0)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    path = Path(arguments.lef)
    lines = path.read_text().splitlines()
    size, supplies, layers = read_abstract(lines)
    if size is None or not layers:
        sys.exit(f"lef_outline: {path} has no SIZE or no OBS")
    width, height = size
    report = [f"outline {text(width)} x {text(height)} um, obstructed layers {' '.join(layers)}"]

    # Supply straps on the cleared layer
    bands = None
    if arguments.clear_layer:
        straps = merge_straps([shape for shape in supplies if shape[1] == arguments.clear_layer])
        if not straps:
            sys.exit(f"lef_outline: no supply pin on {arguments.clear_layer} in {path}")
        short = [shape for shape in straps if shape[2] != 0 or shape[4] != width]
        for pin, layer, x1, y1, x2, y2 in short:
            report.append(f"FAIL {pin} {layer} strap at y {text(y1)}-{text(y2)} runs x {text(x1)}-{text(x2)}, "
                          f"not 0-{text(width)}")
        if short:
            Path(arguments.report).write_text("\n".join(report) + "\n")
            sys.exit(f"lef_outline: {len(short)} supply straps on {arguments.clear_layer} stop short of the "
                     f"outline edges; see {arguments.report}")
        bands = clear_bands(size, straps, micro(str(arguments.spacing)))
        report.append(f"{len(straps)} supply straps on {arguments.clear_layer} reach both edges; "
                      f"obstruction cut to {len(bands)} bands with {arguments.spacing:g} um clearance")

    # Obstructions
    out, in_obs = [], False
    for line in lines:
        fields = line.replace(";", " ").split()
        if fields[:1] == ["OBS"]:
            in_obs = True
            out.append(line)
            for layer in layers:
                out.append(f"    LAYER {layer} ;")
                rects = bands if layer == arguments.clear_layer else [(0, 0, width, height)]
                out.extend(f"     RECT  {' '.join(text(value) for value in rect)} ;" for rect in rects)
            continue
        if in_obs:
            if fields[:1] == ["END"]:
                in_obs = False
                out.append(line)
            continue
        out.append(line)
    path.write_text("\n".join(out) + "\n")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
