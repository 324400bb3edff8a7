#!/usr/bin/env python3
import argparse
import re
import sys

FIGURES = ("cycles", "job_cycles", "score_cycles_per_point", "pose_overhead_cycles")
COLUMNS = ("phase", "start_cycle", "end_cycle", "cycles", "start_ns", "end_ns", "path", "kind", "transfers",
           "core_wait_ns")
KINDS = ("reset", "release", "gap", "ahb", "ingest", "job", "readout")
WORK_FRAMES = 6


class TraceError(Exception):
    pass


def number(text, kind, where):
    try:
        return kind(text)
    except ValueError:
        raise TraceError(f"{where}: '{text}' is not a number")


# BENCH LOG
def read_figures(log_path):
    figures = {}
    passed = False
    try:
        lines = open(log_path).read().splitlines()
    except OSError as error:
        raise TraceError(f"log {log_path} cannot be read ({error})")
    for index, line in enumerate(lines, 1):
        where = f"{log_path}:{index}"
        if line.startswith("FIGURE"):
            match = re.fullmatch(r"FIGURE (\w+) (\S+)", line)
            if not match or match.group(1) not in FIGURES:
                raise TraceError(f"{where}: FIGURE line not understood: {line}")
            if match.group(1) in figures:
                raise TraceError(f"{where}: FIGURE {match.group(1)} given twice")
            figures[match.group(1)] = number(match.group(2), float, where)
        elif line.startswith("BENCH"):
            if line != "BENCH PASS":
                raise TraceError(f"{where}: {line}")
            passed = True
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise TraceError(f"{log_path}: no FIGURE {', '.join(missing)}")
    if not passed:
        raise TraceError(f"{log_path}: no BENCH PASS")
    if figures["cycles"] != int(figures["cycles"]):
        raise TraceError(f"{log_path}: FIGURE cycles is not a whole number")
    return figures


# MONITOR LINES
def read_trace(log_path):
    rows = []
    periods = None
    end = None
    for index, line in enumerate(open(log_path).read().splitlines(), 1):
        if not line.startswith("TRACE"):
            continue
        where = f"{log_path}:{index}"
        fields = line.split(" ")
        if fields[:2] == ["TRACE", "PHASE"] and len(fields) >= 11:
            path, kind = fields[2], fields[3]
            if path not in ("serial", "overlap") or kind not in KINDS:
                raise TraceError(f"{where}: phase line not understood: {line}")
            is_ahb = kind == "ahb"
            row = {
                "phase": " ".join(fields[10:]),
                "start_cycle": number(fields[4], int, where),
                "end_cycle": number(fields[5], int, where),
                "start_ns": number(fields[6], float, where),
                "end_ns": number(fields[7], float, where),
                "path": path,
                "kind": kind,
                "transfers": number(fields[8], int, where) if is_ahb else None,
                "core_wait_ns": number(fields[9], float, where) if is_ahb else None,
            }
            if not is_ahb and fields[8:10] != ["-", "-"]:
                raise TraceError(f"{where}: phase line not understood: {line}")
            row["cycles"] = row["end_cycle"] - row["start_cycle"]
            rows.append(row)
        elif fields[:2] == ["TRACE", "PERIOD"] and len(fields) == 4 and periods is None:
            periods = (number(fields[2], float, where), number(fields[3], float, where))
        elif fields[:2] == ["TRACE", "END"] and len(fields) == 4 and end is None:
            end = number(fields[2], int, where)
        elif fields[:2] == ["TRACE", "NOTE"]:
            print(line)
        elif fields[:2] == ["TRACE", "ERROR"]:
            raise TraceError(f"{where}: {line}")
        else:
            raise TraceError(f"{where}: trace line not understood: {line}")
    if periods is None or end is None or not rows:
        raise TraceError(f"{log_path}: the monitor's period, phase or end lines are missing")
    return periods, rows, end


