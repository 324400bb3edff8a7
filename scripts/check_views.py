#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"

failures = []


def fail(message):
    failures.append(message)
    print("FAIL", message)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if int(lsb) >= int(msb) else -1
    return [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]


# PORTS OF THE TOP MODULE
def rtl_ports(design_path):
    design = json.load(open(design_path))
    top = design["top"]
    root = os.path.dirname(os.path.abspath(design_path))
    for path in design["files"]:
        text = strip_comments(open(os.path.join(root, path)).read())
        match = re.search(r"\bmodule\s+" + top + r"\b(.*?)\);", text, flags=re.S)
        if not match:
            continue
        header = match.group(1)
        header = header[header.rfind("(") + 1:]
        ports = {}
        direction = None
        bits = (None, None)
        for item in header.split(","):
            declaration = re.match(
                r"\s*(?:(input|output|inout)\s+)?(?:(?:logic|wire|reg|var)\s+)?"
                r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)\s*$", item)
            if not declaration:
                fail(f"{path}: port declaration not understood: {item.strip()}")
                continue
            if declaration.group(1):
                direction = declaration.group(1)
                bits = (declaration.group(2), declaration.group(3))
            elif declaration.group(2):
                bits = (declaration.group(2), declaration.group(3))
            for bit in expand(declaration.group(4), *bits):
                ports[bit] = direction
        return top, ports
    fail(f"module {top} not found in the design's files")
    return top, {}


