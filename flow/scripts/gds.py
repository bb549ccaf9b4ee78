# ==============================================================================
#  gds.py  Stream a finished level to GDS
# ==============================================================================
#
#  klayout -zz -rd design=DEF -rd top=NAME -rd lyt=LYT -rd lefs="LEF..."
#          -rd gds="GDS..." -rd allow_empty=REGEX -rd out=GDS -r gds.py
#
#  The DEF's wiring is read with the technology and cell LEFs, the cells'
#  own layouts are merged from the kit's GDS (and a hardened block's), and
#  the run fails on any cell left without a layout except those that
#  allow_empty names.

import os
import re
import sys
import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
# KLayout looks for relative LEF paths beside the DEF, and a GDS streamed
# with LEFs it cannot find loses its vias with only a warning.
lef_files = [os.path.abspath(lef) for lef in lefs.split()]
for lef in lef_files:
    if not os.path.isfile(lef):
        print("gds: missing LEF %s" % lef)
        sys.exit(1)
options.lefdef_config.lef_files = lef_files

layout = pya.Layout()
layout.read(design, options)
top_index = layout.cell(top).cell_index()

# Cells from the LEFs keep only their name; their layout comes from GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    if not os.path.isfile(path):
        print("gds: missing GDS %s" % path)
        sys.exit(1)
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
empty = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allowed is not None and allowed.fullmatch(cell.name):
            print("gds: %s has no layout, allowed" % cell.name)
            empty += 1
        else:
            print("gds: ERROR %s has no layout" % cell.name)
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print("gds: ERROR orphan cell %s" % cell.name)
        errors += 1

# Via cells take the level's name, so that a level merged into another
# keeps its own vias apart from those of the same name there.
vias = 0
for cell in result.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = "%s_%s" % (top, cell.name)
        vias += 1
print("gds: %d cells, %d via cells, %d allowed empty" % (result.cells(), vias, empty))
if vias == 0:
    print("gds: ERROR no via cells, the LEFs were not read")
    errors += 1
if errors:
    sys.exit(1)
result.write(out)
print("gds: wrote %s" % out)
