import argparse
import re
import sys

# Cells that carry no logic are left out of the count, as are the macros.
NOT_COUNTED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SLVT_SUFFIX = "_SL"


def placed_cells(def_path):
    cells = []
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            elif in_components and words[0] == "-" and len(words) >= 3:
                cells.append(words[2])
    return cells


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the placed cells in a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=35.0, help="percent")
    args = parser.parse_args()

    masters = [name for name in placed_cells(args.def_file) if not NOT_COUNTED.match(name)]
    masters = [name for name in masters if "_ASAP7_75t_" in name]
    if not masters:
        print(f"FAIL: no standard cells found in {args.def_file}")
        return 1

    slvt = sum(1 for name in masters if name.endswith(SLVT_SUFFIX))
    share = 100.0 * slvt / len(masters)
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict}: {slvt} SLVT of {len(masters)} placed cells, {share:.1f}% (limit {args.limit:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
