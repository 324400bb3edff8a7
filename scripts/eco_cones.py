#!/usr/bin/env python3
"""Fan-in cones of the ECO's registers in the resynthesized netlist, as Tcl lists."""
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lefs  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF)")
MACRO = re.compile(r"^fakeram")
CLOCK_GATE = re.compile(r"^ICG")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([\w, ]+);", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def base_name(instance):
    return instance.split("$", 1)[0]


class Netlist:
    def __init__(self, path, directions):
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
        if re.search(r"^\s*assign\b", text, re.M):
            sys.exit(f"FAIL: {path} has assign statements, which this script does not follow")
        self.inputs = set()
        for kind, _, high, low, names in PORT.findall(text):
            for name in (n.strip() for n in names.split(",")):
                if kind != "input":
                    continue
                if high:
                    self.inputs.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
                else:
                    self.inputs.add(name)
        self.directions = directions
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            if master not in directions:
                sys.exit(f"FAIL: cell {master} of {plain(name)} is in no LEF")
            name = plain(name)
            pins = {pin: plain(net) for pin, net in PIN.findall(body) if net.strip()}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"FAIL: pin {pin} of {master} is in no LEF")
                if direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"FAIL: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            sys.exit(f"FAIL: no cell read from {path}")

    def registers(self):
        return {name for name, (master, _) in self.cells.items() if FLOP.match(master)}

    def signatures(self):
        """Structural key of every gate output: the gate, its pins and the keys of its
        inputs, down to registers, macros and ports."""
        keys = {}

        def leaf_key(net):
            if net in self.driver:
                cell, pin = self.driver[net]
                master = self.cells[cell][0]
                if FLOP.match(master) or MACRO.match(master):
                    return ("output", base_name(cell), pin)
                return None
            return ("port", net)

        for net in list(self.driver):
            if net in keys:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in keys:
                    stack.pop()
                    continue
                leaf = leaf_key(current)
                if leaf is not None:
                    keys[current] = leaf
                    stack.pop()
                    continue
                cell, out_pin = self.driver[current]
                master, pins = self.cells[cell]
                inputs = {p: n for p, n in pins.items() if self.directions[master][p] != "OUTPUT"}
                pending = [n for n in inputs.values() if n not in keys]
                if pending:
                    if len(stack) > len(self.driver):
                        sys.exit(f"FAIL: combinational loop through {cell}")
                    stack.extend(pending)
                    continue
                inputs = tuple(sorted((p, keys[n]) for p, n in inputs.items()))
                keys[current] = hash((master, out_pin, inputs))
                stack.pop()
        return keys


def leaf_reference(netlist, net):
    """The reference of a cone input, or None where the cone goes on through a gate."""
    if net in ("1'b0", "1'b1"):
        sys.exit(f"FAIL: constant {net} in a cone; the netlist is expected to use tie cells")
    if net in netlist.driver:
        cell, pin = netlist.driver[net]
        master = netlist.cells[cell][0]
        if FLOP.match(master) or MACRO.match(master):
            return f"{{output {{{cell}}} {pin}}}"
        if CLOCK_GATE.match(master):
            sys.exit(f"FAIL: clock gate {cell} inside a data cone")
        return None
    if net in netlist.inputs:
        return f"{{port {{{net}}}}}"
    sys.exit(f"FAIL: net {net} has no driver")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="resynthesized netlist")
    parser.add_argument("--base", required=True, help="netlist of the frozen design")
    parser.add_argument("--def", dest="layout", required=True,
                        help="DEF of the frozen layout; only its cells are reused")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--register", action="append", required=True,
                        help="regular expression for the names of registers whose logic is rebuilt")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    directions = read_lefs(args.lef)[1]
    new = Netlist(args.netlist, directions)
    base = Netlist(args.base, directions)
    base_registers = base.registers()

    # Gates of the frozen netlist that compute the same as a gate of the new one are
    # reused, so that only logic that the change needs is added.
    # Layout repair removes or rebuilds some gates, so only those still in the layout count.
    placed = set()
    in_components = False
    for line in open(args.layout):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("- "):
            placed.add(line.split()[1].replace("\\", ""))
    if not placed:
        sys.exit(f"FAIL: no component read from {args.layout}")
    new_keys = new.signatures()
    base_outputs = {}
    for net, key in base.signatures().items():
        if isinstance(key, int) and base.driver[net][0] in placed:
            base_outputs.setdefault(key, base.driver[net])
    patterns = [re.compile(pattern + "$") for pattern in args.register]

    targets = sorted(name for name in new.registers()
                     if any(pattern.match(base_name(name)) for pattern in patterns))
    added = sorted(name for name in new.registers() if name not in base_registers)
    for name in added:
        if name not in targets:
            sys.exit(f"FAIL: new register {name} matches no ECO register pattern")
    for pattern in patterns:
        if not any(pattern.match(base_name(name)) for name in targets):
            sys.exit(f"FAIL: no register matches {pattern.pattern}")

    # CONES
    cone = []
    seen = set()
    references = {}

    reused = set()

    def reference(net):
        if net not in references and isinstance(new_keys.get(net), int) and new_keys[net] in base_outputs:
            cell, pin = base_outputs[new_keys[net]]
            reused.add(cell)
            references[net] = f"{{output {{{cell}}} {pin}}}"
        if net not in references:
            leaf = leaf_reference(new, net)
            references[net] = leaf if leaf else f"{{net {{eco_{net}}}}}"
            if leaf is None:
                stack.append(new.driver[net][0])
        return references[net]

    stack = []
    d_pins = []
    for register in targets:
        master, pins = new.cells[register]
        if "D" not in pins:
            sys.exit(f"FAIL: register {register} has no D connection")
        d_pins.append((register, reference(pins["D"])))
    while stack:
        cell = stack.pop()
        if cell in seen:
            continue
        seen.add(cell)
        master, pins = new.cells[cell]
        connections = []
        for pin, net in sorted(pins.items()):
            if directions[master][pin] == "OUTPUT":
                connections.append(f"{pin} {{net {{eco_{net}}}}}")
            else:
                connections.append(f"{pin} {reference(net)}")
        cone.append((cell, master, connections))

    # A new register may feed only the rebuilt logic.
    inside = seen | set(targets)
    for register in added:
        for net in new.cells[register][1].values():
            if new.driver.get(net, (None,))[0] != register:
                continue
            for load, _ in new.loads[net]:
                if load not in inside:
                    sys.exit(f"FAIL: new register {register} feeds {load}, which the ECO does not rebuild")

    with open(args.output, "w") as out:
        out.write(f"# Generated by scripts/eco_cones.py from {args.netlist}; do not edit.\n")
        out.write("set eco_new_registers {\n")
        for register in added:
            master, pins = new.cells[register]
            clock = pins.get("CLK")
            if clock not in new.inputs:
                sys.exit(f"FAIL: new register {register} is clocked by {clock}, not a clock port")
            out.write(f"  {{{{{register}}} {master} {clock}}}\n")
        out.write("}\nset eco_cells {\n")
        for cell, master, connections in sorted(cone):
            out.write(f"  {{{{eco_{cell}}} {master} {{{' '.join(connections)}}}}}\n")
        out.write("}\nset eco_d_pins {\n")
        for register, ref in d_pins:
            out.write(f"  {{{{{register}}} {ref}}}\n")
        out.write("}\n")
    print(f"eco cones: {len(targets)} registers ({len(added)} new), {len(cone)} cells, "
          f"{len(reused)} gates of the frozen netlist reused")


if __name__ == "__main__":
    main()
