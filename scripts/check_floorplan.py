#!/usr/bin/env python3
"""Holds the placed design and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

TARGET_ASPECT = 1.3
MIN_CHANNEL = 14.0

# The 1.0 outline is held on the placed design. The compact derivative's starting
# utilization must round to 70% on the floorplan, before taps, repair and the tree.
# Its bank columns leave only a few full-width rows above them, which get taps like
# any row, so the 1.0 rule for that strip does not apply.
OUTLINES = {
    "1.0": {"utilization": 0.56, "bank_share": 0.5, "strip": MIN_CHANNEL},
    "compact": {"utilization": 0.70, "bank_share": 0.55, "strip": None},
}
TOP_SIGNAL_LAYER = 7
CHAIN_COUNT = 8
FABRIC_CHAINS = {7}

EDGE_OF_PORT = [
    (r"match_", "west"),
    (r"pose_|irq$", "east"),
    (r"ahb_|clk$|hclk$|rst_n$|hresetn$", "north"),
    (r"scan_|test_mode$", "south"),
]

failures = []


def fail(message):
    failures.append(message)
    print("FAIL", message)


def read_settings(path):
    settings = {}
    for line in open(path):
        source = re.match(r"\s*source\s+(\S+)", line)
        if source:
            settings.update(read_settings(source.group(1)))
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lefs(paths):
    """Size of each macro and the direction of each of its pins."""
    sizes = {}
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
    return sizes, directions


def def_statements(path, section):
    """Yields the statements of one DEF section, each as a list of words."""
    inside = False
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if not inside:
            inside = words[0] == section
            continue
        if words[:2] == ["END", section]:
            return
        statement += words
        if statement[-1] == ";":
            yield statement
            statement = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "pin_net": {}}
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            design["die"] = numbers
    dbu = design["dbu"]
    design["die"] = [n / dbu for n in design["die"]]
    design["rows"] = []
    for line in open(path):
        if line.startswith("ROW "):
            words = line.split()
            design["rows"].append((float(words[3]) / dbu, float(words[4]) / dbu))
    for words in def_statements(path, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        if "(" in words:
            at = words.index("(")
            place = (float(words[at + 1]) / dbu, float(words[at + 2]) / dbu, words[at + 4])
        design["components"][name] = (master, place)
    for words in def_statements(path, "PINS"):
        name = words[1]
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        place = None
        for key in ("PLACED", "FIXED"):
            if key in words:
                at = words.index(key)
                place = (float(words[at + 2]) / dbu, float(words[at + 3]) / dbu)
        net = words[words.index("NET") + 1]
        design["pins"][name] = (layer, place, net)
        if "DIRECTION" in words and words[words.index("DIRECTION") + 1] == "INPUT":
            design.setdefault("inputs", set()).add(name)
    for words in def_statements(path, "NETS"):
        name = words[1]
        terminals = []
        for at, word in enumerate(words):
            if word == "(" and words[at + 1] != "*":
                terminals.append((words[at + 1], words[at + 2]))
        design["nets"][name] = terminals
        for terminal in terminals:
            design["pin_net"][terminal] = name
    design["special_layers"] = {}
    for words in def_statements(path, "SPECIALNETS"):
        layers = {word for word in words if re.fullmatch(r"M\d+", word)}
        design["special_layers"][words[1]] = layers
    return design


# NETLIST TRACING
def driver(design, outputs, net):
    for component, pin in design["nets"].get(net, []):
        if component == "PIN":
            if pin in design["inputs"]:
                return ("PIN", pin)
            continue
        master = design["components"][component][0]
        if pin in outputs.get(master, ()):
            return (component, pin)
    return None


def through_repeaters(design, outputs, net):
    while True:
        source = driver(design, outputs, net)
        if source is None or source[0] == "PIN":
            return source
        master = design["components"][source[0]][0]
        if not re.match(r"(BUF|INV|CKINV|HB)", master):
            return source
        net = design["pin_net"].get((source[0], "A"))


def clock_root(design, outputs, flop):
    net = design["pin_net"].get((flop, "CLK"))
    while net:
        source = through_repeaters(design, outputs, net)
        if source is None:
            return None
        if source[0] == "PIN":
            return source[1]
        if not design["components"][source[0]][0].startswith("ICG"):
            return None
        net = design["pin_net"].get((source[0], "CLK"))
    return None


def data_source(design, outputs, flop):
    net = design["pin_net"].get((flop, "D"))
    source = through_repeaters(design, outputs, net) if net else None
    if source and source[0] != "PIN" and re.match(r"(DFF|SDF)", design["components"][source[0]][0]):
        return source[0]
    if source and source[0] == "PIN":
        return "PIN " + source[1]
    return None


# CHECKS
def cell_area(design, sizes, taps):
    area = 0.0
    for master, place in design["components"].values():
        if taps or not master.startswith("TAPCELL"):
            width, height = sizes[master]
            area += width * height
    return area


def check_outline(design, sizes, settings, outline, floorplan):
    target = outline["utilization"]
    if float(settings["core_utilization"]) != target:
        fail(f"flow utilization {settings['core_utilization']} is not {target}")
    if float(settings["core_aspect"]) != TARGET_ASPECT:
        fail(f"flow aspect {settings['core_aspect']} is not {TARGET_ASPECT}")
    margin = float(settings["core_margin"])
    die = design["die"]
    core_width = die[2] - die[0] - 2 * margin
    core_height = die[3] - die[1] - 2 * margin
    aspect = core_width / core_height
    if abs(aspect - TARGET_ASPECT) > 0.05:
        fail(f"core aspect {aspect:.3f} is not {TARGET_ASPECT}")
    utilization = cell_area(design, sizes, taps=True) / (core_width * core_height)
    print(f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}, utilization {100 * utilization:.1f}%")
    if floorplan is None:
        if not target - 0.02 <= utilization <= target + 0.08:
            fail(f"utilization {100 * utilization:.1f}% is not near {100 * target:.0f}%")
    else:
        starting = cell_area(floorplan, sizes, taps=False) / (core_width * core_height)
        print(f"starting utilization {100 * starting:.2f}% on the floorplan")
        if round(100 * starting) != round(100 * target):
            fail(f"starting utilization {100 * starting:.2f}% does not round to {100 * target:.0f}%")
    return margin, core_width, core_height


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, place) in design["components"].items():
        if master.startswith("fakeram"):
            width, height = sizes[master]
            if place[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (place[0], place[1], place[0] + width, place[1] + height, place[2])
    return boxes


def pin_edge_x(box):
    # fakeram pins lie on the west edge in N; FN mirrors them to the east edge.
    return box[0] if box[4] == "N" else box[2]


def check_macros(design, sizes, settings, outline, margin, core_width, core_height):
    boxes = macro_boxes(design, sizes)
    if len(boxes) != 9:
        fail(f"{len(boxes)} SRAMs placed, 9 expected")
    core = (margin, margin, margin + core_width, margin + core_height)
    for name, box in boxes.items():
        if box[4] not in ("N", "FN"):
            fail(f"{name} has orientation {box[4]}, its pins would leave the M4 edge")
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            fail(f"{name} lies outside the core")
    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a, b = boxes[names[first]], boxes[names[second]]
            if a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3:
                fail(f"{names[first]} overlaps {names[second]}")

    columns = {}
    for name, box in boxes.items():
        kind = re.search(r"(point|bearing)_bank", name)
        if kind:
            index = re.search(r"\[(\d+)\\?\]", name).group(1)
            columns.setdefault(index, {})[kind.group(1)] = box
    for index, column in sorted(columns.items()):
        if set(column) != {"point", "bearing"}:
            fail(f"bank {index} is not a pair of point and bearing bank")
            continue
        point, bearing = column["point"], column["bearing"]
        if abs(point[0] - bearing[0]) > 1e-3 or point[4] != bearing[4] or point[1] < bearing[3] - 1e-3:
            fail(f"bank {index}: the point bank does not stand above the bearing bank")
        if bearing[2] > margin + core_width * outline["bank_share"] + 10:
            fail(f"bank {index} reaches past the west part")
    # Each bank's pin edge must look across a channel at the pin edge of another bank.
    banks = [box for name, box in boxes.items() if "bank" in name]
    for index, column in sorted(columns.items()):
        for kind, box in sorted(column.items()):
            rows = [other for other in banks if other is not box and other[1] < box[3] and box[1] < other[3]]
            if box[4] == "FN":
                ahead = [other for other in rows if other[0] >= box[2] - 1e-3]
                nearest = min(ahead, key=lambda other: other[0], default=None)
                gap = nearest[0] - box[2] if nearest else None
                facing = nearest is not None and nearest[4] == "N"
            else:
                ahead = [other for other in rows if other[2] <= box[0] + 1e-3]
                nearest = max(ahead, key=lambda other: other[2], default=None)
                gap = box[0] - nearest[2] if nearest else None
                facing = nearest is not None and nearest[4] == "FN"
            if not facing or gap < MIN_CHANNEL:
                fail(f"{kind} bank {index} does not face another bank's pins across {MIN_CHANNEL} um")
            else:
                print(f"{kind} bank {index}: pins face a channel of {gap:.2f} um")

    hyp = [box for name, box in boxes.items() if "hyp_ram" in name]
    if len(hyp) != 1:
        fail("the hypothesis RAM is missing")
    else:
        box = hyp[0]
        if core[2] - box[2] > 1.0 or core[3] - box[3] > 1.0 or box[4] != "N":
            fail("the hypothesis RAM is not at the north-east corner with its pins to the west")
    return boxes


def check_keepouts(design, sizes, settings, outline, boxes):
    halo = float(settings["macro_row_halo"]) - 1e-3
    for name, (master, place) in design["components"].items():
        if master.startswith("fakeram") or place is None:
            continue
        width, height = sizes[master]
        for macro, box in boxes.items():
            if (place[0] < box[2] + halo and box[0] - halo < place[0] + width
                    and place[1] < box[3] + halo and box[1] - halo < place[1] + height):
                fail(f"{name} lies within the halo of {macro}")
                return
    bank_top = max(box[3] for name, box in boxes.items() if "bank" in name)
    core_top = design["die"][3] - float(settings["core_margin"])
    if outline["strip"] is not None and core_top - bank_top < outline["strip"]:
        fail(f"the strip above the banks is {core_top - bank_top:.2f} um, under {outline['strip']} um")


def check_pins(design, settings):
    die = design["die"]
    layer_of_edge = {edge: settings[f"{edge}_pin_layer"] for edge in ("west", "east", "north", "south")}
    for name, (layer, place, net) in design["pins"].items():
        if name in ("VDD", "VSS"):
            if layer != "M9":
                fail(f"supply pin {name} is on {layer}, not M9")
            continue
        if place is None:
            fail(f"pin {name} is not placed")
            continue
        edges = {"west": place[0] - die[0], "east": die[2] - place[0],
                 "south": place[1] - die[1], "north": die[3] - place[1]}
        edge = min(edges, key=edges.get)
        wanted = next((side for pattern, side in EDGE_OF_PORT if re.match(pattern, name)), None)
        if wanted is None:
            fail(f"pin {name} has no edge in the floorplan")
        elif edge != wanted:
            fail(f"pin {name} is on the {edge} edge, not the {wanted}")
        elif layer != layer_of_edge[edge]:
            fail(f"pin {name} is on {layer}, not {layer_of_edge[edge]}")
        if int(layer[1:]) > TOP_SIGNAL_LAYER:
            fail(f"pin {name} is above M{TOP_SIGNAL_LAYER}")


def check_layers(design, settings):
    low, high = settings["signal_layers"].split("-")
    if int(high[1:]) > TOP_SIGNAL_LAYER:
        fail(f"signal routing reaches {high}")
    for net in ("VDD", "VSS"):
        layers = design["special_layers"].get(net, set())
        if not {"M1", "M2", "M5", "M8", "M9"} <= layers:
            fail(f"{net} grid lacks some of M1, M2, M5, M8 and M9 (has {sorted(layers)})")


def read_scandef(path):
    chains = []
    for line in open(path):
        words = line.split()
        if words[:1] == ["-"]:
            chains.append({"name": words[1], "flops": []})
        elif words[:3] == ["+", "START", "PIN"]:
            chains[-1]["in"] = words[3]
        elif words[:3] == ["+", "STOP", "PIN"]:
            chains[-1]["out"] = words[3]
        elif len(words) == 9 and words[1:3] == ["(", "IN"]:
            chains[-1]["flops"].append(words[0])
    return chains


def check_scan(design, outputs, chains):
    if len(chains) != CHAIN_COUNT:
        fail(f"{len(chains)} scan chains, {CHAIN_COUNT} expected")
    flops = {name for name, (master, place) in design["components"].items() if re.match(r"(DFF|SDF)", master)}
    chained = {}
    for index, chain in enumerate(chains):
        roots = {clock_root(design, outputs, flop) for flop in chain["flops"]}
        wanted = "hclk" if index in FABRIC_CHAINS else "clk"
        if roots != {wanted}:
            fail(f"{chain['name']} shifts on {sorted(map(str, roots))}, not {wanted} alone")
        # Repair buffers may sit between two flops of a chain.
        previous = ("PIN", chain["in"])
        chained.update((flop, index) for flop in chain["flops"])
        for flop in chain["flops"]:
            net = design["pin_net"].get((flop, "SI"))
            if net is None or through_repeaters(design, outputs, net) != previous:
                fail(f"{chain['name']}: {flop} is not stitched to the flop before it")
                break
            previous = (flop, "QN")
        net = design["pins"].get(chain["out"], (None, None, None))[2]
        if net is None or through_repeaters(design, outputs, net) != previous:
            fail(f"{chain['name']} does not end on {chain['out']}")
        # A synchronizer's first stage must shift straight into its second stage, so
        # that it drives nothing else and never a scan output.
        for position, flop in enumerate(chain["flops"]):
            source = data_source(design, outputs, flop)
            if not source or source.startswith("PIN") or clock_root(design, outputs, source) == wanted:
                continue
            following = chain["flops"][position + 1] if position + 1 < len(chain["flops"]) else None
            if following is None or data_source(design, outputs, following) != flop:
                fail(f"{chain['name']}: synchronizer first stage {flop} is not followed by its second stage")
        print(f"{chain['name']}: {len(chain['flops'])} flops on {wanted}")
    for flop in flops:
        scanned = design["components"][flop][0].startswith("SDF")
        reset_stage = data_source(design, outputs, flop) == "PIN rst_n"
        if scanned and flop not in chained:
            fail(f"scan flop {flop} is in no chain")
        if not scanned and not reset_stage:
            source = data_source(design, outputs, flop)
            if not (source in flops and data_source(design, outputs, source) == "PIN rst_n"):
                fail(f"flop {flop} is not scanned")
        if reset_stage and flop in chained:
            fail(f"reset synchronizer flop {flop} is in a chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--scandef", help="scan definition; default p3p_ransac.scandef beside the DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--outline", choices=sorted(OUTLINES), default="1.0")
    parser.add_argument("--floorplan", help="floorplan DEF, for the starting utilization")
    parser.add_argument("--lef", action="append", help="cell and SRAM LEFs; default the kit's LVT cells and SRAMs")
    options = parser.parse_args()
    scandef = options.scandef or os.path.join(os.path.dirname(options.def_file), "p3p_ransac.scandef")
    lefs = options.lef or [os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef", name) for name in
                           ("asap7sc7p5t_28_L_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_256x128.lef")]

    settings = read_settings(options.settings)
    sizes, directions = read_lefs(lefs)
    outputs = {macro: {pin for pin, kind in pins.items() if kind == "OUTPUT"} for macro, pins in directions.items()}
    design = read_def(options.def_file)
    outline = OUTLINES[options.outline]
    if options.outline != "1.0" and not options.floorplan:
        parser.error(f"the {options.outline} outline is held on its floorplan: give --floorplan")
    floorplan = read_def(options.floorplan) if options.floorplan else None
    margin, core_width, core_height = check_outline(design, sizes, settings, outline, floorplan)
    boxes = check_macros(design, sizes, settings, outline, margin, core_width, core_height)
    check_keepouts(design, sizes, settings, outline, boxes)
    check_pins(design, settings)
    check_layers(design, settings)
    check_scan(design, outputs, read_scandef(scandef))

    print(f"{len(failures)} failed" if failures else "floorplan and scan targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
