# ==============================================================================
#  unit_picture.py  Placed cells of hcu coloured by unit
# ==============================================================================

import os
import re
import struct
import zlib

import numpy
import odb
import klayout.db as kdb

# Units in legend order. A cell belongs to the first unit whose pattern
# matches its hierarchical name. An empty name stands for the level's own
# registers.
UNITS = [
    ("hcu",       "lane intake",                 0xe6550d, [r"u_lane_intake"]),
    ("hcu",       "crossbar",                    0xf4a340, [r"u_crossbar"]),
    ("hcu",       "readout merge",               0xc0282c, [r"u_readout_merge"]),
    ("hcu",       "color station A",             0xe060c0, [r"u_color_a"]),
    ("hcu",       "color station B",             0x8040c0, [r"u_color_b"]),
    ("hcu",       "registers, sequencer, reset", 0x8c5a3c, [r"u_registers", r"u_sequencer", r"u_reset_sync", r""]),
    ("hcu_slice", "input queue, combine",        0x3ca03c, [r"u_front\.u_input", r"u_front\.u_combine"]),
    ("hcu_slice", "coalescing cache",            0x2a6fbf, [r"u_front\.u_cache"]),
    ("hcu_slice", "read-modify-write pipelines", 0x20b8c8, [r"u_pipe_\d+"]),
    ("hcu_slice", "BIST collars",                0xd4c020, [r"u_bank_\d+"]),
    ("hcu_slice", "BIST march, control",         0x1f5a32, [r"u_march", r"u_control", r""]),
    ("hcu_slice", "readout queue",               0x90a8e0, [r"u_readout"]),
]
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload\d+$|delaybuf_\d+_)")
CLOCK_COLOUR = 0x606060
OTHER_COLOUR = 0xb0b0b0
CLOCK_KIND = len(UNITS)
OTHER_KIND = len(UNITS) + 1
BLOCK = -2
SKIPPED_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
# Nets this wide are reset, scan enable and test mode, which say nothing
# about where a cell belongs.
FANOUT_LIMIT = 64


def setting(name, default=None):
    value = os.environ.get(name, "")
    if value == "":
        if default is None:
            raise SystemExit("unit_picture: %s is not set" % name)
        return default
    return value


# ------------------------------------------------------------------------------
#  Drivers of signals from the RTL
# ------------------------------------------------------------------------------

def read_module(rtl, module):
    path = os.path.join(rtl, module + ".sv")
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    outputs = set(re.findall(r"\boutput\s+logic\s*(?:\[[^\]]*\]\s*)*(\w+)", text))
    instances = []
    header = re.compile(r"\b(hcu_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\((.*?)\)\s*;", re.S)
    for found in header.finditer(text):
        connections = re.findall(r"\.(\w+)\s*\(([^()]*)\)", found.group(3))
        instances.append((found.group(1), found.group(2), connections))
    return outputs, instances


def signal_drivers(rtl, module, blocks, table, path=""):
    """Fill table, for module and every instance path below it, with the
    instance that drives each of its signals."""
    _, instances = read_module(rtl, module)
    drivers = {}
    for child, name, connections in instances:
        if child in blocks:
            continue
        outputs, _ = read_module(rtl, child)
        inner = signal_drivers(rtl, child, blocks, table, path + "." + name if path else name)
        for port, expression in connections:
            if port not in outputs:
                continue
            source = name + "." + inner[port] if port in inner else name
            for signal in re.findall(r"\b[A-Za-z_]\w*\b", expression):
                drivers[signal] = source
    table[path] = drivers
    return drivers


def owner(name, table):
    """Instance path of the module that holds the cell of a flattened name.
    Synthesis names a register after the highest signal that it drives,
    which can be the output of an instance below the one in its name."""
    path, _, leaf = name.rpartition(".")
    register = re.match(r"^([A-Za-z]\w*?)(\[\d+\])*_reg\b", leaf)
    drivers = table.get(path, {})
    if register and register.group(1) in drivers:
        return path + "." + drivers[register.group(1)] if path else drivers[register.group(1)]
    return path


# ------------------------------------------------------------------------------
#  Cells of a level by unit
# ------------------------------------------------------------------------------

def unit_of_path(level, path):
    for index, (unit_level, _, _, patterns) in enumerate(UNITS):
        if unit_level != level:
            continue
        for pattern in patterns:
            if pattern == "" and path == "":
                return index
            if pattern != "" and re.match(pattern + r"(\.|$)", path):
                return index
    return None


