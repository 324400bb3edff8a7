#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

HEADER_IGNORED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
MACRO_IGNORED = {"FOREIGN", "SYMMETRY", "SITE"}
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class LefError(Exception):
    pass


def number(value):
    text = format(value.normalize(), "f")
    return "0" if text == "-0" else text


def signed(value):
    return ("+" if value > 0 else "") + number(value)


def pin_order(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# LEF READING
class Words:
    """The words of a LEF with their line numbers, comments taken out."""

    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                for word in line.split("#", 1)[0].replace(";", " ; ").split():
                    self.words.append((line_number, word))
        self.position = 0

    def peek(self):
        return self.words[self.position][1] if self.position < len(self.words) else None

    def take(self):
        if self.position >= len(self.words):
            raise LefError(f"{self.path}: ends inside a statement")
        self.position += 1
        return self.words[self.position - 1][1]

    def where(self):
        index = min(self.position, len(self.words) - 1)
        return f"{self.path}:{self.words[index][0]}" if self.words else self.path

    def statement(self):
        """The words up to the next semicolon, which is consumed."""
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def end(self, name):
        where = self.where()
        if self.take() != "END" or (name is not None and self.take() != name):
            raise LefError(f"{where}: expected END {name or ''}".rstrip())


def coordinates(words, count, where):
    if len(words) != count:
        raise LefError(f"{where}: expected {count} numbers, found '{' '.join(words)}'")
    try:
        return tuple(Decimal(word) for word in words)
    except InvalidOperation:
        raise LefError(f"{where}: '{' '.join(words)}' is not a list of numbers")


def read_shapes(words, closing):
    """LAYER and RECT statements up to END, as (layer, x1, y1, x2, y2) with each box ordered."""
    shapes = []
    layer = None
    while words.peek() != "END":
        where = words.where()
        statement = words.statement()
        if statement[:1] == ["LAYER"] and len(statement) == 2:
            layer = statement[1]
        elif statement[:1] == ["RECT"] and layer is not None:
            x1, y1, x2, y2 = coordinates(statement[1:], 4, where)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif statement[:1] == ["POLYGON"] and layer is not None and closing == "OBS":
            shapes.append((layer,))
        else:
            raise LefError(f"{where}: '{' '.join(statement)}' not understood in {closing}")
    words.end(None)
    return shapes


def read_pin(words, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
    while words.peek() != "END":
        where = words.where()
        if words.peek() == "PORT":
            words.take()
            pin["shapes"].update(read_shapes(words, "PORT"))
            continue
        statement = words.statement()
        if statement[:1] == ["DIRECTION"] and len(statement) == 2:
            pin["direction"] = statement[1]
        elif statement[:1] == ["USE"] and len(statement) == 2:
            pin["use"] = statement[1]
        elif statement[:1] == ["SHAPE"]:
            continue
        else:
            raise LefError(f"{where}: '{' '.join(statement)}' not understood in pin {name}")
    words.end(name)
    if pin["direction"] is None:
        raise LefError(f"{words.path}: pin {name} has no DIRECTION")
    if not pin["shapes"]:
        raise LefError(f"{words.path}: pin {name} has no port shape")
    return pin


def read_macro(words, name):
    macro = {"name": name, "class": None, "size": None, "pins": {}, "obstructions": []}
    while words.peek() != "END":
        where = words.where()
        if words.peek() == "PIN":
            words.take()
            pin = words.take()
            if pin in macro["pins"]:
                raise LefError(f"{where}: pin {pin} is defined twice")
            macro["pins"][pin] = read_pin(words, pin)
            continue
        if words.peek() == "OBS":
            words.take()
            macro["obstructions"] += read_shapes(words, "OBS")
            continue
        statement = words.statement()
        if statement[:1] == ["CLASS"] and len(statement) >= 2:
            macro["class"] = " ".join(statement[1:])
        elif statement[:1] == ["SIZE"] and len(statement) == 4 and statement[2] == "BY":
            macro["size"] = coordinates([statement[1], statement[3]], 2, where)
        elif statement[:1] == ["ORIGIN"]:
            if coordinates(statement[1:], 2, where) != (0, 0):
                raise LefError(f"{where}: origin {' '.join(statement[1:])} is not handled, only 0 0")
        elif statement[:1] and statement[0] in MACRO_IGNORED:
            continue
        else:
            raise LefError(f"{where}: '{' '.join(statement)}' not understood in macro {name}")
    words.end(name)
    if macro["class"] is None or macro["size"] is None:
        raise LefError(f"{words.path}: macro {name} has no CLASS or no SIZE")
    if not macro["pins"]:
        raise LefError(f"{words.path}: macro {name} has no pin")
    return macro


def read_lef(path):
    words = Words(path)
    macros = []
    while words.peek() is not None:
        where = words.where()
        word = words.take()
        if word == "MACRO":
            macros.append(read_macro(words, words.take()))
        elif word == "UNITS":
            while words.peek() != "END":
                words.statement()
            words.end("UNITS")
        elif word == "END" and words.peek() == "LIBRARY":
            words.take()
            if words.peek() is not None:
                raise LefError(f"{words.where()}: text after END LIBRARY")
        elif word in HEADER_IGNORED:
            words.statement()
        else:
            raise LefError(f"{where}: '{word}' not understood")
    if len(macros) != 1:
        raise LefError(f"{path} holds {len(macros)} macros, one expected")
    return macros[0]


# BOUNDARY TABLE
def table_lines(macro):
    lines = [f"macro {macro['name']}", f"class {macro['class']}",
             f"size {number(macro['size'][0])} {number(macro['size'][1])}"]
    for name in sorted(macro["pins"], key=pin_order):
        pin = macro["pins"][name]
        lines.append(f"pin {name} {pin['direction']} {pin['use']}")
        for layer, *box in sorted(pin["shapes"]):
            lines.append(f"port {name} {layer} " + " ".join(number(value) for value in box))
    return lines


def read_table(path):
    macro = {"name": None, "class": None, "size": None, "pins": {}}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            where = f"{path}:{line_number}"
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "macro" and len(words) == 2:
                macro["name"] = words[1]
            elif words[0] == "class" and len(words) >= 2:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "size":
                macro["size"] = coordinates(words[1:], 2, where)
            elif words[0] == "pin" and len(words) == 4:
                macro["pins"][words[1]] = {"direction": words[2], "use": words[3], "shapes": set()}
            elif words[0] == "port" and len(words) == 7 and words[1] in macro["pins"]:
                macro["pins"][words[1]]["shapes"].add((words[2],) + coordinates(words[3:], 4, where))
            else:
                raise LefError(f"{where}: line not understood")
    if None in (macro["name"], macro["class"], macro["size"]) or not macro["pins"]:
        raise LefError(f"{path} lacks the macro name, class, size or pins")
    return macro


# COMPARISON
def shape_text(shape):
    return f"{shape[0]} " + " ".join(number(value) for value in shape[1:])


def sizes(shapes):
    return [(shape[3] - shape[1], shape[4] - shape[2]) for shape in shapes]


def shape_change(name, before, after):
    """Names a pin's change of shapes as a move, a change of layer, or the shapes gained and lost."""
    before, after = sorted(before), sorted(after)
    if len(before) == len(after) and sizes(before) == sizes(after):
        offsets = {(new[1] - old[1], new[2] - old[2]) for old, new in zip(before, after)}
        layers = {(old[0], new[0]) for old, new in zip(before, after)}
        if len(offsets) == 1 and len(layers) == 1:
            (dx, dy), (old_layer, new_layer) = offsets.pop(), layers.pop()
            parts = []
            if old_layer != new_layer:
                parts.append(f"changed layer from {old_layer} to {new_layer}")
            moves = [f"{signed(offset)} um in {axis}" for offset, axis in ((dx, "x"), (dy, "y")) if offset]
            if moves:
                parts.append("moved by " + " and ".join(moves))
            return [f"pin {name} " + " and ".join(parts)]
    messages = [f"pin {name} lost {shape_text(shape)}" for shape in before if shape not in after]
    messages += [f"pin {name} gained {shape_text(shape)}" for shape in after if shape not in before]
    return messages


def compare(table, lef):
    differences = []
    for key in ("name", "class"):
        if table[key] != lef[key]:
            differences.append(f"macro {key} is {table[key]} in the table and {lef[key]} in the LEF")
    if table["size"] != lef["size"]:
        differences.append(f"size is {' by '.join(map(number, table['size']))} in the table and "
                           f"{' by '.join(map(number, lef['size']))} in the LEF")
    for name in sorted(set(table["pins"]) - set(lef["pins"]), key=pin_order):
        differences.append(f"pin {name} removed")
    for name in sorted(set(lef["pins"]) - set(table["pins"]), key=pin_order):
        pin = lef["pins"][name]
        differences.append(f"pin {name} added, {pin['direction']} {pin['use']} on "
                           + ", ".join(shape_text(shape) for shape in sorted(pin["shapes"])))
    for name in sorted(set(table["pins"]) & set(lef["pins"]), key=pin_order):
        before, after = table["pins"][name], lef["pins"][name]
        for key in ("direction", "use"):
            if before[key] != after[key]:
                differences.append(f"pin {name} {key} changed from {before[key]} to {after[key]}")
        if before["shapes"] != after["shapes"]:
            differences += shape_change(name, before["shapes"], after["shapes"])
    return differences


def main():
    parser = argparse.ArgumentParser(description="boundary table of a macro's LEF abstract")
    parser.add_argument("lef")
    parser.add_argument("--table", help="write the boundary table here")
    parser.add_argument("--check", help="compare the LEF with this committed table")
    args = parser.parse_args()
    if bool(args.table) == bool(args.check):
        parser.error("give exactly one of --table and --check")

    try:
        lef = read_lef(args.lef)
        table = None if args.table else read_table(args.check)
    except (OSError, UnicodeDecodeError, LefError) as error:
        print(f"FAIL {error}")
        return 1

    # Obstructions are reported for information and never compared.
    layers = Counter(shape[0] for shape in lef["obstructions"])
    print("obstructions, not compared: " + (", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
                                              or "none"))
    shapes = sum(len(pin["shapes"]) for pin in lef["pins"].values())

    if args.table:
        with open(args.table, "w") as handle:
            handle.write(f"# Generated by scripts/compare_lef.py --table from {args.lef}; "
                         "make compact-lef-check compares each later abstract with it.\n")
            handle.write("\n".join(table_lines(lef)) + "\n")
        print(f"wrote {args.table} from {args.lef}: {len(lef['pins'])} pins, {shapes} port shapes")
        return 0

    differences = compare(table, lef)
    for difference in differences:
        print(f"FAIL {difference}")
    if differences:
        plural = "s" if len(differences) > 1 else ""
        print(f"FAIL {args.lef} differs from {args.check}: {len(differences)} difference{plural}")
        return 1
    print(f"PASS {args.lef} matches {args.check}: macro {lef['name']} {' by '.join(map(number, lef['size']))} um, "
          f"{len(lef['pins'])} pins, {shapes} port shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
