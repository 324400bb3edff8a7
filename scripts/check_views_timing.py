#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

# TOLERANCE
# The delivered parasitics are the sign-off extraction, but the timer here links the
# delivered netlist where sign-off reads the database, and its register groups came
# within 3 ps of sign-off's. Every group is allowed 0.5% of the core period (5.9 ps).
TIMER_SHARE = 0.005

# A port delay of the delivered constraints holds the midway clock arrival M. Sign-off
# takes the reference register's late arrival for a -max delay and its early arrival for
# a -min delay, so a port path there also carries half the early-to-late spread of the
# clock arrival, which is added for the port groups. Ports outside the three
# interfaces (scan, reset and test mode) form the group "other".
INTERFACES = (
    ("match", ("match_",)),
    ("pose", ("pose_", "irq")),
    ("ahb", ("ahb_", "hresetn")),
)
INTERFACE_CLOCKS = {"match": ("clk",), "pose": ("clk",), "ahb": ("hclk",), "other": ("clk", "hclk")}
CHECKS = ("setup", "hold")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL", message)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
        return False
    if os.path.getsize(path) == 0:
        fail(f"{path} is empty")
        return False
    return True


def interface(name):
    for group, prefixes in INTERFACES:
        if name.startswith(prefixes):
            return group
    return "other"


def group_of(endpoint, startpoint, clock):
    # A port has no hierarchy divider in its name.
    for pin in (endpoint, startpoint):
        if "/" not in pin:
            return interface(pin)
    return clock


# DELIVERED VIEWS
def read_delivered(path):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 5 or fields[0] not in CHECKS:
                    raise ValueError
                rows.append((fields[0], float(fields[1]) / 1000, fields[2], fields[3], fields[4]))
            except ValueError:
                fail(f"{path}:{number}: line not understood")
    return rows


def read_arrivals(path):
    arrivals = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("database", "corner", "parasitics") and len(fields) == 2:
                continue
            try:
                if fields[0] != "clock" or len(fields) != 8:
                    raise ValueError
                mean, early, late = float(fields[2]), float(fields[6]), float(fields[7])
                arrivals[fields[1]] = {"mean": mean, "spread": (late - early) / 2}
            except ValueError:
                fail(f"{path}:{number}: line not understood")
    return arrivals


# SIGN-OFF REPORTS
def read_signoff(path):
    rows = []
    sinks = {}
    kinds = {"setup": "setup", "output setup": "setup", "hold": "hold", "output hold": "hold"}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "slack":
                    if len(fields) != 7 or fields[2] not in kinds or fields[1] not in ("max", "min"):
                        raise ValueError
                    rows.append((kinds[fields[2]], float(fields[4]), fields[5], fields[6]))
                elif fields[0] == "sink":
                    if len(fields) != 4:
                        raise ValueError
                    float(fields[3])
                    sinks[fields[2].rsplit("/", 1)[0]] = fields[1]
            except ValueError:
                fail(f"{path}:{number}: {fields[0]} row not understood")
    return rows, sinks


def figure(report, key, path):
    value = report.get("figures", {}).get(key)
    if not isinstance(value, (int, float)):
        fail(f"{path}: no figure {key}")
        return None
    return float(value)


def worst_by_group(rows):
    worst = {}
    for check, slack, group in rows:
        key = (check, group)
        worst[key] = min(slack, worst.get(key, slack))
    return worst


