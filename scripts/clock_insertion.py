#!/usr/bin/env python3
"""Summarize the clock arrivals written by scripts/endpoint_slacks.tcl: registers and macros (SRAMs or slices)."""

import statistics
import sys
from collections import defaultdict
from pathlib import Path

for argument in sys.argv[1:]:
    name, _, path = argument.partition("=")
    kinds = defaultdict(list)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"clock_insertion: {path}:{number}: expected kind, pin and arrival, read {line!r}")
        kinds[fields[0]].append(float(fields[2]))
    if not kinds.get("register"):
        sys.exit(f"clock_insertion: {path}: no register arrival")
    mean = statistics.fmean(kinds["register"])
    print(f"{name}: registers {len(kinds['register'])}, mean {mean:.3f} ns, "
          f"from {min(kinds['register']):.3f} to {max(kinds['register']):.3f} ns")
    for kind in ("macro",):
        if kinds.get(kind):
            values = kinds[kind]
            print(f"{name}: {kind} clock pins {len(values)}, from {min(values):.3f} to {max(values):.3f} ns, "
                  f"{min(values) - mean:+.3f} to {max(values) - mean:+.3f} ns from the registers' mean")
