#!/usr/bin/env python3
import argparse
import hashlib
import itertools
import re
import sys
from collections import defaultdict

SUFFIX = re.compile(r"\$_[A-Z][A-Z0-9_]*_$")


class InputError(Exception):
    pass


def base_name(instance):
    return SUFFIX.sub("", instance)


def module_of(name):
    return name.rsplit(".", 1)[0] if "." in name else "(top)"


# LIBERTY FUNCTIONS

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise InputError(f"cannot parse Liberty function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def or_term():
        node = and_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, and_term())
        return node

    def and_term():
        node = xor_term()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_term())
        return node

    def xor_term():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            node = or_term()
            if take() != ")":
                raise InputError(f"unbalanced Liberty function {text!r}")
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise InputError(f"cannot parse Liberty function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = or_term()
    if peek() is not None:
        raise InputError(f"cannot parse Liberty function {text!r}")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


def evaluate_words(node, values, ones):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return ones if node[1] else 0
    if kind == "not":
        return evaluate_words(node[1], values, ones) ^ ones
    left = evaluate_words(node[1], values, ones)
    right = evaluate_words(node[2], values, ones)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def function_pins(node, found):
    if node[0] == "pin":
        found.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            function_pins(child, found)
    return found


# LIBERTY CELLS

class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}          # pin or bus bit -> input/output
        self.bus_bits = {}           # bus -> bit indices in declared order
        self.functions = {}
        self.clock_pins = set()
        self.state_groups = []       # (kind, attributes, arguments)
        self.has_memory = False
        self.kind = None
        self.data_pins = []
        self.other_pins = []
        self.symmetry = None
        self.trees = None

    def inputs(self):
        return sorted(pin for pin, direction in self.direction.items() if direction == "input")

    def outputs(self):
        return sorted(pin for pin, direction in self.direction.items() if direction == "output")

    def finish(self):
        inputs = self.inputs()
        if self.state_groups:
            # Clock gates describe their latch with a statetable instead of a latch group,
            # so they are registers here too and their enable cone is compared.
            self.kind = "register"
            named = set()
            for kind, attributes, arguments in self.state_groups:
                if kind == "statetable":
                    named.update(arguments[0].split() if arguments else [])
                    continue
                for key in ("next_state", "data_in"):
                    if key in attributes:
                        function_pins(parse_function(attributes[key]), named)
            self.data_pins = [pin for pin in inputs if pin in named and pin not in self.clock_pins]
            self.other_pins = [pin for pin in inputs if pin not in self.data_pins]
        elif self.outputs() and all(pin in self.functions for pin in self.outputs()):
            self.kind = "gate"
        else:
            self.kind = "macro"

    def symmetric_classes(self):
        # Inputs that can be swapped without changing any output are compared as a
        # sorted group, so that a commuted AND or OR input is no difference.
        if self.symmetry is not None:
            return self.symmetry
        inputs = self.inputs()
        trees = [parse_function(self.functions[pin]) for pin in self.outputs()]
        for tree in trees:
            unknown = function_pins(tree, set()) - set(inputs)
            if unknown:
                raise InputError(f"cell {self.name}: function names {sorted(unknown)}, which are not input pins")
        count = len(inputs)
        table = []
        for row in range(1 << count):
            values = {pin: bool(row >> bit & 1) for bit, pin in enumerate(inputs)}
            table.append(tuple(evaluate(tree, values) for tree in trees))
        parent = list(range(count))

        def root(index):
            while parent[index] != index:
                index = parent[index]
            return index

        for first, second in itertools.combinations(range(count), 2):
            swapped = True
            for row in range(1 << count):
                a = row >> first & 1
                b = row >> second & 1
                other = row & ~(1 << first) & ~(1 << second) | b << first | a << second
                if table[row] != table[other]:
                    swapped = False
                    break
            if swapped:
                parent[root(second)] = root(first)
        groups = defaultdict(list)
        for index, pin in enumerate(inputs):
            groups[root(index)].append(pin)
        self.symmetry = sorted(groups.values())
        return self.symmetry

    def simulate(self, pin, values, ones):
        if self.trees is None:
            self.trees = {name: parse_function(text) for name, text in self.functions.items()}
        return evaluate_words(self.trees[pin], values, ones)


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")
STRING = re.compile(r'"[^"]*"')


