#!/usr/bin/env python3
"""Group the failing endpoints of one or more timing runs by the part of the design they belong to."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Classes, first match on "startpoint endpoint" wins
UNITS = [
    ("crossbar grant and slot count", r"(^|[ .])u_crossbar\."),
    ("slice scanner", r"u_scanner\."),
    ("slice scoreboard", r"u_scoreboard\."),
    ("release and CRC", r"u_release\.|crc"),
    ("slice write port and slot buffer", r"u_write_port\.|u_slot_buffer\.|u_slot_table\.|u_write_queue\."),
    ("merge", r"(^|[ .])u_merge\."),
    ("channel registers", r"(^|[ .])u_channel_reg\."),
]
SLICE = re.compile(r"^(u_slice\d)/")


def slice_of(name):
    match = SLICE.match(name)
    return match[1] if match else None


def is_port(name):
    return "/" not in name


def classify(start, end, flat):
    if flat and slice_of(start) != slice_of(end):
        return "crossings of the hierarchy"
    if "u_macro/" in start or "u_macro/" in end:
        return "memories"
    if is_port(end):
        return "output ports " + re.split(r"[_\[]", end)[0] + "_"
    if is_port(start):
        return "input ports " + re.split(r"[_\[]", start)[0] + "_"
    both = f"{start} {end}"
    for name, pattern in UNITS:
        if re.search(pattern, both):
            return name
    unit = end.split("/")[1] if slice_of(end) else end.split(".")[0]
    return "other, " + unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="NAME=FILE of scripts/endpoint_slacks.tcl; NAME ending in 'flat' takes slices apart")
    parser.add_argument("--below", type=float, default=0.0, help="slack under which an endpoint counts, ns (0: failing)")
    args = parser.parse_args()
    for run in args.runs:
        name, _, path = run.partition("=")
        if not path:
            sys.exit(f"endpoint_classes: expected NAME=FILE, read {run!r}")
        classes = defaultdict(list)
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            fields = line.split("\t")
            if len(fields) != 3:
                sys.exit(f"endpoint_classes: {path}:{number}: expected slack, endpoint and startpoint, read {line!r}")
            slack, end, start = float(fields[0]), fields[1], fields[2]
            if slack < args.below:
                classes[classify(start, end, name.endswith("flat"))].append(slack)
        what = "failing endpoints" if args.below == 0 else f"endpoints under {args.below:g} ns"
        print(f"{name}: {sum(len(values) for values in classes.values())} {what}")
        print(f"  {'class':42s} {'count':>6s} {'worst (ns)':>11s} {'total (ns)':>11s}")
        for label, values in sorted(classes.items(), key=lambda item: min(item[1])):
            print(f"  {label:42s} {len(values):6d} {min(values):11.3f} {sum(values):11.3f}")


if __name__ == "__main__":
    main()
