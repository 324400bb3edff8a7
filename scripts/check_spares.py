#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

from check_floorplan import macro_boxes, read_lefs, read_settings, through_repeaters

# SPARE CELL CONVENTION
# Kind, master and count of the cells of a full cluster.
CLUSTER = {
    "inv": ("INVx2_ASAP7_75t_L", 2),
    "nand": ("NAND2x1_ASAP7_75t_L", 2),
    "nor": ("NOR2x1_ASAP7_75t_L", 2),
    "aoi": ("AOI22x1_ASAP7_75t_L", 1),
    "oai": ("OAI22x1_ASAP7_75t_L", 1),
    "ao": ("AO22x1_ASAP7_75t_L", 1),
    "xor": ("XOR2x1_ASAP7_75t_L", 1),
    "buf": ("BUFx2_ASAP7_75t_L", 1),
    "flop": ("SDFHx1_ASAP7_75t_L", 2),
    "tie": ("TIELOx1_ASAP7_75t_L", 2),
}
MEMBERS = {f"{kind}{index}" for kind, (master, count) in CLUSTER.items() for index in range(count)}
FLOP_PINS = {"CLK", "SE", "SI"}      # spare inputs that no tie drives
SPARE_SETTINGS = ("spare_prefix", "spare_control_area", "spare_datapath_area", "spare_reach", "spare_tie_fanout",
                  "spare_datapath_units")

# A cell of a cluster may lie this far from the cluster's centre (Manhattan), so that a
# fix that takes two cells of one cluster adds little wire to the reach of the centre.
SPAN_LIMIT = 5.0
UTILIZATION_GROWTH = 0.5             # points over the 3.0 figure

REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE = re.compile(r"^TIE(LO|HI)")
MACRO = re.compile(r"^fakeram")
UNIT = re.compile(r"^(g_lane\\?\[\d+\\?\]|u_[a-z0-9_]+)\.")

failures = []
failed_checks = []


class Unreadable(Exception):
    pass


def fail(message):
    failures.append(message)
    print("FAIL", message)


def verdict(title, problems, summary, shown=12):
    if not problems:
        print(f"PASS {title}: {summary}")
        return
    failed_checks.append(title)
    for problem in problems[:shown]:
        fail(f"{title}: {problem}")
    if len(problems) > shown:
        fail(f"{title}: {len(problems) - shown} more")


# DEF
# One pass over the file. Every statement of the sections read here must be understood
# and their counts must match, or the layout is unreadable.
def parse_component(words):
    try:
        return component_fields(words)
    except (IndexError, ValueError):
        return None


