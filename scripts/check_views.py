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
def read_lef(path, top):
    """The macro's size, its pins as {name: {direction, use, shapes}} and its obstructed layers."""
    macro = None
    size = None
    pins = {}
    obstructed = set()
    pin = None
    in_port = False
    in_obs = False
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != top:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": set()}
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1].lower()
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "PORT":
            in_port = True
        elif (in_port or in_obs) and words[0] == "LAYER":
            layer = words[1]
            if in_obs:
                obstructed.add(layer)
        elif in_port and words[0] == "RECT":
            pins[pin]["shapes"].add((layer,) + tuple(round(float(value), 3) for value in words[1:5]))
        elif pin and words[0] == "END" and words[1:] == [pin]:
            pin = None
            in_port = False
        elif in_port and words == ["END"]:
            in_port = False
        elif words[0] == "OBS":
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = False
    return {"size": size, "pins": pins, "obstructed": obstructed}


def check_lef(path, top, ports):
    lef = read_lef(path, top)
    if lef["size"] is None:
        fail(f"{path}: no macro {top}")
        return None
    pins = lef["pins"]
    signals = {name for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    for name in sorted(set(ports) - signals):
        fail(f"{path}: port {name} has no pin")
    for name in sorted(signals - set(ports)):
        fail(f"{path}: pin {name} is no port of {top}")
    for name in sorted(signals & set(ports)):
        if pins[name]["direction"] != ports[name]:
            fail(f"{path}: pin {name} is {pins[name]['direction']}, the port is {ports[name]}")
    for name, use in SUPPLY_PINS.items():
        layers = {shape[0] for shape in pins[name]["shapes"]} if name in pins else set()
        if name not in pins:
            fail(f"{path}: no supply pin {name}")
        elif pins[name]["use"] != use or layers != {SUPPLY_LAYER}:
            fail(f"{path}: supply pin {name} is {pins[name]['use']} on {sorted(layers)}")
    print(f"lef {os.path.basename(path)}: {len(signals)} signal pins, supplies {sorted(set(pins) - signals)}")
    return lef


# The layout's own pin shapes, supply stripes and routed layers, in microns.
def read_def(path):
    units = None
    die = None
    pins = {}
    stripes = {}
    routed = set()
    section = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            die = tuple(float(value) / units for value in (words[2], words[3], words[6], words[7]))
        elif words[0] in ("PINS", "SPECIALNETS", "NETS"):
            section = words[0]
        elif words[0] == "END" and words[1:2] == [section]:
            section = None
        elif section == "PINS" and words[0] == "-":
            pin = words[1]
            pins[pin] = {"shapes": [], "at": None, "orient": None}
        elif section == "PINS" and words[:2] == ["+", "LAYER"]:
            pins[pin]["shapes"].append((words[2], float(words[4]), float(words[5]), float(words[8]), float(words[9])))
        elif section == "PINS" and words[0] == "+" and words[1] in ("FIXED", "PLACED"):
            pins[pin]["at"] = (float(words[3]), float(words[4]))
            pins[pin]["orient"] = words[6]
        elif section == "SPECIALNETS" and words[0] == "-":
            pin = words[1]
        elif section in ("SPECIALNETS", "NETS") and words[0] in ("+", "NEW") and len(words) > 2:
            layer = words[2] if words[0] == "+" else words[1]
            if words[0] == "+" and words[1] != "ROUTED":
                continue
            routed.add(layer)
            if section == "SPECIALNETS" and layer == SUPPLY_LAYER and "STRIPE" in words:
                width = float(words[2 if words[0] == "NEW" else 3])
                points = []
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    previous = points[-1] if points else ("0", "0")
                    points.append((previous[0] if x == "*" else x, previous[1] if y == "*" else y))
                (x1, y1), (x2, y2) = [(float(x), float(y)) for x, y in points[:2]]
                if x1 == x2:
                    box = (x1 - width / 2, y1, x1 + width / 2, y2)
                else:
                    box = (x1, y1 - width / 2, x2, y1 + width / 2)
                stripes.setdefault(pin, set()).add(tuple(round(value / units, 3) for value in box))
    absolute = {}
    for name, pin in pins.items():
        if pin["at"] is None or pin["orient"] != "N":
            absolute[name] = None
            continue
        x, y = pin["at"]
        absolute[name] = {(layer, round((x + x1) / units, 3), round((y + y1) / units, 3),
                           round((x + x2) / units, 3), round((y + y2) / units, 3))
                          for layer, x1, y1, x2, y2 in pin["shapes"]}
    return {"die": die, "pins": absolute, "stripes": stripes, "routed": routed}


def check_drawn(lef, lef_path, def_path):
    before = len(failures)
    drawn = read_def(def_path)
    if drawn["die"] is None:
        fail(f"{def_path}: no die area")
        return
    width, height = drawn["die"][2] - drawn["die"][0], drawn["die"][3] - drawn["die"][1]
    if (round(width, 3), round(height, 3)) != lef["size"]:
        fail(f"{lef_path}: size {lef['size']} is not the die's {width} by {height}")
    moved = []
    for name, pin in lef["pins"].items():
        shapes = drawn["pins"].get(name)
        if shapes is None:
            fail(f"{lef_path}: pin {name} is not placed upright in the layout")
        elif pin["shapes"] != shapes:
            moved.append(name)
    for name in moved[:5]:
        fail(f"{lef_path}: pin {name} has {sorted(lef['pins'][name]['shapes'])[:2]}, "
             f"the layout {sorted(drawn['pins'][name])[:2]}")
    if len(moved) > 5:
        fail(f"{lef_path}: {len(moved) - 5} more pins differ from the layout")
    for name in sorted(set(drawn["pins"]) - set(lef["pins"])):
        fail(f"{lef_path}: the layout's pin {name} is missing")
    for name in SUPPLY_PINS:
        stripes = {(SUPPLY_LAYER,) + box for box in drawn["stripes"].get(name, set())}
        if not stripes or name not in lef["pins"] or lef["pins"][name]["shapes"] != stripes:
            fail(f"{lef_path}: supply pin {name} is not the layout's {len(stripes)} {SUPPLY_LAYER} stripes")
    unblocked = sorted(drawn["routed"] - lef["obstructed"])
    if unblocked:
        fail(f"{lef_path}: layers {unblocked} carry wires in the layout and are not obstructed")
    if len(failures) == before:
        print(f"lef against the layout: {len(lef['pins'])} pins as placed, "
              f"{sum(len(drawn['stripes'].get(name, ())) for name in SUPPLY_PINS)} {SUPPLY_LAYER} supply stripes, "
              f"routed layers {sorted(drawn['routed'])} all obstructed")


# The abstract must read without a warning or an error in a session that has only the
# platform's technology LEF besides it.
def check_abstract_log(path, top):
    lines = open(path).read().splitlines()
    marker = next((number for number, line in enumerate(lines) if line.startswith("reading the abstract")), None)
    if marker is None:
        fail(f"{path}: the session did not reach the abstract")
        return
    complaints = [line for line in lines[marker:] if re.search(r"\b(WARNING|ERROR|Error)\b", line)]
    for line in complaints[:5]:
        fail(f"{path}: {line.strip()}")
    summary = next((line for line in lines[marker:] if line.startswith(f"abstract {top}:")), None)
    if summary is None:
        fail(f"{path}: no summary of {top} after reading")
    elif not complaints:
        print(f"lef read with the technology LEF: {summary}")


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


# SCAN CHAINS
SCAN_FLOP = re.compile(r"^SDF")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\dx|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_instances(path, top):
    """Cells as {name: (master, {pin: net})} and assigns as {left: right}, without escapes."""
    text = strip_comments(open(path).read())
    match = re.search(r"\bmodule\s+" + top + r"\b.*?\);(.*?)\bendmodule", text, flags=re.S)
    if not match:
        fail(f"{path}: no module {top}")
        return {}, {}
    cells = {}
    assigns = {}
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
            continue
        assign = re.fullmatch(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)", statement)
        instance = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, flags=re.S)
        if assign:
            assigns[plain(assign.group(1))] = plain(assign.group(2))
        elif instance:
            pins = re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^\s(){},]+)?\s*\)", instance.group(3))
            cells[plain(instance.group(2))] = (instance.group(1), {pin: plain(net) for pin, net in pins if net})
        else:
            fail(f"{path}: statement not understood: {statement[:80]}")
    return cells, assigns


