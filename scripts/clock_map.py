# ==============================================================================
#  clock_map.py  Clock arrival of every register, drawn on the unit
# ==============================================================================

import csv as csv_reader
import re
import pya

# Variables from the command line (csv, top_def, slice_def, out, size)
BINS = 8
COLOURS = [0x2040c0, 0x2080e0, 0x20b0b0, 0x40c060, 0xb0c020, 0xe0a020, 0xe06020, 0xc02020]
ROTATIONS = {"N": (False, False), "FN": (True, False), "S": (True, True), "FS": (False, True)}


def read_def(path):
    units = 1000.0
    die = None
    places = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            else:
                found = component.match(line)
                if found:
                    name = found.group(1).replace("\\", "")
                    places[name] = (found.group(2), int(found.group(3)) / units,
                                    int(found.group(4)) / units, found.group(5))
    if die is None:
        raise RuntimeError("no DIEAREA in " + path)
    return die, places


top_die, top_places = read_def(top_def)
slice_die, slice_places = read_def(slice_def)

# Register positions on the unit
points = []
with open(csv) as table:
    for row in csv_reader.DictReader(table):
        name = row["instance"]
        arrival = float(row["arrival_ps"])
        if "/" in name:
            block, local = name.split("/", 1)
            if block not in top_places or local not in slice_places:
                raise RuntimeError("no place for " + name)
            _, block_x, block_y, orient = top_places[block]
            _, x, y, _ = slice_places[local]
            flip_x, flip_y = ROTATIONS[orient]
            x = block_x + (slice_die[0] - x if flip_x else x)
            y = block_y + (slice_die[1] - y if flip_y else y)
        else:
            if name not in top_places:
                raise RuntimeError("no place for " + name)
            _, x, y, _ = top_places[name]
        points.append((x, y, arrival))
if not points:
    raise RuntimeError("no registers in " + csv)

low = min(p[2] for p in points)
high = max(p[2] for p in points)
step = max((high - low) / BINS, 1e-6)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_map")
die_layer = layout.layer(pya.LayerInfo(1000, 0))
block_layer = layout.layer(pya.LayerInfo(1001, 0))
bin_layers = [layout.layer(pya.LayerInfo(1100 + index, 0)) for index in range(BINS)]

top.shapes(die_layer).insert(pya.DBox(0, 0, top_die[0], top_die[1]))
for name, (master, x, y, orient) in top_places.items():
    if master == "hcu_slice":
        top.shapes(block_layer).insert(pya.DBox(x, y, x + slice_die[0], y + slice_die[1]))
for x, y, arrival in points:
    index = min(int((arrival - low) / step), BINS - 1)
    top.shapes(bin_layers[index]).insert(pya.DBox(x, y, x + 0.8, y + 0.8))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for layer, fill, frame, name in [(die_layer, 0xffffff, 0x202020, "die"),
                                 (block_layer, 0xf4f4f4, 0x808080, "hcu_slice")]:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % layout.get_info(layer).layer
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0 if name == "hcu_slice" else 1
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
for position, layer in enumerate(bin_layers):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % layout.get_info(layer).layer
    properties.fill_color = COLOURS[position]
    properties.frame_color = COLOURS[position]
    properties.dither_pattern = 0
    properties.name = "%.0f to %.0f ps" % (low + position * step, low + (position + 1) * step)
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
width = int(size)
view.save_image(out, width, int(width * top_die[1] / top_die[0]))

for position in range(BINS):
    print("clock_map: colour %06x %.0f to %.0f ps" % (COLOURS[position], low + position * step,
                                                      low + (position + 1) * step))
print("clock_map: %d registers, %.1f to %.1f ps" % (len(points), low, high))