# TABLE FILE
def write_table(path, periods, rows):
    with open(path, "w") as table:
        table.write(f"# clk_period_ns {periods[0]:.3f} hclk_period_ns {periods[1]:.3f}\n")
        table.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            fields = [row["phase"], str(row["start_cycle"]), str(row["end_cycle"]), str(row["cycles"]),
                      f"{row['start_ns']:.3f}", f"{row['end_ns']:.3f}", row["path"], row["kind"],
                      "-" if row["transfers"] is None else str(row["transfers"]),
                      "-" if row["core_wait_ns"] is None else f"{row['core_wait_ns']:.3f}"]
            table.write("\t".join(fields) + "\n")


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TraceError(f"table {path} cannot be read ({error})")
    match = re.fullmatch(r"# clk_period_ns (\S+) hclk_period_ns (\S+)", lines[0]) if lines else None
    if not match:
        raise TraceError(f"{path}:1: period line not understood")
    periods = (number(match.group(1), float, f"{path}:1"), number(match.group(2), float, f"{path}:1"))
    if len(lines) < 2 or tuple(lines[1].split("\t")) != COLUMNS:
        raise TraceError(f"{path}:2: header not understood")
    rows = []
    for index, line in enumerate(lines[2:], 3):
        where = f"{path}:{index}"
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or fields[6] not in ("serial", "overlap") or fields[7] not in KINDS:
            raise TraceError(f"{where}: line not understood: {line}")
        is_ahb = fields[7] == "ahb"
        row = {
            "phase": fields[0],
            "start_cycle": number(fields[1], int, where),
            "end_cycle": number(fields[2], int, where),
            "cycles": number(fields[3], int, where),
            "start_ns": number(fields[4], float, where),
            "end_ns": number(fields[5], float, where),
            "path": fields[6],
            "kind": fields[7],
            "transfers": number(fields[8], int, where) if is_ahb else None,
            "core_wait_ns": number(fields[9], float, where) if is_ahb else None,
        }
        if not is_ahb and fields[8:10] != ["-", "-"]:
            raise TraceError(f"{where}: line not understood: {line}")
        if row["cycles"] != row["end_cycle"] - row["start_cycle"]:
            raise TraceError(f"{where}: {row['phase']}: cycles {row['cycles']} is not end less start")
        rows.append(row)
    if not rows:
        raise TraceError(f"{path}: no phase row")
    return periods, rows


# CHECKS
# The serial phases must tile the run from cycle 0 to the bench's own total, and the
# workload frames' jobs must average to the bench's job figure.
def check_run(rows, figures, label):
    names = [row["phase"] for row in rows]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        raise TraceError(f"{label}: phase names given twice: {', '.join(repeated)}")
    serial = [row for row in rows if row["path"] == "serial"]
    reached = 0
    for row in serial:
        if row["start_cycle"] != reached:
            raise TraceError(f"{label}: {row['phase']} starts at cycle {row['start_cycle']}, "
                             f"the phase before ended at {reached}")
        if row["cycles"] < 0:
            raise TraceError(f"{label}: {row['phase']} ends before it starts")
        reached = row["end_cycle"]
    total = sum(row["cycles"] for row in serial)
    if total != int(figures["cycles"]):
        raise TraceError(f"{label}: the serial phases sum to {total} cycles, FIGURE cycles is "
                         f"{int(figures['cycles'])}")
    jobs = [row["cycles"] for row in serial if re.fullmatch(r"C_WORK\+\d+ job", row["phase"])]
    if len(jobs) != WORK_FRAMES:
        raise TraceError(f"{label}: {len(jobs)} workload jobs traced, the bench runs {WORK_FRAMES}")
    if sum(jobs) // WORK_FRAMES != int(figures["job_cycles"]):
        raise TraceError(f"{label}: traced jobs average {sum(jobs) // WORK_FRAMES} cycles, FIGURE job_cycles is "
                         f"{int(figures['job_cycles'])}")
    return total


def main():
    parser = argparse.ArgumentParser(description="Phase table of a traced bench run.")
    parser.add_argument("log", help="simulation log with the bench's and the monitor's lines")
    parser.add_argument("--output", required=True, help="phase table to write (TSV)")
    parser.add_argument("--period", type=float, required=True, help="clk period that the run was given, ns")
    args = parser.parse_args()

    try:
        figures = read_figures(args.log)
        periods, rows, end = read_trace(args.log)
        if abs(periods[0] - args.period) > 0.0005:
            raise TraceError(f"{args.log}: the bench ran clk at {periods[0]:.3f} ns, not {args.period:.3f}")
        total = check_run(rows, figures, args.log)
        if end != total:
            raise TraceError(f"{args.log}: the monitor ended at cycle {end}, its phases sum to {total}")
    except TraceError as error:
        print(f"TRACE FAIL {error}")
        sys.exit(1)

    write_table(args.output, periods, rows)
    width = max(len(row["phase"]) for row in rows)
    for row in rows:
        marker = "" if row["path"] == "serial" else "  (overlapped)"
        print(f"{row['phase']:<{width}}  {row['start_cycle']:>7}  {row['end_cycle']:>7}  {row['cycles']:>6}{marker}")
    print(f"TRACE PASS clk {periods[0]:.3f} ns: {len(rows)} phases, {total} cycles, equal to FIGURE cycles")


if __name__ == "__main__":
    main()
