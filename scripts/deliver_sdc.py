#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

# Words that tie a constraint to the timer session of the project flow. A line that
# holds one and is not one of the forms rewritten below stops the generator.
SESSION_WORDS = ("/opt/signoff", "sdc.tcl", "at_mean_arrival", "mean_clock_arrival", "clock_arrival",
                "-reference_pin", "clock_tree_built")

DELAY_FLAGS = {"-max", "-min", "-rise", "-fall", "-clock_fall", "-add_delay", "-level_sensitive"}
NUMBER = re.compile(r"^[+-]?(\d+(\.\d*)?|\.\d+)([eE][+-]?\d+)?$")


class Refused(Exception):
    pass


def words(command):
    # Splits a Tcl command into words, keeping bracketed and braced groups whole.
    found = []
    word = ""
    depth = 0
    for char in command:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                found.append(word)
            word = ""
        else:
            word += char
    if depth != 0:
        raise Refused("unbalanced brackets")
    if word:
        found.append(word)
    return found


def commands(path):
    # Yields (first line number, text) with backslash continuations joined.
    pending = ""
    start = 0
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if not pending:
                start = number
            if line.endswith("\\") and not line.lstrip().startswith("#"):
                pending += line[:-1] + " "
                continue
            yield start, pending + line
            pending = ""
    if pending:
        yield start, pending


def number_text(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def rewrite_delay(parts, references, arrivals):
    command = parts[0]
    reference = None
    flags = []
    positional = []
    rest = parts[1:]
    while rest:
        word = rest.pop(0)
        match = re.fullmatch(r"\{\*\}\$(\w+)", word)
        if match:
            if match.group(1) not in references:
                raise Refused(f"${match.group(1)} is not a clock reference set in this file")
            if reference:
                raise Refused("two clock references")
            reference = references[match.group(1)]
        elif word in ("-clock", "-reference_pin"):
            raise Refused(f"{word} beside a clock reference")
        elif word in ("-network_latency_included", "-source_latency_included"):
            raise Refused(f"{word} changes how the clock latency is counted")
        elif word in DELAY_FLAGS:
            flags.append(word)
        elif word.startswith("-") and not NUMBER.match(word):
            raise Refused(f"unknown option {word}")
        else:
            positional.append(word)
    if len(positional) != 2:
        raise Refused("expected a delay and a port list")
    delay, ports = positional
    if not NUMBER.match(delay):
        raise Refused(f"delay {delay} is not a number")
    if reference not in arrivals:
        raise Refused(f"no mean arrival measured for {reference}")
    mean = arrivals[reference][0]
    shifted = float(delay) + mean if command == "set_input_delay" else float(delay) - mean
    return " ".join([command, "-clock", reference] + flags + [number_text(shifted), ports])


def read_arrivals(path):
    facts = {}
    arrivals = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "clock" and len(fields) == 8:
                    arrivals[fields[1]] = (float(fields[2]), int(fields[3]), float(fields[6]), float(fields[7]))
                elif fields[0] in ("database", "corner", "parasitics") and len(fields) == 2:
                    facts[fields[0]] = fields[1]
                else:
                    raise ValueError
            except ValueError:
                sys.exit(f"{path}:{number}: line not understood: {line.rstrip()}")
    for key in ("database", "corner", "parasitics"):
        if key not in facts:
            sys.exit(f"{path}: no {key} line")
    if not arrivals:
        sys.exit(f"{path}: no clock measured")
    return facts, arrivals


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Writes a stand-alone SDC from the project constraints.")
    parser.add_argument("source", help="project constraints of the mode")
    parser.add_argument("arrivals", help="mean clock arrivals measured for the corner")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    facts, arrivals = read_arrivals(args.arrivals)
    references = {}
    body = []
    errors = []
    rewritten = 0
    for number, line in commands(args.source):
        code = line.strip()
        try:
            parts = words(code) if code and not code.startswith("#") else []
            if parts[:1] == ["source"] and len(parts) == 2 and parts[1].endswith("/sdc.tcl"):
                body += ["# PROPAGATED CLOCKS",
                         "# The port delays include the mean register clock arrival, so they hold only",
                         "# with the clocks propagated through the tree.",
                         "set_propagated_clock [all_clocks]"]
                continue
            if parts[:1] in (["source"], ["read_sdc"], ["include"]):
                raise Refused("reads another file")
            match = re.fullmatch(r"set\s+(\w+)\s+\[\s*at_mean_arrival\s+(\w+)\s*\]", code)
            if match:
                references[match.group(1)] = match.group(2)
                continue
            if parts[:1] in (["set_input_delay"], ["set_output_delay"]) and "{*}$" in code:
                body.append(rewrite_delay(parts, references, arrivals))
                rewritten += 1
                continue
            for word in SESSION_WORDS:
                if word in line:
                    raise Refused(f"refers to {word}")
            for name in references:
                if re.search(r"\$\{?" + name + r"\b", line):
                    raise Refused(f"uses the clock reference ${name}")
            body.append(line)
        except Refused as reason:
            errors.append(f"{args.source}:{number}: {reason}: {code}")
    for error in errors:
        print("Error:", error, file=sys.stderr)
    if errors:
        return 1

    corner = facts["corner"]
    database = facts["database"]
    means = [f"#   {clock}: {mean:.3f} ps over {count} registers (early {early:.3f} ps, late {late:.3f} ps)"
             for clock, (mean, count, early, late) in sorted(arrivals.items())]
    header = [
        f"# Generated by scripts/deliver_sdc.py from {args.source}. Do not edit.",
        f"# Database {database} (sha256 {sha256(database)[:16]}), corner {corner},",
        f"# parasitics {facts['parasitics']}.",
        f"# Mean register clock arrival M at {corner}:",
        *means,
        "#",
        "# The project constraints give each port a budget B against the mean clock arrival M",
        "# at the rising-edge registers of its clock, midway between early and late arrival.",
        "# Here the budgets are taken against the clock port instead, whose edge is ideal,",
        "# while the clocks are propagated inside the macro. The timer starts an input delay",
        "# and ends an output delay at the ideal port edge and adds no clock latency to",
        "# either, so M is folded into every port delay:",
        "#   input:  -max B + M, -min 0 + M",
        "#   output: -max B - M, -min 0 - M",
        "# A port register at M then sees the budget B. The numbers hold for this",
        f"# layout at {corner} only. A timer given the reference register instead takes its late",
        "# arrival for -max and its early arrival for -min, so its port slack differs from",
        "# the slack with these numbers by up to half the early-to-late spread above.",
        f"# {rewritten} port delays were rewritten.",
        "",
        "set_units -time ps -capacitance fF",
        "",
    ]
    with open(args.output, "w") as output:
        output.write("\n".join(header + body) + "\n")
    print(f"{args.output}: {rewritten} port delays against the clock ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
