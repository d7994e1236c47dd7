# -----------------------------------------------------------------------------
# eco_pictures.py: ECO regions with the added cells marked
# -----------------------------------------------------------------------------
# Run as: klayout -zz -r flow/eco_pictures.py -rd gds_file=GDS -rd def_file=DEF
#   -rd cells_file=RPT -rd lef_file=LEF -rd platform=DIR -rd out_prefix=PATH
import re

import pya

MARKER = pya.LayerInfo(1000, 0, "eco_cells")
LABEL_SIZE = 8.0

# Regions in um: name, box, picture width in pixels, marker margin in um
REGIONS = [
    ("west", (0.0, 860.0, 290.0, 1330.0), 700, 1.0),
    ("east", (3560.0, 880.0, 3830.0, 1020.0), 900, 1.0),
    ("top", None, 1600, 14.0),
]

# Added cells from the ECO's report
added = []
with open(cells_file) as handle:
    next(handle)
    for line in handle:
        fields = line.split()
        if len(fields) >= 4 and not line.startswith("removed:"):
            added.append(fields[0])
if not added:
    raise SystemExit(f"{cells_file} lists no added cell")

# Cell sizes from the LEF, places from the DEF
sizes = {}
master = None
with open(lef_file) as handle:
    for line in handle:
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            master = match.group(1)
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match and master:
            sizes[master] = (float(match.group(1)), float(match.group(2)))

places = {}
dbu = 1000.0
with open(def_file) as handle:
    text = handle.read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if units:
    dbu = float(units.group(1))
for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         text, re.M):
    places[match.group(1)] = (match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu)
missing = [name for name in added if name not in places]
if missing:
    raise SystemExit(f"not placed in {def_file}: {', '.join(missing)}")

for name, region, width, margin in REGIONS:
    view = pya.LayoutView()
    view.load_layout(gds_file, True)
    view.load_layer_props(f"{platform}/sg13g2.lyp")
    view.max_hier()
    layout = view.active_cellview().layout()
    top = view.active_cellview().cell
    layer = layout.insert_layer(MARKER)
    for cell in added:
        master, x, y = places[cell]
        cell_width, cell_height = sizes[master]
        box = pya.DBox(x - margin, y - margin, x + cell_width + margin, y + cell_height + margin)
        top.shapes(layer).insert(box)

    properties = pya.LayerPropertiesNode()
    properties.source = f"{MARKER.layer}/{MARKER.datatype}@1"
    properties.fill_color = 0xFF00FF
    properties.frame_color = 0xFF00FF
    properties.dither_pattern = 0
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)

    box = top.dbbox() if region is None else pya.DBox(*region)
    height = max(1, round(width * box.height() / box.width()))
    view.resize(width, height)
    view.zoom_box(box)
    out_file = f"{out_prefix}_{name}.png"
    view.save_image(out_file, width, height)
    print(f"[INFO] {out_file}: {width} x {height}, {len(added)} cells marked")
