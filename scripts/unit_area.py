#!/usr/bin/env python3
"""Cell area of each unit in a flat DEF, for the floorplan's area budget."""

import argparse
import re
import sys
from collections import Counter

from check_floorplan import read_def, read_lefs

# Synthesis keeps the unit in the names of registers and of the register file's cells
# only. Every other gate is given the unit that most of the cells it drives belong to,
# working back from the registers, so a gate shared by two units goes to the larger.
UNIT_NAME = re.compile(r"\\?(u_\w+|g_lane\\?\[\d+\\?\])[./]")


def unit_of(name):
    match = UNIT_NAME.match(name)
    return match.group(1).replace("\\", "") if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", help="also write the table here")
    options = parser.parse_args()

    sizes, directions = read_lefs(options.lef)
    design = read_def(options.def_file)
    components = design["components"]
    missing = sorted({master for master, _ in components.values() if master not in sizes})
    if missing:
        print("FAIL no LEF size for " + ", ".join(missing))
        return 1

    # Loads of each cell, through the nets its outputs drive.
    loads = {name: [] for name in components}
    for net, terminals in design["nets"].items():
        drivers = [component for component, pin in terminals if component != "PIN"
                   and directions[components[component][0]].get(pin) == "OUTPUT"]
        sinks = [component for component, pin in terminals if component != "PIN"
                 and directions[components[component][0]].get(pin) == "INPUT"]
        for component in drivers:
            loads[component].extend(sinks)

    units = {name: unit_of(name) for name in components}
    pending = [name for name, unit in units.items() if unit is None]
    for _ in range(200):
        settled = {}
        for name in pending:
            votes = Counter(units[load] for load in loads[name] if units[load])
            if votes:
                settled[name] = votes.most_common(1)[0][0]
        if not settled:
            break
        units.update(settled)
        pending = [name for name in pending if name not in settled]

    rows = {}
    for name, (master, _) in components.items():
        if master.startswith("TAPCELL"):
            continue
        unit = "macro" if master.startswith("fakeram") else units[name] or "top level"
        width, height = sizes[master]
        row = rows.setdefault(unit, [0, 0, 0.0])
        row[0] += 1
        row[1] += bool(re.match(r"(DFF|SDF)", master))
        row[2] += width * height

    lines = [f"{'unit':20s} {'cells':>7s} {'flops':>6s} {'area um2':>9s}"]
    total = [0, 0, 0.0]
    for unit, (cells, flops, area) in sorted(rows.items(), key=lambda item: -item[1][2]):
        if unit == "macro":
            continue
        lines.append(f"{unit:20s} {cells:7d} {flops:6d} {area:9.1f}")
        total = [total[0] + cells, total[1] + flops, total[2] + area]
    lines.append(f"{'cells':20s} {total[0]:7d} {total[1]:6d} {total[2]:9.1f}")
    if "macro" in rows:
        lines.append(f"{'SRAMs':20s} {rows['macro'][0]:7d} {0:6d} {rows['macro'][2]:9.1f}")
    text = "\n".join(lines)
    print(text)
    if options.output:
        with open(options.output, "w") as output:
            output.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
