#!/usr/bin/env python3
# ==============================================================================
#  slice_port_table.py  Slice port slack reports as tables
# ==============================================================================

import pathlib
import sys

VIEWS = ("slice", "unit")
CORNERS = ("SS", "FF")
MODES = ("func", "bist", "shift")


def read_report(path):
    if not path.is_file():
        sys.exit(f"slice_port_table: no report {path}, see {path.with_suffix('.log')}")
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith("#") or fields[0] == "port":
            continue
        if len(fields) != 5:
            sys.exit(f"{path}:{number}: unparsed line '{line}'")
        name, direction, bits, setup, hold = fields
        ports[name] = (direction, int(bits), value(setup), value(hold))
    if not ports:
        sys.exit(f"slice_port_table: {path} holds no port")
    return ports


def value(text):
    return None if text == "none" else float(text)


def worst(values):
    known = [v for v in values if v is not None]
    return min(known) if known else None


def cell(number):
    return "held" if number is None else f"{number:+.1f}"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(f"{str(text):<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def tables(folder):
    reports = {}
    for view in VIEWS:
        for corner in CORNERS:
            for mode in MODES:
                reports[view, corner, mode] = read_report(folder / f"{view}_{corner}_{mode}.rpt")

    names = sorted(reports["slice", "SS", "func"])
    for key, ports in reports.items():
        if sorted(ports) != names:
            sys.exit(f"slice_port_table: the {' '.join(key)} report lists other ports")

    # Setup at SS and hold at FF, the worse of func and bist. In shift only
    # the test ports have a budget of their own.
    groups = ((("func", "bist"), names), (("shift",), [n for n in names if n.startswith("scan_")]))
    header = ["Port", "Dir", "Bits", "Slice setup", "Slice hold", "Unit setup", "Unit hold"]
    result = []
    for modes, ports in groups:
        rows = []
        for name in ports:
            direction, bits = reports["slice", "SS", "func"][name][:2]
            row = [f"``{name}``", direction, bits]
            for view in VIEWS:
                row.append(cell(worst(reports[view, "SS", mode][name][2] for mode in modes)))
                row.append(cell(worst(reports[view, "FF", mode][name][3] for mode in modes)))
            rows.append(row)
        result.append((modes, header, rows))
    return result


def main():
    for modes, header, rows in tables(pathlib.Path(sys.argv[1])):
        print(f".. {' and '.join(modes)}, setup at SS and hold at FF, in ps")
        print(table(header, rows))
        print()


if __name__ == "__main__":
    main()
