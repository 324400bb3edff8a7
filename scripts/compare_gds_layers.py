#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

import klayout.db as db

LAYER = re.compile(r"^\s*(\d+)\s*/\s*(\d+)\s*$")
MAP_ENTRY = re.compile(r"'\s*([^':]+?)\s*:\s*(\d+)\s*/\s*(\d+)\s*'")
SYMBOL = re.compile(r"^\s*([^=\s]+)\s*=\s*'([^']*)'\s*$")

failures = []


class Unreadable(Exception):
    pass


def fail(message):
    failures.append(message)
    print("FAIL", message)


def layer_text(layer):
    return f"{layer[0]}/{layer[1]}"


# TECHNOLOGY
class Technology:
    """Layer names, pin layers, outline layer and stack order of a KLayout technology file."""

    def __init__(self, path):
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise Unreadable(f"{path}: {error}")
        self.names = {}
        self.layers = {}
        self.known = set()
        self.pin_suffixes = []
        self.outline = None

        for element in root.iter("layer-map"):
            for name, layer, datatype in MAP_ENTRY.findall(element.text or ""):
                self.add(name, (int(layer), int(datatype)), path)
        if not self.layers:
            raise Unreadable(f"{path}: no layer map entries")

        for element in root.iter("lefdef"):
            if element.findtext("pins-suffix"):
                self.pin_suffixes.append(element.findtext("pins-suffix"))
            self.outline = element.findtext("cell-outline-layer") or self.outline

        # Symbols name the layers of the connection list. A derived symbol such as
        # DrainSource ('1/0 - 9/0') marks its operands as known base layers.
        self.symbols = {}
        for element in root.iter("symbols"):
            match = SYMBOL.match(element.text or "")
            if not match:
                raise Unreadable(f"{path}: unparsed symbol '{element.text}'")
            name, expression = match.groups()
            operands = re.findall(r"(\d+)\s*/\s*(\d+)", expression)
            self.known.update((int(layer), int(datatype)) for layer, datatype in operands)
            simple = LAYER.match(expression)
            if simple:
                self.symbols[name] = (int(simple.group(1)), int(simple.group(2)))
        for name, layer in self.symbols.items():
            if name in self.layers and self.layers[name] != layer:
                raise Unreadable(f"{path}: {name} is {layer_text(self.layers[name])} in the layer map "
                                 f"and {layer_text(layer)} as a symbol")
            self.layers.setdefault(name, layer)
            self.names.setdefault(layer, name)

        self.properties = {}
        properties_file = root.findtext("layer-properties_file")
        if properties_file:
            self.read_properties(os.path.join(os.path.dirname(os.path.abspath(path)), properties_file))

        self.stack = self.read_stack(root, path)

    def add(self, name, layer, path):
        if name in self.layers and self.layers[name] != layer:
            raise Unreadable(f"{path}: {name} maps to both {layer_text(self.layers[name])} and {layer_text(layer)}")
        self.layers[name] = layer
        self.names.setdefault(layer, name)
        self.known.add(layer)

    def read_properties(self, path):
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise Unreadable(f"{path}: {error}")
        for element in root.iter("properties"):
            source = re.match(r"^\s*(\d+)\s*/\s*(\d+)", element.findtext("source") or "")
            if not source:
                continue
            layer = (int(source.group(1)), int(source.group(2)))
            name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", element.findtext("name") or "").strip()
            self.known.add(layer)
            self.properties[layer] = name

    # The connection list gives lower layer, cut and upper layer. The rank of a layer is
    # its longest path from the bottom, so DrainSource and poly share rank 0 and V1 is
    # above M1.
    def read_stack(self, root, path):
        above = defaultdict(set)
        members = set()
        for element in root.iter("connection"):
            names = [name.strip() for name in (element.text or "").split(",")]
            if len(names) != 3 or not all(names):
                raise Unreadable(f"{path}: unparsed connection '{element.text}'")
            above[names[0]].add(names[1])
            above[names[1]].add(names[2])
            members.update(names)
        if not members:
            raise Unreadable(f"{path}: no connection list, so no layer stack")

        rank = {}
        pending = set(members)
        level = 0
        while pending:
            bottom = {name for name in pending
                      if not any(name in above[lower] for lower in pending)}
            if not bottom:
                raise Unreadable(f"{path}: the connection list has a loop through {sorted(pending)}")
            for name in bottom:
                rank[name] = level
            pending -= bottom
            level += 1
        return rank

    def name(self, layer):
        return self.names.get(layer) or self.properties.get(layer) or ""

    def is_pin(self, layer):
        name = self.names.get(layer, "")
        if any(name.endswith(suffix) for suffix in self.pin_suffixes):
            return True
        return self.properties.get(layer, "").lower().endswith(" pin")

    def stack_rank(self, layer):
        """Rank of a drawn routing or cut layer of the stack, None for every other layer."""
        for name, rank in self.stack.items():
            if self.layers.get(name) == layer:
                return rank
        return None


