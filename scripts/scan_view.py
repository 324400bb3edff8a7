#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift"))
from make_bench import read_netlist, read_scandef  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB\dx|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")


def fail(message):
    sys.exit(f"scan view: {message}")


def main():
    parser = argparse.ArgumentParser(description="Writes the scan chains of the hand-off netlist as a table.")
    parser.add_argument("--scandef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = read_scandef(pathlib.Path(args.scandef))
    if not chains:
        fail("the scan definition has no chain")
    cells, assigns = read_netlist(pathlib.Path(args.netlist))

    # CONNECTIONS
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if net is None:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    port_of = {right: left for left, right in assigns.items()}

    def inverters_to(net, target):
        """Inverters from a net through buffers and inverters to a cell pin or a port."""
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, count = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if target[0] is None and target[1] in (net, port_of.get(net)):
                return count
            for cell, pin in loads.get(net, []):
                if (cell, pin) == target:
                    return count
                master = cells[cell][0]
                if pin == "A" and BUFFER.match(master):
                    frontier.append((cells[cell][1]["Y"], count + bool(INVERTER.match(master))))
        return None

    def clock_of(flop):
        """The clock port behind a flop's clock pin, and whether the port's rising edge clocks it."""
        net = cells[flop][1].get("CLK")
        inverted = False
        for _ in range(len(cells)):
            if net is None:
                return None, None
            if net not in drivers:
                return assigns.get(net, net), not inverted
            cell, pin = drivers[net]
            master, pins = cells[cell]
            if CLOCK_GATE.match(master) and pin == "GCLK":
                net = pins.get("CLK")
            elif BUFFER.match(master) and pin == "Y":
                inverted ^= bool(INVERTER.match(master))
                net = pins.get("A")
            else:
                fail(f"the clock of {flop} comes from {cell} ({master}), which is no buffer or clock gate")
        fail(f"the clock of {flop} loops")

    # CHAINS
    rows = []
    for chain in chains:
        clocks = set()
        held = []
        count = 0
        net = chain["start"]
        for flop, scan_in, scan_out in chain["flops"]:
            if flop not in cells:
                fail(f"{chain['name']}: {flop} is not in the netlist")
            link = inverters_to(net, (flop, scan_in))
            if link is None:
                fail(f"{chain['name']}: {net} does not reach {flop}/{scan_in}")
            count += link
            held.append("inverted" if count % 2 else "same")
            clocks.add(clock_of(flop))
            net = cells[flop][1].get(scan_out)
            count += scan_out == "QN"
        link = inverters_to(net, (None, chain["stop"]))
        if link is None:
            fail(f"{chain['name']}: the last flop does not reach {chain['stop']}")
        count += link
        if len(clocks) != 1 or None in next(iter(clocks)):
            fail(f"{chain['name']}: flops on several clocks or on none: {sorted(map(str, clocks))}")
        clock, rising = next(iter(clocks))
        if not rising:
            fail(f"{chain['name']}: flops take the falling edge of {clock}")
        rows.append((chain, clock, held, "inverted" if count % 2 else "same"))

    on_chain = {flop for chain in chains for flop, _, _ in chain["flops"]}
    off_chain = sorted(name for name, (master, _) in cells.items()
                       if SEQUENTIAL.match(master) and name not in on_chain)

    # TABLES
    lines = [
        f"# Scan chains of the hand-off netlist, written by scripts/scan_view.py from "
        f"{os.path.basename(args.scandef)} and {os.path.basename(args.netlist)}.",
        "# Shift with scan_en and test_mode high, one bit on each rising edge of the chain's clock.",
        "# Position 1 is the flop next to scan_in. The held column gives the value that a flop holds",
        "# against the bit that entered at scan_in, and scan_out the value that leaves against it.",
        "# Every scan flop drives the next scan input from its inverted output QN.",
        "",
        f"{'chain':<9} {'scan_in':<12} {'scan_out':<13} {'clock':<6} {'length':>6}  scan_out",
    ]
    for chain, clock, held, polarity in rows:
        lines.append(f"{chain['name']:<9} {chain['start']:<12} {chain['stop']:<13} {clock:<6} "
                     f"{len(chain['flops']):>6}  {polarity}")
    lines += ["", f"{'chain':<9} {'position':>8}  {'held':<9} flop"]
    for chain, clock, held, polarity in rows:
        for position, ((flop, _, _), value) in enumerate(zip(chain["flops"], held), 1):
            lines.append(f"{chain['name']:<9} {position:>8}  {value:<9} {flop}")
    lines += ["", "flops on no chain"]
    lines += off_chain
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"scan view: {len(rows)} chains, {len(on_chain)} flops, {len(off_chain)} flops on no chain")


if __name__ == "__main__":
    main()
