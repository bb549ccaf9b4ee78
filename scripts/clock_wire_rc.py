#!/usr/bin/env python3
# ==============================================================================
#  clock_wire_rc.py  Clock wire resistance and capacitance per micron
# ==============================================================================

import csv
import re
import sys
from collections import defaultdict


def read_spef(path, wanted):
    """Total resistance (ohm) and wire capacitance (fF) of each wanted net."""
    units = {"R": 1.0, "C": 1.0}
    scale = {"OHM": 1.0, "KOHM": 1e3, "FF": 1.0, "PF": 1e3}
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                units["R"] = float(value) * scale[unit.upper()]
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                units["C"] = float(value) * scale[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif section == "names" and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].replace("\\", "")
                elif not line.strip() == "":
                    section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1]).replace("\\", "")
                net = name if name in wanted else None
                if net is not None:
                    nets[net] = [0.0, float(fields[2]) * units["C"]]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    nets[net][0] += float(fields[3]) * units["R"]
    return nets


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_wire_rc.py LENGTHS.csv DESIGN.spef")
    with open(sys.argv[1]) as table:
        rows = list(csv.DictReader(table))
    if not rows:
        sys.exit("clock_wire_rc: no clock nets in " + sys.argv[1])
    for row in rows:
        row["net"] = row["net"].replace("\\", "")
    wanted = {row["net"] for row in rows}
    nets = read_spef(sys.argv[2], wanted)
    missing = wanted - set(nets)
    if missing:
        sys.exit(f"clock_wire_rc: {len(missing)} clock nets without parasitics, e.g. {sorted(missing)[0]}")

    totals = defaultdict(lambda: [0.0, 0.0, 0.0, 0, defaultdict(float)])
    for row in rows:
        length = float(row["length_um"])
        if length <= 0.0:
            continue
        resistance, capacitance = nets[row["net"]]
        for group in (row["class"], "all"):
            total = totals[group]
            total[0] += length
            total[1] += resistance
            total[2] += capacitance
            total[3] += 1
            for key, value in row.items():
                if key.endswith("_um") and key != "length_um":
                    total[4][key[:-3]] += float(value)

    print(f"{'class':8} {'nets':>6} {'length_um':>10} {'ohm_per_um':>10} {'fF_per_um':>9}  layers")
    for group in ("tree", "leaf", "all"):
        if group not in totals:
            sys.exit(f"clock_wire_rc: no {group} nets")
        length, resistance, capacitance, count, layers = totals[group]
        shares = " ".join(f"{layer} {100.0 * value / length:.0f}%" for layer, value in sorted(layers.items())
                          if value > 0.005 * length)
        print(f"{group:8} {count:6d} {length:10.1f} {resistance / length:10.2f} {capacitance / length:9.3f}  {shares}")


if __name__ == "__main__":
    main()
