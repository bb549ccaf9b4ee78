# ==============================================================================
#  picture_gds.py  KLayout snapshot of a finished level's GDS
# ==============================================================================

import pya

# Variables from the command line (gds, out, size). Metal layers of the
# kit's GDS, lowest first, so that upper metals are drawn on top.
metals = [
    (20, 0xb0b0b0),
    (30, 0x7fa7d9),
    (40, 0x8fc98f),
    (50, 0xe0a060),
    (60, 0xc080c0),
    (70, 0xd05050),
]

view = pya.LayoutView()
view.load_layout(gds, False)
view.clear_layers()
for layer, color in metals:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % layer
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    node.transparent = True
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

box = view.active_cellview().cell.bbox()
width = int(size)
height = int(round(width * box.height() / box.width()))
view.save_image(out, width, height)
