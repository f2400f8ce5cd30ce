#!/usr/bin/env python3
# ----------------------------------------------------------------------
# write_sdc.py    Stand-alone hand-off constraints of one mode
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys

ARRIVAL = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$")
TREE_BUILT = re.compile(r"^if\s+\{\[info exists ::clock_tree_built\][^{]*\}\s*\{\s*(.*?)\s*\}$", re.S)
LAGS = re.compile(r"^set\s+(\w+)\s+\[lmap\s+(\w+)\s+\[get_scenes\]\s+\{\s*expr\s+\{"
                  r"\[mean_clock_arrival\s+(\w+)\s+\$\2\]\s*-\s*\[mean_clock_arrival\s+(\w+)\s+\$\2\]\}\s*\}\]$", re.S)
PORT_DELAY = re.compile(r"^(set_(input|output)_delay)(\s+)\{\*\}\$(\w+)(\s+)-(max|min)(\s+)"
                        r"(\[expr\s+\{[^{}]*\}\]|\S+)(.*)$", re.S)
EXPRESSION = re.compile(r"^\[expr\s+\{([^{}]*)\}\]$")
LEFT_OVER = ["at_mean_arrival", "mean_clock_arrival", "clock_tree_built", "reference_pin", "/opt/"]


def commands(text):
    """Logical lines: a command runs on while its braces or brackets are open."""
    pending = []
    depth = 0
    for line in text.splitlines():
        pending.append(line)
        if not line.lstrip().startswith("#"):
            depth += line.count("{") + line.count("[") - line.count("}") - line.count("]")
        if depth <= 0 and not line.endswith("\\"):
            yield "\n".join(pending)
            pending = []
            depth = 0
    if pending:
        yield "\n".join(pending)


def budget(direction, side, value, variable):
    arrival = f"${variable}_{'late' if side == 'max' else 'early'}"
    inner = EXPRESSION.match(value)
    if inner:
        value = f"({inner.group(1).strip()})"
    if direction == "input":
        return arrival if value == "0" else f"[expr {{{value} + {arrival}}}]"
    return f"[expr {{-{arrival}}}]" if value == "0" else f"[expr {{{value} - {arrival}}}]"


def align(body):
    """Rewritten port delays, padded so that their port lists line up."""
    lines = []
    group = []
    for entry in body + [""]:
        if isinstance(entry, tuple):
            group.append(entry)
            continue
        width = max((len(head) for head, _ in group), default=0)
        lines.extend(f"{head:<{width}} {rest}" for head, rest in group)
        group = []
        lines.append(entry)
    return lines[:-1]