# LAYOUTS
def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except (RuntimeError, OSError) as error:
        raise Unreadable(f"{path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells ({', '.join(cell.name for cell in tops[:5])})")
    if top_name and tops[0].name != top_name:
        raise Unreadable(f"{path}: top cell is {tops[0].name}, not {top_name}")
    return layout, tops[0]


def layers_of(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def shapes_region(top, index, store=None):
    if index is None:
        return db.Region()
    iterator = top.begin_shapes_rec(index)
    return db.Region(iterator, store) if store else db.Region(iterator)


def texts_of(top, index):
    if index is None:
        return set()
    return {(text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each()}


def stop(output):
    output.write("".join(f"FAIL {message}\n" for message in failures))
    output.close()
    return 1


def centres(polygons, dbu, count):
    points = []
    for polygon in polygons:
        points.append((polygon.bbox().center().x * dbu, polygon.bbox().center().y * dbu))
        if len(points) >= 1000:
            break
    points.sort()
    return ", ".join(f"({x:.3f}, {y:.3f})" for x, y in points[:count])


def main():
    parser = argparse.ArgumentParser(description="Layer by layer comparison of two GDS files as masks.")
    parser.add_argument("before", help="GDS of the released layout")
    parser.add_argument("after", help="GDS of the changed layout")
    parser.add_argument("--technology", required=True, help="KLayout technology file (.lyt) of the platform")
    parser.add_argument("--first-changed", required=True, help="lowest layer of the stack that may change, such as V1")
    parser.add_argument("--output", required=True, help="file for the table")
    parser.add_argument("--top", help="name that the top cell of both files must have")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--locations", type=int, default=5, help="locations listed for each changed layer")
    args = parser.parse_args()

    try:
        output = open(args.output, "w")
    except OSError as error:
        fail(f"{args.output}: {error}")
        return 1

    try:
        technology = Technology(args.technology)
    except Unreadable as error:
        fail(str(error))
        return stop(output)
    if args.first_changed not in technology.stack:
        fail(f"{args.first_changed} is not a layer of the stack ({', '.join(sorted(technology.stack))})")
        return stop(output)
    if technology.layers.get(args.first_changed) is None:
        fail(f"{args.first_changed} has no layer number in the technology")
        return stop(output)
    first_rank = technology.stack[args.first_changed]

    # READ BOTH FILES
    sides = []
    for path in (args.before, args.after):
        try:
            sides.append(read_layout(path, args.top))
        except Unreadable as error:
            fail(str(error))
    if failures:
        return stop(output)
    (before, before_top), (after, after_top) = sides
    if before_top.name != after_top.name:
        fail(f"top cells differ: {before_top.name} and {after_top.name}")
        return stop(output)
    if before.dbu != after.dbu:
        fail(f"database units differ: {before.dbu} and {after.dbu} um")
        return stop(output)
    dbu = before.dbu

    # DIE BOUNDARY
    # The outline is the top cell's own shape on the technology's cell outline layer.
    outline = technology.layers.get(technology.outline or "")
    if outline is None:
        fail(f"the technology names no layer for the cell outline ({technology.outline})")
        return stop(output)
    boxes = []
    for layout, top in sides:
        index = layers_of(layout).get(outline)
        region = db.Region(top.shapes(index)) if index is not None else db.Region()
        boxes.append(region)
    if boxes[0].is_empty() or boxes[1].is_empty():
        fail(f"no die boundary on {technology.outline} ({layer_text(outline)}) in the top cell of "
             f"{' and '.join(path for path, box in zip((args.before, args.after), boxes) if box.is_empty())}")
    elif not (boxes[0] ^ boxes[1]).is_empty():
        fail(f"die boundary differs: {boxes[0].bbox().to_dtype(dbu)} and {boxes[1].bbox().to_dtype(dbu)} um")
    die_text = boxes[0].bbox().to_dtype(dbu) if not boxes[0].is_empty() else "none"

    # COMPARE EVERY LAYER
    # The mask is the merged geometry, compared in deep regions so that cells stay cells.
    # Drawn shapes are compared flat, polygon for polygon, so a new shape inside an old
    # one is a drawn difference though the mask is the same. Repeated equal shapes count
    # once.
    store = db.DeepShapeStore()
    store.threads = args.threads
    before_layers = layers_of(before)
    after_layers = layers_of(after)
    rows = []
    label_rows = []
    locations = []
    for layer in sorted(set(before_layers) | set(after_layers)):
        name = technology.name(layer)
        if layer not in technology.known:
            fail(f"layer {layer_text(layer)} is not in the technology's layer map")
            name = "unknown"
        rank = technology.stack_rank(layer)
        pin = technology.is_pin(layer)
        may_change = rank is not None and rank >= first_rank
        index_before = before_layers.get(layer)
        index_after = after_layers.get(layer)

        drawn_before = shapes_region(before_top, index_before)
        drawn_after = shapes_region(after_top, index_after)
        drawn_before.merged_semantics = False
        drawn_after.merged_semantics = False
        removed = drawn_before.not_in(drawn_after)
        added = drawn_after.not_in(drawn_before)

        mask_before = shapes_region(before_top, index_before, store)
        mask_after = shapes_region(after_top, index_after, store)
        difference = mask_before ^ mask_after
        area = difference.area() * dbu * dbu

        # The store cuts large polygons into pieces, so the polygons are counted flat
        # and merged.
        polygons = 0
        if not difference.is_empty():
            flat = difference.dup()
            flat.flatten()
            flat.merge()
            polygons = flat.count()
            result = "changed" if may_change else f"CHANGED below {args.first_changed}"
            if not may_change:
                fail(f"{layer_text(layer)} {name} changes as a mask: {polygons} polygons, {area:.6f} um2")
            locations.append((layer, name, "mask", centres(flat.each(), dbu, args.locations)))
        elif removed.count() or added.count():
            result = "mask same, drawn differs"
            locations.append((layer, name, "drawn", centres(itertools.chain(removed.each(), added.each()),
                                                            dbu, args.locations)))
        else:
            result = "same"
        if drawn_before.count() or drawn_after.count() or polygons:
            kind = "pin" if pin else ("stack" if rank is not None else "base")
            rows.append((layer_text(layer), name, kind, drawn_before.count(), drawn_after.count(),
                         removed.count(), added.count(), area, polygons, result))

        texts_before = texts_of(before_top, index_before)
        texts_after = texts_of(after_top, index_after)
        if texts_before or texts_after:
            differing = len(texts_before ^ texts_after)
            if differing:
                fail(f"{layer_text(layer)} {name}: {differing} labels differ")
            label_rows.append((layer_text(layer), name, len(texts_before), len(texts_after), differing,
                               "CHANGED" if differing else "same"))
        print(f"compared {layer_text(layer)} {name}", file=sys.stderr, flush=True)

    # TABLES
    def table(heading, rows):
        cells = [heading] + [[str(value) for value in row] for row in rows]
        widths = [max(len(row[column]) for row in cells) for column in range(len(heading))]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(text.ljust(width) for text, width in zip(heading, widths)).rstrip(), rule]
        for row in cells[1:]:
            lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        lines.append(rule)
        return lines

    masks = [row[:7] + (f"{row[7]:.6f}", row[8], row[9]) for row in rows if row[2] != "pin"]
    pins = [row[:7] + (f"{row[7]:.6f}", row[8], row[9]) for row in rows if row[2] == "pin"]
    heading = ["Layer", "Name", "Kind", "Shapes before", "Shapes after", "Only before", "Only after",
               "XOR, um2", "XOR polygons", "Result"]
    report = [f"Before: ``{args.before}``, after: ``{args.after}``, top cell {before_top.name}, "
              f"die {die_text} um, first layer allowed to change {args.first_changed}.", ""]
    order = sorted(technology.stack, key=lambda name: (technology.stack[name], name))
    report += ["Stack from the technology, bottom up: " +
               ", ".join(f"{name} ({layer_text(technology.layers[name])})" if name in technology.layers else name
                         for name in order) + ".", ""]
    report += ["Drawn layers", ""] + table(heading, masks) + [""]
    report += ["Pins", ""] + (table(heading, pins) if pins else ["No pin shapes."]) + [""]
    report += ["Labels", ""]
    report += table(["Layer", "Name", "Labels before", "Labels after", "Differing", "Result"], label_rows) \
        if label_rows else ["No labels."]
    report.append("")
    if locations:
        report += ["Locations (um, centres of XOR polygons or of differing drawn shapes)", ""]
        for layer, name, kind, text in locations:
            report.append(f"- {layer_text(layer)} {name} ({kind}): {text}")
        report.append("")

    changed = [f"{row[1] or row[0]}" for row in rows if row[8]]
    if failures:
        report.append(f"FAIL: {len(failures)} faults")
        report += [f"- {message}" for message in failures]
    else:
        report.append(f"PASS: {len(rows)} layers and {len(label_rows)} label layers compared, "
                      f"masks changed only at {args.first_changed} and above: {', '.join(changed) or 'none'}")
    text = "\n".join(report) + "\n"
    output.write(text)
    output.close()
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