def read_liberty(path, cells):
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    types = {}
    local = {}
    stack = []
    cell = None
    in_comment = False
    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw
            if in_comment:
                if "*/" not in line:
                    continue
                line = line.split("*/", 1)[1]
                in_comment = False
            line = re.sub(r"/\*.*?\*/", "", line)
            if "/*" in line:
                line, in_comment = line.split("/*", 1)[0], True
            bare = STRING.sub('""', line)
            opens = bare.count("{")
            closes = bare.count("}")
            group = GROUP.match(line)
            if opens:
                if not group or opens > 1:
                    raise InputError(f"{path}:{number}: cannot parse Liberty line: {raw.strip()}")
                kind = group.group(1)
                arguments = [part.strip().strip('"') for part in group.group(2).split(",")]
                depth = len(stack)
                if kind == "cell" and depth == 1:
                    cell = Cell(arguments[0])
                    local = dict(types)
                stack.append([kind, arguments, {}])
            elif group is None:
                attribute = ATTRIBUTE.match(line)
                if attribute and stack:
                    stack[-1][2][attribute.group(1)] = attribute.group(2).strip('"')
            for _ in range(closes):
                if not stack:
                    raise InputError(f"{path}:{number}: unbalanced brace")
                kind, arguments, attributes = stack.pop()
                depth = len(stack)
                if kind == "type":
                    (types if depth == 1 else local)[arguments[0]] = attributes
                elif cell is None or depth < 1:
                    continue
                elif kind == "cell" and depth == 1:
                    cell.finish()
                    known = cells.get(cell.name)
                    if known is None:
                        cells[cell.name] = cell
                    elif known.direction != cell.direction or known.kind != cell.kind:
                        raise InputError(f"{path}: cell {cell.name} differs from its earlier definition")
                    cell = None
                elif depth == 2 and kind == "pin":
                    for pin in arguments:
                        cell.direction[pin] = attributes.get("direction", "")
                        if "function" in attributes:
                            cell.functions[pin] = attributes["function"]
                        if attributes.get("clock") == "true":
                            cell.clock_pins.add(pin)
                elif depth == 2 and kind == "bus":
                    bus_type = local.get(attributes.get("bus_type", ""))
                    if bus_type is None:
                        raise InputError(f"{path}: cell {cell.name} bus {arguments[0]} has no known bus_type")
                    first = int(bus_type.get("bit_from", 0))
                    last = int(bus_type.get("bit_to", 0))
                    step = 1 if last >= first else -1
                    bits = list(range(first, last + step, step))
                    cell.bus_bits[arguments[0]] = bits
                    for bit in bits:
                        cell.direction[f"{arguments[0]}[{bit}]"] = attributes.get("direction", "")
                elif depth == 2 and kind in ("ff", "latch", "statetable"):
                    cell.state_groups.append((kind, attributes, arguments))
                elif depth == 2 and kind == "memory":
                    cell.has_memory = True
    if stack or in_comment:
        raise InputError(f"{path}: file ends inside a group or comment")


# VERILOG NETLIST

VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<sized>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)"
    r"|(?P<number>\d+)"
    r"|(?P<symbol>[()\[\]{},;.:=#])"
    r"|(?P<other>.)",
    re.S,
)


def constant_bits(text):
    size, value = text.replace(" ", "").split("'")
    value = value.lstrip("sS")
    radix = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "").lower()
    if radix == 10:
        if not digits.isdigit():
            raise ValueError(text)
        bits = bin(int(digits))[2:]
    else:
        width = {2: 1, 8: 3, 16: 4}[radix]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += (digit if digit != "?" else "z") * width
            else:
                bits += bin(int(digit, radix))[2:].zfill(width)
    size = int(size) if size else max(len(bits), 32)
    bits = bits[-size:].rjust(size, bits[0] if bits[0] in "xz" else "0")
    return [f"1'b{bit}" for bit in bits]


