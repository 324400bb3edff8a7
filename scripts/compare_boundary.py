#!/usr/bin/env python3
"""Change of the full timer's boundary figures between two views checks, by interface.

The views check times each sampled port at the timing models' own conditions and
writes boundary_CORNER.tsv. The same rows of two releases are compared here, since
the models themselves may be written on other table indices.
"""
import argparse
import os
import sys
from collections import defaultdict


def read_rows(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL: {path} is missing")
    rows = {}
    conditions = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "condition" and len(fields) == 3:
                conditions[fields[1]] = fields[2]
            elif fields[0] == "port" and len(fields) == 8:
                try:
                    rows[tuple(fields[1:6])] = None if fields[6] == "none" else float(fields[6])
                except ValueError:
                    sys.exit(f"FAIL: {path}:{number}: figure not understood")
            elif fields[0] in ("period", "insertion"):
                continue
            else:
                sys.exit(f"FAIL: {path}:{number}: line not understood")
    if not rows:
        sys.exit(f"FAIL: no port row in {path}")
    return conditions, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="views check folder of the earlier release")
    parser.add_argument("after", help="views check folder of the later release")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    args = parser.parse_args()

    print(f"before {args.before}")
    print(f"after  {args.after}")
    print(f"{'corner':6} {'interface':9} {'check':5} {'ports':>5} {'least ps':>9} {'most ps':>9}  largest at")
    for corner in args.corners:
        before_conditions, before = read_rows(os.path.join(args.before, f"boundary_{corner}.tsv"))
        after_conditions, after = read_rows(os.path.join(args.after, f"boundary_{corner}.tsv"))
        for key in ("clock_slew", "input_slew", "output_load"):
            if before_conditions.get(key) != after_conditions.get(key):
                sys.exit(f"FAIL: {corner}: condition {key} differs")
        if set(before) != set(after):
            sys.exit(f"FAIL: {corner}: the two checks sampled other ports or arcs")

        # A port that no register reads has no figure, and must have none in both.
        groups = defaultdict(list)
        for key in sorted(before):
            interface, port, clock, check, edge = key
            if (before[key] is None) != (after[key] is None):
                sys.exit(f"FAIL: {corner}: {port} {check} {edge} is timed in only one of the two")
            if before[key] is not None:
                groups[(interface, check)].append((after[key] - before[key], port, edge))
        for (interface, check), changes in sorted(groups.items()):
            low = min(change for change, _, _ in changes)
            high = max(change for change, _, _ in changes)
            largest = max(changes, key=lambda item: abs(item[0]))
            ports = len({port for _, port, _ in changes})
            print(f"{corner:6} {interface:9} {check:5} {ports:5d} {low:9.2f} {high:9.2f}  {largest[1]} {largest[2]}")


if __name__ == "__main__":
    main()
