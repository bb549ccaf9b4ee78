#!/usr/bin/env python3
# ==============================================================================
#  power_table.py  Sign-off power of the top, slice and unit
# ==============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

SLICES = 4

# Figures of sign-off's power check, in mW
CELL_GROUPS = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw"]
GROUPS = CELL_GROUPS + ["macro_power_mw", "pad_power_mw"]
KINDS = ["internal_power_mw", "switching_power_mw", "leakage_power_mw"]
TOTAL = "power_mw"
SRAM = "fakeregfile_128x64"

# Relative error allowed where figures must add up
TOLERANCE = 0.005


def power_section(report_path, level):
    path = Path(report_path)
    if not path.is_file():
        raise ValueError(f"no sign-off report at {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ValueError(f"{path} is not JSON: {error}")
    if report.get("name") != level:
        raise ValueError(f"{path} is the report of {report.get('name')}, not {level}")
    if "power" in report.get("not_run", []):
        raise ValueError(f"{path}: the power check did not run")
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        raise ValueError(f"{path} has no power section")
    if check.get("status") != "pass":
        raise ValueError(f"{path}: the power check ended {check.get('status')}")

    figures = {}
    for key in GROUPS + KINDS + [TOTAL]:
        entry = check.get("figures", {}).get(key)
        value = entry.get("value") if isinstance(entry, dict) else None
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise ValueError(f"{path}: the power section has no figure {key}")
        figures[key] = float(value)

    # The run, mode and corner stand in the text of the item total.
    texts = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"]
    found = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", texts[0]) if texts else None
    if not found:
        raise ValueError(f"{path}: the power section names no run, mode and corner")
    run, mode, corner = found.groups()
    return {"path": path, "figures": figures, "run": run, "mode": mode, "corner": corner}


def sram_view(report_path):
    """Power of the SRAMs by their Liberty view, from sign-off's table of instances."""
    path = Path(report_path).parent / "power" / "instances.tsv"
    if not path.is_file():
        raise ValueError(f"no table of instances at {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise ValueError(f"{path} is not sign-off's table of instances")
    count = 0
    total = 0.0
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise ValueError(f"{path}: cannot read \"{line}\"")
        if fields[1] == SRAM:
            count += 1
            total += float(fields[5]) * 1e3
    if count == 0:
        raise ValueError(f"{path} holds no {SRAM}")
    return count, total


def close(value, expected):
    return abs(value - expected) <= TOLERANCE * max(abs(expected), 1.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/signoff/hcu/report.json")
    parser.add_argument("--slice", default="build/signoff/hcu_slice/report.json")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()

    try:
        top = power_section(arguments.top, "hcu")
        block = power_section(arguments.slice, "hcu_slice")
        for key in ("run", "mode", "corner"):
            if top[key] != block[key]:
                raise ValueError(f"the top's power has {key} {top[key]}, the slice's {block[key]}")
        srams, view_mw = sram_view(arguments.slice)
    except (ValueError, OSError) as error:
        print(f"power_table: {error}")
        return 1

    top_mw = top["figures"]
    slice_mw = block["figures"]
    top_cells = sum(top_mw[key] for key in CELL_GROUPS)
    slice_cells = sum(slice_mw[key] for key in CELL_GROUPS)
    added_mw = slice_mw["macro_power_mw"] - view_mw

    # The figures must add up as read, or the table would misstate them.
    checks = [
        (close(top_mw["macro_power_mw"], SLICES * slice_mw[TOTAL]),
         f"the top's macro power {top_mw['macro_power_mw']:.3f} mW is not {SLICES} slices at {slice_mw[TOTAL]:.3f} mW"),
        (close(top_cells + top_mw["macro_power_mw"] + top_mw["pad_power_mw"], top_mw[TOTAL]),
         f"the top's groups do not add to its {top_mw[TOTAL]:.3f} mW"),
        (close(slice_cells + slice_mw["macro_power_mw"] + slice_mw["pad_power_mw"], slice_mw[TOTAL]),
         f"the slice's groups do not add to its {slice_mw[TOTAL]:.3f} mW"),
        (added_mw >= -TOLERANCE * slice_mw["macro_power_mw"],
         f"the slice's SRAMs draw {view_mw:.3f} mW by their view, over its macro power {slice_mw['macro_power_mw']:.3f} mW"),
    ]
    for ok, message in checks:
        if not ok:
            print(f"power_table: {message}")
            return 1

    # The top counts each slice at its own run's power, as one macro, so the
    # unit's cells are the top's and four slices', and its SRAMs the slices'.
    # Sign-off adds power.macro_mw to each SRAM over its Liberty view.
    groups = []
    for key, title in (("clock_power_mw", "clock network"), ("sequential_power_mw", "sequential"),
                       ("combinational_power_mw", "combinational")):
        groups.append((title, top_mw[key], slice_mw[key], top_mw[key] + SLICES * slice_mw[key]))
    groups.append(("standard cells", top_cells, slice_cells, top_cells + SLICES * slice_cells))
    groups.append((f"SRAM view ({srams} macros)", None, view_mw, SLICES * view_mw))
    groups.append((f"SRAM estimate ({added_mw / srams:.2f} mW a macro)", None, added_mw, SLICES * added_mw))
    groups.append(("pads", top_mw["pad_power_mw"], slice_mw["pad_power_mw"],
                   top_mw["pad_power_mw"] + SLICES * slice_mw["pad_power_mw"]))
    groups.append(("slices (the top's macros)", top_mw["macro_power_mw"], None, None))
    groups.append(("total", top_mw[TOTAL], slice_mw[TOTAL], top_mw[TOTAL]))

    kinds = []
    for key, title in (("internal_power_mw", "internal"), ("switching_power_mw", "switching"),
                       ("leakage_power_mw", "leakage")):
        kinds.append((title, top_mw[key], slice_mw[key], top_mw[key] + SLICES * slice_mw[key]))

    generator = f"Generated by scripts/power_table.py from {top['path']} and {block['path']}"
    condition = f"run {top['run']}, mode {top['mode']}, corner {top['corner']}"

    def cell(value):
        return "" if value is None else f"{value:.3f}"

    width = max(len(row[0]) for row in groups + kinds)
    rule = "=" * width + " " + " ".join(["=" * 10] * 3)
    with open(arguments.rst, "w") as file:
        file.write(f".. {generator}\n.. {condition}\n")
        file.write(".. The kinds are Liberty's alone, without the SRAM estimate that sign-off adds.\n")
        for heading, rows in (("Group, mW", groups), ("Kind, mW", kinds)):
            file.write(f"\n{rule}\n{heading:<{width}} {'hcu':<10} {'hcu_slice':<10} unit\n{rule}\n")
            for title, *values in rows:
                file.write(f"{title:<{width}} " + " ".join(f"{cell(value):>10}" for value in values).rstrip() + "\n")
            file.write(rule + "\n")

    with open(arguments.csv, "w") as file:
        file.write(f"# {generator}, {condition}\n")
        file.write("table,row,hcu_mw,hcu_slice_mw,unit_mw\n")
        for table, rows in (("group", groups), ("kind", kinds)):
            for title, *values in rows:
                file.write(",".join([table, title] + [cell(value) for value in values]) + "\n")

    print(Path(arguments.rst).read_text(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