class Netlist:
    def __init__(self, path, cells, top):
        self.path = path
        self.cells = cells
        self.vectors = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.drivers = defaultdict(list)
        self.floating = set()
        try:
            with open(path, errors="replace") as handle:
                self.text = handle.read()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        self.tokens = self.scan()
        self.lookahead = next(self.tokens)
        self.parse(top)
        self.text = None
        for net, drivers in self.drivers.items():
            if len(drivers) > 1:
                shown = ", ".join(f"{kind} {' '.join(where)}" for kind, *where in drivers)
                raise InputError(f"{path}: net {net} has {len(drivers)} drivers ({shown})")

    def scan(self):
        for match in VERILOG_TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                self.fail(match.start(), f"unexpected character {match.group()!r}")
            yield kind, match.group(), match.start()
        yield "end", "", len(self.text)

    def fail(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        raise InputError(f"{self.path}:{line}: {message}")

    def take(self, value=None, kind=None):
        token = self.lookahead
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            wanted = value if value is not None else kind
            self.fail(token[2], f"expected {wanted}, found {token[1]!r}")
        self.lookahead = next(self.tokens)
        return token

    def identifier(self):
        kind, text, position = self.lookahead
        if kind == "escaped":
            self.take()
            return text[1:]
        if kind == "name":
            self.take()
            return text
        self.fail(position, f"expected a name, found {text!r}")

    def parse(self, top):
        found = False
        while self.lookahead[0] != "end":
            position = self.lookahead[2]
            self.take("module")
            name = self.identifier()
            if name != top or found:
                self.fail(position, f"module {name} found, but only one flat module {top} is read")
            found = True
            self.module()
        if not found:
            raise InputError(f"{self.path}: no module {top}")

    def range_bits(self):
        self.take("[")
        high = int(self.take(kind="number")[1])
        self.take(":")
        low = int(self.take(kind="number")[1])
        self.take("]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def module(self):
        if self.lookahead[1] == "(":
            self.take("(")
            while self.lookahead[1] != ")":
                if self.lookahead[0] == "name" and self.lookahead[1] in ("input", "output", "inout"):
                    self.fail(self.lookahead[2], "port declarations in the module header are not read")
                self.identifier()
                if self.lookahead[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, text, position = self.lookahead
            if kind == "name" and text == "endmodule":
                self.take()
                return
            if kind == "name" and text in ("input", "output", "wire"):
                self.take()
                self.declaration(text)
            elif kind == "name" and text == "assign":
                self.take()
                self.assignment()
            elif kind in ("name", "escaped") and text not in ("inout", "reg", "always", "module", "tri"):
                self.instance()
            else:
                self.fail(position, f"cannot parse statement starting with {text!r}")

    def declaration(self, kind):
        bits = self.range_bits() if self.lookahead[1] == "[" else None
        while True:
            name = self.identifier()
            if bits is not None:
                self.vectors[name] = bits
            names = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
            if kind == "input":
                self.inputs.extend(names)
                for net in names:
                    self.drivers[net].append(("port", net))
            elif kind == "output":
                self.outputs.extend(names)
            if self.lookahead[1] == "=":
                self.fail(self.lookahead[2], "net declaration assignments are not read")
            if self.lookahead[1] != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self):
        kind, text, position = self.lookahead
        if text == "{":
            self.take("{")
            if self.lookahead[0] == "number":
                count = int(self.take()[1])
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = self.expression()
            while self.lookahead[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "sized":
            self.take()
            try:
                return constant_bits(text)
            except (ValueError, KeyError, IndexError):
                self.fail(position, f"cannot read constant {text!r}")
        if kind in ("name", "escaped"):
            name = self.identifier()
            if self.lookahead[1] == "[":
                self.take("[")
                high = int(self.take(kind="number")[1])
                low = high
                if self.lookahead[1] == ":":
                    self.take(":")
                    low = int(self.take(kind="number")[1])
                self.take("]")
                declared = self.vectors.get(name)
                step = -1 if high >= low else 1
                selected = list(range(high, low + step, step))
                if declared is None or not set(selected) <= set(declared):
                    self.fail(position, f"select {name}[{high}:{low}] outside its declaration")
                return [f"{name}[{bit}]" for bit in selected]
            if name in self.vectors:
                return [f"{name}[{bit}]" for bit in self.vectors[name]]
            return [name]
        self.fail(position, f"cannot parse expression at {text!r}")

    def assignment(self):
        while True:
            position = self.lookahead[2]
            left = self.expression()
            self.take("=")
            right = self.expression()
            if len(left) != len(right):
                self.fail(position, f"assign of {len(right)} bits to {len(left)} bits")
            for target, source in zip(left, right):
                if target.startswith("1'b"):
                    self.fail(position, "assign to a constant")
                self.drivers[target].append(("assign", source))
            if self.lookahead[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self):
        position = self.lookahead[2]
        cell_name = self.identifier()
        cell = self.cells.get(cell_name)
        if cell is None:
            self.fail(position, f"unknown cell {cell_name}")
        if self.lookahead[1] == "#":
            self.fail(self.lookahead[2], "parameters on a cell instance are not read")
        name = self.identifier()
        if name in self.instances:
            self.fail(position, f"instance {name} appears twice")
        self.take("(")
        pins = {}
        while self.lookahead[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = self.expression() if self.lookahead[1] != ")" else []
            self.take(")")
            if pin in cell.bus_bits:
                names = [f"{pin}[{bit}]" for bit in cell.bus_bits[pin]]
                if bits and len(bits) != len(names):
                    self.fail(position, f"{name}: bus pin {pin} has {len(names)} bits, {len(bits)} connected")
            elif pin in cell.direction:
                names = [pin]
                if len(bits) > 1:
                    self.fail(position, f"{name}: pin {pin} connected to {len(bits)} bits")
            else:
                self.fail(position, f"{name}: cell {cell_name} has no pin {pin}")
            for pin_name, net in zip(names, bits):
                pins[pin_name] = net
                direction = cell.direction[pin_name]
                if direction == "output":
                    if net.startswith("1'b"):
                        self.fail(position, f"{name}: output {pin_name} drives a constant")
                    self.drivers[net].append(("cell", name, pin_name))
                elif direction != "input":
                    self.fail(position, f"{name}: pin {pin_name} has direction {direction!r}")
            if self.lookahead[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)


# CANONICAL CONES

def digest(*parts):
    return hashlib.blake2b("\0".join(parts).encode(), digest_size=16).hexdigest()


class Cones:
    def __init__(self, netlist, patterns):
        self.netlist = netlist
        self.patterns = patterns
        self.ones = (1 << patterns) - 1
        self.memo = {}
        self.depth = {}
        self.value = {}
        self.undriven = set()

    def pattern(self, leaf):
        # Every leaf gets its own random word, drawn from its name, so that the same
        # register, port or macro pin carries the same word in both netlists.
        if leaf == digest("constant", "1'b1"):
            return self.ones
        if leaf == digest("constant", "1'b0"):
            return 0
        return int.from_bytes(hashlib.shake_128(leaf.encode()).digest(self.patterns // 8), "little")

    def driver(self, net):
        drivers = self.netlist.drivers.get(net)
        return drivers[0] if drivers else None

    def gate_inputs(self, cell, pins):
        return [pins.get(pin) for pin in cell.inputs()]

    def leaf(self, net):
        if net is None:
            return digest("open")
        if net.startswith("1'b"):
            return digest("constant", net)
        driver = self.driver(net)
        if driver is None:
            self.undriven.add(net)
            return digest("undriven")
        if driver[0] == "port":
            return digest("port", net)
        if driver[0] == "cell":
            cell, _ = self.netlist.instances[driver[1]]
            if cell.kind == "register":
                return digest("register", base_name(driver[1]), driver[2])
            if cell.kind == "macro":
                return digest("macro", driver[1], driver[2])
        return None

    def children(self, net):
        driver = self.driver(net)
        if driver[0] == "assign":
            return [driver[1]]
        cell, pins = self.netlist.instances[driver[1]]
        return self.gate_inputs(cell, pins)

    def of(self, net):
        # Exact Merkle digest of the whole fan-in cone back to registers, macros and
        # ports. Nets are memoized, so the full chip costs one pass and no cap applies.
        if net in self.memo:
            return self.memo[net]
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf
                self.depth[current] = 0
                self.value[current] = self.pattern(leaf)
                continue
            inputs = self.children(current)
            if not expanded:
                if current in open_nets:
                    raise InputError(f"{self.netlist.path}: combinational loop through net {current}")
                open_nets.add(current)
                stack.append((current, True))
                for child in inputs:
                    if child not in self.memo:
                        if child in open_nets:
                            raise InputError(f"{self.netlist.path}: combinational loop through net {child}")
                        stack.append((child, False))
                continue
            open_nets.discard(current)
            driver = self.driver(current)
            if driver[0] == "assign":
                self.memo[current] = self.memo_of(driver[1])
                self.depth[current] = self.depth_of(driver[1])
                self.value[current] = self.value_of(driver[1])
                continue
            cell, pins = self.netlist.instances[driver[1]]
            by_pin = {pin: self.memo_of(pins.get(pin)) for pin in cell.inputs()}
            parts = [cell.name, driver[2]]
            for group in cell.symmetric_classes():
                parts.append("|".join(sorted(by_pin[pin] for pin in group)))
            self.memo[current] = digest("gate", *parts)
            self.depth[current] = 1 + max((self.depth_of(pins.get(pin)) for pin in cell.inputs()), default=0)
            values = {pin: self.value_of(pins.get(pin)) for pin in cell.inputs()}
            self.value[current] = cell.simulate(driver[2], values, self.ones)
        return self.memo[net]

    def value_of(self, net):
        return self.value[net] if net is not None else self.pattern(digest("open"))

    def memo_of(self, net):
        return self.memo[net] if net is not None else digest("open")

    def depth_of(self, net):
        return self.depth.get(net, 0) if net is not None else 0

    def walk(self, nets, cap):
        # Gates and leaves of the fan-in, for the report and the leaf comparison. The
        # walk stops at the cap and returns no leaves, so a capped cone is counted as
        # differing by the caller.
        gates = set()
        leaves = set()
        stack = [net for net in nets]
        visited = set(stack)
        while stack:
            net = stack.pop()
            leaf = self.leaf(net)
            if leaf is not None:
                leaves.add(leaf)
                continue
            driver = self.driver(net)
            if driver[0] == "cell":
                gates.add(driver[1])
                if len(gates) > cap:
                    return f">{cap}", None
            for child in self.children(net):
                if child not in visited:
                    visited.add(child)
                    stack.append(child)
        return str(len(gates)), leaves


def pin_digests(cones, pins, names):
    return digest(*(f"{pin}={cones.of(pins.get(pin)) if pins.get(pin) else digest('open')}" for pin in names))


def pin_values(cones, pins, names):
    return tuple(cones.value_of(pins.get(pin)) if pins.get(pin) else cones.pattern(digest("open")) for pin in names)


def endpoints(netlist, cones):
    found = {"register": {}, "macro": {}, "port": {}}
    suffixes = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell.kind == "register":
            key = base_name(name)
            if key in suffixes:
                raise InputError(f"{netlist.path}: registers {suffixes[key]} and {name} share the name {key}")
            suffixes[key] = name
            found["register"][key] = {
                "cell": cell.name,
                "data": pin_digests(cones, pins, cell.data_pins),
                "value": pin_values(cones, pins, cell.data_pins),
                "nets": [pins.get(pin) for pin in cell.data_pins],
                "other": pin_digests(cones, pins, cell.other_pins),
                "other value": pin_values(cones, pins, cell.other_pins),
                "other nets": [pins.get(pin) for pin in cell.other_pins],
            }
        elif cell.kind == "macro":
            for pin in cell.inputs():
                found["macro"][f"{name}/{pin}"] = {
                    "data": pin_digests(cones, pins, [pin]),
                    "value": pin_values(cones, pins, [pin]),
                    "nets": [pins.get(pin)],
                }
    for port in netlist.outputs:
        found["port"][port] = {"data": cones.of(port), "value": (cones.value_of(port),), "nets": [port]}
    return found, suffixes


# REPORT

def classify(cones, first, second, field, cap):
    # Structure first, since an identical canonical cone is an exact match. A cone that
    # differs is then split by its simulated words and its set of leaves.
    digest_field, value_field, nets_field = field
    if first[digest_field] == second[digest_field]:
        return "same", ""
    size_a, leaves_a = cones[0].walk(first[nets_field], cap)
    size_b, leaves_b = cones[1].walk(second[nets_field], cap)
    flipped = 0
    for word_a, word_b in zip(first[value_field], second[value_field]):
        flipped |= word_a ^ word_b
    depth_a = max((cones[0].depth_of(net) for net in first[nets_field]), default=0)
    depth_b = max((cones[1].depth_of(net) for net in second[nets_field]), default=0)
    sizes = f"{size_a} and {size_b} gates, depth {depth_a} and {depth_b}"
    if flipped:
        return "function", f"{sizes}, differs on {bin(flipped).count('1')} of {cones[0].patterns} patterns"
    if leaves_a is None or leaves_b is None:
        return "leaves", f"{sizes}, capped"
    if leaves_a != leaves_b:
        return "leaves", f"{sizes}, {len(leaves_a - leaves_b)} leaves only in the first, " \
                         f"{len(leaves_b - leaves_a)} only in the second"
    return "restructured", sizes


def compare(first, second, cap, patterns, full):
    cones = (Cones(first, patterns), Cones(second, patterns))
    (found_a, suffixes_a), (found_b, suffixes_b) = (endpoints(first, cones[0]), endpoints(second, cones[1]))
    lines = [f"first:  {first.path}: {len(first.instances)} cells, {len(found_a['register'])} registers",
             f"second: {second.path}: {len(second.instances)} cells, {len(found_b['register'])} registers",
             f"simulation: {patterns} random patterns a leaf"]
    for label, cone in zip(("first", "second"), cones):
        if cone.undriven:
            shown = ", ".join(sorted(cone.undriven)[:5])
            lines.append(f"{label}: {len(cone.undriven)} undriven nets read as leaves, such as {shown}")

    def listing(title, entries, examples=None):
        lines.append("")
        lines.append(f"{title}: {len(entries)}")
        if examples is None or full or len(entries) <= examples:
            lines.extend(f"  {key}" + (f"  ({text})" if text else "") for key, text in entries)
            return
        grouped = defaultdict(list)
        for key, text in entries:
            grouped[module_of(key.split("/")[0])].append((key, text))
        for module, members in sorted(grouped.items()):
            lines.append(f"  {module}: {len(members)}, such as")
            lines.extend(f"    {key}  ({text})" for key, text in members[:examples])

    differ = {"one side": set(), "function": set(), "leaves": set(), "restructured": set(), "cell": set()}
    nouns = {"register": "registers", "macro": "macro inputs", "port": "output ports"}
    fields = {"data": ("data", "value", "nets"), "control": ("other", "other value", "other nets")}
    for kind, noun in nouns.items():
        side_a, side_b = found_a[kind], found_b[kind]
        only_a = sorted(set(side_a) - set(side_b))
        only_b = sorted(set(side_b) - set(side_a))
        differ["one side"].update(only_a + only_b)
        listing(f"{noun} only in the first", [(key, "") for key in only_a])
        listing(f"{noun} only in the second", [(key, "") for key in only_b])
        common = sorted(set(side_a) & set(side_b))
        if kind == "register":
            listing("registers whose suffix changed",
                    [(key, f"{suffixes_a[key]} -> {suffixes_b[key]}")
                     for key in common if suffixes_a[key] != suffixes_b[key]])
            changed = [key for key in common if side_a[key]["cell"] != side_b[key]["cell"]]
            differ["cell"].update(changed)
            listing("registers whose cell changed",
                    [(key, f"{side_a[key]['cell']} -> {side_b[key]['cell']}") for key in changed], 3)
        for part in (("data", "control") if kind == "register" else ("data",)):
            classes = defaultdict(list)
            for key in common:
                verdict, text = classify(cones, side_a[key], side_b[key], fields[part], cap)
                if verdict != "same":
                    classes[verdict].append((key, text))
                    differ[verdict].add(key)
            label = f"{noun} whose {part} cone" if kind == "register" else f"{noun} whose cone"
            listing(f"{label} differs in function", classes["function"])
            listing(f"{label} reads other leaves, same function on every pattern", classes["leaves"])
            listing(f"{label} was restructured, same leaves and same function on every pattern",
                    classes["restructured"], 3)

    lines.append("")
    lines.append("summary by module (one side, function, leaves, restructured)")
    modules = defaultdict(lambda: [0, 0, 0, 0])
    for index, verdict in enumerate(("one side", "function", "leaves", "restructured")):
        for key in differ[verdict]:
            modules[module_of(key.split("/")[0])][index] += 1
    for module, counts in sorted(modules.items()):
        lines.append(f"  {module}: " + ", ".join(str(count) for count in counts))
    return lines, differ


def read_expectation(path):
    try:
        with open(path) as handle:
            names = set()
            for line in handle:
                line = line.split("#", 1)[0].strip()
                if line:
                    names.add(line)
            return names
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"FAIL: {message}", file=sys.stderr)
        sys.exit(1)


def main():
    parser = Parser(description="Registers, macro inputs and output ports whose fan-in cones differ "
                                "between two flat gate-level netlists.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file (repeat)")
    parser.add_argument("--top", default="p3p_ransac")
    parser.add_argument("--cap", type=int, default=20000, help="largest cone walked for sizes and leaves")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns a leaf, a multiple of 8")
    parser.add_argument("--full", action="store_true", help="list every restructured cone")
    parser.add_argument("--expect", help="file of endpoint names expected to differ, one a line")
    parser.add_argument("--structural", action="store_true",
                        help="with --expect, restructured cones and changed register cells differ too")
    arguments = parser.parse_args()
    if arguments.patterns < 8 or arguments.patterns % 8:
        parser.error("--patterns must be a positive multiple of 8")

    try:
        cells = {}
        for path in arguments.lib:
            read_liberty(path, cells)
        first = Netlist(arguments.first, cells, arguments.top)
        second = Netlist(arguments.second, cells, arguments.top)
        lines, classes = compare(first, second, arguments.cap, arguments.patterns, arguments.full)
        expected = read_expectation(arguments.expect) if arguments.expect else None
    except InputError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))

    if expected is None:
        return 0
    # Equal words on every pattern do not prove a restructured cone equal, so the
    # default check holds only what is shown: one-sided names, a pattern that tells the
    # cones apart, or a different set of leaves.
    verdicts = ["one side", "function", "leaves"] + (["restructured", "cell"] if arguments.structural else [])
    differ = set().union(*(classes[verdict] for verdict in verdicts))
    missing = sorted(expected - differ)
    unexpected = sorted(differ - expected)
    print("")
    for name in missing:
        print(f"expected to differ, but matches: {name}")
    for name in unexpected:
        print(f"differs, not expected: {name}")
    if missing or unexpected:
        print(f"FAIL: {len(missing)} expected differences missing, {len(unexpected)} unexpected")
        return 1
    print(f"PASS: the {len(differ)} differing endpoints are exactly those expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