def read_level(path, rtl, blocks):
    if not os.path.isfile(path):
        raise SystemExit("unit_picture: no database " + path)
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    if database is None or database.getChip() is None:
        raise SystemExit("unit_picture: cannot read " + path)
    block = database.getChip().getBlock()
    level = block.getName()
    drivers = {}
    signal_drivers(rtl, level, blocks, drivers)

    cells = []
    macros = []
    instances = []
    index_of = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in SKIPPED_TYPES or master.getName().startswith(("DECAP", "TAPCELL", "FILLER")):
            continue
        if master.isBlock():
            macros.append(inst)
        index_of[inst.getName()] = len(instances)
        instances.append(inst)

    # Seeds from the names
    labels = [-1] * len(instances)
    clock = [False] * len(instances)
    for index, inst in enumerate(instances):
        name = inst.getName().replace("\\", "")
        if inst.getMaster().getName() in blocks:
            labels[index] = BLOCK
            continue
        if CLOCK_TREE.match(name):
            clock[index] = True
            continue
        if "." not in name and not re.search(r"_reg\b", name):
            continue
        labels[index] = unit_of_path(level, owner(name, drivers))
        if labels[index] is None:
            raise SystemExit("unit_picture: no unit for %s in %s" % (name, level))

    # Netlist graph without clock, supply and wide nets
    inputs = [[] for _ in instances]
    outputs = [[] for _ in instances]
    net_drivers = []
    net_loads = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        terms = net.getITerms()
        if len(terms) > FANOUT_LIMIT:
            continue
        if any(term.getMTerm().getSigType() == "CLOCK" for term in terms):
            continue
        sources = []
        sinks = []
        for term in terms:
            index = index_of.get(term.getInst().getName())
            if index is None:
                continue
            if term.isOutputSignal():
                sources.append(index)
            elif term.isInputSignal():
                sinks.append(index)
        number = len(net_drivers)
        net_drivers.append(sources)
        net_loads.append(sinks)
        for index in sources:
            outputs[index].append(number)
        for index in sinks:
            inputs[index].append(number)

    # Unnamed cells take the unit of the registers that they feed, nearest
    # first, and what feeds no register that of the cells driving it.
    def spread(upstream):
        frontier = [index for index, label in enumerate(labels) if label >= 0]
        while frontier:
            votes = {}
            for index in frontier:
                nets = inputs[index] if upstream else outputs[index]
                for net in nets:
                    for other in (net_drivers[net] if upstream else net_loads[net]):
                        if labels[other] == -1 and not clock[other]:
                            tally = votes.setdefault(other, {})
                            tally[labels[index]] = tally.get(labels[index], 0) + 1
            frontier = []
            for other, tally in votes.items():
                labels[other] = max(sorted(tally), key=lambda label: tally[label])
                frontier.append(other)

    named = sum(1 for label in labels if label >= 0)
    spread(True)
    fed = sum(1 for label in labels if label >= 0) - named
    spread(False)
    driven = sum(1 for label in labels if label >= 0) - named - fed

    for index, inst in enumerate(instances):
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        kind = CLOCK_KIND if clock[index] else OTHER_KIND if labels[index] < 0 else labels[index]
        cells.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2,
                      (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()), kind))
    other = sum(1 for cell in cells if cell[3] == OTHER_KIND)
    print("unit_picture: %s %d cells, %d named, %d by the registers fed, %d by their drivers, %d clock tree, %d other"
          % (level, len(cells), named, fed, driven, sum(clock), other))
    die = block.getDieArea()
    return {
        "level": level,
        "block": block,
        "database": database,
        "units": block.getDbUnitsPerMicron(),
        "die": (die.xMin(), die.yMin(), die.xMax(), die.yMax()),
        "cells": cells,
        "macros": macros,
    }


# ------------------------------------------------------------------------------
#  Picture
# ------------------------------------------------------------------------------

# Orientation matrices (a, b, c, d): x' = a x + b y, y' = c x + d y
ORIENTS = {
    "R0": (1, 0, 0, 1), "R90": (0, -1, 1, 0), "R180": (-1, 0, 0, -1), "R270": (0, 1, -1, 0),
    "MY": (-1, 0, 0, 1), "MX": (1, 0, 0, -1), "MXR90": (0, 1, 1, 0), "MYR90": (0, -1, -1, 0),
}


def place(x, y, orient, origin):
    a, b, c, d = ORIENTS[orient]
    return a * x + b * y + origin[0], c * x + d * y + origin[1]


def place_box(box, orient, origin):
    x0, y0 = place(box[0], box[1], orient, origin)
    x1, y1 = place(box[2], box[3], orient, origin)
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def box_filter(plane, radius):
    size = 2 * radius + 1
    padded = numpy.pad(plane, ((radius + 1, radius), (radius + 1, radius)))
    total = padded.cumsum(0).cumsum(1)
    return (total[size:, size:] - total[:-size, size:] - total[size:, :-size] + total[:-size, :-size]) / (size * size)


