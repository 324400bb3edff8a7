#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

BUFFER = re.compile(r"^(BUF|HB\dx|CKINVDC|INV)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bdh][0-9a-fA-F_xz]+|[().,;=\[\]:]|\S")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# SCAN DEFINITION

def read_scandef(path):
    chains = []
    chain = None
    skipped = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "SCANCHAINS", "END")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        flop = re.fullmatch(r"(\S+) \( IN (\w+) \) \( OUT (\w+) \)", line.strip())
        if not words or words[0] in skipped:
            continue
        if words[0] == "-" and chain is None:
            chain = {"name": words[1], "start": None, "flops": [], "inversions": 0}
        elif words[:3] == ["+", "START", "PIN"] and chain is not None:
            chain["start"] = words[3]
        elif words == ["+", "ORDERED"] and chain is not None:
            pass
        elif words[:3] == ["+", "STOP", "PIN"] and chain is not None and chain["start"]:
            chain["stop"] = words[3]
            chains.append(chain)
            chain = None
        elif flop and chain is not None:
            instance, scan_in, scan_out = flop.groups()
            # The definition escapes the brackets that the netlist writes plain.
            chain["flops"].append((instance.replace("\\", ""), scan_in, scan_out))
            chain["inversions"] += scan_out in ("QN", "QB")
        else:
            sys.exit(f"scan definition line {number} not understood: {line.strip()}")
    if chain is not None:
        sys.exit("scan definition ends inside a chain")
    return chains


# NETLIST

