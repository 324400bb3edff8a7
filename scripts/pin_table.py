#!/usr/bin/env python3
import argparse
import difflib
import os
import re
import sys
import textwrap

SIDE_ORDER = ["west", "east", "north", "south"]
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class PinError(Exception):
    pass


# DEF READING
def statements(path):
    """Yields the statements of a DEF up to the end of its PINS section, as word lists."""
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            # Section ends carry no semicolon.
            if words[0] == "END" and not statement:
                if words[1:2] == ["PINS"]:
                    return
                continue
            statement += words
            if statement[-1] == ";":
                yield statement
                statement = []
    raise PinError(f"{path} has no END PINS")


def parse_pin(words, dbu):
    """Reads one pin statement into its name, direction, use and shapes in microns."""
    name = words[1]
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
    position = 2
    pending = []
    placed = False

    def point(at):
        if words[at] != "(" or words[at + 3] != ")":
            raise PinError(f"pin {name}: expected a point at word {at}")
        return int(words[at + 1]), int(words[at + 2])

    while position < len(words) and words[position] != ";":
        if words[position] != "+":
            raise PinError(f"pin {name}: unexpected '{words[position]}'")
        keyword = words[position + 1]
        if keyword == "NET":
            position += 3
        elif keyword == "SPECIAL":
            position += 2
        elif keyword == "DIRECTION":
            pin["direction"] = words[position + 2]
            position += 3
        elif keyword == "USE":
            pin["use"] = words[position + 2]
            position += 3
        elif keyword == "PORT":
            if pending:
                raise PinError(f"pin {name}: a port has shapes but no placement")
            position += 2
        elif keyword == "LAYER":
            layer = words[position + 2]
            low = point(position + 3)
            high = point(position + 7)
            pending.append((layer, low, high))
            position += 11
        elif keyword in ("FIXED", "PLACED", "COVER"):
            x, y = point(position + 2)
            orient = words[position + 6]
            if orient != "N":
                raise PinError(f"pin {name}: orientation {orient} is not handled")
            for layer, low, high in pending:
                pin["shapes"].append((layer, (x + low[0]) / dbu, (y + low[1]) / dbu,
                                      (x + high[0]) / dbu, (y + high[1]) / dbu))
            pending = []
            placed = True
            position += 7
        else:
            raise PinError(f"pin {name}: '+ {keyword}' is not handled")

    if pending or not placed:
        raise PinError(f"pin {name} is not placed")
    if pin["direction"] is None:
        raise PinError(f"pin {name} has no direction")
    return pin


def read_def(path):
    design = None
    dbu = None
    die = None
    declared = None
    pins = []
    for words in statements(path):
        if words[0] == "DESIGN":
            design = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            dbu = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words[1:] if re.fullmatch(r"-?\d+", word)]
            if len(numbers) != 4:
                raise PinError("the die area is not a rectangle")
            die = [number / dbu for number in numbers]
        elif words[0] == "PINS":
            declared = int(words[1])
        elif declared is not None and words[0] == "-":
            pins.append(parse_pin(words, dbu))
    if None in (design, dbu, die, declared):
        raise PinError(f"{path} lacks DESIGN, UNITS, DIEAREA or PINS")
    if len(pins) != declared:
        raise PinError(f"{path} declares {declared} pins and {len(pins)} were read")
    return design, die, pins


# SIGNAL PINS
def side_of(shape, die):
    _, llx, lly, urx, ury = shape
    sides = []
    if llx == die[0]:
        sides.append("west")
    if urx == die[2]:
        sides.append("east")
    if lly == die[1]:
        sides.append("south")
    if ury == die[3]:
        sides.append("north")
    return sides


def signal_pin(pin, die):
    if len(pin["shapes"]) != 1:
        raise PinError(f"pin {pin['name']} has {len(pin['shapes'])} shapes")
    shape = pin["shapes"][0]
    sides = side_of(shape, die)
    if len(sides) != 1:
        raise PinError(f"pin {pin['name']} touches {len(sides)} die edges")
    side = sides[0]
    layer, llx, lly, urx, ury = shape
    if side in ("west", "east"):
        along, across = (lly + ury) / 2, (llx, urx)
        size = (ury - lly, urx - llx)
    else:
        along, across = (llx + urx) / 2, (lly, ury)
        size = (urx - llx, ury - lly)
    match = BIT.match(pin["name"])
    return {
        "base": match.group(1) if match else pin["name"],
        "bit": int(match.group(2)) if match else None,
        "direction": pin["direction"].lower(),
        "side": side,
        "layer": layer,
        "position": along,
        "size": size,
    }


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def pitch_text(positions):
    steps = sorted({round(abs(second - first), 4) for first, second in zip(positions, positions[1:])})
    if not steps:
        return ""
    if len(steps) == 1:
        return number(steps[0])
    return f"{number(steps[0])} to {number(steps[-1])}"


def bit_range(bits):
    if bits == list(range(bits[0], bits[-1] + 1)):
        return f"[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"[{bits[0]}]"
    return "[" + ",".join(str(bit) for bit in reversed(bits)) + "]"


