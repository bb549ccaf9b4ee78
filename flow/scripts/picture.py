# ==============================================================================
#  picture.py  KLayout snapshot of a placed level
# ==============================================================================

import os
import pya

# Variables from the command line (design, lyt, lefs, out, size)
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.dbu = 0.001
# KLayout looks for relative LEF paths beside the DEF.
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs.split()]
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# Die, macros (outlines over 100 um2) and standard cells on layers of their own
outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
die = layout.layer(pya.LayerInfo(1000, 0))
macros = layout.layer(pya.LayerInfo(1001, 0))
top.shapes(die).insert(top.shapes(outline))
top.shapes(outline).clear()
top.flatten(True)
for shape in list(top.shapes(outline).each()):
    if shape.box.area() * layout.dbu * layout.dbu > 100.0:
        top.shapes(macros).insert(shape)
        top.shapes(outline).erase(shape)

styles = [
    (outline, 0xa8c4e8, 0x4f76a8, 0),
    (macros, 0xf2b766, 0xa8641c, 0),
    (die, 0xffffff, 0x202020, 1),
]
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for index, fill, frame, pattern in styles:
    info = layout.get_info(index)
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = top.bbox()
width = int(size)
height = int(round(width * box.height() / box.width()))
view.max_hier()
view.zoom_fit()
view.save_image(out, width, height)
