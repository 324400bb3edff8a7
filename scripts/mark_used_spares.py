#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


parser = argparse.ArgumentParser()
parser.add_argument("map", help="spare map of the changed layout")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the changed layout")
parser.add_argument("--used", required=True, help="function and spare instance, as the change stage wrote them")
parser.add_argument("--prefix", default="spare_")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# USED SPARES BY THE CHANGE
used = {}
for line in read_lines(args.used):
    if not line.strip():
        continue
    fields = line.split()
    if len(fields) != 2:
        fail(f"{args.used}: line not of two fields: {line}")
    function, inst = fields
    if inst in used:
        fail(f"{inst} is used twice ({used[inst]}, {function})")
    used[inst] = function
if not used:
    fail(f"{args.used} names no spare")

# CONNECTIONS OF THE SPARES
# A spare gate's inputs and a spare flop's D pin sit on its cluster's tie nets until a
# change takes them. Clock, scan enable and scan input stay as placed.
text = "\n".join(read_lines(args.def_file))
start = text.find("\nNETS ")
end = text.find("\nEND NETS", start)
if start < 0 or end < 0:
    fail(f"{args.def_file} has no NETS section")
spare_name = re.compile(rf"^{re.escape(args.prefix)}(\d+)_([a-z]+)(\d+)$")
pins = {}
for entry in text[start:end].split(";"):
    entry = entry.strip()
    if not entry.startswith("- "):
        continue
    head = entry.split("+")[0]
    net = head.split()[1]
    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
        match = spare_name.match(inst)
        if match and match.group(2) != "tie":
            pins.setdefault(inst, {})[pin] = net
if not pins:
    fail(f"no spare cell with a connection in {args.def_file}")

inputs = {"flop": ["D"], "inv": ["A"], "buf": ["A"], "nand": ["A", "B"], "nor": ["A", "B"], "xor": ["A", "B"],
          "aoi": ["A1", "A2", "B1", "B2"], "oai": ["A1", "A2", "B1", "B2"], "ao": ["A1", "A2", "B1", "B2"]}
taken = {}
for inst, connections in pins.items():
    cluster, kind = spare_name.match(inst).group(1, 2)
    if kind not in inputs:
        fail(f"{inst} is of no known spare kind")
    ties = {f"{args.prefix}{cluster}_low0", f"{args.prefix}{cluster}_low1"}
    off_tie = [pin for pin in inputs[kind] if connections.get(pin) not in ties]
    if off_tie and len(off_tie) != len(inputs[kind]):
        fail(f"{inst} has {off_tie} off its ties and the rest on them")
    if off_tie:
        taken[inst] = cluster

missing = sorted(set(used) - set(taken))
unlisted = sorted(set(taken) - set(used))
if missing:
    fail(f"used by the change but still on their ties in the DEF: {missing}")
if unlisted:
    fail(f"off their ties in the DEF but not used by the change: {unlisted}")

# MARKED MAP
lines = read_lines(args.map)
header = None
output = []
marked = 0
for line in lines:
    if line.startswith("#") or not line.strip():
        output.append(line)
        continue
    fields = line.split("\t")
    if header is None:
        header = fields
        if "cluster" not in header or "used" in header:
            fail(f"{args.map}: unexpected header {header}")
        output.append("\t".join(fields + ["used"]))
        continue
    if len(fields) != len(header):
        fail(f"{args.map}: line not of {len(header)} fields: {line}")
    cluster = fields[header.index("cluster")]
    names = sorted(inst for inst, number in taken.items() if number == cluster)
    marked += len(names)
    output.append("\t".join(fields + [", ".join(f"{inst} {used[inst]}" for inst in names)]))
if header is None:
    fail(f"{args.map} has no header")
if marked != len(used):
    fail(f"{marked} used spares marked in the map, {len(used)} used")
output.insert(next(i for i, line in enumerate(output) if not line.startswith("#")),
              "# The used column names the spares that the metal-only change took, each with its function.")
with open(args.output, "w") as handle:
    handle.write("\n".join(output) + "\n")
clusters = sorted(set(taken.values()))
print(f"PASS used spares: {len(used)} in clusters {', '.join(clusters)}, each off its ties in the DEF and no other")