def rgb(colour):
    return numpy.array([(colour >> 16) & 255, (colour >> 8) & 255, colour & 255], dtype=float)


def fill(image, x0, y0, x1, y1, colour):
    image[max(y0, 0):y1, max(x0, 0):x1] = rgb(colour)


def frame(image, x0, y0, x1, y1, colour, width=1):
    fill(image, x0, y0, x1, y0 + width, colour)
    fill(image, x0, y1 - width, x1, y1, colour)
    fill(image, x0, y0, x0 + width, y1, colour)
    fill(image, x1 - width, y0, x1, y1, colour)


GENERATOR = kdb.TextGenerator.default_generator()


def text(image, x, y, string, height, colour=0x202020):
    """Write string with its base line at pixel row y."""
    region = GENERATOR.text(string, 0.001, height / GENERATOR.dheight())
    box = region.bbox()
    columns = box.right // 1000 + 2
    rows = int(height * 1.5) + 2
    below = int(height * 0.4) + 1
    coverage = region.rasterize(kdb.Point(0, -below * 1000), kdb.Vector(1000, 1000), columns, rows)
    alpha = numpy.clip(numpy.array(coverage, dtype=float)[::-1] / 1e6, 0, 1)
    alpha = numpy.round(alpha * 8) / 8
    top = y - rows + below
    area = image[top:top + rows, x:x + columns]
    alpha = alpha[:area.shape[0], :area.shape[1], None]
    area[:] = area * (1 - alpha) + rgb(colour) * alpha


def write_png(path, image, notes):
    height, width, _ = image.shape
    packed = (image[:, :, 0].astype(numpy.uint32) << 16) | (image[:, :, 1].astype(numpy.uint32) << 8) \
        | image[:, :, 2].astype(numpy.uint32)
    colours, indices = numpy.unique(packed, return_inverse=True)
    if len(colours) > 256:
        raise SystemExit("unit_picture: %d colours, more than a palette holds" % len(colours))
    indices = indices.reshape(height, width).astype(numpy.uint8)
    palette = b"".join(struct.pack(">BBB", (c >> 16) & 255, (c >> 8) & 255, c & 255) for c in colours.tolist())
    rows = numpy.hstack([numpy.zeros((height, 1), dtype=numpy.uint8), indices])

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    data += chunk(b"PLTE", palette)
    for key, value in notes:
        data += chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1"))
    data += chunk(b"IDAT", zlib.compress(rows.tobytes(), 9))
    data += chunk(b"IEND", b"")
    with open(path, "wb") as output:
        output.write(data)


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------

top_path = setting("TOP_DB")
slice_path = setting("SLICE_DB")
output_path = setting("OUTPUT")
width = int(setting("WIDTH", "1000"))
rtl = setting("RTL", "rtl")

slice_level = read_level(slice_path, rtl, set())
top_level = read_level(top_path, rtl, {slice_level["level"]})

# Cell centres in microns on the top's die
def columns(cells, units):
    table = numpy.array(cells, dtype=float).reshape(-1, 4)
    return table[:, 0] / units, table[:, 1] / units, table[:, 2] / (units * units), table[:, 3].astype(int)


top_units = top_level["units"]
slice_units = slice_level["units"]
die = [value / top_units for value in top_level["die"]]
slice_die = [value / slice_units for value in slice_level["die"]]
parts = [columns(top_level["cells"], top_units)]
slices = []
srams = []
slice_xs, slice_ys, slice_areas, slice_kinds = columns(slice_level["cells"], slice_units)
for inst in top_level["macros"]:
    if inst.getMaster().getName() != slice_level["level"]:
        raise SystemExit("unit_picture: block %s of master %s has no database here"
                         % (inst.getName(), inst.getMaster().getName()))
    orient = inst.getOrient()
    origin = [value / top_units for value in inst.getOrigin()]
    outline = place_box(slice_die, orient, origin)
    placed = inst.getBBox()
    expected = [placed.xMin() / top_units, placed.yMin() / top_units, placed.xMax() / top_units, placed.yMax() / top_units]
    if max(abs(a - b) for a, b in zip(outline, expected)) > 0.01:
        raise SystemExit("unit_picture: %s lies at %s, its die placed gives %s" % (inst.getName(), expected, outline))
    slices.append((inst.getName(), orient, outline))
    a, b, c, d = ORIENTS[orient]
    parts.append((a * slice_xs + b * slice_ys + origin[0], c * slice_xs + d * slice_ys + origin[1],
                  slice_areas, slice_kinds))
    for macro in slice_level["macros"]:
        box = macro.getBBox()
        local = [box.xMin() / slice_units, box.yMin() / slice_units, box.xMax() / slice_units, box.yMax() / slice_units]
        srams.append(place_box(local, orient, origin))
print("unit_picture: %d slices %s" % (len(slices), ", ".join("%s %s" % (name, orient) for name, orient, _ in slices)))