def arrival_table(name, clocks, records):
    lines = [
        "# ======================================================================",
        "# Register arrivals",
        "# ======================================================================",
        "",
        "# Each clock's arrival at the register nearest the mean arrival of its",
        "# tree, early for -min and late for -max, in ps, as read from the final",
        "# database at each corner. The port budgets count from these, so the",
        "# file is read in one session for each corner, with tru_corner set to",
        "# SS or FF.",
        f"if {{![info exists ::tru_corner] || $::tru_corner ni {{{' '.join(records)}}}}} {{",
        f"    error \"{name}: set tru_corner to {' or '.join(records)} before reading\"",
        "}",
        "",
        "# Register nearest the mean arrival of each tree",
    ]
    for corner, record in records.items():
        for clock in clocks.values():
            lines.append(f"#   {corner}  {clock:<9} {record['clocks'][clock]['register']}")
    lines.append("set register_arrival {")
    for corner, record in records.items():
        for clock in clocks.values():
            times = record["clocks"][clock]
            key = f"{corner},{clock}"
            lines.append(f"    {key:<12} {{{times['early']:.3f} {times['late']:.3f}}}")
    lines.append("}")
    width = max(len(clock) for clock in clocks.values()) + 1
    early = max(len(variable) for variable in clocks) + len("_early")
    for variable, clock in clocks.items():
        key = f"{clock}]"
        lines.append(f"lassign [dict get $register_arrival $::tru_corner,{key:<{width}} "
                     f"{variable + '_early':<{early}} {variable}_late")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="the project's constraints of the mode")
    parser.add_argument("--arrival", action="append", required=True, help="arrival record of one corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--no-driving-cell", action="store_true",
                        help="leave out set_driving_cell, for the Liberty model")
    args = parser.parse_args()

    records = {}
    for path in args.arrival:
        record = json.load(open(path))
        records[record["corner"]] = record
    name = args.out.rsplit("/", 1)[-1]
    source = args.sdc.rsplit("/", 1)[-1]

    clocks = {}
    body = []
    for command in commands(open(args.sdc).read()):
        stripped = command.strip()

        if stripped.startswith("source "):
            continue

        match = ARRIVAL.match(stripped)
        if match:
            if not clocks:
                body.append("\x00arrivals")
            clocks[match.group(1)] = match.group(2)
            continue

        # The lag between two clocks' mean arrivals becomes this corner's
        # figure. The comment above it speaks of a session with several
        # corners, so it is replaced.
        match = LAGS.match(stripped)
        if match:
            variable, _, later, earlier = match.groups()
            for corner, record in records.items():
                if later not in record["clocks"] or earlier not in record["clocks"]:
                    sys.exit(f"write_sdc: no {corner} mean arrival for {later} or {earlier}")
            while body and isinstance(body[-1], str) and body[-1].lstrip().startswith("#"):
                body.pop()
            lags = " ".join(f"{corner} {record['clocks'][later]['mean'] - record['clocks'][earlier]['mean']:.3f}"
                            for corner, record in records.items())
            body.append(f"# Lag of the {later} registers' mean arrival behind {earlier}'s at each\n"
                        f"# corner, in ps. The {later} port budgets are moved by it, so that they\n"
                        f"# count from {earlier}'s mean arrival.\n"
                        f"set {variable} [dict get {{{lags}}} $::tru_corner]")
            continue

        match = TREE_BUILT.match(stripped)
        if match:
            body.append(match.group(1))
            continue

        if args.no_driving_cell and stripped.startswith("set_driving_cell"):
            continue

        match = PORT_DELAY.match(stripped)
        if match:
            command_name, direction, gap, variable, gap2, side, gap3, value, rest = match.groups()
            if variable not in clocks:
                sys.exit(f"write_sdc: ${variable} is not set by at_mean_arrival")
            delay = budget(direction, side, value, variable)
            body.append((f"{command_name}{gap}-clock {clocks[variable]}{gap2}-{side}{gap3}{delay}", rest.strip()))
            continue

        body.append(command)

    for corner, record in records.items():
        missing = [clock for clock in clocks.values() if clock not in record["clocks"]]
        if missing:
            sys.exit(f"write_sdc: no {corner} arrival for {', '.join(missing)}")

    text = "\n".join(align(body))
    text = text.replace("\x00arrivals", arrival_table(name, clocks, records))
    text = re.sub(r"\n{3,}", "\n\n", text).rstrip() + "\n"

    # Banner, then where the file comes from
    lines = text.split("\n")
    lines[3:3] = ["", f"# Written by flow/handoff/write_sdc.py from constraints/{source} and the",
                  "# final database (make handoff). Every port budget and exception is",
                  "# that of the project's constraints."]
    text = "\n".join(lines)

    for word in LEFT_OVER:
        if word in text:
            sys.exit(f"write_sdc: {word} is left in {name}")
    for variable in clocks:
        if "{*}$" + variable in text:
            sys.exit(f"write_sdc: ${variable} is still used in {name}")

    with open(args.out, "w") as out:
        out.write(text)
    print(f"write_sdc: {name} from {source}, arrivals of {', '.join(clocks.values())} "
          f"at {', '.join(records)}")


if __name__ == "__main__":
    main()
