#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_table(path, width):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t") if "\t" in line else line.split()
        if len(fields) != width:
            fail(f"{path}: line not of {width} fields: {line}")
        rows.append(fields)
    if not rows:
        fail(f"{path} holds no row")
    return rows


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--registers", required=True, help="function, RTL register, stored value")
parser.add_argument("--used", required=True, help="function and spare instance, as the change stage wrote them")
parser.add_argument("--suffix", default="$_DFF_P_", help="register suffix of the synthesized netlist")
parser.add_argument("--output", required=True)
args = parser.parse_args()

spare_of = dict(read_table(args.used, 2))
try:
    text = open(args.netlist).read()
except OSError as error:
    fail(f"cannot read {args.netlist}: {error}")

# REGISTER MAP
# A spare flop stores its D pin and has only an inverted output, so a register built
# with its stored value true needs no inversion in the map. One stored inverted is
# refused, since the netlist would need an inverter at each of its loads.
for function, register, stored in read_table(args.registers, 3):
    if stored != "true":
        fail(f"{function}: stored value '{stored}' is not supported, only true")
    if function not in spare_of:
        fail(f"{function}: the change used no spare for it")
    spare = spare_of[function]
    declaration = re.compile(r"(^\s*\S+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
    found = declaration.findall(text)
    if len(found) != 1:
        fail(f"{function}: spare {spare} declared {len(found)} times in {args.netlist}")
    name = "\\" + register + args.suffix + " "
    if name.strip() in text:
        fail(f"{function}: {register} is already in {args.netlist}")
    text = declaration.sub(lambda match: match.group(1) + name + match.group(2).lstrip(), text)
    print(f"{spare} -> {register} (stored {stored})")

with open(args.output, "w") as output:
    output.write(text)
