# -----------------------------------------------------------------------------
# layout_picture.py: PNG picture of a placed or routed level
# -----------------------------------------------------------------------------
# klayout -zz -r scripts/layout_picture.py -rd layout=LEVEL.def -rd lefs="A.lef B.lef" -rd png=LEVEL.png
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cells as outlines, metals faint, so that the floorplan reads at a glance
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.dither_pattern = 1
    properties.transparent = True
    layer.next()

box = view.active_cellview().cell.dbbox()
width = int(width) if "width" in globals() else 800
view.zoom_fit()
view.save_image(png, width, int(width * box.height() / box.width()) + 1)