def signal_rows(pins):
    """One row per bus, or per pin where a bus is split or out of order along its edge."""
    groups = {}
    for pin in pins:
        key = (pin["base"], pin["bit"] is None, pin["direction"], pin["side"], pin["layer"])
        groups.setdefault(key, []).append(pin)

    rows = []
    for (base, scalar, direction, side, layer), members in groups.items():
        if scalar:
            for pin in members:
                rows.append((side, pin["position"], [base, direction, side, layer, number(pin["position"]), ""]))
            continue
        members.sort(key=lambda pin: pin["bit"])
        positions = [pin["position"] for pin in members]
        steps = [second - first for first, second in zip(positions, positions[1:])]
        ordered = all(step > 0 for step in steps) or all(step < 0 for step in steps)
        if ordered:
            bits = [pin["bit"] for pin in members]
            place = number(positions[0]) if len(members) == 1 else \
                f"{number(positions[0])} to {number(positions[-1])}"
            rows.append((side, min(positions), [f"{base}{bit_range(bits)}", direction, side, layer,
                                                 place, pitch_text(positions)]))
        else:
            for pin in members:
                rows.append((side, pin["position"], [f"{base}[{pin['bit']}]", direction, side, layer,
                                                     number(pin["position"]), ""]))
    rows.sort(key=lambda row: (SIDE_ORDER.index(row[0]), row[1]))
    return [row[2] for row in rows]


# SUPPLY PINS
def supply_rows(pins):
    rows = []
    for pin in sorted(pins, key=lambda pin: pin["name"]):
        layers = sorted({shape[0] for shape in pin["shapes"]})
        for layer in layers:
            shapes = [shape for shape in pin["shapes"] if shape[0] == layer]
            vertical = [shape[4] - shape[2] > shape[3] - shape[1] for shape in shapes]
            if len(set(vertical)) != 1:
                raise PinError(f"supply pin {pin['name']} mixes directions on {layer}")
            if vertical[0]:
                centres = sorted((shape[1] + shape[3]) / 2 for shape in shapes)
                widths = {round(shape[3] - shape[1], 4) for shape in shapes}
                spans = {(shape[2], shape[4]) for shape in shapes}
                axis, other = "x", "y"
            else:
                centres = sorted((shape[2] + shape[4]) / 2 for shape in shapes)
                widths = {round(shape[4] - shape[2], 4) for shape in shapes}
                spans = {(shape[1], shape[3]) for shape in shapes}
                axis, other = "y", "x"
            pitch = pitch_text(centres)
            if len(centres) == 1:
                place = f"{axis} = {number(centres[0])}"
            elif "to" not in pitch:
                place = f"{axis} = {number(centres[0])} to {number(centres[-1])}"
            else:
                place = f"{axis} = " + ", ".join(number(centre) for centre in centres)
            span = "various" if len(spans) != 1 else \
                f"{other} = {number(min(spans)[0])} to {number(min(spans)[1])}"
            width = ", ".join(number(value) for value in sorted(widths))
            rows.append([pin["name"], pin["use"].lower(), layer, str(len(centres)), place, pitch, width, span])
    return rows


# TABLE WRITING
def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def render(def_path, design, die, signals, supplies):
    shapes = {}
    for pin in signals:
        key = (pin["layer"], number(pin["size"][0]), number(pin["size"][1]))
        shapes.setdefault(key, set()).add(pin["side"])
    shape_rows = [[layer, ", ".join(side for side in SIDE_ORDER if side in sides), along, depth]
                  for (layer, along, depth), sides in sorted(shapes.items())]

    introduction = (f"The ``{design}`` die is {number(die[2] - die[0])} x {number(die[3] - die[1])} um "
                    f"and has {len(signals)} signal pins. Positions are the centres of the pin shapes "
                    "along their edge, measured from the lower-left corner of the die in R0. A bus runs "
                    "from its lowest bit to its highest, so the first position belongs to the lowest bit.")
    lines = [
        f".. Generated by scripts/pin_table.py from {os.path.basename(def_path)}. Edit the script, not this file.",
        "",
        "Signal pins",
        "-----------",
        "",
        textwrap.fill(introduction, 80),
        "",
    ]
    lines += table(["Pin", "Direction", "Side", "Layer", "Position (um)", "Pitch (um)"], signal_rows(signals))
    lines += ["", "Every pin shape touches the die edge and reaches into the die by its depth.", ""]
    lines += table(["Layer", "Sides", "Along the edge (um)", "Depth (um)"], shape_rows)
    lines += [
        "",
        "Supply pins",
        "-----------",
        "",
        "Each strap is one shape of the supply pin. Positions are strap centres.",
        "",
    ]
    lines += table(["Net", "Use", "Layer", "Straps", "Position (um)", "Pitch (um)", "Width (um)", "Extent (um)"],
                   supplies)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="pin table of a routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", help="write the table here")
    parser.add_argument("--check", metavar="RST", help="fail when this file differs from the DEF's table")
    args = parser.parse_args()
    if bool(args.output) == bool(args.check):
        parser.error("give exactly one of --output and --check")

    try:
        design, die, pins = read_def(args.def_file)
        signals = [signal_pin(pin, die) for pin in pins if pin["use"] not in ("POWER", "GROUND")]
        supply_pins = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
        if not signals or not supply_pins:
            raise PinError(f"{args.def_file} has {len(signals)} signal and {len(supply_pins)} supply pins")
        text = render(args.def_file, design, die, signals, supply_rows(supply_pins))
    except (OSError, ValueError, IndexError, PinError) as error:
        print(f"PINS FAIL {error}")
        return 1

    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
        print(f"PINS wrote {args.output} from {args.def_file}")
        return 0

    try:
        with open(args.check) as handle:
            committed = handle.read()
    except OSError as error:
        print(f"PINS FAIL {error}")
        return 1
    if committed != text:
        print(f"PINS FAIL {args.check} differs from the table of {args.def_file}")
        diff = difflib.unified_diff(committed.splitlines(), text.splitlines(),
                                    args.check, args.def_file, lineterm="")
        for line in list(diff)[:40]:
            print(line)
        return 1
    print(f"PINS PASS {args.check} matches {args.def_file}: {len(signals)} signal pins, "
          f"{len(supply_pins)} supply pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
