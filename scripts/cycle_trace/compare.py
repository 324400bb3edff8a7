#!/usr/bin/env python3
import argparse
import os
import sys

from phase_table import FIGURES, KINDS, TraceError, check_run, read_figures, read_table


def load(table_path, log_path):
    log_path = log_path or os.path.join(os.path.dirname(table_path) or ".", "sim.log")
    periods, rows = read_table(table_path)
    figures = read_figures(log_path)
    check_run(rows, figures, table_path)
    return periods, rows, figures


def main():
    parser = argparse.ArgumentParser(description="Phase by phase difference of two traced bench runs.")
    parser.add_argument("before", help="phase table of the first run")
    parser.add_argument("after", help="phase table of the second run")
    parser.add_argument("--logs", nargs=2, metavar="LOG",
                        help="simulation logs of the two runs (default: sim.log beside each table)")
    args = parser.parse_args()
    logs = args.logs or [None, None]

    try:
        before_periods, before, before_figures = load(args.before, logs[0])
        after_periods, after, after_figures = load(args.after, logs[1])
        if [(row["phase"], row["path"]) for row in before] != [(row["phase"], row["path"]) for row in after]:
            raise TraceError("the two runs do not have the same phases in the same order")
    except TraceError as error:
        print(f"COMPARE FAIL {error}")
        sys.exit(1)

    # PHASES
    label_before = f"clk {before_periods[0]:.3f}"
    label_after = f"clk {after_periods[0]:.3f}"
    width = max(len(row["phase"]) for row in before) + 2
    print(f"{'phase':<{width}}{label_before:>12}{label_after:>12}{'change':>9}{'ns before':>12}{'ns after':>12}")
    for old, new in zip(before, after):
        name = old["phase"] + ("" if old["path"] == "serial" else " *")
        print(f"{name:<{width}}{old['cycles']:>12}{new['cycles']:>12}{new['cycles'] - old['cycles']:>+9}"
              f"{old['end_ns'] - old['start_ns']:>12.3f}{new['end_ns'] - new['start_ns']:>12.3f}")
    total_before = sum(row["cycles"] for row in before if row["path"] == "serial")
    total_after = sum(row["cycles"] for row in after if row["path"] == "serial")
    print(f"{'serial sum':<{width}}{total_before:>12}{total_after:>12}{total_after - total_before:>+9}")
    print("* overlapped with a job, not in the sum")

    # BY KIND
    print()
    print(f"{'kind':<{width}}{label_before:>12}{label_after:>12}{'change':>9}")
    for kind in KINDS:
        old = sum(row["cycles"] for row in before if row["path"] == "serial" and row["kind"] == kind)
        new = sum(row["cycles"] for row in after if row["path"] == "serial" and row["kind"] == kind)
        print(f"{kind:<{width}}{old:>12}{new:>12}{new - old:>+9}")

    # AHB GROUPS
    # The crossing waits on the core while request and acknowledge differ, and on the
    # fabric otherwise. Per transfer, in ns and in cycles of each clock.
    print()
    print(f"{'AHB group, per transfer':<{width}}{'clk':>7}{'ns':>9}{'hclk':>7}{'clk cyc':>9}{'core ns':>9}{'fabric ns':>11}")
    for old, new in zip(before, after):
        if old["kind"] != "ahb":
            continue
        for row, periods in ((old, before_periods), (new, after_periods)):
            span = (row["end_ns"] - row["start_ns"]) / row["transfers"]
            core = row["core_wait_ns"] / row["transfers"]
            print(f"{row['phase']:<{width}}{periods[0]:>7.3f}{span:>9.3f}{span / periods[1]:>7.2f}"
                  f"{row['cycles'] / row['transfers']:>9.2f}{core:>9.3f}{span - core:>11.3f}")

    # FIGURES
    print()
    for name in FIGURES:
        print(f"FIGURE {name:<24}{before_figures[name]:>12g}{after_figures[name]:>12g}")
    print(f"COMPARE PASS each run's serial phases sum to its FIGURE cycles ({total_before} and {total_after}); "
          f"change {total_after - total_before:+d} cycles")


if __name__ == "__main__":
    main()
