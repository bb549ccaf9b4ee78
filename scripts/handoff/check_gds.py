# ==============================================================================
#  check_gds.py  Assembled GDS against the abstracts and the netlist
# ==============================================================================

# klayout -zz -rd gds=GDS -rd lefs="SLICE_LEF TOP_LEF" -rd netlist=TOP_NETLIST -r check_gds.py

import re
import sys
import pya

# The kit ships the SRAM model without a layout.
ALLOWED_EMPTY = {"fakeregfile_128x64"}
DIE_AREA = (235, 0)
SLICE_METALS = [(19, 0), (20, 0), (30, 0), (40, 0), (50, 0)]

failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


def lef_size(path):
    with open(path) as file:
        text = file.read()
    name = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not name or not size:
        raise SystemExit("check_gds: no macro size in %s" % path)
    return name.group(1), (float(size.group(1)), float(size.group(2)))


layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["hcu"]:
    fail("top cells %s, expected hcu alone" % tops)

# ------------------------------------------------------------------------------
#  Outlines
# ------------------------------------------------------------------------------

die_layer = layout.find_layer(*DIE_AREA)
for lef in lefs.split():
    name, (width, height) = lef_size(lef)
    cell = layout.cell(name)
    if cell is None:
        fail("no cell %s" % name)
        continue
    if die_layer is None or cell.shapes(die_layer).is_empty():
        fail("%s has no die area shape" % name)
        continue
    box = cell.bbox_per_layer(die_layer).to_dtype(layout.dbu)
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
        fail("%s die area %s, its abstract %.3f x %.3f um" % (name, box, width, height))
    else:
        print("%-10s die area %.3f x %.3f um, as its abstract" % (name, width, height))

# ------------------------------------------------------------------------------
#  Slices merged in
# ------------------------------------------------------------------------------

with open(netlist) as file:
    expected = len(re.findall(r"^\s*hcu_slice\s+\S+\s*\(", file.read(), re.M))
slice_cell = layout.cell("hcu_slice")
top = layout.cell("hcu")
if slice_cell is not None and top is not None:
    placed = sum(1 for inst in top.each_inst() if inst.cell.name == "hcu_slice")
    if placed != expected or expected == 0:
        fail("%d slice instances placed, the netlist has %d" % (placed, expected))
    metal = 0
    for layer, datatype in SLICE_METALS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal += slice_cell.shapes(index).size()
    if slice_cell.child_instances() == 0 or metal == 0:
        fail("hcu_slice holds %d cell instances and %d wires on M1 to M5" % (slice_cell.child_instances(), metal))
    else:
        print("hcu_slice  %d instances in the top, %d cell instances and %d wires of its own"
              % (placed, slice_cell.child_instances(), metal))

empty = [cell.name for cell in layout.each_cell()
         if cell.child_instances() == 0 and all(cell.shapes(index).is_empty() for index in layout.layer_indexes())]
for name in empty:
    if name not in ALLOWED_EMPTY:
        fail("cell %s has no layout" % name)

if failures:
    print("check_gds: %d items failed" % len(failures))
    sys.exit(1)
print("check_gds: %s passes" % gds)
