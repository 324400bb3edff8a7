#!/usr/bin/env python3
import argparse
import glob
import json
import os
import sys


def fail(text):
    print(f"TRACE FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Source list and case files of the traced bench run.")
    parser.add_argument("design", help="design description (design.json)")
    parser.add_argument("out", help="run folder")
    parser.add_argument("monitor", help="trace monitor source")
    args = parser.parse_args()

    try:
        with open(args.design) as source:
            design = json.load(source)
        bench = design["bench"]
        files = design["files"] + bench["files"]
        clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
        period = clocks["clk"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"design description {args.design} not understood ({error})")

    # The SRAM and clock gate models stand beside each bench file.
    models = []
    for bench_file in bench["files"]:
        models += sorted(glob.glob(os.path.join(os.path.dirname(bench_file), "models", "*.*v")))
    if not models:
        fail(f"no models beside the bench files of {args.design}")

    sources = design["files"] + models + bench["files"] + [args.monitor]
    for path in sources:
        if not os.path.isfile(path):
            fail(f"source {path} is missing")
    with open(os.path.join(args.out, "files.f"), "w") as listing:
        for path in sources:
            listing.write(os.path.abspath(path) + "\n")

    # The bench opens its case files by relative path from the run folder.
    linked = 0
    for pattern in bench.get("data", []):
        for path in sorted(glob.glob(pattern)):
            target = os.path.join(args.out, path)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            os.symlink(os.path.abspath(path), target)
            linked += 1
    if linked == 0:
        fail(f"no case file matches the bench data of {args.design}")

    print(period)


if __name__ == "__main__":
    main()
