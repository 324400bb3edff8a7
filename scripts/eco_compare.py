#!/usr/bin/env python3
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_views_timing as views_timing  # noqa: E402

GROUPS = ("clk", "hclk") + tuple(group for group, prefixes in views_timing.INTERFACES) + ("other",)
SLACKS = (("setup", "SS"), ("hold", "FF"))

# FIGURES
# Name in report.json, label, number format and scale to the unit shown. The ECO
# counts come from the frozen check and exist in the after run only.
FIGURES = (
    ("setup_slack_ns", "setup slack, ps", "{:.1f}", 1000),
    ("hold_slack_ns", "hold slack, ps", "{:.1f}", 1000),
    ("power_mw", "power, mW", "{:.2f}", 1),
    ("macro_power_mw", "SRAM power, mW", "{:.2f}", 1),
    ("ir_drop_pct", "static IR drop, %", "{:.3f}", 1),
    ("die_area_um2", "die area, um2", "{:.1f}", 1),
    ("placed_cells", "placed cells", "{:.0f}", 1),
    ("cell_area_um2", "cell area, um2", "{:.1f}", 1),
    ("wire_length_um", "wire length, um", "{:.0f}", 1),
)
ECO_FIGURES = (
    ("cells_added", "cells added", "{:.0f}", 1),
    ("cells_removed", "cells removed", "{:.0f}", 1),
    ("cells_resized", "cells resized", "{:.0f}", 1),
    ("cells_moved", "cells moved", "{:.0f}", 1),
    ("nets_rerouted", "nets rerouted", "{:.0f}", 1),
)


def read_report(run):
    path = os.path.join(run, "report.json")
    if not views_timing.need(path):
        return None, path
    try:
        with open(path) as text:
            return json.load(text), path
    except ValueError as error:
        views_timing.fail(f"{path}: {error}")
        return None, path


# WORST SLACK BY GROUP
# The grouping is the views timing check's. SRAM input pins and clock gate enables are
# not clock sinks in the sign-off table, so such an endpoint takes the clock of the
# register that launches its path.
def group_slacks(run, mode, check, corner, report, report_path):
    path = os.path.join(run, "timing", mode, corner, "sta.tsv")
    if not views_timing.need(path):
        return None
    rows, sinks = views_timing.read_signoff(path)
    worst = {}
    unclocked = []
    unknown = []
    for kind, slack, endpoint, start in rows:
        if kind != check:
            continue
        clock = sinks.get(endpoint.rsplit("/", 1)[0]) or sinks.get(start.rsplit("/", 1)[0])
        group = views_timing.group_of(endpoint, start, clock)
        if group is None:
            unclocked.append(endpoint)
        elif group not in GROUPS:
            unknown.append(f"{endpoint} ({group})")
        else:
            worst[group] = min(slack, worst.get(group, slack))
    if unclocked:
        views_timing.fail(f"{path}: no clock for {len(unclocked)} {check} endpoints, such as {unclocked[0]}")
    if unknown:
        views_timing.fail(f"{path}: {len(unknown)} {check} endpoints in no known group, such as {unknown[0]}")
    for group in GROUPS:
        if group not in worst:
            views_timing.fail(f"{path}: no {check} path in group {group}")

    # The rows must hold the worst slack that the report states.
    stated = views_timing.figure(report, f"{check}_slack_{mode}_{corner}_ns", report_path) if report else None
    if stated is not None and (not worst or abs(min(worst.values()) - stated) > 1e-6):
        views_timing.fail(f"{path}: worst {check} of the rows is not the report's {stated} ns")
    return worst


def number(value, form):
    return "" if value is None else form.format(value)


def change(before, after, form):
    if before is None or after is None:
        return ""
    text = form.format(after - before)
    return text if text.startswith("-") else "+" + text


def main():
    parser = argparse.ArgumentParser(description="Before-and-after table of two sign-off runs.")
    parser.add_argument("before", help="sign-off run folder before the change")
    parser.add_argument("after", help="sign-off run folder after the change")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--new-layout", action="store_true",
                        help="the after run is a layout of its own, with no frozen start and so no ECO counts")
    args = parser.parse_args()

    rows = []
    reports = [read_report(run) for run in (args.before, args.after)]
    for check, corner in SLACKS:
        worst = [group_slacks(run, args.mode, check, corner, report, path)
                 for run, (report, path) in zip((args.before, args.after), reports)]
        for group in GROUPS:
            values = [side[group] * 1000 if side and group in side else None for side in worst]
            rows.append((f"{check} slack {corner} {group}, ps", *values, "{:.1f}"))

    for key, label, form, scale in FIGURES:
        values = [views_timing.figure(report, key, path) if report else None for report, path in reports]
        rows.append((label, *[None if value is None else value * scale for value in values], form))
    after_report, after_path = reports[1]
    for key, label, form, scale in () if args.new_layout else ECO_FIGURES:
        value = views_timing.figure(after_report, key, after_path) if after_report else None
        rows.append((label, None, None if value is None else value * scale, form))

    if views_timing.failures:
        print(f"FAIL comparison of {args.before} with {args.after}: {len(views_timing.failures)} faults")
        return 1

    table = [("Figure", "Before", "After", "Change")]
    for label, before, after, form in rows:
        table.append((label, number(before, form), number(after, form), change(before, after, form)))
    widths = [max(len(row[column]) for row in table) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    print(f"Before: ``{args.before}``, after: ``{args.after}``, mode {args.mode}.")
    print()
    print(rule)
    print(line(table[0]))
    print(rule)
    for row in table[1:]:
        print(line(row))
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
