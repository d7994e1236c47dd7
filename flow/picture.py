# -----------------------------------------------------------------------------
# picture.py: layout picture of a level's GDS
# -----------------------------------------------------------------------------
# Run as: klayout -zz -r flow/picture.py -rd gds_file=GDS -rd platform=DIR
#   -rd out_file=PNG [-rd width=800]
import pya

width = int(globals().get("width", 800))

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(f"{platform}/sg13g2.lyp")
view.max_hier()

box = view.active_cellview().cell.dbbox()
height = max(1, round(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(out_file, width, height)
print(f"[INFO] {out_file}: {width} x {height}")
