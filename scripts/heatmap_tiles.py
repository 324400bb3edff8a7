#!/usr/bin/env python3
import argparse
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_tiles(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not lines:
        fail(f"{path}: empty file")

    # The heat map dump starts with a header line that names the value's unit.
    header = lines[0].split(",")
    if header[:4] != ["x0", "y0", "x1", "y1"] or len(header) != 5:
        fail(f"{path}:1: not a heat map header: {lines[0]}")
    tiles = []
    for number, line in enumerate(lines[1:], start=2):
        try:
            x0, y0, x1, y1, value = (float(field) for field in line.split(","))
        except ValueError:
            fail(f"{path}:{number}: cannot parse: {line}")
        tiles.append((x0, y0, x1, y1, value))
    if not tiles:
        fail(f"{path}: no tiles")
    return header[4], tiles


def main():
    parser = argparse.ArgumentParser(
        description="Worst tiles of a heat map dump within an x range. A tile is in the "
        "range when its centre is.")
    parser.add_argument("csv_file")
    parser.add_argument("--x-min", type=float, required=True, help="um")
    parser.add_argument("--x-max", type=float, required=True, help="um")
    parser.add_argument("--count", type=int, default=5)
    options = parser.parse_args()

    unit, tiles = read_tiles(options.csv_file)
    inside = [tile for tile in tiles if options.x_min <= (tile[0] + tile[2]) / 2 <= options.x_max]
    if not inside:
        fail(f"{options.csv_file}: no tile within x {options.x_min} to {options.x_max} um")
    inside.sort(key=lambda tile: (-tile[4], tile[0], tile[1]))

    print(f"{options.csv_file}: {len(inside)} tiles within x {options.x_min} to {options.x_max} um")
    print(f"{'rank':>4}  {'x0':>8} {'y0':>8} {'x1':>8} {'y1':>8}  {unit}")
    for rank, (x0, y0, x1, y1, value) in enumerate(inside[:options.count], start=1):
        print(f"{rank:>4}  {x0:8g} {y0:8g} {x1:8g} {y1:8g}  {value:.2f}")


if __name__ == "__main__":
    main()