# LEF ABSTRACT
def check_lef(path, top, ports):
    macro = None
    pins = {}
    pin = None
    in_port = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "PIN" and macro == top:
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "layers": set()}
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1].lower()
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "PORT":
            in_port = True
        elif pin and in_port and words[0] == "LAYER":
            pins[pin]["layers"].add(words[1])
        elif pin and words[0] == "END" and words[1:] == [pin]:
            pin = None
            in_port = False
        elif pin and words == ["END"]:
            in_port = False
    if macro != top:
        fail(f"{path}: no macro {top}")
        return
    signals = {name for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    for name in sorted(set(ports) - signals):
        fail(f"{path}: port {name} has no pin")
    for name in sorted(signals - set(ports)):
        fail(f"{path}: pin {name} is no port of {top}")
    for name in sorted(signals & set(ports)):
        if pins[name]["direction"] != ports[name]:
            fail(f"{path}: pin {name} is {pins[name]['direction']}, the port is {ports[name]}")
    for name, use in SUPPLY_PINS.items():
        if name not in pins:
            fail(f"{path}: no supply pin {name}")
        elif pins[name]["use"] != use or pins[name]["layers"] != {SUPPLY_LAYER}:
            fail(f"{path}: supply pin {name} is {pins[name]['use']} on {sorted(pins[name]['layers'])}")
    print(f"lef {os.path.basename(path)}: {len(signals)} signal pins, supplies {sorted(set(pins) - signals)}")


# NETLIST
def check_netlist(path, top, ports, supplies):
    text = open(path).read()
    match = re.search(r"\bmodule\s+" + top + r"\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S)
    if not match:
        fail(f"{path}: no module {top}")
        return
    found = set()
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", match.group(2), flags=re.M):
        found.update(expand(name, msb or None, lsb or None))
    missing = sorted(set(ports) - found)
    extra = sorted(found - set(ports) - supplies)
    if missing or extra:
        fail(f"{path}: ports missing {missing[:5]}, not in the RTL {extra[:5]}")
    if not supplies <= found:
        fail(f"{path}: no supply ports {sorted(supplies - found)}")
    print(f"netlist {os.path.basename(path)}: {len(found)} ports")


# LIBERTY
def liberty_pins(path, top):
    pins = {}
    arcs = {}
    groups = []
    timing = None
    in_values = False
    for line in open(path):
        opened = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*{', line)
        if opened:
            name, label = opened.groups()
            if name == "pin":
                pins[label] = groups[-1][2] if groups and groups[-1][0] == "bus" else None
            if name == "timing":
                timing = {"related": None, "type": None, "early": False, "values": []}
            groups.append([name, label, None])
            continue
        if re.match(r"\s*}", line):
            name, label, _ = groups.pop()
            if name == "timing" and timing["type"] in ("rising_edge", "falling_edge") and timing["values"]:
                pin = next(group[1] for group in reversed(groups) if group[0] == "pin")
                if pins.get(pin) == "output":
                    arcs[(pin, timing["related"], timing["type"], timing["early"])] = min(timing["values"])
            if name == "timing":
                timing = None
            continue
        attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if attribute and groups:
            key, value = attribute.groups()
            if key == "direction":
                groups[-1][2] = value
                if groups[-1][0] == "pin":
                    pins[groups[-1][1]] = value
            elif timing is not None and groups[-1][0] == "timing":
                if key == "related_pin":
                    timing["related"] = value
                elif key == "timing_type":
                    timing["type"] = value
                elif key == "sdf_cond":
                    timing["early"] = True
            continue
        if re.match(r"\s*values\s*\(", line):
            in_values = True
        if in_values and timing is not None and groups[-1][0] in ("cell_rise", "cell_fall"):
            for quoted in re.findall(r'"([^"]*)"', line):
                timing["values"] += [float(value) for value in quoted.split(",")]
        if in_values and ");" in line:
            in_values = False
    if not re.search(r'\bcell\s*\(\s*"?' + top + r'"?\s*\)', open(path).read()):
        fail(f"{path}: no cell {top}")
    return pins, arcs


def check_liberty(paths, top, ports):
    arcs_by_corner = []
    for corner, path in paths:
        pins, arcs = liberty_pins(path, top)
        for name in sorted(set(ports) - set(pins)):
            fail(f"{path}: port {name} has no pin")
        for name in sorted(set(pins) - set(ports)):
            fail(f"{path}: pin {name} is no port of {top}")
        for name in sorted(set(pins) & set(ports)):
            if pins[name] != ports[name]:
                fail(f"{path}: pin {name} is {pins[name]}, the port is {ports[name]}")
        if not arcs:
            fail(f"{path}: no clock-to-output arc")
        arcs_by_corner.append((corner, arcs))
        print(f"liberty {os.path.basename(path)}: {len(pins)} pins, {len(arcs)} clock-to-output arcs")

    # Corners are named slowest first, and each must be slower than the next on every arc.
    for (slow, slow_arcs), (fast, fast_arcs) in zip(arcs_by_corner, arcs_by_corner[1:]):
        if set(slow_arcs) != set(fast_arcs):
            fail(f"{slow} and {fast} have different clock-to-output arcs")
        common = sorted(set(slow_arcs) & set(fast_arcs))
        reversed_arcs = [key for key in common if slow_arcs[key] <= fast_arcs[key]]
        for key in reversed_arcs[:5]:
            fail(f"{key[0]} from {key[1]}: {slow} {slow_arcs[key]} ps is not slower than {fast} {fast_arcs[key]} ps")
        if len(reversed_arcs) > 5:
            fail(f"{len(reversed_arcs) - 5} more arcs where {slow} is not slower than {fast}")
        if common:
            worst = max(common, key=lambda key: slow_arcs[key])
            print(f"clock-to-output {slow} over {fast}: worst {worst[0]} {slow_arcs[worst]} against "
                  f"{fast_arcs[worst]} ps, {len(common) - len(reversed_arcs)} of {len(common)} arcs in order")


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views against the top module.")
    parser.add_argument("views")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--corners", nargs="+", required=True, help="slowest first")
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()

    top, ports = rtl_ports(args.design)
    if not ports:
        fail(f"no ports read for {top}")
    base = os.path.join(args.views, top)
    libs = [(corner, os.path.join(args.views, "lib", f"{top}_{corner}.lib")) for corner in args.corners]
    expected = [base + suffix for suffix in (".gds", ".lef", ".v", ".pg.v", ".scandef")]
    expected += [path for corner, path in libs]
    expected += [os.path.join(args.views, "spef", f"{top}_{corner}.spef") for corner in args.corners]
    expected += [os.path.join(args.views, "sdc", f"{top}_{mode}.sdc") for mode in args.modes]

    # PRESENCE
    present = set()
    for path in expected:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        elif os.path.getsize(path) == 0:
            fail(f"{path} is empty")
        else:
            present.add(path)
    print(f"views: {len(present)} of {len(expected)} present")

    if base + ".lef" in present:
        check_lef(base + ".lef", top, ports)
    for suffix, supplies in ((".v", set()), (".pg.v", set(SUPPLY_PINS))):
        if base + suffix in present:
            check_netlist(base + suffix, top, ports, supplies)
    check_liberty([(corner, path) for corner, path in libs if path in present], top, ports)
    for corner in args.corners:
        path = os.path.join(args.views, "spef", f"{top}_{corner}.spef")
        if path in present:
            with open(path) as spef:
                head = spef.read(2000)
            if f'*DESIGN "{top}"' not in head:
                fail(f"{path}: no *DESIGN {top}")

    print("FAIL" if failures else "PASS", f"views of {top}: {len(failures)} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
