#!/usr/bin/env python3
# ==============================================================================
#  doc_tables.py  Document tables written from one build
# ==============================================================================

import argparse
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import slice_port_table  # noqa: E402

CORNERS = ("SS", "TT", "FF")
LEVELS = ("hcu_slice", "hcu")


class TableError(Exception):
    pass


# ------------------------------------------------------------------------------
#  Inputs
# ------------------------------------------------------------------------------

def need(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise TableError(f"missing input {path}")
    return path


def read_text(path):
    return need(path).read_text(errors="replace")


def digest(path):
    sha = hashlib.sha256()
    with open(need(path), "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def short_commit(commit):
    if not commit:
        raise TableError("no commit given for the build (BUILD_COMMIT)")
    try:
        result = subprocess.run(["git", "rev-parse", "--verify", "--quiet", "--short=7", f"{commit}^{{commit}}"],
                                capture_output=True, text=True, check=False)
    except OSError as error:
        raise TableError(f"cannot run git: {error}")
    if result.returncode != 0 or not result.stdout.strip():
        raise TableError(f"{commit} is not a commit of this repository")
    return result.stdout.strip()


def signoff_report(build, level):
    path = pathlib.Path(build) / "signoff" / level / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise TableError(f"{path} is not JSON: {error}")
    if report.get("name") != level:
        raise TableError(f"{path} is the report of {report.get('name')}, not {level}")
    if report.get("early") or report.get("verdict") in (None, "PARTIAL"):
        raise TableError(f"{path} is not the report of a whole run (verdict {report.get('verdict')})")
    return path, report


def figure(report_entry, name):
    path, report = report_entry
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise TableError(f"{path} has no figure {name}")
    return float(value)


def corner_figure(report_entry, name, corner):
    return figure(report_entry, f"{name}_{corner}_ns")


def same_file(first, second):
    if digest(first) != digest(second):
        raise TableError(f"{first} is not {second}, so the hand-off was not written from this build")


# ------------------------------------------------------------------------------
#  Output
# ------------------------------------------------------------------------------

def listed(items):
    items = list(items)
    if len(items) < 2:
        return "".join(items)
    return ", ".join(items[:-1]) + " and " + items[-1]


def grouped(number):
    return f"{number:,}"


def signed(number, digits=1):
    return f"{number:+,.{digits}f}"


def span(low, high, digits=3):
    if abs(low - high) < 0.5 * 10 ** -digits:
        return f"{low:.{digits}f}"
    return f"{low:.{digits}f} to {high:.{digits}f}"


def value_range(values, digits=1):
    low, high = min(values), max(values)
    if round(low, digits) == round(high, digits):
        return f"{low:+.{digits}f}"
    return f"{low:+.{digits}f} to {high:+.{digits}f}"


def table(header, rows):
    rows = [[str(entry) for entry in row] for row in rows]
    if not rows:
        raise TableError("the table has no rows")
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(f"{text:<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


class Document:
    """One generated file: a banner, the tables and a line naming the build."""

    def __init__(self, arguments, sources, handoff=False, source=None, origin=None):
        self.arguments = arguments
        self.origin = origin
        self.commit = short_commit(arguments.commit)
        self.build = pathlib.Path(arguments.build)
        self.sources = sources
        self.handoff = handoff
        self.source = source
        self.blocks = []

    def add(self, lines):
        self.blocks.append(lines)

    def note(self, text):
        self.blocks.append([text])

    def write(self):
        where = f"the build of commit {self.commit} in {self.build}"
        if self.handoff:
            where += f" and its hand-off views in {self.arguments.handoff}"
        if self.origin:
            where = self.origin.format(commit=self.commit, build=self.build)
        banner = [f".. Generated by scripts/doc_tables.py {self.arguments.name} in make doc-tables, from {where}.",
                  "   Run make doc-tables again rather than editing this file."]
        files = listed(f"``{source}``" for source in self.sources)
        source = f"Read from {files} of the build of commit {self.commit} (``{self.build}``)."
        if self.handoff:
            source = (f"Read from {files} of the hand-off views (``{self.arguments.handoff}``) of the build "
                      f"of commit {self.commit} (``{self.build}``).")
        if self.source:
            source = self.source.format(commit=self.commit, build=self.build)
        lines = banner + [""]
        for block in self.blocks:
            lines += block + [""]
        lines.append(source)
        output = pathlib.Path(self.arguments.output)
        output.parent.mkdir(parents=True, exist_ok=True)
        handle, temporary = tempfile.mkstemp(dir=output.parent, prefix=f".{output.name}.")
        with os.fdopen(handle, "w") as file:
            file.write("\n".join(lines) + "\n")
        os.chmod(temporary, 0o644)
        os.replace(temporary, output)


def report_lines(path):
    lines = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.strip() and not line.startswith("#"):
            lines.append((number, line.split()))
    if not lines:
        raise TableError(f"{path} holds nothing")
    return lines


def report_header(path, level, design=None):
    first = read_text(path).splitlines()[0]
    match = re.match(r"# (\S+) (\S+?),? ", first + " ")
    if not match or match.group(1) != level:
        raise TableError(f"{path} is not a report of {level}: '{first}'")
    if design is not None and os.path.realpath(match.group(2)) != os.path.realpath(design):
        raise TableError(f"{path} was read from {match.group(2)}, not from {design}")
    return first


def final_database(arguments, level):
    return pathlib.Path(arguments.build) / level / "7_final.odb"


# ------------------------------------------------------------------------------
#  Pins and supply pins
# ------------------------------------------------------------------------------

PIN_GROUPS = {
    "lane": "lane link", "color_in": "``color_in``", "color_out": "``color_out``", "readout": "readout link",
    "register": "register port", "test": "test ports", "update": "update link", "control": "control and status",
    "clock": "``clk``", "reset": "``rst_n``",
}
EDGES = ("south", "north", "west", "east")


def read_pin_sides(path, level, design):
    header = report_header(path, level, design)
    die = re.search(r"die (\S+) x (\S+) um", header)
    if not die:
        raise TableError(f"{path}: no die size in '{header}'")
    signals, supplies = [], []
    for number, fields in report_lines(path):
        if fields[0] == "edge" or (fields[0] == "supply" and fields[1] == "net"):
            continue
        if fields[0] == "supply" and len(fields) == 8:
            net, layer, shapes, width, pitch_min, pitch_max, length = fields[1:]
            supplies.append((net, layer, int(shapes), float(width), float(pitch_min), float(pitch_max), float(length)))
        elif fields[0] in EDGES and len(fields) == 6:
            edge, group, layer, pins, low, high = fields
            if group not in PIN_GROUPS:
                raise TableError(f"{path}:{number}: unknown pin group {group}")
            signals.append((edge, group, layer, int(pins), float(low), float(high)))
        else:
            raise TableError(f"{path}:{number}: unparsed line '{' '.join(fields)}'")
    if not signals or not supplies:
        raise TableError(f"{path} lists no signal or no supply pins")
    return (float(die.group(1)), float(die.group(2))), signals, supplies


def pins_table(arguments):
    level = arguments.level
    report = pathlib.Path(arguments.reports) / f"pin_sides_{level}.txt"
    die, signals, _ = read_pin_sides(report, level, final_database(arguments, level))
    signals.sort(key=lambda row: (EDGES.index(row[0]), row[4], row[1]))
    rows = [[edge, PIN_GROUPS[group], layer, grouped(pins), span(low, high)]
            for edge, group, layer, pins, low, high in signals]
    document = Document(arguments, [f"{level}/7_final.odb"])
    document.add(table(["Edge", "Interface" if level == "hcu" else "Group", "Layer", "Pins", "Span (um)"], rows))
    document.note(f"The die of ``{level}`` is {die[0]:.3f} x {die[1]:.3f} um, and {grouped(sum(row[3] for row in signals))} "
                  "signal pins are listed.")
    document.write()


# Shapes shorter than this are the caps at a strap's ends, not straps.
STRAP_LENGTH_MIN_UM = 1.0


def supplies_table(arguments):
    rows, short = [], []
    for level in ("hcu", "hcu_slice"):
        report = pathlib.Path(arguments.reports) / f"pin_sides_{level}.txt"
        _, _, supplies = read_pin_sides(report, level, final_database(arguments, level))
        for net, layer, shapes, width, pitch_min, pitch_max, length in supplies:
            if length < STRAP_LENGTH_MIN_UM:
                short.append(f"{shapes} of ``{net}`` on {layer} in ``{level}``")
                continue
            rows.append([f"``{level}``", f"``{net}``", layer, shapes, f"{width:.3f}", span(pitch_min, pitch_max),
                         f"{length:.3f}"])
    document = Document(arguments, ["hcu/7_final.odb", "hcu_slice/7_final.odb"])
    document.add(table(["Level", "Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "Length (um)"], rows))
    if short:
        document.note(f"Shapes under {STRAP_LENGTH_MIN_UM:g} um long are left out ({listed(short)}).")
    document.write()


# ------------------------------------------------------------------------------
#  Sizes
# ------------------------------------------------------------------------------

CELL_KINDS = (
    ("synthesized", "synthesized logic kept"), ("port", "port buffers"), ("repair", "repair buffers"),
    ("clock", "clock tree"), ("hold", "hold and removal padding"), ("total", "total"),
)


def read_counts(path, level, design):
    report_header(path, level, design)
    counts = {}
    for number, fields in report_lines(path):
        if len(fields) != 2 or not fields[1].isdigit():
            raise TableError(f"{path}:{number}: unparsed line '{' '.join(fields)}'")
        counts[fields[0]] = int(fields[1])
    return counts


def cell_kinds_table(arguments):
    counts = {level: read_counts(pathlib.Path(arguments.reports) / f"cell_kinds_{level}.txt", level,
                                 final_database(arguments, level)) for level in LEVELS}
    rows = []
    for kind, label in CELL_KINDS:
        for level in LEVELS:
            if kind not in counts[level]:
                raise TableError(f"cell_kinds_{level}.txt has no count of {kind}")
        rows.append([label, grouped(counts["hcu"][kind]), grouped(counts["hcu_slice"][kind])])
    for level in LEVELS:
        parts = sum(counts[level][kind] for kind, _ in CELL_KINDS[:-1])
        if parts != counts[level]["total"]:
            raise TableError(f"cell_kinds_{level}.txt: origins add to {parts}, total {counts[level]['total']}")
    reports = {level: signoff_report(arguments.build, level) for level in LEVELS}
    notes = []
    for level, name in (("hcu", "spine"), ("hcu_slice", "slice")):
        total = counts[level]["total"]
        placed = int(figure(reports[level], "placed_cells"))
        synthesized = int(figure(reports[level], "synth_cells"))
        if total == placed:
            agreement = "equals sign-off's ``placed_cells``"
        else:
            agreement = f"is {abs(total - placed)} {'below' if total < placed else 'above'} sign-off's ``placed_cells``"
        notes.append(f"The {name}'s total {agreement} and lies {against(total, synthesized)} its synthesized "
                     f"{grouped(synthesized)} cells (``synth_cells``).")
    document = Document(arguments, ["hcu/7_final.odb", "hcu_slice/7_final.odb", "signoff/hcu/report.json",
                                    "signoff/hcu_slice/report.json"])
    document.add(table(["Origin", "Spine", "Slice"], rows))
    document.note(" ".join(notes))
    document.write()


# Sizes of the requirements and of the plan (specification, Section 1)
PARTITION_REQUIREMENTS = {"hcu": 15000, "hcu_slice": 23000, "unit": 107000}
PARTITION_PLAN = {"hcu": 30000, "hcu_slice": 23000, "unit": 122000}


def against(value, reference):
    share = 100.0 * (value - reference) / reference
    return f"{abs(share):.1f}% {'above' if share >= 0 else 'below'}"


def read_level_figures(path, level):
    figures = {}
    for number, fields in report_lines(path):
        if len(fields) != 2:
            raise TableError(f"{path}:{number}: unparsed line '{' '.join(fields)}'")
        figures[fields[0]] = fields[1]
    if figures.get("level") != level:
        raise TableError(f"{path} holds the figures of {figures.get('level')}, not {level}")
    for key in ("srams", "blocks"):
        if not figures.get(key, "").isdigit():
            raise TableError(f"{path} has no {key}")
    return figures


def partitions_table(arguments):
    build = pathlib.Path(arguments.build)
    reports = {level: signoff_report(build, level) for level in LEVELS}
    targets = {level: read_level_figures(build / "targets" / f"{level}.figures", level) for level in LEVELS}
    synthesized = {level: int(figure(reports[level], "synth_cells")) for level in LEVELS}
    placed = {level: int(figure(reports[level], "placed_cells")) for level in LEVELS}
    copies = int(targets["hcu"]["blocks"])
    srams = {level: int(targets[level]["srams"]) for level in LEVELS}
    synthesized["unit"] = synthesized["hcu"] + copies * synthesized["hcu_slice"]
    placed["unit"] = placed["hcu"] + copies * placed["hcu_slice"]
    srams["unit"] = srams["hcu"] + copies * srams["hcu_slice"]
    rows = []
    for key, label, instances in (("hcu", "spine (``hcu``)", 1), ("hcu_slice", "``hcu_slice``", copies),
                                  ("unit", "unit", 1)):
        rows.append([label, instances, grouped(PARTITION_REQUIREMENTS[key]), grouped(synthesized[key]),
                     grouped(PARTITION_PLAN[key]), grouped(placed[key]), srams[key]])
    document = Document(arguments, ["signoff/hcu/report.json", "signoff/hcu_slice/report.json",
                                    "targets/hcu.figures", "targets/hcu_slice.figures"])
    document.add(table(["Partition", "Instances", "Requirements", "Synthesized", "Plan", "Final", "SRAMs"], rows))
    document.note(f"The unit's final count lies {against(placed['unit'], PARTITION_PLAN['unit'])} the plan and "
                  f"{against(placed['unit'], PARTITION_REQUIREMENTS['unit'])} the requirements' estimate. Synthesized "
                  "and final counts are sign-off's figures ``synth_cells`` and ``placed_cells`` of each level.")
    document.write()


SPINE_PARTS = (
    ("u_lane_intake", "lane register, slice hash and beat ranks"),
    ("u_crossbar", "beat buffers, group multiplexers, pin registers"),
    ("u_readout_merge", "readout buffers and output register"),
    ("u_color_a", "color station A"),
    ("u_color_b", "color station B"),
    ("u_registers", "register file and event counters"),
    ("u_sequencer", "flush and BIST sequencer"),
    ("u_reset_sync", "reset synchronizer"),
    ("(own)", "reset stages and port gating"),
)


def spine_parts_table(arguments):
    path = pathlib.Path(arguments.reports) / "spine_parts.txt"
    parts = {}
    for number, fields in report_lines(path):
        if fields[0] == "module":
            continue
        if fields[0] == "total" and len(fields) == 3:
            parts["total"] = (int(fields[1]), int(fields[2]))
        elif len(fields) == 4:
            parts[fields[1]] = (int(fields[2]), int(fields[3]))
        else:
            raise TableError(f"{path}:{number}: unparsed line '{' '.join(fields)}'")
    rows = []
    for instance, label in SPINE_PARTS:
        if instance not in parts:
            raise TableError(f"{path} has no part {instance}")
        cells, flops = parts[instance]
        rows.append([label, "``hcu``" if instance == "(own)" else f"``{instance}``", grouped(cells), grouped(flops)])
    if "total" not in parts:
        raise TableError(f"{path} has no total")
    rows.append(["total", "", grouped(parts["total"][0]), grouped(parts["total"][1])])

    # The parts come from the checkout's RTL, which must be the build's.
    inputs = ["rtl", "flow/hcu/setup.tcl", "flow/common/platform.tcl", "scripts/spine_parts.tcl"]
    result = subprocess.run(["git", "status", "--porcelain", "--", *inputs], capture_output=True, text=True, check=False)
    changed = subprocess.run(["git", "diff", "--quiet", arguments.commit, "--", *inputs], check=False)
    if result.returncode != 0 or result.stdout.strip() or changed.returncode != 0:
        raise TableError(f"the checkout's RTL or synthesis settings differ from commit {arguments.commit}")
    document = Document(arguments, [], origin="rtl/ of the checkout, equal to commit {commit}",
                        source="Synthesized with the hierarchy kept from ``rtl/`` as of commit {commit}, the RTL "
                               "of the build in ``{build}``.")
    document.add(table(["Part", "Instance", "Cells", "Flops"], rows))
    document.write()


# ------------------------------------------------------------------------------
#  Power
# ------------------------------------------------------------------------------

def rail_drops(report_entry):
    path, report = report_entry
    check = report.get("checks", {}).get("ir")
    if "ir" in report.get("not_run", []) or not isinstance(check, dict):
        raise TableError(f"{path}: the ir check did not run")
    drops = {}
    for item in check.get("items", []):
        match = re.match(r"^drop/(\S+)$", item.get("name", ""))
        value = re.match(r"^(\d+(?:\.\d+)?) %", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    if sorted(drops) != ["VDD", "VSS"]:
        raise TableError(f"{path} gives the drop of {sorted(drops) or 'no net'}, not of VDD and VSS")
    return drops


def ir_table(arguments):
    build = pathlib.Path(arguments.build)
    reports = {level: signoff_report(build, level) for level in LEVELS}
    drops = {level: rail_drops(reports[level]) for level in LEVELS}
    worst = {level: figure(reports[level], "ir_drop_pct") for level in LEVELS}
    for level in LEVELS:
        if abs(worst[level] - max(drops[level].values())) > 0.005:
            raise TableError(f"{level}: ir_drop_pct {worst[level]} is not its worst rail")

    # The unit's target check must have read the same reports.
    targets = read_text(build / "targets" / "targets.rpt")
    match = re.search(r"^(PASS|FAIL) +unit:ir_drop +(\d+\.\d+)%", targets, re.MULTILINE)
    if not match:
        raise TableError(f"{build}/targets/targets.rpt has no figure of unit:ir_drop")
    unit = float(match.group(2))
    if abs(unit - (worst["hcu_slice"] + worst["hcu"])) > 0.006:
        raise TableError(f"unit:ir_drop {unit}% is not the sum of the levels' drops in this build's reports")
    rows = [[rail, f"{drops['hcu_slice'][rail]:.2f}%", f"{drops['hcu'][rail]:.2f}%",
             f"{drops['hcu_slice'][rail] + drops['hcu'][rail]:.2f}%"] for rail in ("VDD", "VSS")]
    rows.append(["worst rails", f"{worst['hcu_slice']:.2f}%", f"{worst['hcu']:.2f}%", f"{unit:.2f}% ({match.group(1)})"])
    document = Document(arguments, ["signoff/hcu_slice/report.json", "signoff/hcu/report.json", "targets/targets.rpt"])
    document.add(table(["Rail", "Slice", "Top", "Unit"], rows))
    document.note("The last row's unit figure is that of ``unit:ir_drop`` in ``make targets`` of the same build.")
    document.write()


# ------------------------------------------------------------------------------
#  Slice port slack
# ------------------------------------------------------------------------------

def port_slack_table(arguments):
    folder = pathlib.Path(arguments.reports) / "port_slack"
    netlist = os.path.realpath(pathlib.Path(arguments.build) / "signoff" / "hcu_slice" / "layout" / "final.v")
    for view in ("slice", "unit"):
        for corner in ("SS", "FF"):
            for mode in ("func", "bist", "shift"):
                path = folder / f"{view}_{corner}_{mode}.rpt"
                lines = read_text(path).splitlines()
                if len(lines) < 2 or netlist not in [os.path.realpath(name) for name in lines[1].lstrip("# ").split()]:
                    raise TableError(f"{path} was not timed on {netlist}")
    try:
        groups = slice_port_table.tables(folder)
    except SystemExit as error:
        raise TableError(str(error))
    wanted = ("shift",) if arguments.group == "shift" else ("func", "bist")
    for modes, header, rows in groups:
        if tuple(modes) == wanted:
            document = Document(arguments, ["signoff/hcu/layout/final.v", "signoff/hcu_slice/layout/final.v",
                                            "signoff/*/parasitics/{SS,FF}.spef"])
            document.add(table(header, rows))
            document.write()
            return
    raise TableError(f"no table of modes {' and '.join(wanted)}")


# ------------------------------------------------------------------------------
#  Liberty
# ------------------------------------------------------------------------------

def read_liberty(path):
    """Pins of the one cell of a model: capacitance and timing groups."""
    pins = {}
    stack = []
    pin = None
    timing = None
    table_name = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.strip()
        group = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', text)
        if group:
            kind, name = group.groups()
            stack.append(kind)
            if kind == "pin":
                pin = pins.setdefault(name, {"timing": []})
            elif kind == "timing" and pin is not None:
                timing = {"tables": {}}
                pin["timing"].append(timing)
            elif timing is not None and len(stack) >= 2 and stack[-2] == "timing":
                table_name = kind
            continue
        if text == "}":
            if not stack:
                raise TableError(f"{path}:{number}: unbalanced brace")
            kind = stack.pop()
            if kind == "pin":
                pin = None
            elif kind == "timing":
                timing = None
            elif table_name == kind:
                table_name = None
            continue
        if text.endswith("{"):
            raise TableError(f"{path}:{number}: unparsed group '{text}'")
        attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;?$', text)
        values = re.match(r'^values\s*\(\s*"([^"]*)"\s*\)\s*;?$', text)
        if values and timing is not None and table_name:
            timing["tables"][table_name] = [float(value) for value in values.group(1).split(",")]
        elif attribute and timing is not None and not table_name:
            timing[attribute.group(1)] = attribute.group(2).strip()
        elif attribute and pin is not None and timing is None and stack and stack[-1] == "pin":
            pin[attribute.group(1)] = attribute.group(2).strip()
    if stack:
        raise TableError(f"{path} ends inside a {stack[-1]} group")
    if not pins:
        raise TableError(f"{path} has no pins")
    return pins


def liberty_arc(pins, path, pin_name, timing_type, table_name):
    if pin_name not in pins:
        raise TableError(f"{path} has no pin {pin_name}")
    for timing in pins[pin_name]["timing"]:
        if timing.get("timing_type") == timing_type and table_name in timing["tables"]:
            return timing["tables"][table_name]
    raise TableError(f"{path}: pin {pin_name} has no {timing_type} {table_name}")


def clock_paths(path):
    pins = read_liberty(path)
    earliest = liberty_arc(pins, path, "clk", "min_clock_tree_path", "cell_rise")
    latest = liberty_arc(pins, path, "clk", "max_clock_tree_path", "cell_rise")
    if "capacitance" not in pins["clk"]:
        raise TableError(f"{path}: pin clk has no capacitance")
    return float(pins["clk"]["capacitance"]), earliest[0], latest[0]


def constraint_arcs(pins):
    """Setup and hold constraints of every input, rise and fall."""
    arcs = {}
    for name, pin in pins.items():
        for timing in pin["timing"]:
            check = {"setup_rising": "setup", "hold_rising": "hold"}.get(timing.get("timing_type"))
            if check:
                for table_name in ("rise_constraint", "fall_constraint"):
                    if table_name in timing["tables"]:
                        arcs[name, check, table_name] = timing["tables"][table_name]
    return arcs


# ------------------------------------------------------------------------------
#  Hand-off views
# ------------------------------------------------------------------------------

def handoff_folder(arguments):
    """The hand-off folder, once its netlists and GDS are seen to be the build's."""
    if not arguments.handoff:
        raise TableError("no hand-off folder given (HANDOFF)")
    handoff = pathlib.Path(arguments.handoff)
    build = pathlib.Path(arguments.build)
    need(handoff / "manifest.txt")
    for level in LEVELS:
        same_file(handoff / level / f"{level}.v", build / "signoff" / level / "layout" / "final.v")
    same_file(handoff / "hcu" / "hcu.gds", build / "hcu" / "7_final.gds")
    return handoff


def clock_table(arguments):
    handoff = handoff_folder(arguments)
    report = signoff_report(arguments.build, "hcu")
    rows = []
    for corner in CORNERS:
        capacitance, earliest, latest = clock_paths(handoff / "hcu" / f"hcu_{corner}.lib")
        mean = corner_figure(report, "clock_arrival_clk_func", corner) * 1000.0
        rows.append([corner, f"{capacitance:.1f}", f"{earliest:.1f}", f"{latest:.1f}", f"{mean:.1f}"])
    document = Document(arguments, [], handoff=True,
                        source="Read from ``hcu/hcu_{{SS,TT,FF}}.lib`` of the hand-off views (``" + str(handoff) +
                               "``) and ``signoff/hcu/report.json`` of the build of commit {commit} (``{build}``).")
    document.add(table(["Corner", "Pin capacitance (fF)", "Liberty, min", "Liberty, max", "Sign-off mean"], rows))
    document.note("The Liberty figures are the rising edge of ``clk``. Sign-off's mean is its figure "
                  "``clock_arrival_clk_func`` of the top at each corner.")
    document.write()


def contents_table(arguments):
    handoff = handoff_folder(arguments)
    manifest = {}
    for number, line in enumerate(read_text(handoff / "manifest.txt").splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise TableError(f"{handoff}/manifest.txt:{number}: unparsed line '{line}'")
        manifest[fields[1]] = fields[0]
    for name, checksum in manifest.items():
        if digest(handoff / name) != checksum:
            raise TableError(f"{handoff}/{name} is not the file of the manifest")
    labels = {"hcu": ("unit", "top"), "hcu_slice": ("slice", "slice")}
    rows = []
    listed = set()

    def row(name, size, content):
        rows.append([f"``{name}``", grouped(size), content])

    for level in ("hcu", "hcu_slice"):
        model, short = labels[level]
        files = {
            f"{level}.gds": "unit, the four slices merged in",
            f"{level}.lef": None,
            f"{level}.v": f"{short} netlist",
        }
        files.update({f"{level}_{corner}.lib": f"{model} model at {corner}, func mode" for corner in CORNERS})
        files.update({f"{level}_{mode}.sdc": f"{mode} mode" for mode in ("func", "bist", "shift")})
        for name, content in files.items():
            path = f"{level}/{name}"
            if name.endswith(".gds") and level != "hcu":
                continue
            if path not in manifest:
                raise TableError(f"the manifest has no {path}")
            listed.add(path)
            if name.endswith(".lef"):
                width, height, pins = lef_summary(handoff / path)
                content = f"abstract, {width:.3f} x {height:.3f} um, {grouped(pins)} signal pins"
            row(path, (handoff / path).stat().st_size, content)
            if name.endswith("_FF.lib"):
                spefs = [f"{level}/{level}_{corner}.spef" for corner in CORNERS]
                for spef in spefs:
                    if spef not in manifest:
                        raise TableError(f"the manifest has no {spef}")
                    listed.add(spef)
                sizes = {(handoff / spef).stat().st_size for spef in spefs}
                if len(sizes) == 1:
                    row(f"{level}/{level}_{{SS,TT,FF}}.spef", sizes.pop(), f"{short} parasitics, each file")
                else:
                    for corner, spef in zip(CORNERS, spefs):
                        row(spef, (handoff / spef).stat().st_size, f"{short} parasitics at {corner}")
        chains = f"{level}/scan_chains.txt"
        if chains not in manifest:
            raise TableError(f"the manifest has no {chains}")
        listed.add(chains)
        row(chains, (handoff / chains).stat().st_size, f"{short}'s chains in shift order")
    others = sorted(set(manifest) - listed)
    if others:
        raise TableError(f"the manifest lists files of no known content: {', '.join(others)}")
    rows.append(["``manifest.txt``", "", "SHA-256 of every file above"])
    document = Document(arguments, ["manifest.txt", "hcu/", "hcu_slice/"], handoff=True)
    document.add(table(["File", "Size (bytes)", "Content"], rows))
    document.write()


def lef_summary(path):
    text = read_text(path)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE)
    if not size:
        raise TableError(f"{path} has no SIZE")
    pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.MULTILINE | re.DOTALL)
    signals = [name for name, body in pins if not re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", body, re.MULTILINE)]
    if not signals:
        raise TableError(f"{path} has no signal pins")
    return float(size.group(1)), float(size.group(2)), len(signals)


def bus_ranges(names):
    """lane_bin[3], lane_bin[4] and scan_en as lane_bin[4:3] and scan_en"""
    buses = {}
    for name in names:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(index)
    parts = []
    for base in sorted(buses):
        indices = sorted(index for index in buses[base] if index is not None)
        if len(indices) < len(buses[base]):
            parts.append(f"``{base}``")
        runs = []
        for index in indices:
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        parts += [f"``{base}[{high}:{low}]``" if high != low else f"``{base}[{low}]``" for low, high in runs]
    return ", ".join(parts)


# Arcs that differ by less than this are taken as equal.
VIEW_TOLERANCE_PS = 0.01


def views_table(arguments):
    handoff = handoff_folder(arguments)
    flow_path = need(pathlib.Path(arguments.build) / "hcu" / "hcu_SS.lib")
    model_path = handoff / "hcu" / "hcu_SS.lib"
    flow = constraint_arcs(read_liberty(flow_path))
    model = constraint_arcs(read_liberty(model_path))
    if not flow or not model:
        raise TableError("a view has no setup or hold arcs")
    differences = {}
    for key in set(flow) & set(model):
        if len(flow[key]) != len(model[key]):
            raise TableError(f"the arc {' '.join(key)} has tables of other sizes in the two views")
        worst = max((b - a for a, b in zip(model[key], flow[key])), key=abs)
        port, check, _ = key
        differences.setdefault(port, {"setup": [], "hold": []})[check].append(worst)
    equal = [port for port, checks in differences.items()
             if all(abs(value) < VIEW_TOLERANCE_PS for values in checks.values() for value in values)]
    unequal = sorted(set(differences) - set(equal))
    rows = [[f"inputs within {VIEW_TOLERANCE_PS:g} ps", grouped(len(equal)), "", ""]]
    by_bus = {}
    for port in unequal:
        by_bus.setdefault(re.sub(r"\[\d+\]$", "", port), []).append(port)
    for bus, ports in sorted(by_bus.items()):
        setup = [value for port in ports for value in differences[port]["setup"]]
        hold = [value for port in ports for value in differences[port]["hold"]]
        rows.append([bus_ranges(ports), grouped(len(ports)), value_range(setup) if setup else "none",
                     value_range(hold) if hold else "none"])
    flow_only = sorted({key[0] for key in set(flow) - set(model)})
    model_only = sorted({key[0] for key in set(model) - set(flow)})
    if flow_only:
        rows.append([f"arcs in the flow's view only, {bus_ranges(flow_only)}", grouped(len(flow_only)), "", ""])
    if model_only:
        rows.append([f"arcs in the hand-off model only, {bus_ranges(model_only)}", grouped(len(model_only)), "", ""])
    document = Document(arguments, ["hcu/hcu_SS.lib"], handoff=True,
                        source="Read from ``hcu/hcu_SS.lib`` of the build of commit {commit} (``{build}``), the "
                               "flow's view, and ``hcu/hcu_SS.lib`` of its hand-off views (``" + str(handoff) + "``).")
    document.add(table(["Inputs", "Count", "Setup (ps)", "Hold (ps)"], rows))
    document.note("A difference is the flow's view less the hand-off model, the largest of an input's rise and "
                  "fall arcs.")
    document.write()


def clock_paths_table(arguments):
    handoff = handoff_folder(arguments)
    rows = []
    for corner in CORNERS:
        _, flow_early, flow_late = clock_paths(need(pathlib.Path(arguments.build) / "hcu" / f"hcu_{corner}.lib"))
        _, model_early, model_late = clock_paths(handoff / "hcu" / f"hcu_{corner}.lib")
        rows.append([corner, f"{flow_early:.1f}", f"{model_early:.1f}", f"{flow_late:.1f}", f"{model_late:.1f}"])
    document = Document(arguments, [], handoff=True,
                        source="Read from ``hcu/hcu_{{SS,TT,FF}}.lib`` of the build of commit {commit} "
                               "(``{build}``), the flow's views, and of its hand-off views (``" + str(handoff) + "``).")
    document.add(table(["Corner", "Earliest, flow", "Earliest, hand-off", "Latest, flow", "Latest, hand-off"], rows))
    document.write()


# ------------------------------------------------------------------------------
#  Hand-off checks
# ------------------------------------------------------------------------------

HANDOFF_ITEMS = ["lef", "liberty_sta_hcu_slice", "liberty_sta_hcu", "liberty_openroad_hcu_slice",
                 "liberty_openroad_hcu", "spef_hcu_slice", "spef_hcu"] + \
                [f"sdc_{level}_{mode}" for level in LEVELS for mode in ("func", "bist", "shift")] + ["slack", "gds"]


def check_summary(handoff):
    results = {}
    path = handoff / "check" / "summary.txt"
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = re.match(r"^(pass|FAIL) (\S+) (\d+) s$", line)
        if not match:
            raise TableError(f"{path}:{number}: unparsed line '{line}'")
        results[match.group(2)] = (match.group(1), int(match.group(3)))
    missing = [item for item in HANDOFF_ITEMS if item not in results]
    if missing:
        raise TableError(f"{path} has no result of {', '.join(missing)}")
    return results


def checks_table(arguments):
    handoff = handoff_folder(arguments)
    results = check_summary(handoff)
    rows = [[f"``{item}``", "pass" if results[item][0] == "pass" else "**FAIL**", results[item][1]]
            for item in HANDOFF_ITEMS]
    document = Document(arguments, ["check/summary.txt"], handoff=True)
    document.add(table(["Item", "Result", "Time (s)"], rows))
    document.write()


def sdc_table(arguments):
    handoff = handoff_folder(arguments)
    results = check_summary(handoff)
    reports = {level: signoff_report(arguments.build, level) for level in LEVELS}
    rows = []
    for level in LEVELS:
        for mode in ("func", "bist", "shift"):
            path = handoff / "check" / f"sdc_{level}_{mode}.log"
            read = {}
            for match in re.finditer(rf"^{level}\s+{mode}\s+(setup|hold)_wns_(SS|TT|FF)_ps\s+(\S+) ps$",
                                     read_text(path), re.MULTILINE):
                read[match.group(1), match.group(2)] = float(match.group(3))
            for key in (("setup", "SS"), ("hold", "SS"), ("hold", "FF")):
                if key not in read:
                    raise TableError(f"{path} gives no {key[0]} slack at {key[1]}")
            signoff_setup = corner_figure(reports[level], f"setup_slack_{mode}", "SS") * 1000.0
            signoff_hold = corner_figure(reports[level], f"hold_slack_{mode}", "FF") * 1000.0
            rows.append([f"``{level}``", mode, signed(read["setup", "SS"], 2), signed(read["hold", "SS"], 2),
                         signed(read["hold", "FF"], 2), signed(signoff_setup, 2), signed(signoff_hold, 2),
                         results[f"sdc_{level}_{mode}"][0]])
    document = Document(arguments, ["check/sdc_*.log", "signoff/*/report.json"], handoff=True,
                        source="Read from ``check/sdc_*.log`` of the hand-off views (``" + str(handoff) +
                               "``) and ``signoff/*/report.json`` of the build of commit {commit} (``{build}``).")
    document.add(table(["Level", "Mode", "Setup, SS", "Hold, SS", "Hold, FF", "Sign-off setup, SS",
                        "Sign-off hold, FF", "Check"], rows))
    document.write()


def slack_table(arguments):
    handoff = handoff_folder(arguments)
    path = handoff / "check" / "slack.log"
    text = read_text(path)
    verdict = re.search(r"^compare_slack: (.*)$", text, re.MULTILINE)
    if not verdict:
        raise TableError(f"{path} has no verdict of compare_slack")
    check, corner = ("setup", "SS") if arguments.group == "setup" else ("hold", "FF")
    block = re.search(rf"^{check} at {corner}: (\d+) inputs, largest difference (\S+) ps\n\s+port .*\n((?:  \S+ .*\n?)+)",
                      text, re.MULTILINE)
    if not block:
        raise TableError(f"{path} has no table of {check} at {corner}")
    rows = []
    for line in block.group(3).splitlines()[:5]:
        fields = line.split()
        if len(fields) != 5:
            raise TableError(f"{path}: unparsed line '{line}'")
        port, flat_ocv, flat, model, difference = fields
        rows.append([f"``{port}``", signed(float(flat_ocv), 2), signed(float(flat), 2), signed(float(model), 2),
                     signed(float(difference), 4) if float(difference) else "0.0000"])
    failures = len(re.findall(r"^FAIL ", text, re.MULTILINE))
    document = Document(arguments, ["check/slack.log"], handoff=True)
    document.add(table([f"{check.capitalize()} at {corner}", "Flat, OCV", "Flat", "Model", "Difference"], rows))
    failed = "no check failed" if failures == 0 else f"{failures} checks failed"
    document.note(f"Over {grouped(int(block.group(1)))} inputs the largest difference was {block.group(2)} ps, and "
                  f"{failed} (``compare_slack: {verdict.group(1)}``).")
    document.write()


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if len(fields) != 6:
            raise TableError(f"{path}:{number}: unparsed line '{line}'")
        name, direction = fields[:2]
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            raise TableError(f"{path}:{number}: unparsed line '{line}'")
        slacks[name] = (direction, [None if abs(value) > 1e20 else value for value in values])
    if not slacks:
        raise TableError(f"{path} lists no port")
    return slacks


def model_limits_table(arguments):
    handoff = handoff_folder(arguments)
    sdc = read_text(handoff / "hcu" / "hcu_func.sdc").replace("\\\n", "")
    excluded = set(re.findall(r"set_max_delay[^\n]*-from \[get_ports \{([^\}]+)\}\]", sdc))
    excluded |= set(re.findall(r"^set_case_analysis \S+ \[get_ports \{(\S+)\}\]", sdc, re.MULTILINE))
    slacks = {}
    for role in ("flat", "model"):
        for corner in ("SS", "FF"):
            slacks[role, corner] = read_slacks(handoff / "check" / "slack" / f"{role}_{corner}.txt")
    if sorted(slacks["flat", "SS"]) != sorted(slacks["model", "SS"]):
        raise TableError("the flat and model slack files list other ports")

    # Columns: setup and hold with the SDC's derates, then without them
    rows = []
    for direction, check, corner, column in (("input", "setup", "SS", 0), ("input", "hold", "SS", 1),
                                             ("input", "setup", "FF", 0), ("input", "hold", "FF", 1),
                                             ("output", "setup", "SS", 0), ("output", "setup", "FF", 0),
                                             ("output", "hold", "SS", 1), ("output", "hold", "FF", 1)):
        differences = {}
        for port, (port_direction, flat) in slacks["flat", corner].items():
            if port_direction != direction or port in excluded:
                continue
            model = slacks["model", corner][port][1]
            if flat[column] is None or model[column] is None:
                continue
            differences[port] = model[column] - flat[column]
        if not differences:
            raise TableError(f"no {direction} has a {check} slack at {corner}")
        worst = max(differences, key=differences.get)
        rows.append([f"{direction} {check}", corner, grouped(len(differences)), value_range(differences.values()),
                     f"``{worst}``"])
    document = Document(arguments, ["check/slack/flat_SS.txt", "flat_FF.txt", "model_SS.txt", "model_FF.txt",
                                    "hcu/hcu_func.sdc"], handoff=True)
    document.add(table(["Check", "Corner", "Ports", "Model less flat (ps)", "Largest at"], rows))
    document.note("Both sides carry the SDC's derates. Ports without a path are left out, and so are "
                  f"{listed(f'``{port}``' for port in sorted(excluded))}.")
    document.write()


# Cases of make handoff-check-bad, in their order
HANDOFF_BAD_CASES = ("liberty_truncated", "lef_pin_removed", "model_arc_shifted", "sdc_missing_pin",
                     "spef_net_removed", "gds_slice_empty")


def bad_table(arguments):
    handoff = handoff_folder(arguments)
    if not arguments.handoff_bad:
        raise TableError("no folder of broken copies given (HANDOFF_BAD)")
    path = pathlib.Path(arguments.handoff_bad) / "summary.txt"
    check = need(handoff / "check" / "summary.txt")
    if need(path).stat().st_mtime < check.stat().st_mtime:
        raise TableError(f"{path} is older than the hand-off check of {handoff}")
    results = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = re.match(r"^(pass|FAIL) (\w+): (.*)$", line)
        if not match:
            raise TableError(f"{path}:{number}: unparsed line '{line}'")
        results[match.group(2)] = (match.group(1), re.sub(r"(?<![\w'])/(?:[^\s/'\"]+/)+", "", match.group(3)))
    rows = []
    for case in HANDOFF_BAD_CASES:
        if case not in results:
            raise TableError(f"{path} has no result of {case}")
        rows.append([f"``{case}``", "caught" if results[case][0] == "pass" else "**missed**", f"``{results[case][1]}``"])
    document = Document(arguments, [], handoff=True,
                        source="Read from ``summary.txt`` of ``make handoff-check-bad`` (``" +
                               str(arguments.handoff_bad) + "``) on the hand-off views (``" + str(handoff) +
                               "``) of the build of commit {commit} (``{build}``).")
    document.add(table(["Case", "Result", "Verdict line"], rows))
    document.write()


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------

TABLES = {
    "pins": pins_table,
    "supplies": supplies_table,
    "cell-kinds": cell_kinds_table,
    "partitions": partitions_table,
    "spine-parts": spine_parts_table,
    "ir": ir_table,
    "port-slack": port_slack_table,
    "clock": clock_table,
    "model-limits": model_limits_table,
    "handoff-contents": contents_table,
    "handoff-views": views_table,
    "handoff-clock-paths": clock_paths_table,
    "handoff-checks": checks_table,
    "handoff-sdc": sdc_table,
    "handoff-slack": slack_table,
    "handoff-bad": bad_table,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", choices=sorted(TABLES))
    parser.add_argument("--build", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--reports", default="")
    parser.add_argument("--handoff", default="")
    parser.add_argument("--handoff-bad", default="")
    parser.add_argument("--level", choices=LEVELS, default="hcu")
    parser.add_argument("--group", choices=("functional", "shift", "setup", "hold"), default="functional")
    arguments = parser.parse_args()
    try:
        if not pathlib.Path(arguments.build).is_dir():
            raise TableError(f"no build folder {arguments.build}")
        TABLES[arguments.name](arguments)
    except TableError as error:
        print(f"doc_tables {arguments.name}: {error}, {arguments.output} not written", file=sys.stderr)
        return 1
    print(f"doc_tables {arguments.name}: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