# Cell area by unit on the pixel grid
margin = 10
scale = (width - 2 * margin) / (die[2] - die[0])
plot_width = width - 2 * margin
plot_height = int(round((die[3] - die[1]) * scale))
coverage = numpy.zeros((OTHER_KIND + 1, plot_height, plot_width))
for xs, ys, areas, kind in parts:
    column = numpy.clip(((xs - die[0]) * scale).astype(int), 0, plot_width - 1)
    row = numpy.clip(((die[3] - ys) * scale).astype(int), 0, plot_height - 1)
    numpy.add.at(coverage, (kind, row, column), areas * scale * scale)

# Each pixel takes the unit of most cell area within 2 pixels (about
# 0.5 um), lighter where the rows are sparsely used.
smooth = numpy.stack([box_filter(plane, 2) for plane in coverage])
density = smooth.sum(0)
winner = smooth.argmax(0)
colours = numpy.array([rgb(unit[2]) for unit in UNITS] + [rgb(CLOCK_COLOUR), rgb(OTHER_COLOUR)])
strength = numpy.select([density < 0.04, density < 0.2, density < 0.4], [0.0, 0.45, 0.75], 1.0)[:, :, None]
plot = 255.0 * (1 - strength) + colours[winner] * strength

legend_height = 150
image = numpy.full((plot_height + 2 * margin + legend_height, width, 3), 255.0)
image[margin:margin + plot_height, margin:margin + plot_width] = plot


def pixel_box(box):
    return (margin + int(round((box[0] - die[0]) * scale)), margin + int(round((die[3] - box[3]) * scale)),
            margin + int(round((box[2] - die[0]) * scale)), margin + int(round((die[3] - box[1]) * scale)))


for box in srams:
    x0, y0, x1, y1 = pixel_box(box)
    fill(image, x0, y0, x1, y1, 0xe8e8e8)
    frame(image, x0, y0, x1, y1, 0x202020)
for _, _, box in slices:
    frame(image, *pixel_box(box), 0x202020, 2)
frame(image, *pixel_box(die), 0x808080)

# Legend
counts = numpy.bincount(numpy.concatenate([part[3] for part in parts]), minlength=OTHER_KIND + 1)
row_pitch = 17
size = 11
y = margin + plot_height + margin + 14
headings = [("spine (hcu)", "hcu"), ("each slice (hcu_slice)", "hcu_slice")]
for column_index, (heading, level) in enumerate(headings):
    x = margin + column_index * 330
    text(image, x, y, heading, size, 0x000000)
    line = 1
    for index, (unit_level, name, colour, _) in enumerate(UNITS):
        if unit_level != level:
            continue
        base = y + line * row_pitch
        fill(image, x, base - 10, x + 22, base, colour)
        text(image, x + 30, base, name, size)
        line += 1
x = margin + 660
text(image, x, y, "outlines and other cells", size, 0x000000)
base = y + row_pitch
frame(image, x, base - 11, x + 22, base + 1, 0x202020, 2)
text(image, x + 30, base, "hcu_slice block", size)
base += row_pitch
fill(image, x, base - 10, x + 22, base, 0xe8e8e8)
frame(image, x, base - 10, x + 22, base, 0x202020)
text(image, x + 30, base, "SRAM 128x64", size)
for kind, name, colour in [(CLOCK_KIND, "clock tree cells", CLOCK_COLOUR), (OTHER_KIND, "cells of no unit", OTHER_COLOUR)]:
    if counts[kind] == 0:
        continue
    base += row_pitch
    fill(image, x, base - 10, x + 22, base, colour)
    text(image, x + 30, base, name, size)

sides = {}
for _, orient, box in slices:
    side = "west" if box[0] + box[2] < die[0] + die[2] else "east"
    sides.setdefault(side, set()).add(orient)
base += row_pitch
text(image, x, base, ", ".join("%s slices in %s" % (side, " and ".join(sorted(sides[side])))
                               for side in ("west", "east") if side in sides), size)


def short(path):
    return "/".join(os.path.normpath(path).split(os.sep)[-2:])


text(image, margin, image.shape[0] - 8, "%s with %s, drawn by scripts/unit_picture.py"
     % (short(top_path), short(slice_path)), 9, 0x505050)
source = "%s with %s" % (top_path, slice_path)

image = numpy.clip(numpy.round(image), 0, 255).astype(numpy.uint8)
write_png(output_path, image, [("Software", "scripts/unit_picture.py"), ("Source", source),
                               ("Description", "Placed cells of hcu and its hcu_slice blocks coloured by unit")])
print("unit_picture: wrote %s, %d x %d pixels, %d bytes" % (output_path, width, image.shape[0], os.path.getsize(output_path)))