def read_scandef(path):
    """{chain: (scan-in port, scan-out port, [flops])} in the file's order."""
    chains = {}
    name = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["-"]:
            name = words[1]
            chains[name] = [None, None, []]
        elif words[:3] == ["+", "START", "PIN"]:
            chains[name][0] = words[3]
        elif words[:3] == ["+", "STOP", "PIN"]:
            chains[name][1] = words[3]
        elif name and len(words) == 9 and words[1:3] == ["(", "IN"]:
            chains[name][2].append(words[0].replace("\\", ""))
    return chains


def read_scan_view(path):
    chains = {}
    flops = {}
    off_chain = []
    section = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[:3] == ["chain", "scan_in", "scan_out"]:
            section = "chains"
        elif words[:2] == ["chain", "position"]:
            section = "flops"
        elif words == ["flops", "on", "no", "chain"]:
            section = "off"
        elif section == "chains" and len(words) == 6 and words[4].isdigit():
            chains[words[0]] = {"scan_in": words[1], "scan_out": words[2], "clock": words[3],
                                "length": int(words[4]), "polarity": words[5]}
        elif section == "flops" and len(words) == 4 and words[1].isdigit() and words[0] in chains:
            flops.setdefault(words[0], []).append((int(words[1]), words[2], words[3]))
        elif section == "off" and len(words) == 1:
            off_chain.append(words[0])
        else:
            fail(f"{path} line {number} not understood: {line.strip()[:80]}")
    return chains, flops, off_chain


