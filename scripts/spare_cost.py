#!/usr/bin/env python3
"""Delay of each spare gate at SS with and without a 20 um connection, from the Liberty."""
import argparse
import bisect
import re
import sys


def cell_block(text, name):
    start = text.find("cell (%s)" % name)
    if start < 0:
        sys.exit("FAIL no cell %s in the libraries" % name)
    depth = 0
    index = text.index("{", start)
    begin = index
    while True:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[begin:index]
        index += 1


def tables(block, kind):
    found = []
    pattern = kind + r'\s*\(\w+\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);\s*values\s*\(([^;]+)\);'
    for match in re.finditer(pattern, block):
        slews = [float(value) for value in match.group(1).split(",")]
        loads = [float(value) for value in match.group(2).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
        found.append((slews, loads, rows))
    return found


def bracket(axis, value):
    upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
    return upper - 1, upper


def lookup(table, slew, load):
    slews, loads, rows = table
    s0, s1 = bracket(slews, slew)
    l0, l1 = bracket(loads, load)
    fs = (slew - slews[s0]) / (slews[s1] - slews[s0])
    fl = (load - loads[l0]) / (loads[l1] - loads[l0])
    low = rows[s0][l0] * (1 - fl) + rows[s0][l1] * fl
    high = rows[s1][l0] * (1 - fl) + rows[s1][l1] * fl
    return low * (1 - fs) + high * fs


def pin_capacitance(block, pin):
    match = re.search(r"pin \(%s\)\s*\{[^}]*?capacitance : ([\d.]+)" % pin, block)
    if not match:
        sys.exit("FAIL no capacitance for pin %s" % pin)
    return float(match.group(1))


def layer_capacitance(path, layers):
    values = {}
    for line in open(path):
        match = re.match(r"set_layer_rc -layer (\S+) -resistance \S+ -capacitance (\S+)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    missing = [layer for layer in layers if layer not in values]
    if missing:
        sys.exit("FAIL no wire capacitance for %s in %s" % (" ".join(missing), path))
    return sum(values[layer] for layer in layers) / len(layers)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rc", required=True, help="the platform's layer RC script")
    parser.add_argument("--slew", type=float, default=30.0, help="input slew, ps")
    parser.add_argument("--wire", type=float, default=20.0, help="connection length, um")
    parser.add_argument("--load-cell", default="NAND2x1_ASAP7_75t_L")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    args = parser.parse_args()

    text = "".join(open(path).read() for path in args.libs)
    wire = args.wire * layer_capacitance(args.rc, ["M2", "M3"])
    pin = pin_capacitance(cell_block(text, args.load_cell), "A")
    print("input slew %.0f ps, load %.3f fF (%s input), %.0f um of M2/M3 adds %.2f fF" %
          (args.slew, pin, args.load_cell, args.wire, wire))
    for cell in args.cells:
        block = cell_block(text, cell)
        arcs = tables(block, "cell_rise") + tables(block, "cell_fall")
        if not arcs:
            sys.exit("FAIL no delay tables for %s" % cell)
        bare = max(lookup(arc, args.slew, pin) for arc in arcs)
        loaded = max(lookup(arc, args.slew, pin + wire) for arc in arcs)
        print("%-24s %6.1f ps driving one input, %6.1f ps with the connection, +%5.1f ps" % (cell, bare, loaded, loaded - bare))


if __name__ == "__main__":
    main()
