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
            if line.startswith("#"):
                continue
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


def table_path(source, corner):
    committed = f"{source}_{corner}.tsv"
    if os.path.isdir(source) or not os.path.isfile(committed):
        return os.path.join(source, f"boundary_{corner}.tsv")
    return committed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="views check folder of the earlier release, or the prefix of its "
                        "committed tables, to which _CORNER.tsv is added")
    parser.add_argument("after", help="views check folder of the later release, or a prefix as above")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--ports", type=float, metavar="MIN_PS",
                        help="also list every port row whose figure moves by more than MIN_PS")
    args = parser.parse_args()

    print(f"before {args.before}")
    print(f"after  {args.after}")
    print(f"{'corner':6} {'interface':9} {'check':5} {'ports':>5} {'least ps':>9} {'most ps':>9}  largest at")
    moved = []
    for corner in args.corners:
        before_conditions, before = read_rows(table_path(args.before, corner))
        after_conditions, after = read_rows(table_path(args.after, corner))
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
                change = after[key] - before[key]
                groups[(interface, check)].append((change, port, edge))
                if args.ports is not None and abs(change) > args.ports:
                    moved.append((corner, -abs(change), key, before[key], after[key], change))
        for (interface, check), changes in sorted(groups.items()):
            low = min(change for change, _, _ in changes)
            high = max(change for change, _, _ in changes)
            largest = max(changes, key=lambda item: abs(item[0]))
            ports = len({port for _, port, _ in changes})
            print(f"{corner:6} {interface:9} {check:5} {ports:5d} {low:9.2f} {high:9.2f}  {largest[1]} {largest[2]}")

    # Ports beyond the limit, largest change first
    if args.ports is None:
        return
    print()
    if not moved:
        print(f"no port figure moves by more than {args.ports:g} ps")
        return
    print(f"port figures that move by more than {args.ports:g} ps: {len(moved)}")
    print(f"{'port':16} {'corner':6} {'check':5} {'edge':4} {'before ps':>9} {'after ps':>9} {'change ps':>9}")
    order = {corner: index for index, corner in enumerate(args.corners)}
    for corner, _, key, before_value, after_value, change in sorted(moved, key=lambda row: (order[row[0]],) + row[1:3]):
        _, port, _, check, edge = key
        print(f"{port:16} {corner:6} {check:5} {edge:4} {before_value:9.2f} {after_value:9.2f} {change:+9.2f}")


if __name__ == "__main__":
    main()
