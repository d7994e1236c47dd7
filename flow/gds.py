# -----------------------------------------------------------------------------
# gds.py: DEF to GDS with the cells' layouts merged
# -----------------------------------------------------------------------------
# Run as: klayout -zz -r flow/gds.py -rd design=NAME -rd def_file=DEF
#   -rd lefs="LEF ..." -rd cells="GDS ..." -rd platform=DIR -rd out_file=GDS
#   -rd allow_empty=REGEX
import os
import re
import sys

import pya

# -----------------------------------------------------------------------------
# DEF with the platform's layer map
# -----------------------------------------------------------------------------
# LEF paths are given whole, because the technology's own list counts them
# from the DEF's folder and a miss there only drops the vias with a warning.
tech = pya.Technology()
tech.load(f"{platform}/sg13g2.lyt")
options = tech.load_layout_options
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# -----------------------------------------------------------------------------
# Cell layouts
# -----------------------------------------------------------------------------
# The DEF reader leaves each cell as its LEF outline, so every cell but the
# top and the generated vias is emptied and then read from its GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# A hardened block's GDS holds its own copies of the kit's cells, which are
# dropped so that no shape is merged twice, and via cells named as in its
# own DEF, which are renamed because they can clash with this level's.
for path in cells.split():
    source = pya.Layout()
    source.read(path)
    tops = source.top_cells()
    changed = 0
    if len(tops) == 1:
        for cell in source.each_cell():
            if cell.cell_index() == tops[0].cell_index() or not layout.has_cell(cell.name):
                continue
            if layout.cell(cell.name).is_empty():
                continue
            if cell.name.startswith("VIA_"):
                cell.name = f"{tops[0].name}_{cell.name}"
            else:
                cell.clear()
            changed += 1
    if changed:
        path = f"{out_file}.{tops[0].name}.gds"
        source.write(path)
    layout.read(path)
    if changed:
        os.remove(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
errors = 0
vias = 0
for cell in merged.each_cell():
    if cell.name.startswith("VIA"):
        vias += 1
    elif cell.is_empty() and not re.fullmatch(allow_empty, cell.name):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1
if vias == 0:
    print("[ERROR] no via cells in the layout")
    errors += 1
print(f"[INFO] {merged.cells()} cells, {vias} via cells")

merged.write(out_file)
sys.exit(1 if errors else 0)
