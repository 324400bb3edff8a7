#!/usr/bin/env python3
import argparse
import math
import os
import re
import shlex
import subprocess
import sys

CHECKS = ("setup", "hold")
CLASSES = ("changed end", "changed path", "coupled", "not traced")
SLACK_MATCH = 0.002  # ps, both sides are printed to 1 fs


class InputError(Exception):
    pass


def readable(path, what):
    if not path or not os.path.isfile(path):
        raise InputError(f"{what} {path} is missing")
    if os.path.getsize(path) == 0:
        raise InputError(f"{what} {path} is empty")


# PER-END TABLES
# An end can appear on several rows, one for each launching group. Its slack is the
# worst of them.
def read_table(path, checks):
    readable(path, "table")
    ends = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[0] not in CHECKS or not fields[2]:
                raise InputError(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            try:
                slack = float(fields[1])
            except ValueError:
                raise InputError(f"{path}:{number}: slack {fields[1]!r} is not a number")
            if not math.isfinite(slack):
                raise InputError(f"{path}:{number}: slack {fields[1]!r} is not finite")
            if fields[0] not in checks:
                continue
            key = (fields[0], fields[2])
            if key not in ends or slack < ends[key]:
                ends[key] = slack
    if not ends:
        raise InputError(f"{path} holds no {' or '.join(checks)} ends")
    return ends


def read_names(path, what, columns):
    readable(path, what)
    rows = []
    with open(path) as names:
        for number, line in enumerate(names, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != columns:
                raise InputError(f"{path}:{number}: expected {columns} fields in {line.rstrip()!r}")
            rows.append(fields)
    if not rows:
        raise InputError(f"{what} {path} lists nothing")
    return rows


# PARASITICS
# Every coupling capacitor is written in the sections of both its nets, so each is
# counted once by its two nodes and value. A node is an instance pin, a port or an
# internal node of a net, and the first two are found through the connection lists.
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Parasitics:
    def __init__(self, path, touched):
        readable(path, "parasitics")
        self.path = path
        self.names = {}
        self.pin_net = {}
        self.nets = set()
        self.total = {}
        self.pair = {}
        self.read_connections()
        self.read_coupling(touched)

    def expand(self, token):
        index, colon, suffix = token.partition(":")
        if index.startswith("*"):
            if index not in self.names:
                raise InputError(f"{self.path}: name {index} is not in the name map")
            index = self.names[index]
        else:
            index = unescape(index)
        return index + colon + suffix

    def read_connections(self):
        section = None
        net = None
        ends = 0
        with open(self.path) as spef:
            for line in spef:
                if line.startswith("*NAME_MAP"):
                    section = "names"
                    continue
                if line.startswith("*D_NET"):
                    net = self.expand(line.split()[1])
                    self.nets.add(net)
                    section = None
                    continue
                if line.startswith("*CONN"):
                    section = "conn"
                    continue
                if line.startswith(("*CAP", "*RES", "*END", "*PORTS")):
                    ends += line.startswith("*END")
                    section = None
                    continue
                if section == "names":
                    fields = line.split(maxsplit=1)
                    if len(fields) == 2:
                        self.names[fields[0]] = unescape(fields[1].strip())
                elif section == "conn" and line.startswith(("*I ", "*P ")):
                    self.pin_net[self.expand(line.split()[1])] = net
        if not self.nets:
            raise InputError(f"{self.path} holds no nets")
        if ends != len(self.nets):
            raise InputError(f"{self.path} is cut short: {len(self.nets)} nets but {ends} ends")

    def node_net(self, node, own):
        if node in self.pin_net:
            return self.pin_net[node]
        prefix, colon, suffix = node.rpartition(":")
        if colon and suffix.isdigit() and prefix in self.nets:
            return prefix
        raise InputError(f"{self.path}: node {node} of net {own} belongs to no net")

    def read_coupling(self, touched):
        seen = set()
        net = None
        in_cap = False
        with open(self.path) as spef:
            for line in spef:
                if line.startswith("*D_NET"):
                    net = self.expand(line.split()[1])
                    continue
                if line.startswith("*CAP"):
                    in_cap = True
                    continue
                if line.startswith("*"):
                    in_cap = False
                    continue
                if not in_cap:
                    continue
                fields = line.split()
                if len(fields) != 4:
                    continue
                first, second = sorted((fields[1], fields[2]))
                key = (first, second, fields[3])
                if key in seen:
                    continue
                seen.add(key)
                try:
                    value = float(fields[3]) * 1000.0
                except ValueError:
                    raise InputError(f"{self.path}: value {fields[3]!r} in net {net} is not a number")
                one = self.node_net(self.expand(first), net)
                other = self.node_net(self.expand(second), net)
                if one == other:
                    continue
                for this, that in ((one, other), (other, one)):
                    self.total[this] = self.total.get(this, 0.0) + value
                    if that in touched:
                        self.pair[(this, that)] = self.pair.get((this, that), 0.0) + value

    def net_of(self, endpoint):
        node = endpoint.replace("/", ":") if "/" in endpoint else endpoint
        return self.pin_net.get(node)


# WORST PATHS OF THE CHANGED LAYOUT
PIN_LINE = re.compile(r"^\s*-?[\d.]+\s+-?[\d.]+\s+[\^v]\s+(\S+)\s+\(")
NET_LINE = re.compile(r"^\s+(\S+) \(net\)\s*$")
TIMER_MESSAGE = re.compile(r"^(Warning|Error):? (\d+)")


def run_timer(arguments, ends, report, netlist, spef, sdc):
    listing = report + ".ends"
    with open(listing, "w") as out:
        for check, endpoint in ends:
            out.write(f"{check}\t{endpoint}\n")
    for path, what in ((netlist, "netlist"), (spef, "parasitics"), (sdc, "constraints")):
        readable(path, what)
    for library in arguments.libs.split():
        readable(library, "Liberty")
    environment = dict(os.environ)
    environment.update(
        TIMING_LIBS=arguments.libs, TIMING_NETLIST=netlist, TIMING_SPEF=spef, TIMING_SDC=sdc,
        PATH_ENDS=listing, PATH_REPORT=report, FLOW_THREADS=environment.get("FLOW_THREADS", "4"))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "endpoint_paths.tcl")
    log = report + ".log"
    with open(log, "w") as output:
        status = subprocess.call(shlex.split(arguments.timer) + [script], env=environment,
                                 stdout=output, stderr=subprocess.STDOUT)
    if status != 0:
        raise InputError(f"timer exited {status}, see {log}")

    # Warning 1212 is the kit's Liberty, which every session prints. Any other message
    # can mean a constraint or parasitic that names nothing, so it is not passed over.
    with open(log) as output:
        for line in output:
            message = TIMER_MESSAGE.match(line)
            if message and message.group(2) != "1212":
                raise InputError(f"timer reported {line.strip()!r}, see {log}")


def read_paths(path):
    readable(path, "path report")
    paths = {}
    key = None
    with open(path) as report:
        for line in report:
            if line.startswith("END\t"):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    raise InputError(f"{path}: cannot parse {line.rstrip()!r}")
                key = (fields[1], fields[2])
                paths[key] = {"slack": None, "pins": [], "nets": [], "none": None}
                continue
            if key is None:
                continue
            entry = paths[key]
            if line.startswith("NONE\t"):
                entry["none"] = line.split("\t", 1)[1].strip()
            elif line.startswith("SLACK\t"):
                entry["slack"] = float(line.split("\t")[1])
            elif NET_LINE.match(line):
                entry["nets"].append(NET_LINE.match(line).group(1))
            elif PIN_LINE.match(line):
                entry["pins"].append(PIN_LINE.match(line).group(1))
    for key, entry in paths.items():
        if entry["none"] is None and (entry["slack"] is None or not entry["nets"]):
            raise InputError(f"{path}: the path to {key[1]} ({key[0]}) has no slack or nets")
    return paths


# CLASSIFICATION
# An end whose slack rose has usually lost its 3.1 worst path to a change, so the
# worst paths of both layouts are searched for the cause.
def classify(move, paths, base, new, touched, spares, minimum):
    endpoint = move["end"]
    instance = endpoint.rsplit("/", 1)[0] if "/" in endpoint else None
    end_net = new.net_of(endpoint) if move["new"] is not None else base.net_of(endpoint)
    if end_net is None:
        raise InputError(f"{endpoint} is on no net of the parasitics")
    if end_net in touched or instance in spares:
        cause = end_net if end_net in touched else f"spare {instance}"
        return "changed end", cause, ""

    found = [(release, path) for release, path in paths if path is not None and path["none"] is None]
    if not found:
        return "not traced", "no worst path in either layout", ""
    for release, path in found:
        crossed = list(dict.fromkeys(net for net in path["nets"] if net in touched))
        if crossed:
            return "changed path", f"{' '.join(crossed)} ({release} path)", ""

    nets = list(dict.fromkeys(net for _, path in found for net in path["nets"]))
    best = None
    for net in nets:
        for wire in touched:
            before = base.pair.get((net, wire), 0.0)
            after = new.pair.get((net, wire), 0.0)
            if abs(after - before) >= minimum and (best is None or abs(after - before) > abs(best[0])):
                best = (after - before, net, wire, before, after)
    if best:
        _, net, wire, before, after = best
        return "coupled", f"{wire} beside {net}", f"{before:.3f} -> {after:.3f}"

    widest = None
    for net in nets:
        before = base.total.get(net, 0.0)
        after = new.total.get(net, 0.0)
        if widest is None or abs(after - before) > abs(widest[0]):
            widest = (after - before, net, before, after)
    _, net, before, after = widest
    return "not traced", f"largest change of total coupling on {net}", f"{before:.3f} -> {after:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Ends whose slack moved between two routed layouts.")
    parser.add_argument("--base-table", required=True, help="per-end table of release 3.1")
    parser.add_argument("--new-table", required=True, help="per-end table of release 3.2")
    parser.add_argument("--base-spef", required=True)
    parser.add_argument("--new-spef", required=True)
    parser.add_argument("--touched", required=True, help="rerouted nets, one a line")
    parser.add_argument("--spares", required=True, help="used spares: function and instance")
    parser.add_argument("--label", required=True, help="mode and corner, such as func_ss")
    parser.add_argument("--checks", nargs="+", default=list(CHECKS), choices=CHECKS)
    parser.add_argument("--threshold", type=float, default=5.0, help="ps")
    parser.add_argument("--min-coupling", type=float, default=0.01, help="fF")
    parser.add_argument("--base-paths", required=True, help="worst-path report of 3.1, written when --timer is given")
    parser.add_argument("--new-paths", required=True, help="worst-path report of 3.2, written when --timer is given")
    parser.add_argument("--timer", help="command that runs OpenSTA on a script")
    parser.add_argument("--libs", help="Liberty files of the corner")
    parser.add_argument("--base-netlist")
    parser.add_argument("--new-netlist")
    parser.add_argument("--base-sdc", help="constraints of 3.1 for the mode and corner")
    parser.add_argument("--new-sdc", help="constraints of 3.2 for the mode and corner")
    parser.add_argument("--output", required=True)
    parser.add_argument("--require-traced", action="store_true")
    arguments = parser.parse_args()

    try:
        touched = {row[0] for row in read_names(arguments.touched, "touched-net list", 1)}
        spares = {row[1] for row in read_names(arguments.spares, "spare list", 2)}
        base_ends = read_table(arguments.base_table, arguments.checks)
        new_ends = read_table(arguments.new_table, arguments.checks)

        # MOVED ENDS
        moves = []
        for key in sorted(set(base_ends) | set(new_ends)):
            before, after = base_ends.get(key), new_ends.get(key)
            if before is not None and after is not None and abs(after - before) <= arguments.threshold:
                continue
            moves.append({"check": key[0], "end": key[1], "base": before, "new": after})

        # PATHS AND PARASITICS
        reports = {}
        for release, ends, report, netlist, spef, sdc in (
                ("3.1", base_ends, arguments.base_paths, arguments.base_netlist, arguments.base_spef,
                 arguments.base_sdc),
                ("3.2", new_ends, arguments.new_paths, arguments.new_netlist, arguments.new_spef,
                 arguments.new_sdc)):
            listed = [(move["check"], move["end"]) for move in moves if (move["check"], move["end"]) in ends]
            if not listed:
                reports[release] = {}
                continue
            if arguments.timer:
                if not (arguments.libs and netlist and sdc):
                    raise InputError(f"--timer needs --libs and the netlist and constraints of {release}")
                run_timer(arguments, listed, report, netlist, spef, sdc)
            reports[release] = read_paths(report)
            for key in listed:
                if key not in reports[release]:
                    raise InputError(f"{report} has no path to {key[1]} ({key[0]})")
                if reports[release][key]["none"] is not None:
                    raise InputError(f"no {release} path to {key[1]} ({key[0]}): {reports[release][key]['none']}")
                if abs(reports[release][key]["slack"] - ends[key]) > SLACK_MATCH:
                    raise InputError(f"{release} path to {key[1]} ({key[0]}) has slack "
                                     f"{reports[release][key]['slack']:.3f}, not the table's {ends[key]:.3f}")
        base = Parasitics(arguments.base_spef, touched)
        new = Parasitics(arguments.new_spef, touched)
        missing = sorted(touched - new.nets)
        if missing:
            raise InputError(f"touched nets not in {arguments.new_spef}: {' '.join(missing)}")

        for move in moves:
            key = (move["check"], move["end"])
            paths = [(release, reports[release].get(key)) for release in ("3.2", "3.1")]
            move["class"], move["cause"], move["coupling"] = classify(
                move, paths, base, new, touched, spares, arguments.min_coupling)
    except (InputError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    # TABLE
    def slack(value):
        return "-" if value is None else f"{value:.3f}"

    header = ("end", "check/corner", "3.1 slack", "3.2 slack", "change", "class", "touched net or cause",
              "coupling fF 3.1 -> 3.2")
    rows = []
    for move in moves:
        change = "-" if move["base"] is None or move["new"] is None else f"{move['new'] - move['base']:+.3f}"
        rows.append((move["end"], f"{move['check']}/{arguments.label}", slack(move["base"]), slack(move["new"]),
                     change, move["class"], move["cause"], move["coupling"]))
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    counts = {name: sum(1 for move in moves if move["class"] == name) for name in CLASSES}
    compared = len(set(base_ends) & set(new_ends))
    lines.append("")
    lines.append(f"{arguments.label}: {compared} ends in both tables, {len(moves)} listed beyond "
                 f"{arguments.threshold:g} ps or in one table only: "
                 + ", ".join(f"{counts[name]} {name}" for name in CLASSES))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(arguments.output, "w") as output:
        output.write(text)

    if arguments.require_traced and counts["not traced"]:
        print(f"FAIL {counts['not traced']} ends not traced")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
