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
    macros = kinds.get("macro")
    if macros:
        print(f"{name}: macro clock pins {len(macros)}, from {min(macros):.3f} to {max(macros):.3f} ns, "
              f"{min(macros) - mean:+.3f} to {max(macros) - mean:+.3f} ns from the registers' mean")