def component_fields(words):
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        return None
    name, master = words[1], words[2]
    status, place = None, None
    at = 3
    while at < len(words) - 1:
        if words[at] != "+" or at + 1 >= len(words) - 1:
            return None
        key = words[at + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            if words[at + 2] != "(" or words[at + 5] != ")" or at + 6 >= len(words) - 1:
                return None
            place = (int(words[at + 3]), int(words[at + 4]), words[at + 6])
            status = key
            at += 7
        elif key == "UNPLACED":
            status = key
            at += 2
        elif key in ("SOURCE", "WEIGHT"):
            at += 3
        else:
            return None
    return name, master, status, place


def parse_connections(words):
    if len(words) < 3 or words[0] != "-" or words[-1] != ";":
        return None
    terminals = []
    at = 2
    while words[at] not in ("+", ";"):
        if words[at] != "(" or at + 3 >= len(words) or words[at + 3] != ")":
            return None
        if words[at + 1] != "*":
            terminals.append((words[at + 1], words[at + 2]))
        at += 4
    return words[1], terminals


def parse_region(words):
    boxes = []
    at = 2
    while at < len(words) and words[at] == "(":
        try:
            boxes.append((int(words[at + 1]), int(words[at + 2])))
        except (ValueError, IndexError):
            return None
        if words[at + 3] != ")":
            return None
        at += 4
    if words[0] != "-" or words[-1] != ";" or len(boxes) < 2 or len(boxes) % 2 or words[at] not in ("+", ";"):
        return None
    return words[1], [boxes[index] + boxes[index + 1] for index in range(0, len(boxes), 2)]


def read_layout(path, sections):
    layout = {"path": path, "dbu": None, "die": None, "rows": [], "components": {}, "status": {}, "pins": {},
              "inputs": set(), "nets": {}, "pin_net": {}, "regions": {}}
    found = {}
    section = None
    statement = []
    start = 0
    if not os.path.isfile(path):
        raise Unreadable(f"{path} not found")
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if section is None:
            try:
                if words[0] in sections and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    found[section] = [int(words[1]), 0, number]
                elif words[0] == "UNITS":
                    layout["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = tuple(int(words[index]) for index in (2, 3, 6, 7))
                elif words[0] == "ROW":
                    layout["rows"].append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
            except (IndexError, ValueError):
                raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
            continue
        if words == ["END", section]:
            if statement:
                raise Unreadable(f"{path}:{start}: unparsed line, statement not closed before END {section}")
            if found[section][0] != found[section][1]:
                raise Unreadable(f"{path}: {section} holds {found[section][1]} statements, its header "
                                 f"{found[section][0]}")
            section = None
            continue
        if not statement:
            start = number
        statement += words
        if words[-1] != ";":
            continue
        found[section][1] += 1
        if section == "COMPONENTS":
            parsed = parse_component(statement)
            if parsed is None:
                raise Unreadable(f"{path}:{start}: unparsed line: {' '.join(statement)[:120]}")
            name, master, status, place = parsed
            layout["components"][name] = (master, place)
            layout["status"][name] = status
        elif section == "NETS":
            parsed = parse_connections(statement)
            if parsed is None:
                raise Unreadable(f"{path}:{start}: unparsed line: {' '.join(statement)[:120]}")
            name, terminals = parsed
            layout["nets"][name] = terminals
            for terminal in terminals:
                layout["pin_net"][terminal] = name
        elif section == "PINS":
            if len(statement) < 6 or statement[0] != "-" or statement[2:4] != ["+", "NET"]:
                raise Unreadable(f"{path}:{start}: unparsed line: {' '.join(statement)[:120]}")
            layout["pins"][statement[1]] = statement[4]
            if "DIRECTION" in statement and statement[statement.index("DIRECTION") + 1] == "INPUT":
                layout["inputs"].add(statement[1])
        elif section == "REGIONS":
            parsed = parse_region(statement)
            if parsed is None:
                raise Unreadable(f"{path}:{start}: unparsed line: {' '.join(statement)[:120]}")
            layout["regions"][parsed[0]] = parsed[1]
        statement = []
    if section is not None:
        raise Unreadable(f"{path}: {section} has no END")
    for wanted in sections:
        if wanted not in found:
            raise Unreadable(f"{path}: DEF section {wanted} missing")
    if layout["dbu"] is None or layout["die"] is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    return layout


def read_chains(path):
    """Chains of a scan definition as {name: (scan-in port, scan-out port, [flops])}."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path} not found")
    chains = {}
    name = None
    inside = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "SCANCHAINS":
            inside = True
        elif words == ["END", "SCANCHAINS"]:
            inside = False
        elif not inside:
            if words[0] not in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "END"):
                raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
        elif words[0] == "-" and len(words) == 2:
            name = words[1]
            chains[name] = [None, None, []]
        elif name and words[:3] == ["+", "START", "PIN"] and len(words) == 4:
            chains[name][0] = words[3]
        elif name and words[:3] == ["+", "STOP", "PIN"] and words[-1] == ";":
            chains[name][1] = words[3]
        elif name and words == ["+", "ORDERED"]:
            pass
        elif name and words[1:] == ["(", "IN", "SI", ")", "(", "OUT", "QN", ")"]:
            chains[name][2].append(words[0])
        else:
            raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
    if not chains:
        raise Unreadable(f"{path}: no scan chain")
    for name, (scan_in, scan_out, flops) in chains.items():
        if scan_in is None or scan_out is None or not flops:
            raise Unreadable(f"{path}: {name} lacks its ports or its flops")
    return chains


# NETLIST
def master_of(layout, name):
    return layout["components"][name][0]


def cell_box(layout, sizes, name):
    master, place = layout["components"][name]
    width, height = sizes[master]
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = place[0] / layout["dbu"], place[1] / layout["dbu"]
    return (x, y, x + width, y + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def port_net(layout, port):
    return layout["pins"].get(port)


def loads(layout, outputs, net):
    """Terminals of a net other than its driver."""
    result = []
    for component, pin in layout["nets"].get(net, []):
        if component == "PIN":
            if pin not in layout["inputs"]:
                result.append((component, pin))
        elif pin not in outputs.get(master_of(layout, component), ()):
            result.append((component, pin))
    return result


def clock_nets(layout, outputs):
    """Nets of the clk and hclk trees, with the cells that drive them."""
    nets = {}
    drivers = set()
    frontier = [(port_net(layout, port), port) for port in ("clk", "hclk") if port_net(layout, port)]
    while frontier:
        net, root = frontier.pop()
        if net in nets:
            continue
        nets[net] = root
        for component, pin in loads(layout, outputs, net):
            if component == "PIN":
                continue
            master = master_of(layout, component)
            if REPEATER.match(master) and pin == "A":
                output = layout["pin_net"].get((component, "Y"))
            elif CLOCK_GATE.match(master) and pin == "CLK":
                output = layout["pin_net"].get((component, "GCLK"))
            else:
                continue
            drivers.add(component)
            if output:
                frontier.append((output, root))
    return nets, drivers


def clock_source(layout, outputs, flop):
    """Clock port behind a flop and the clock gates passed on the way."""
    gates = []
    net = layout["pin_net"].get((flop, "CLK"))
    while net:
        source = through_repeaters(layout, outputs, net)
        if source is None:
            return None, gates
        if source[0] == "PIN":
            return source[1], gates
        if not CLOCK_GATE.match(master_of(layout, source[0])):
            return None, gates
        gates.append(source[0])
        net = layout["pin_net"].get((source[0], "CLK"))
    return None, gates


def scan_ends(layout, outputs, net):
    """Scan inputs and ports that a net reaches through repeaters, and any other load."""
    ends = []
    seen = set()
    frontier = [net]
    while frontier:
        net = frontier.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for component, pin in loads(layout, outputs, net):
            if component == "PIN":
                ends.append(("port", pin))
                continue
            master = master_of(layout, component)
            if REPEATER.match(master) and pin == "A":
                frontier.append(layout["pin_net"].get((component, "Y")))
            elif FLOP.match(master) and pin == "SI":
                ends.append(("flop", component))
            else:
                ends.append(("other", f"{component}/{pin}"))
    return ends


# SCAN NETWORK
# Repeaters whose outputs reach only scan enables, scan inputs and scan output ports
# carry the test network, as the tree's buffers carry the clock, and belong to no unit.
def scan_network(layout, outputs):
    repeaters = {name for name, (master, place) in layout["components"].items() if REPEATER.match(master)}
    network = set()
    changed = True
    while changed:
        changed = False
        for name in sorted(repeaters - network):
            ends = []
            for pin in outputs.get(master_of(layout, name), ()):
                net = layout["pin_net"].get((name, pin))
                ends.extend(loads(layout, outputs, net) if net else [])
            if ends and all((component == "PIN" and pin.startswith("scan_out")) or
                            (component != "PIN" and FLOP.match(master_of(layout, component)) and pin in ("SE", "SI")) or
                            component in network for component, pin in ends):
                network.add(name)
                changed = True
    return network


# UNITS
# Flops and named cells carry their unit in their names. Each other cell takes the unit
# that most of its labelled loads have, visited from the registers back to the inputs.
# A cell that feeds no register, such as an output port's inverter, takes the unit of
# the cells that drive it.
def label_units(layout, outputs, inputs, excluded):
    labels = {}
    flat = set()
    for name, (master, place) in layout["components"].items():
        if name in excluded:
            continue
        match = UNIT.match(name)
        if match:
            labels[name] = match.group(1).replace("\\", "")
        elif not FLOP.match(master):
            flat.add(name)

    fed = {name: [] for name in flat}
    drivers_of = {name: set() for name in flat}
    for name in flat:
        for pin in outputs.get(master_of(layout, name), ()):
            net = layout["pin_net"].get((name, pin))
            for component, load_pin in loads(layout, outputs, net) if net else []:
                if component != "PIN" and component != name:
                    fed[name].append(component)
                    if component in flat:
                        drivers_of[component].add(name)
    waiting = {name: len({load for load in fed[name] if load in flat}) for name in flat}
    ready = [name for name in flat if waiting[name] == 0]
    done = set()

    def vote(name, neighbours):
        votes = {}
        for neighbour in neighbours:
            if neighbour in labels:
                votes[labels[neighbour]] = votes.get(labels[neighbour], 0) + 1
        if votes:
            labels[name] = min(votes, key=lambda unit: (-votes[unit], unit))

    while ready:
        name = ready.pop()
        vote(name, fed[name])
        done.add(name)
        for driver in drivers_of[name]:
            waiting[driver] -= 1
            if waiting[driver] == 0:
                ready.append(driver)
    # Cells on a combinational loop, if any, vote with what their loads have by now.
    looped = flat - done
    for name in sorted(looped):
        vote(name, fed[name])

    forward = 0
    while True:
        changed = 0
        for name in sorted(flat - set(labels)):
            sources = []
            for pin in inputs.get(master_of(layout, name), ()):
                net = layout["pin_net"].get((name, pin))
                source = through_repeaters(layout, outputs, net) if net else None
                if source and source[0] != "PIN":
                    sources.append(source[0])
            vote(name, sources)
            changed += name in labels
        forward += changed
        if not changed:
            break
    return labels, len(looped), forward


# CHECKS
def check_kinds(layout, sizes, settings, grade, spares):
    prefix = grade["spare_prefix"]
    pattern = re.compile(re.escape(prefix) + r"(\d{2,})_([a-z]+)(\d+)$")
    dont_use = settings["dont_use_cells"].split()
    flop_map = settings["scan_flop_map"].split()
    twins = {flop_map[index + 1]: flop_map[index] for index in range(0, len(flop_map), 2)}

    clusters = {}
    problems = []
    by_master = {}
    for name in spares:
        master = master_of(layout, name)
        count, area = by_master.get(master, (0, 0.0))
        by_master[master] = (count + 1, area + sizes[master][0] * sizes[master][1])
        match = pattern.match(name)
        if not match or match.group(2) not in CLUSTER:
            problems.append(f"{name} ({master}) is of no known spare kind")
            continue
        number, kind, index = match.groups()
        clusters.setdefault(number, {})[f"{kind}{index}"] = name
        if master != CLUSTER[kind][0]:
            problems.append(f"{name} is {master}, the convention's {kind} is {CLUSTER[kind][0]}")
        if not re.search(r"x[12]_ASAP7_75t_L$", master):
            problems.append(f"{name} is {master}, not an x1 or x2 LVT cell")
        barred = [rule for rule in dont_use if fnmatch.fnmatchcase(master, rule)]
        twin = twins.get(master)
        if barred and not (kind == "flop" and twin and not any(fnmatch.fnmatchcase(twin, rule) for rule in dont_use)):
            problems.append(f"{name} is {master}, on the dont-use list ({' '.join(barred)})")

    print(f"{'master':<24} {'cells':>6} {'area um2':>9}")
    for master in sorted(by_master):
        print(f"{master:<24} {by_master[master][0]:>6} {by_master[master][1]:>9.3f}")
    total = sum(area for count, area in by_master.values())
    print(f"{'all spares':<24} {len(spares):>6} {total:>9.3f}")
    flop_twins = sorted(master for master in by_master if master in twins)
    for master in flop_twins:
        print(f"{master} is the scan map's twin of {twins[master]}, so it may stand on the dont-use list")

    full = {}
    for number in sorted(clusters):
        members = clusters[number]
        missing = sorted(MEMBERS - set(members))
        extra = sorted(set(members) - MEMBERS)
        if missing or extra:
            problems.append(f"cluster {number} is incomplete: {len(members)} cells, missing {missing}, extra {extra}")
        elif all(master_of(layout, name) == CLUSTER[re.sub(r"\d+$", "", member)][0]
                 for member, name in members.items()):
            full[number] = members
    numbers = sorted(int(number) for number in clusters)
    if numbers != list(range(len(numbers))):
        gaps = sorted(set(range(max(numbers, default=-1) + 1)) - set(numbers))
        problems.append(f"cluster numbers are not 00 to {len(numbers) - 1:02d}, {gaps[:5]} missing")
    if not spares:
        problems.append(f"no cell is named {prefix}*")
    verdict("spare kinds", problems, f"{len(spares)} cells, {len(clusters)} clusters, {len(full)} full, "
            f"{total:.2f} um2, every master as the convention lists")
    return clusters, full, total


def check_places(layout, sizes, clusters):
    dbu = layout["dbu"]
    mirror = {"N": "FN", "FN": "N", "FS": "S", "S": "FS"}
    rows = {}
    for x, y, orient, count, step in layout["rows"]:
        rows.setdefault(y, []).append((x, orient, count, step))
    if not clusters:
        verdict("spare placement", ["no spare to check"], "")
        verdict("cluster span", ["no spare to check"], "")
        return {}
    problems = []
    for members in clusters.values():
        for name in members.values():
            master, place = layout["components"][name]
            if layout["status"][name] != "FIXED":
                problems.append(f"{name} is {layout['status'][name]}, not FIXED")
            if place is None:
                continue
            width = round(sizes[master][0] * dbu)
            legal = any(place[0] >= x and place[0] + width <= x + count * step and (place[0] - x) % step == 0
                        and place[2] in (orient, mirror.get(orient))
                        for x, orient, count, step in rows.get(place[1], []))
            if not legal:
                problems.append(f"{name} at ({place[0] / dbu:.3f} {place[1] / dbu:.3f}) {place[2]} is on no row site")
    verdict("spare placement", problems, "every spare is FIXED on a row site")

    spans = {}
    boxes = {}
    problems = []
    for number, members in clusters.items():
        cells = [cell_box(layout, sizes, name) for name in members.values()
                 if layout["components"][name][1] is not None]
        if not cells:
            continue
        box = (min(b[0] for b in cells), min(b[1] for b in cells), max(b[2] for b in cells), max(b[3] for b in cells))
        middle = centre(box)
        boxes[number] = box
        spans[number] = max(abs(centre(b)[0] - middle[0]) + abs(centre(b)[1] - middle[1]) for b in cells)
        if spans[number] > SPAN_LIMIT:
            problems.append(f"cluster {number} has a cell {spans[number]:.2f} um from its centre, over {SPAN_LIMIT} um")
    widest = max(spans, key=spans.get, default=None)
    verdict("cluster span", problems, f"largest {spans[widest]:.2f} um from the centre, in cluster {widest}"
            if widest else "no cluster")
    return boxes


def check_reach(layout, sizes, outputs, inputs, grade, full, boxes, excluded):
    reach = float(grade["spare_reach"])
    datapath = grade["spare_datapath_units"].split()
    labels, looped, forward = label_units(layout, outputs, inputs, excluded)
    centres = {number: centre(boxes[number]) for number in full if number in boxes}
    control = []
    unlabelled = 0
    for name, (master, place) in layout["components"].items():
        if name in excluded or place is None or MACRO.match(master):
            continue
        unit = labels.get(name)
        if unit is None:
            unlabelled += 1
            continue
        if any(fnmatch.fnmatchcase(unit, pattern) for pattern in datapath):
            continue
        x, y = centre(cell_box(layout, sizes, name))
        number = min(centres, key=lambda n: abs(centres[n][0] - x) + abs(centres[n][1] - y), default=None)
        distance = abs(centres[number][0] - x) + abs(centres[number][1] - y) if number else None
        control.append((distance, name, unit, number))
    units = sorted({unit for distance, name, unit, number in control})
    print(f"control cells: {len(control)} in {', '.join(units)}")
    print(f"cells of no unit: {unlabelled}; unit taken from the drivers: {forward}; on combinational loops: {looped}")
    if not control or not centres:
        verdict("control reach", ["no control cell" if not control else "no full cluster to measure from"], "")
        return
    control.sort()
    distances = [item[0] for item in control]
    quantiles = {share: distances[min(len(distances) - 1, int(share * len(distances)))] for share in (0.5, 0.9, 0.99)}
    print("distance to the nearest full cluster: " +
          ", ".join(f"p{round(share * 100)} {value:.2f} um" for share, value in quantiles.items()) +
          f", max {distances[-1]:.2f} um")
    step = reach / 5
    edges = [step * index for index in range(6)]
    for low, high in zip(edges, edges[1:] + [float("inf")]):
        count = sum(1 for value in distances if low <= value < high)
        bar = "#" * round(40 * count / len(distances))
        label = f"{low:5.1f} to {high:5.1f}" if high != float("inf") else f"{low:5.1f} and over"
        print(f"  {label} um {count:>7} {bar}")
    print("farthest control cells:")
    for distance, name, unit, number in control[-10:][::-1]:
        print(f"  {distance:7.2f} um  {unit:<18} {name} (cluster {number})")
    far = [distance for distance in distances if distance > reach]
    if far:
        far = [f"{len(far)} control cells lie over {reach:g} um from a full cluster, the farthest listed above"]
    verdict("control reach", far, f"every control cell within {reach:g} um of a full cluster "
            f"(max {distances[-1]:.2f} um)")


def check_keepouts(layout, floorplan, sizes, settings, clusters):
    halo = float(settings["macro_row_halo"])
    dbu = floorplan["dbu"]
    macros = {"components": {name: (master, (place[0] / dbu, place[1] / dbu, place[2]))
                             for name, (master, place) in floorplan["components"].items()
                             if MACRO.match(master) and place is not None}}
    srams = macro_boxes(macros, sizes)
    regfile = [tuple(value / dbu for value in box) for box in floorplan["regions"]["regfile"]]
    problems = [] if clusters else ["no spare to check"]
    for members in clusters.values():
        for name in members.values():
            if layout["components"][name][1] is None:
                continue
            box = cell_box(layout, sizes, name)
            for macro, sram in srams.items():
                if (box[0] < sram[2] + halo and sram[0] - halo < box[2]
                        and box[1] < sram[3] + halo and sram[1] - halo < box[3]):
                    problems.append(f"{name} lies within {halo} um of {macro}")
            for area in regfile:
                if box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]:
                    problems.append(f"{name} at ({box[0]:.3f} {box[1]:.3f}) lies inside the register-file box "
                                    f"{' '.join(f'{value:.3f}' for value in area)}")
    verdict("keep-outs", problems, f"no spare within {halo} um of the {len(srams)} SRAMs or inside the "
            f"register-file box {' '.join(f'{value:.3f}' for value in regfile[0])}")


def check_connections(layout, outputs, clusters, clocks):
    pins_of = {}
    for component, pin in layout["pin_net"]:
        pins_of.setdefault(component, []).append(pin)
    problems = [] if clusters else ["no spare to check"]
    for members in clusters.values():
        for member, name in members.items():
            master = master_of(layout, name)
            kind = re.sub(r"\d+$", "", member)
            for pin in sorted(outputs.get(master, ())):
                net = layout["pin_net"].get((name, pin))
                if kind not in ("flop", "tie") and net:
                    problems.append(f"{name}/{pin} drives {net}, a spare gate's output stays unconnected")
                if kind == "flop" and net:
                    for end in scan_ends(layout, outputs, net):
                        if end[0] == "other":
                            problems.append(f"{name}/{pin} drives {end[1]}, which is not a scan input")
            for pin in sorted(pins_of.get(name, [])):
                net = layout["pin_net"][(name, pin)]
                if net in clocks and not (kind == "flop" and pin == "CLK"):
                    problems.append(f"{name}/{pin} is on the clock net {net}")
    verdict("spare pins", problems, "gate outputs unconnected, flop outputs on scan inputs alone, "
            "no pin but a flop's CLK on a clock net")


def check_ties(layout, outputs, directions, grade, clusters):
    fanout = int(grade["spare_tie_fanout"])
    prefix = grade["spare_prefix"]
    problems = []
    counts = {}
    for number, members in sorted(clusters.items()):
        tied = set()
        for member, name in sorted(members.items()):
            if not member.startswith("tie"):
                continue
            net = layout["pin_net"].get((name, "L"))
            if net is None:
                problems.append(f"{name} drives no net")
                continue
            reached = loads(layout, outputs, net)
            counts[net] = len(reached)
            if len(reached) > fanout:
                problems.append(f"{net} has {len(reached)} loads, over {fanout}")
            for component, pin in reached:
                spare = component != "PIN" and component.startswith(f"{prefix}{number}_")
                if not spare or directions[master_of(layout, component)].get(pin) != "INPUT":
                    problems.append(f"{net} of {name} reaches {component}/{pin}, not an input of its cluster")
                tied.add((component, pin))
        for member, name in sorted(members.items()):
            for pin, direction in sorted(directions[master_of(layout, name)].items()):
                if direction == "INPUT" and pin not in FLOP_PINS and (name, pin) not in tied:
                    net = layout["pin_net"].get((name, pin))
                    problems.append(f"{name}/{pin} is on {net or 'no net'}, not on a tie net of its cluster")
    if not counts:
        problems.append("no spare tie drives a net")
    spread = {}
    for count in counts.values():
        spread[count] = spread.get(count, 0) + 1
    summary = ", ".join(f"{nets} nets of {count} loads" for count, nets in sorted(spread.items()))
    print(f"tie nets: {len(counts)}, {summary or 'none'}")
    verdict("tie fanout", problems, f"at most {max(counts.values(), default=0)} loads a tie net "
            f"(limit {fanout}), every load and every spare input on its own cluster's ties")


def check_scan(layout, outputs, chains, clusters, recorded):
    position = {}
    for chain, (scan_in, scan_out, flops) in chains.items():
        for index, flop in enumerate(flops):
            if flop in position:
                position[flop] = None
            else:
                position[flop] = (chain, index)
    scan_en = port_net(layout, "scan_en")
    spare_flops = {name for members in clusters.values() for member, name in members.items()
                   if member.startswith("flop")}
    problems = []
    direct = 0
    roots = {}
    for number, members in sorted(clusters.items()):
        for member, name in sorted(members.items()):
            if not member.startswith("flop"):
                continue
            where = position.get(name)
            if where is None:
                problems.append(f"{name} is on {'two chains' if name in position else 'no chain'} of the scandef")
            else:
                chain, index = where
                scan_in, scan_out, flops = chains[chain]
                before = ("PIN", scan_in) if index == 0 else (flops[index - 1], "QN")
                net = layout["pin_net"].get((name, "SI"))
                if net is None or through_repeaters(layout, outputs, net) != before:
                    problems.append(f"{name}/SI is not stitched to {before[1] if index == 0 else before[0]} "
                                    f"as {chain} lists")
                after = ("port", scan_out) if index == len(flops) - 1 else ("flop", flops[index + 1])
                net = layout["pin_net"].get((name, "QN"))
                ends = scan_ends(layout, outputs, net) if net else []
                if ends != [after]:
                    problems.append(f"{name}/QN reaches {[end[1] for end in ends][:3]}, {chain} lists {after[1]}")
            net = layout["pin_net"].get((name, "SE"))
            if net is None or scan_en is None or through_repeaters(layout, outputs, net) != ("PIN", "scan_en"):
                problems.append(f"{name}/SE is on {net}, not on scan_en")
            root, gates = clock_source(layout, outputs, name)
            if root not in ("clk", "hclk"):
                problems.append(f"{name}/CLK reaches no clk or hclk port")
                continue
            if gates:
                problems.append(f"{name}/CLK passes the clock gate {gates[0]}, spares are sinks of the ungated tree")
            if layout["pin_net"].get((name, "CLK")) == port_net(layout, root):
                direct += 1
            roots.setdefault(number, set()).add(root)
            if where is not None:
                chain, index = where
                functional = sorted((abs(other - index), flop) for other, flop in enumerate(chains[chain][2])
                                    if flop not in spare_flops and flop in layout["components"])
                if functional:
                    neighbour_root = clock_source(layout, outputs, functional[0][1])[0]
                    if neighbour_root != root:
                        problems.append(f"{name} shifts on {root} in {chain}, whose flops shift on {neighbour_root}")
            if recorded and number in recorded and recorded[number][1] != root:
                problems.append(f"{name} is a sink of {root}, cluster {number} is recorded on {recorded[number][1]}")
    if not spare_flops:
        problems.append("no spare flop to check")

    # A cluster is recorded on the clock of most flops of the unit it serves.
    unit_clocks = {}
    for number, (unit, clock) in sorted((recorded or {}).items()):
        if number not in clusters:
            problems.append(f"cluster {number} is recorded but has no cell")
            continue
        if unit not in unit_clocks:
            votes = {}
            for flop, (master, place) in layout["components"].items():
                match = UNIT.match(flop)
                if FLOP.match(master) and match and match.group(1).replace("\\", "") == unit:
                    source = clock_source(layout, outputs, flop)[0]
                    votes[source] = votes.get(source, 0) + 1
            unit_clocks[unit] = max(votes, key=votes.get) if votes else None
        if unit_clocks[unit] != clock:
            problems.append(f"cluster {number} serves {unit}, whose flops are mostly on {unit_clocks[unit]}, "
                            f"and is recorded on {clock}")
    mixed = [number for number, found in roots.items() if len(found) > 1]
    for number in mixed:
        problems.append(f"cluster {number} has flops on {sorted(roots[number])}")
    flops = sum(1 for members in clusters.values() for member in members if member.startswith("flop"))
    on = {root: sum(1 for found in roots.values() if found == {root}) for root in ("clk", "hclk")}
    print(f"spare flops: {flops}, clusters on clk {on['clk']}, on hclk {on['hclk']}, "
          f"{direct} clocked by the port net itself, the rest by the tree")
    if recorded is None:
        print("recorded clocks: not compared, a DEF holds no block properties (the spare map check compares them)")
    verdict("spare scan and clock", problems, f"every spare flop on its chain as the scandef lists, SE on scan_en, "
            f"an ungated sink of its cluster's clock")


def check_utilization(layout, floorplan, sizes, settings, spares, spare_area, base):
    margin = float(settings["core_margin"])
    dbu = floorplan["dbu"]
    die = [value / dbu for value in floorplan["die"]]
    core = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    spare_set = set(spares)

    def area(design, keep):
        total = 0.0
        for name, (master, place) in design["components"].items():
            if keep(name, master):
                total += sizes[master][0] * sizes[master][1]
        return total

    netlist = area(floorplan, lambda name, master: not PHYSICAL.match(master) and name not in spare_set)
    starting = 100 * (netlist + spare_area) / core
    placed = 100 * area(layout, lambda name, master: not PHYSICAL.match(master)) / core
    print(f"core {core:.1f} um2; netlist and macros {netlist:.1f} um2, spares {spare_area:.2f} um2 "
          f"({100 * spare_area / core:.3f} points)")
    print(f"starting utilization {starting:.2f}% against {base:.2f}% for 3.0, {starting - base:+.2f} points; "
          f"cells of the checked layout without taps and fillers {placed:.2f}%")
    problems = []
    if starting > base + UTILIZATION_GROWTH:
        problems.append(f"starting utilization {starting:.2f}% is {starting - base:.2f} points over {base:.2f}%, "
                        f"more than {UTILIZATION_GROWTH}")
    verdict("utilization", problems, f"{starting:.2f}%, {starting - base:+.2f} points over 3.0")


def check_flavour(layout, spares):
    slvt = [name for name in spares if master_of(layout, name).endswith("_ASAP7_75t_SL")]
    print(f"SLVT spares: {len(slvt)}")
    problems = [f"{name} is {master_of(layout, name)}" for name in slvt] if spares else ["no spare to check"]
    verdict("spare flavour", problems, "no SLVT spare")


def read_recorded(path):
    """Recorded unit and clock of each cluster, from a spare map."""
    recorded = {}
    header = None
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            if not {"cluster", "unit", "clock"} <= set(header):
                raise Unreadable(f"{path}:{number}: no cluster, unit and clock columns")
            continue
        if len(fields) != len(header):
            raise Unreadable(f"{path}:{number}: unparsed line, {len(fields)} fields")
        recorded[fields[header.index("cluster")]] = (fields[header.index("unit")], fields[header.index("clock")])
    return recorded


def main():
    parser = argparse.ArgumentParser(description="Holds the spare cells of a placed or routed layout to the "
                                                 "spare-cell convention.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--floorplan", required=True, help="floorplan DEF, for the register-file box and the SRAMs")
    parser.add_argument("--scandef", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEFs")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--grade-settings", default="flow/ghz/settings.tcl", help="settings with the spare settings")
    parser.add_argument("--base-utilization", type=float, required=True, help="starting utilization of 3.0, percent")
    parser.add_argument("--map", help="spare map, for the unit and clock recorded with each cluster")
    options = parser.parse_args()

    try:
        settings = read_settings(options.settings)
        grade = read_settings(options.grade_settings)
        missing = [key for key in SPARE_SETTINGS if key not in grade or not grade[key] or grade[key][0] in "[$"]
        if missing:
            raise Unreadable(f"{options.grade_settings} does not set {', '.join(missing)}")
        for key in ("dont_use_cells", "scan_flop_map", "macro_row_halo", "core_margin"):
            if key not in settings:
                raise Unreadable(f"{options.settings} does not set {key}")
        sizes, directions = read_lefs(options.lef)
        layout = read_layout(options.def_file, ("COMPONENTS", "PINS", "NETS"))
        floorplan = read_layout(options.floorplan, ("REGIONS", "COMPONENTS"))
        chains = read_chains(options.scandef)
        recorded = read_recorded(options.map) if options.map else None
        for design in (layout, floorplan):
            unknown = sorted({master for master, place in design["components"].values() if master not in sizes})
            if unknown:
                raise Unreadable(f"{design['path']}: no LEF for {', '.join(unknown[:5])}")
        if "regfile" not in floorplan["regions"]:
            raise Unreadable(f"{options.floorplan}: no REGION regfile")
        if not any(MACRO.match(master) and place for master, place in floorplan["components"].values()):
            raise Unreadable(f"{options.floorplan}: no SRAM placed")
    except (Unreadable, OSError) as error:
        fail(f"unreadable input: {error}")
        print("spare check: not run")
        return 1
    outputs = {master: {pin for pin, kind in pins.items() if kind == "OUTPUT"} for master, pins in directions.items()}
    inputs = {master: {pin for pin, kind in pins.items() if kind == "INPUT"} for master, pins in directions.items()}

    prefix = grade["spare_prefix"]
    spares = sorted(name for name in layout["components"] if name.startswith(prefix))
    print(f"{options.def_file}: {len(layout['components'])} components, {len(spares)} named {prefix}*")

    # KINDS AND CLUSTERS
    clusters, full, spare_area = check_kinds(layout, sizes, settings, grade, spares)

    # PLACEMENT
    boxes = check_places(layout, sizes, clusters)
    check_keepouts(layout, floorplan, sizes, settings, clusters)

    # CONTROL REACH
    clocks, tree = clock_nets(layout, outputs)
    excluded = set(spares) | tree
    scan = scan_network(layout, outputs)
    print(f"scan network: {len(scan)} repeaters on scan enables and scan links alone, not control cells")
    excluded |= scan
    excluded |= {name for name, (master, place) in layout["components"].items()
                 if PHYSICAL.match(master) or TIE.match(master)}
    check_reach(layout, sizes, outputs, inputs, grade, full, boxes, excluded)

    # CONNECTIONS
    check_connections(layout, outputs, clusters, clocks)
    check_ties(layout, outputs, directions, grade, clusters)
    check_scan(layout, outputs, chains, clusters, recorded)

    # AREA AND FLAVOUR
    check_utilization(layout, floorplan, sizes, settings, spares, spare_area, options.base_utilization)
    check_flavour(layout, spares)

    if failed_checks:
        print(f"spare check: {len(failed_checks)} checks failed ({', '.join(failed_checks)})")
    else:
        print("spare check: every check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