def read_netlist(path):
    """Cells as {name: (master, {pin: net})}, and assigns as {left: right}."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    cells = {}
    assigns = {}
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens or tokens[0] in ("module", "endmodule", "input", "output", "inout", "wire"):
            continue
        if tokens[0] == "assign":
            if len(tokens) != 4 or tokens[2] != "=":
                sys.exit(f"netlist assign not understood: {statement.strip()[:120]}")
            assigns[plain(tokens[1])] = plain(tokens[3])
            continue
        master, name = tokens[0], plain(tokens[1])
        pins = {}
        rest = tokens[2:]
        if rest and rest[0] == "(":
            rest = rest[1:-1]
        position = 0
        while position < len(rest):
            if rest[position] == ",":
                position += 1
                continue
            if rest[position] != "." or rest[position + 2] != "(":
                sys.exit(f"netlist instance {name} not understood")
            pin = rest[position + 1]
            if rest[position + 3] == ")":
                pins[pin] = None
                position += 4
            elif rest[position + 3] == "{":
                # A bus pin of a macro, which no chain passes through.
                close = rest.index("}", position)
                if rest[close + 1] != ")":
                    sys.exit(f"netlist instance {name} pin {pin} not understood")
                pins[pin] = None
                position = close + 2
            else:
                pins[pin] = plain(rest[position + 3])
                if rest[position + 4] != ")":
                    sys.exit(f"netlist instance {name} pin {pin} has a concatenation")
                position += 5
        cells[name] = (master, pins)
    return cells, assigns


def trace(chains, cells, assigns):
    """Walks every chain in the netlist, counting the inverters between its flops."""
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if net is not None and pin not in ("Y", "QN", "Q", "GCLK", "H", "L"):
                loads.setdefault(net, []).append((name, pin))
    port_of = {right: left for left, right in assigns.items()}

    def follow(net, target):
        """Inverters from net to the target (cell, pin) or port, or None."""
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, inverters = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if target[0] is None and port_of.get(net) == target[1]:
                return inverters
            if target[0] is None and net == target[1]:
                return inverters
            for cell, pin in loads.get(net, []):
                if (cell, pin) == target:
                    return inverters
                master = cells[cell][0]
                if BUFFER.match(master) and pin == "A":
                    frontier.append((cells[cell][1]["Y"], inverters + bool(INVERTER.match(master))))
        return None

    problems = []
    for chain in chains:
        extra = 0
        net = chain["start"]
        for flop, scan_in, scan_out in chain["flops"]:
            if flop not in cells:
                problems.append(f"{chain['name']}: {flop} is not in the netlist")
                net = None
                break
            found = follow(net, (flop, scan_in))
            if found is None:
                problems.append(f"{chain['name']}: no path from {net} to {flop}/{scan_in}")
            else:
                extra += found
            net = cells[flop][1].get(scan_out)
        if net is not None:
            found = follow(net, (None, chain["stop"]))
            if found is None:
                problems.append(f"{chain['name']}: no path from {net} to {chain['stop']}")
            else:
                extra += found
        chain["inverters"] = extra
    return problems


# CELL WRAPPERS
# The kit's simulation models carry the RVT names. Each cell of the netlist gets a
# wrapper under its own name around the model of the same function. Flop outputs are
# delayed by one time unit, so that a flop behind a clock gate, whose clock arrives
# some delta cycles later, still samples the old value of its chain neighbour.

def model_ports(model_files):
    ports = {}
    for path in model_files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, flags=re.S):
            name, header, body = match.groups()
            order = [port.strip() for port in header.split(",") if port.strip()]
            directions = {}
            for declaration in re.finditer(r"\b(input|output)\b([^;]*);", body):
                for port in declaration.group(2).replace("reg", "").replace("wire", "").split(","):
                    directions[port.strip()] = declaration.group(1)
            if all(port in directions for port in order):
                ports[name] = [(port, directions[port]) for port in order]
    return ports


def wrappers(masters, ports, sequential):
    lines = ["`timescale 1ns/1ps", ""]
    missing = []
    for master in sorted(masters):
        model = re.sub(r"_ASAP7_75t_[A-Z]+$", "_ASAP7_75t_R", master)
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            lines += [f"module {master};", "endmodule", ""]
            continue
        if model not in ports:
            missing.append(master)
            continue
        declared = ", ".join(port for port, _ in ports[model])
        lines.append(f"module {master} ({declared});")
        delayed = sequential.match(master) is not None
        for port, direction in ports[model]:
            lines.append(f"  {direction} {port};")
        connections = []
        for port, direction in ports[model]:
            if delayed and direction == "output":
                lines.append(f"  wire {port}_model;")
                lines.append(f"  assign #0.001 {port} = {port}_model;")
                connections.append(f".{port}({port}_model)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {model} behaviour ({', '.join(connections)});")
        lines += ["endmodule", ""]
    return "\n".join(lines), missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--scandef", type=pathlib.Path, required=True)
    parser.add_argument("--cell-models", type=pathlib.Path, required=True)
    parser.add_argument("--sram-models", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--bench", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    chains = read_scandef(args.scandef)
    if not chains:
        sys.exit("scan definition has no chain")
    cells, assigns = read_netlist(args.netlist)
    problems = trace(chains, cells, assigns)

    # Only the model files that define a cell of the netlist are read.
    masters = {master for master, _ in cells.values() if "_ASAP7_75t_" in master}
    model_files = sorted(args.cell_models.glob("asap7sc7p5t_*.v"))
    ports = model_ports(model_files)
    text, missing = wrappers(masters, ports, re.compile(r"^(DFF|SDF|DHL|DLL)"))
    if missing:
        sys.exit(f"no simulation model for {', '.join(sorted(missing))}")
    (args.out / "cells.v").write_text(text)
    used_models = set()
    for master in masters:
        model = re.sub(r"_ASAP7_75t_[A-Z]+$", "_ASAP7_75t_R", master)
        for path in model_files:
            if re.search(rf"\bmodule\s+{model}\b", path.read_text()):
                used_models.add(path.resolve())

    lengths = [len(chain["flops"]) for chain in chains]
    parities = [(chain["inversions"] + chain["inverters"]) % 2 for chain in chains]
    ports_used = [int(re.search(r"\[(\d+)\]", chain["start"]).group(1)) for chain in chains]
    stops_used = [int(re.search(r"\[(\d+)\]", chain["stop"]).group(1)) for chain in chains]
    if ports_used != stops_used:
        sys.exit("a chain starts and stops on scan ports of different index")
    header = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int MAX_LENGTH = {max(lengths)};",
        "localparam int CHAIN_PORT [CHAINS] = '{" + ", ".join(map(str, ports_used)) + "};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
        "localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(map(str, parities)) + "};",
    ]
    (args.out / "chains.svh").write_text("\n".join(header) + "\n")
    files = [str(path) for path in sorted(used_models)]
    files += [str(path.resolve()) for path in args.sram_models]
    files += [str((args.out / "cells.v").resolve()), str(args.netlist.resolve()), str(args.bench.resolve())]
    (args.out / "files.f").write_text(f"+incdir+{args.out.resolve()}\n" + "\n".join(files) + "\n")

    print(f"{'chain':<10} {'port':>4} {'flops':>6} {'inverters':>9} {'inverts':>7}")
    for chain, port, length, parity in zip(chains, ports_used, lengths, parities):
        print(f"{chain['name']:<10} {port:>4} {length:>6} {chain['inverters']:>9} {parity:>7}")
    for problem in problems:
        print(f"SCAN TRACE {problem}")
    (args.out / "trace.txt").write_text("".join(f"{problem}\n" for problem in problems))


if __name__ == "__main__":
    main()
