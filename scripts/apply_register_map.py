#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_rows(path, width):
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
parser.add_argument("ladder", help="register fates of the resynthesis (source, fate, instance, pin, polarity, detail)")
parser.add_argument("--netlist", required=True, help="the routed netlist whose registers the map names")
parser.add_argument("--registers", required=True, help="function, RTL register, stored value")
parser.add_argument("--used", required=True, help="function and spare instance, as the change stage wrote them")
parser.add_argument("--output", required=True)
args = parser.parse_args()

try:
    netlist = open(args.netlist).read()
except OSError as error:
    fail(f"cannot read {args.netlist}: {error}")
# Synthesis writes a hierarchy separator as / in the ladder where the flat netlist
# has a dot, so names are compared with / read as a dot.
def plain(name):
    return name.replace("\\", "").replace("/", ".")


instances = set(re.findall(r"^\s*[A-Za-z]\w*\s+\\?(\S+)\s*\(", netlist, re.M))
plain_instances = {plain(name) for name in instances}
suffix = re.compile(r"\$_[A-Z][A-Z0-9_]*_$")
by_register = {}
for name in instances:
    if suffix.search(name):
        by_register.setdefault(plain(suffix.sub("", name)), []).append(name)

# REGISTER MAP
# A used spare flop stores its D pin, so the register it stands for is read on its QN
# inverted, as every flop of the netlist is.
spare_of = dict(read_rows(args.used, 2))
mapped = {}
for function, register, stored in read_rows(args.registers, 3):
    if function not in spare_of:
        fail(f"{function}: the change used no spare for it")
    if spare_of[function] not in instances:
        fail(f"{function}: spare {spare_of[function]} is not in {args.netlist}")
    polarity = {"true": "inverted", "inverted": "plain"}.get(stored)
    if polarity is None:
        fail(f"{function}: stored value '{stored}' is neither true nor inverted")
    mapped[register] = (spare_of[function], polarity)

# LADDER
# Each kept register points at the routed netlist's instance: a mapped spare, the
# instance of the same name, or the one whose name differs only in the synthesis
# suffix (the netlist keeps 3.1's names).
header = []
rows = []
try:
    lines = open(args.ladder).read().splitlines()
except OSError as error:
    fail(f"cannot read {args.ladder}: {error}")
for line in lines:
    fields = line.split("\t")
    if line.startswith("#") or fields[0] == "stage" or len(fields) != 6:
        if rows:
            fail(f"{args.ladder}: line out of place: {line}")
        header.append(line)
        continue
    rows.append(fields)
if not rows:
    fail(f"{args.ladder} lists no register")

moved = {"spare": 0, "suffix": 0}
for fields in rows:
    source, fate, inst = fields[0], fields[1], fields[2]
    if fate != "kept":
        continue
    if source in mapped:
        fields[2], fields[4] = mapped.pop(source)
        fields[3] = "QN"
        moved["spare"] += 1
    elif plain(inst) not in plain_instances:
        others = by_register.get(plain(source), [])
        if len(others) != 1:
            fail(f"{source}: {inst} is not in {args.netlist}, and {len(others)} instances carry its name")
        fields[2] = others[0]
        moved["suffix"] += 1
if mapped:
    fail(f"registers of the map not in the ladder: {sorted(mapped)}")

with open(args.output, "w") as output:
    output.write("\n".join(header + ["\t".join(fields) for fields in rows]) + "\n")
print(f"register map: {moved['spare']} registers on used spares, {moved['suffix']} on a 3.1 name")