def check_scan(view_path, netlist_path, scandef_path, top):
    chains, listed, off_chain = read_scan_view(view_path)
    if not chains:
        fail(f"{view_path}: no chain")
        return
    scandef = read_scandef(scandef_path)
    cells, assigns = read_instances(netlist_path, top)

    # Against the scan definition
    if sorted(scandef) != sorted(chains):
        fail(f"{view_path}: chains {sorted(chains)}, the scan definition has {sorted(scandef)}")
    for name, chain in chains.items():
        if name not in scandef:
            continue
        start, stop, flops = scandef[name]
        order = [flop for _, _, flop in sorted(listed.get(name, []))]
        if (chain["scan_in"], chain["scan_out"]) != (start, stop):
            fail(f"{view_path}: {name} runs from {chain['scan_in']} to {chain['scan_out']}, "
                 f"the scan definition from {start} to {stop}")
        if order != flops or chain["length"] != len(flops):
            fail(f"{view_path}: {name} lists {len(order)} flops (length {chain['length']}) "
                 f"that are not the scan definition's {len(flops)} in order")

    # Walk in the netlist
    loads = {}
    drivers = {}
    for cell, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (cell, pin)
            else:
                loads.setdefault(net, []).append((cell, pin))
    port_of = {right: left for left, right in assigns.items()}
    scan_outputs = {chain["scan_out"] for chain in chains.values()}

    def reached(net):
        """Scan inputs and scan outputs behind a net through buffers and inverters, with the inverters."""
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, count = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for port in {net, port_of.get(net)} & scan_outputs:
                found.append((None, port, count))
            for cell, pin in loads.get(net, []):
                master, pins = cells[cell]
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append((cell, None, count))
                elif pin == "A" and BUFFER.match(master):
                    frontier.append((pins.get("Y"), count + bool(INVERTER.match(master))))
        return found

    def clock_of(cell):
        net = cells[cell][1].get("CLK")
        inverted = False
        for _ in range(100):
            if net not in drivers:
                return assigns.get(net, net) if not inverted else f"{net} inverted"
            driver, pin = drivers[net]
            master, pins = cells[driver]
            if CLOCK_GATE.match(master) and pin == "GCLK":
                net = pins.get("CLK")
            elif BUFFER.match(master) and pin == "Y":
                inverted ^= bool(INVERTER.match(master))
                net = pins.get("A")
            else:
                return f"{driver} ({master})"
        return "a loop"

    walked_flops = set()
    for name, chain in chains.items():
        net = chain["scan_in"]
        count = 0
        walked = []
        clocks = set()
        end = None
        while end is None:
            found = reached(net)
            if len(found) != 1:
                after = walked[-1][0] if walked else chain["scan_in"]
                fail(f"netlist: after {after} chain {name} reaches {len(found)} scan inputs or outputs "
                     f"{[cell or port for cell, port, _ in found[:3]]}")
                break
            cell, port, inverters = found[0]
            count += inverters
            if port:
                end = port
            elif cell in walked_flops:
                fail(f"netlist: chain {name} returns to {cell}")
                break
            else:
                walked_flops.add(cell)
                walked.append((cell, "inverted" if count % 2 else "same"))
                clocks.add(clock_of(cell))
                net = cells[cell][1].get("QN")
                count += 1
        if end is None:
            continue
        expected = [(flop, held) for _, held, flop in sorted(listed.get(name, []))]
        mismatch = next((position for position, (got, want) in enumerate(zip(walked, expected), 1)
                         if got != want), None)
        if mismatch is not None:
            fail(f"netlist: {name} position {mismatch} is {walked[mismatch - 1]}, "
                 f"the scan view has {expected[mismatch - 1]}")
        elif len(walked) != len(expected) or len(walked) != chain["length"]:
            fail(f"netlist: {name} has {len(walked)} flops, the scan view {len(expected)} (length {chain['length']})")
        polarity = "inverted" if count % 2 else "same"
        if end != chain["scan_out"] or polarity != chain["polarity"]:
            fail(f"netlist: {name} ends at {end} {polarity}, the scan view has {chain['scan_out']} {chain['polarity']}")
        if clocks != {chain["clock"]}:
            fail(f"netlist: {name} flops are clocked by {sorted(clocks)}, the scan view has {chain['clock']}")

    scan_flops = {cell for cell, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    if scan_flops - walked_flops:
        fail(f"netlist: {len(scan_flops - walked_flops)} scan flops on no chain, "
             f"first {sorted(scan_flops - walked_flops)[0]}")
    others = sorted(cell for cell, (master, _) in cells.items()
                    if SEQUENTIAL.match(master) and cell not in walked_flops)
    if others != sorted(off_chain):
        fail(f"{view_path}: flops on no chain {off_chain[:3]}, the netlist has {others[:3]}")
    lengths = sorted({chain["length"] for chain in chains.values()})
    print(f"scan chains: {len(chains)} chains of {lengths} flops, {len(walked_flops)} flops walked "
          f"from scan_in to scan_out in the netlist, {len(others)} flops on no chain")


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def parse_liberty(path):
    """Groups as {type, args, attrs, groups}. A complex attribute keeps its list of arguments."""
    tokens = []
    for comment, quoted, punctuation, continued, word in LIBERTY_TOKEN.findall(open(path).read()):
        if quoted:
            tokens.append(quoted[1:-1])
        elif punctuation or word:
            tokens.append(punctuation or word)
    root = {"type": None, "args": [], "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        if tokens[position] == "}":
            stack.pop()
            position += 1
            continue
        name, mark = tokens[position], tokens[position + 1]
        if mark == ":":
            end = tokens.index(";", position)
            stack[-1]["attrs"][name] = " ".join(tokens[position + 2:end])
            position = end + 1
        elif mark == "(":
            end = tokens.index(")", position)
            args = [token for token in tokens[position + 2:end] if token != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = {"type": name, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1]["attrs"][name] = args
                position = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
        else:
            raise ValueError(f"{path}: '{name} {mark}' not understood")
    return root


def read_model(path, top):
    """The library, its table templates and its pins by name, or None."""
    try:
        root = parse_liberty(path)
    except (ValueError, IndexError) as error:
        fail(f"{path}: {error or 'ends inside a group'}")
        return None
    library = next(iter(root["groups"]), None)
    cell = next((group for group in (library or {}).get("groups", [])
                 if group["type"] == "cell" and group["args"] == [top]), None)
    if cell is None:
        fail(f"{path}: no cell {top}")
        return None
    if library["attrs"].get("time_unit") != "1ps" or library["attrs"].get("capacitive_load_unit") != ["1", "fF"]:
        fail(f"{path}: units are {library['attrs'].get('time_unit')} and "
             f"{library['attrs'].get('capacitive_load_unit')}, not ps and fF")
    templates = {group["args"][0]: group for group in library["groups"] if group["type"] == "lu_table_template"}
    pins = {}
    for group in cell["groups"]:
        for pin in [group] if group["type"] == "pin" else group["groups"] if group["type"] == "bus" else []:
            if pin["type"] == "pin":
                pins[pin["args"][0]] = pin
                pin["attrs"].setdefault("direction", group["attrs"].get("direction"))
    return {"templates": templates, "pins": pins}


def timings(pin, related, timing_type):
    return [group for group in pin["groups"] if group["type"] == "timing"
            and group["attrs"].get("related_pin") == related and group["attrs"].get("timing_type") == timing_type]


def table(group, templates):
    """Axes as [(variable, index)] and the rows of values."""
    template = templates.get(group["args"][0] if group["args"] else "", {"attrs": {}})
    axes = []
    for number in (1, 2):
        variable = template["attrs"].get(f"variable_{number}")
        index = group["attrs"].get(f"index_{number}") or template["attrs"].get(f"index_{number}")
        if variable and index:
            axes.append((variable, [float(value) for value in index[0].split(",")]))
    rows = [[float(value) for value in row.split(",")] for row in group["attrs"].get("values", [])]
    return axes, rows


def lookup(axes, rows, point):
    """Reads a table at a point, between index values linearly, as a timer does."""
    def bracket(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        low = 0
        while low < len(index) - 2 and value > index[low + 1]:
            low += 1
        return low, low + 1, (value - index[low]) / (index[low + 1] - index[low])
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        low, high, share = bracket(axes[0][1], point[axes[0][0]])
        return line[low] + share * (line[high] - line[low])
    low1, high1, share1 = bracket(axes[0][1], point[axes[0][0]])
    low2, high2, share2 = bracket(axes[1][1], point[axes[1][0]])
    first = rows[low1][low2] + share2 * (rows[low1][high2] - rows[low1][low2])
    second = rows[high1][low2] + share2 * (rows[high1][high2] - rows[high1][low2])
    return first + share1 * (second - first)


def clock_to_output(model):
    """The smallest clock-to-output value of each arc, keyed by pin, clock, edge and early or late."""
    arcs = {}
    for name, pin in model["pins"].items():
        if pin["attrs"].get("direction") != "output":
            continue
        for group in pin["groups"]:
            kind = group["attrs"].get("timing_type") if group["type"] == "timing" else None
            if kind not in ("rising_edge", "falling_edge"):
                continue
            values = [value for sub in group["groups"] if sub["type"] in ("cell_rise", "cell_fall")
                      for row in table(sub, model["templates"])[1] for value in row]
            if values:
                arcs[(name, group["attrs"].get("related_pin"), kind, "sdf_cond" in group["attrs"])] = min(values)
    return arcs


def check_liberty(models, top, ports):
    arcs_by_corner = []
    for corner, path, model in models:
        pins = {name: pin["attrs"].get("direction") for name, pin in model["pins"].items()}
        for name in sorted(set(ports) - set(pins)):
            fail(f"{path}: port {name} has no pin")
        for name in sorted(set(pins) - set(ports)):
            fail(f"{path}: pin {name} is no port of {top}")
        for name in sorted(set(pins) & set(ports)):
            if pins[name] != ports[name]:
                fail(f"{path}: pin {name} is {pins[name]}, the port is {ports[name]}")
        arcs = clock_to_output(model)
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


# BOUNDARY TIMING
# The model is held to the full timer on the routed netlist and the same parasitics, at
# the conditions that the timer session wrote down. The tolerance covers the rounding of
# the tables, the reading along the load axis and the model's coarser response to input
# slew (under 2 ps up to 80 ps). It is well under the 8 ps of hold uncertainty that the
# top adds on every path through the boundary.
BOUNDARY_TOLERANCE = 3.0
BOUNDARY_GROUPS = {"match": ("setup", "hold", "late", "early"), "pose": ("setup", "hold", "late", "early"),
                   "ahb": ("setup", "hold", "late", "early")}
TIMING_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "late": "rising_edge", "early": "rising_edge"}


def read_derates(path):
    derates = {}
    for line in open(path):
        match = re.fullmatch(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*", line)
        if match:
            derates[match.group(1)] = float(match.group(2))
    return derates


def check_boundary(corner, path, model, boundary_dir):
    report = os.path.join(boundary_dir, f"boundary_{corner}.tsv")
    constraints = os.path.join(boundary_dir, f"boundary_{corner}.sdc")
    for needed in (report, constraints):
        if not os.path.isfile(needed):
            fail(f"boundary timing at {corner}: {needed} is missing")
            return
    # The model's delay arcs and clock tree paths carry no derate, which the top applies
    # once. Its setup and hold constraints already include it.
    derates = read_derates(constraints)
    if set(derates) != {"early", "late"}:
        fail(f"{constraints}: no plain early and late derates")
        return
    rows = [line.rstrip("\n").split("\t") for line in open(report) if line.strip()]
    conditions = {row[1]: row[2] for row in rows if row[0] == "condition" and len(row) == 3}
    try:
        clock_slew = float(conditions["clock_slew"])
        input_slew = float(conditions["input_slew"])
        output_load = float(conditions["output_load"])
    except (KeyError, ValueError):
        fail(f"{report}: conditions not understood: {conditions}")
        return

    worst = {}
    compared = {}
    for row in rows:
        if row[0] in ("condition", "period", "insertion"):
            continue
        if row[0] != "port" or len(row) != 8 or row[4] not in TIMING_TYPES or row[5] not in ("rise", "fall"):
            fail(f"{report}: row not understood: {row}")
            continue
        _, group, name, clock, kind, edge, measured, _ = row
        pin = model["pins"].get(name)
        groups = timings(pin, clock, TIMING_TYPES[kind]) if pin else []
        if kind in ("late", "early"):
            groups = [timing for timing in groups if ("sdf_cond" in timing["attrs"]) == (kind == "early")]
        if measured == "none":
            if groups:
                fail(f"{path}: {name} has a {kind} arc from {clock} that the timer does not find")
            continue
        if len(groups) != 1:
            fail(f"{path}: {name} has {len(groups)} {kind} arcs from {clock}, the timer finds a path")
            continue
        wanted = f"{edge}_constraint" if kind in ("setup", "hold") else f"cell_{edge}"
        tables = [sub for sub in groups[0]["groups"] if sub["type"] == wanted]
        if not tables:
            fail(f"{path}: {name} {kind} arc from {clock} has no {wanted} table")
            continue
        capacitance = float(pin["attrs"].get("capacitance", 0))
        point = {"related_pin_transition": clock_slew, "constrained_pin_transition": input_slew,
                 "input_net_transition": clock_slew, "total_output_net_capacitance": output_load + capacitance}
        try:
            value = lookup(*table(tables[0], model["templates"]), point)
        except (KeyError, IndexError, ValueError, ZeroDivisionError):
            fail(f"{path}: {name} {kind} {wanted} table not understood")
            continue
        value *= derates.get(kind, 1.0)
        difference = value - float(measured)
        key = (group, kind)
        compared[key] = compared.get(key, 0) + 1
        if key not in worst or abs(difference) > abs(worst[key][0]):
            worst[key] = (difference, name, edge, value, float(measured))
        if abs(difference) > BOUNDARY_TOLERANCE:
            fail(f"boundary {corner}: {name} {kind} {edge} is {value:.2f} ps in the model and "
                 f"{float(measured):.2f} ps in the timer")
    for group, kinds in BOUNDARY_GROUPS.items():
        for kind in kinds:
            if (group, kind) not in compared:
                fail(f"boundary {corner}: no {kind} arc of the {group} ports compared")
                continue
            difference, name, edge, value, measured = worst[(group, kind)]
            print(f"boundary {corner} {group} {kind}: {compared[(group, kind)]} arcs, worst {difference:+.2f} ps "
                  f"at {name} {edge} (model {value:.2f}, timer {measured:.2f})")

    # Clock insertion
    insertion = {(row[1], row[2]): row[3:] for row in rows if row[0] == "insertion"}
    for clock in ("clk", "hclk"):
        try:
            count, mean, earliest, latest = (float(value) for value in insertion[(clock, "registers")])
            sinks_early, sinks_late = (float(value) for value in insertion[(clock, "sinks")][1:])
        except (KeyError, ValueError):
            fail(f"{report}: no register and sink insertion of {clock}")
            continue
        pin = model["pins"].get(clock)
        paths = {}
        for kind, derate in (("min_clock_tree_path", derates["early"]), ("max_clock_tree_path", derates["late"])):
            tables = [sub for timing in (pin["groups"] if pin else []) if timing["type"] == "timing"
                      and timing["attrs"].get("timing_type") == kind
                      for sub in timing["groups"] if sub["type"] == "cell_rise"]
            if len(tables) != 1:
                fail(f"{path}: {clock} has {len(tables)} {kind} tables")
                continue
            paths[kind] = derate * lookup(*table(tables[0], model["templates"]), {"input_net_transition": clock_slew})
        if len(paths) != 2:
            continue
        low, high = paths["min_clock_tree_path"], paths["max_clock_tree_path"]
        if abs(high - latest) > BOUNDARY_TOLERANCE:
            fail(f"boundary {corner}: {clock} max_clock_tree_path {high:.2f} ps, latest register {latest:.2f} ps")
        if abs(low - sinks_early) > BOUNDARY_TOLERANCE:
            fail(f"boundary {corner}: {clock} min_clock_tree_path {low:.2f} ps, earliest sink {sinks_early:.2f} ps")
        note = ""
        if (clock, "srams") in insertion and float(insertion[(clock, "srams")][1]) <= sinks_early:
            note = ", the earliest sink is an SRAM"
        print(f"clock {corner} {clock}: model tree {low:.1f} to {high:.1f} ps, registers {earliest:.1f} to "
              f"{latest:.1f} ps with mean {mean:.1f} over {count:.0f}{note}")


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views against the top module and the layout.")
    parser.add_argument("views")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--corners", nargs="+", required=True, help="slowest first")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the routed layout")
    parser.add_argument("--checks", required=True, help="folder of the abstract and boundary timing sessions")
    args = parser.parse_args()

    top, ports = rtl_ports(args.design)
    if not ports:
        fail(f"no ports read for {top}")
    base = os.path.join(args.views, top)
    libs = [(corner, os.path.join(args.views, "lib", f"{top}_{corner}.lib")) for corner in args.corners]
    expected = [base + suffix for suffix in (".gds", ".lef", ".v", ".pg.v", ".scandef", "_scan.txt")]
    expected += [path for corner, path in libs]
    expected += [os.path.join(args.views, "spef", f"{top}_{corner}.spef") for corner in args.corners]
    expected += [os.path.join(args.views, "sdc", f"{top}_{mode}.sdc") for mode in args.modes]
    expected += [args.def_path, os.path.join(args.checks, "abstract.log")]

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

    # ABSTRACT
    if base + ".lef" in present:
        lef = check_lef(base + ".lef", top, ports)
        if lef and args.def_path in present:
            check_drawn(lef, base + ".lef", args.def_path)
    if os.path.join(args.checks, "abstract.log") in present:
        check_abstract_log(os.path.join(args.checks, "abstract.log"), top)

    # NETLISTS AND SCAN
    for suffix, supplies in ((".v", set()), (".pg.v", set(SUPPLY_PINS))):
        if base + suffix in present:
            check_netlist(base + suffix, top, ports, supplies)
    if {base + "_scan.txt", base + ".v", base + ".scandef"} <= present:
        check_scan(base + "_scan.txt", base + ".v", base + ".scandef", top)

    # TIMING MODELS
    models = []
    for corner, path in libs:
        if path in present:
            model = read_model(path, top)
            if model:
                models.append((corner, path, model))
    check_liberty(models, top, ports)
    for corner, path, model in models:
        check_boundary(corner, path, model, args.checks)

    # PARASITICS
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