def main():
    parser = argparse.ArgumentParser(description="Times the delivered views and compares with sign-off.")
    parser.add_argument("--timing", required=True, help="folder of the delivered views' timing tables")
    parser.add_argument("--arrival", required=True, help="folder of the mean clock arrival tables")
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    report_path = os.path.join(args.signoff, "report.json")
    report = {}
    if need(report_path):
        try:
            report = json.load(open(report_path))
        except ValueError as error:
            fail(f"{report_path}: {error}")
    period = figure(report, "period_clk_ns", report_path) if report else None

    print(f"{'corner':6} {'check':5} {'group':6} {'views ns':>9} {'sign-off ns':>11} {'diff ps':>8} {'limit ps':>8}")
    for corner in args.corners:
        signoff_corner = corner.upper()
        delivered_path = os.path.join(args.timing, f"{args.mode}_{corner}.tsv")
        arrival_path = os.path.join(args.arrival, f"{args.mode}_{corner}.tsv")
        signoff_path = os.path.join(args.signoff, "timing", args.mode, signoff_corner, "sta.tsv")
        present = [need(path) for path in (delivered_path, arrival_path, signoff_path)]
        if not all(present) or period is None:
            continue

        delivered = read_delivered(delivered_path)
        arrivals = read_arrivals(arrival_path)
        signoff, sinks = read_signoff(signoff_path)
        clocks = {endpoint: clock for check, slack, endpoint, start, clock in delivered if clock != "-"}
        for instance, clock in sinks.items():
            clocks.setdefault(instance, clock)

        def clock_of(endpoint):
            return clocks.get(endpoint) or sinks.get(endpoint.rsplit("/", 1)[0])

        # Every endpoint of either side must fall into a group.
        delivered_groups = []
        for check, slack, endpoint, start, clock in delivered:
            group = group_of(endpoint, start, clock if clock != "-" else clock_of(endpoint))
            if group is None:
                fail(f"{delivered_path}: no clock for {endpoint}")
                continue
            delivered_groups.append((check, slack, group))
        signoff_groups = []
        for check, slack, endpoint, start in signoff:
            group = group_of(endpoint, start, clock_of(endpoint))
            if group is None:
                fail(f"{signoff_path}: no clock for {endpoint}")
                continue
            signoff_groups.append((check, slack, group))

        # The rows must hold the worst slack that the sign-off report states.
        for check in CHECKS:
            stated = figure(report, f"{check}_slack_{args.mode}_{signoff_corner}_ns", report_path)
            slacks = [slack for kind, slack, group in signoff_groups if kind == check]
            if stated is not None and (not slacks or abs(min(slacks) - stated) > 1e-6):
                fail(f"{signoff_path}: worst {check} of the rows is not the report's {stated} ns")
            counts = [sum(1 for row in rows if row[0] == check) for rows in (delivered_groups, signoff_groups)]
            if counts[0] != counts[1]:
                fail(f"{corner} {check}: {counts[0]} endpoints timed on the views, {counts[1]} at sign-off")

        extraction = TIMER_SHARE * period
        for clock in ("clk", "hclk"):
            stated = figure(report, f"clock_arrival_{clock}_{args.mode}_{signoff_corner}_ns", report_path)
            if clock not in arrivals:
                fail(f"{arrival_path}: no mean arrival of {clock}")
            elif stated is not None:
                difference = (arrivals[clock]["mean"] / 1000 - stated) * 1000
                verdict = "ok" if abs(difference) <= extraction * 1000 else "FAIL"
                print(f"{corner:6} {'M':5} {clock:6} {arrivals[clock]['mean'] / 1000:9.4f} {stated:11.4f} "
                      f"{difference:+8.1f} {extraction * 1000:8.1f} {verdict}")
                if verdict != "ok":
                    fail(f"{corner} mean arrival of {clock} differs from sign-off by {difference:+.1f} ps")
        if not all(clock in arrivals for clock in ("clk", "hclk")):
            continue

        views_worst = worst_by_group(delivered_groups)
        signoff_worst = worst_by_group(signoff_groups)
        for key in sorted(set(views_worst) | set(signoff_worst), key=lambda key: (CHECKS.index(key[0]), key[1])):
            check, group = key
            if key not in views_worst or key not in signoff_worst:
                fail(f"{corner} {check} {group}: timed on one side only")
                continue
            limit = extraction
            if group in INTERFACE_CLOCKS:
                limit += max(arrivals[clock]["spread"] for clock in INTERFACE_CLOCKS[group]) / 1000
            difference = views_worst[key] - signoff_worst[key]
            verdict = "ok" if abs(difference) <= limit else "FAIL"
            print(f"{corner:6} {check:5} {group:6} {views_worst[key]:9.4f} {signoff_worst[key]:11.4f} "
                  f"{difference * 1000:+8.1f} {limit * 1000:8.1f} {verdict}")
            if verdict != "ok":
                fail(f"{corner} {check} {group}: {views_worst[key]:.4f} ns on the views against "
                     f"{signoff_worst[key]:.4f} ns at sign-off")
        for clock in ("clk", "hclk"):
            for check in CHECKS:
                if (check, clock) not in views_worst:
                    fail(f"{corner} {check}: no path captured by {clock}")

    print("FAIL" if failures else "PASS", f"views timing against {args.signoff}: {len(failures)} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
