#!/usr/bin/env python3
"""Mode constraints that stand alone, with the port budgets counted from named register clock pins."""

import argparse
import re
import sys
from pathlib import Path

from input_files import InputError

NEIGHBOUR = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
MEAN = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
HELPER_WORDS = re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_tree_built)\b")
CORNERS = ("slow", "typ", "fast")


def written_in(path, seen=()):
    """The lines of a constraints file, with each neighbour that it sources written in where it stands."""
    path = Path(path)
    if path.resolve() in seen:
        raise InputError(f"{path} sources itself")
    if not path.is_file():
        raise InputError(f"no file {path}")
    lines = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        neighbour = NEIGHBOUR.match(line)
        if neighbour:
            inner = path.parent / neighbour.group(1)
            lines.append(f"# {inner.name} written in")
            lines.extend(written_in(inner, seen + (path.resolve(),)))
            lines.append(f"# end of {inner.name}")
            continue
        if "info script" in line:
            raise InputError(f"{path}:{number}: a use of 'info script' that is not a neighbour's source")
        lines.append((line, f"{path}:{number}"))
    return lines


def budget_lines(lines):
    """Check where the budget helper is used; return the clocks that it measures, by variable."""
    clocks = {}
    for item in lines:
        if isinstance(item, str):
            continue
        line, place = item
        source = SOURCE.match(line)
        if source and not source.group(1).endswith("sdc.tcl"):
            raise InputError(f"{place}: sources {source.group(1)}, which is not the budget helper")
        mean = MEAN.match(line)
        if mean:
            clocks[mean.group(1)] = mean.group(2)
        elif HELPER_WORDS.search(line) and not line.lstrip().startswith("#"):
            raise InputError(f"{place}: a use of the budget helper other than 'set NAME [at_mean_arrival CLOCK]'")
    return clocks


def read_arrivals(path):
    """{clock: {pin: latency in ns}} from a table of the arrival session."""
    found = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            raise InputError(f"{path}:{number}: expected clock, pin and latency")
        try:
            found.setdefault(fields[0], {})[fields[1]] = float(fields[2])
        except ValueError:
            raise InputError(f"{path}:{number}: latency {fields[2]!r} is no number") from None
    if not found:
        raise InputError(f"{path} holds no register")
    return found


def nearest(pins, means):
    """The pin whose largest distance from the mean over the given corners is least; ties go by name."""
    ranked = sorted((max(abs(pins[pin][corner] - means[corner]) for corner in means), pin) for pin in pins)
    return ranked[0][1]


def reference_pins(arrivals, clocks):
    """{clock: {corner: (pin, mean, latency)}}, with corner 'all' for the pin nearest the mean at every corner."""
    chosen = {}
    for clock in sorted(set(clocks.values())):
        tables = {}
        for corner in CORNERS:
            if clock not in arrivals[corner]:
                raise InputError(f"no register of {clock} at the {corner} corner")
            tables[corner] = arrivals[corner][clock]
        names = set(tables["slow"])
        if any(set(table) != names for table in tables.values()):
            raise InputError(f"the registers of {clock} differ between corners")
        pins = {pin: {corner: tables[corner][pin] for corner in CORNERS} for pin in names}
        means = {corner: sum(tables[corner].values()) / len(names) for corner in CORNERS}
        chosen[clock] = {}
        for corner in CORNERS:
            pin = nearest(pins, {corner: means[corner]})
            chosen[clock][corner] = (pin, means[corner], pins[pin][corner])
        pin = nearest(pins, means)
        chosen[clock]["all"] = (pin, None, max(abs(pins[pin][corner] - means[corner]) for corner in CORNERS))
    return chosen


def reference_block(chosen):
    """The lines that stand for the budget helper: the corner's pin of each clock, and the times behind it."""
    lines = [
        "# The budgets count from the mean clock arrival at the registers, which moves",
        "# with the corner. Each clock names the register clock pin nearest that mean at",
        "# each corner of this layout. Set rob_corner to slow, typ or fast before reading",
        "# this file to time that corner. Without it the file takes the pin nearest the",
        "# mean at all three corners, for a session that loads several.",
        "#",
        "#   clock    corner   mean (ns)   pin (ns)",
    ]
    for clock, corners in chosen.items():
        for corner in CORNERS:
            pin, mean, latency = corners[corner]
            lines.append(f"#   {clock:<8} {corner:<8} {mean:9.6f}   {latency:9.6f}")
    for clock, corners in chosen.items():
        lines.append(f"#   The pin of {clock} for all corners lies within {corners['all'][2] * 1000:.1f} ps of each mean.")
    lines += [
        "if {![info exists ::rob_corner]} { set ::rob_corner all }",
        "set_propagated_clock [all_clocks]",
        "set reference_pins {",
    ]
    for clock, corners in chosen.items():
        lines.append(f"  {clock} {{")
        for corner in CORNERS + ("all",):
            lines.append(f"    {corner} {{{corners[corner][0]}}}")
        lines.append("  }")
    lines.append("}")
    return lines


def standalone(lines, clocks, chosen):
    """The written-in file with the helper's lines replaced; without chosen pins, each clock stands alone."""
    out = []
    block_written = False
    for item in lines:
        if isinstance(item, str):
            out.append(item)
            continue
        line, _ = item
        if SOURCE.match(line):
            continue
        mean = MEAN.match(line)
        if mean:
            name, clock = mean.groups()
            if not block_written:
                out.extend(reference_block(chosen) if chosen else ["set_propagated_clock [all_clocks]"])
                block_written = True
            if chosen:
                out.append(f"set {name} [list -clock {clock} -reference_pin "
                           f"[get_pins [dict get $reference_pins {clock} $::rob_corner]]]")
            else:
                out.append(f"set {name} [list -clock {clock}]")
            continue
        out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="the mode's constraints, which may source neighbours and the budget helper")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--arrivals", action="append", default=[], metavar="CORNER=FILE",
                        help="register clock arrivals of the mode at slow, typ and fast; without them the "
                             "budgets count from each clock's edge, as before a tree is built")
    parser.add_argument("--drop", action="append", default=[], metavar="COMMAND",
                        help="leave out every line that starts with this command")
    parser.add_argument("--title", help="first line of the written file")
    arguments = parser.parse_args()

    try:
        lines = written_in(arguments.sdc)
        lines = [item for item in lines
                 if isinstance(item, str) or not any(item[0].lstrip().startswith(word + " ") for word in arguments.drop)]
        clocks = budget_lines(lines)
        chosen = None
        if arguments.arrivals:
            arrivals = {}
            for pair in arguments.arrivals:
                corner, _, path = pair.partition("=")
                if corner not in CORNERS or not path:
                    raise InputError(f"--arrivals takes slow, typ or fast=FILE, not {pair!r}")
                arrivals[corner] = read_arrivals(path)
            missing = set(CORNERS) - set(arrivals)
            if missing:
                raise InputError(f"no arrivals at {', '.join(sorted(missing))}")
            if not clocks:
                raise InputError(f"{arguments.sdc} measures no clock with at_mean_arrival")
            chosen = reference_pins(arrivals, clocks)
        text = standalone(lines, clocks, chosen)
    except InputError as error:
        print(f"standalone_sdc: {error}", file=sys.stderr)
        sys.exit(1)

    if arguments.title:
        text = [arguments.title] + text
    for number, line in enumerate(text, 1):
        if SOURCE.match(line) or re.search(r"(^|[\s{\"\[])/opt/", line):
            print(f"standalone_sdc: line {number} still sources a file or names /opt: {line}", file=sys.stderr)
            sys.exit(1)
    Path(arguments.output).write_text("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
