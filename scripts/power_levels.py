#!/usr/bin/env python3
"""Workload power of a slice and of a top's own cells, by release, from sign-off's reports.

The top's run counts each slice as a macro at the slice's own figure, so the top's own
cells are the top's power less four slices, and its clock figure is its own tree alone."""

import argparse
import json
import sys
from pathlib import Path

SLICES = 4
FIGURES = ("power_mw", "clock_power_mw")


def figures(run):
    report = Path(run) / "report.json"
    if not report.is_file():
        raise SystemExit(f"power levels: no {report}")
    values = json.loads(report.read_text()).get("figures", {})
    missing = [name for name in FIGURES if not isinstance(values.get(name), (int, float))]
    if missing:
        raise SystemExit(f"power levels: {report} gives no {', '.join(missing)}")
    return {name: values[name] for name in FIGURES}


def release(spec):
    name, _, runs = spec.partition("=")
    parts = runs.split(",")
    if not name or len(parts) != 2:
        raise SystemExit(f"power levels: expected NAME=SLICE_RUN,TOP_RUN, read {spec!r}")
    slice_run, top_run = (figures(run) for run in parts)
    return {
        "name": name,
        "slice": slice_run["power_mw"],
        "slice_clock": slice_run["clock_power_mw"],
        "top": top_run["power_mw"],
        "top_own": top_run["power_mw"] - SLICES * slice_run["power_mw"],
        "top_clock_own": top_run["clock_power_mw"],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("releases", nargs=2, metavar="NAME=SLICE_RUN,TOP_RUN",
                        help="the earlier release first, then the one judged against it")
    args = parser.parse_args()
    before, after = (release(spec) for spec in args.releases)

    print(f"{'mW':24s} {before['name']:>8s} {after['name']:>8s}")
    rows = (("slice", "slice"), ("slice clock tree", "slice_clock"), ("top, whole", "top"),
            ("top's own cells", "top_own"), ("top's own clock tree", "top_clock_own"))
    for label, key in rows:
        print(f"{label:24s} {before[key]:8.3f} {after[key]:8.3f}")
    for entry in (before, after):
        print(f"{entry['name']}: clock trees {100 * entry['slice_clock'] / entry['slice']:.1f}% of the slice, "
              f"{100 * entry['top_clock_own'] / entry['top_own']:.1f}% of the top's own cells")

    failed = [label for label, key in (("slice", "slice"), ("top's own cells", "top_own")) if not after[key] < before[key]]
    for label in failed:
        print(f"{label}: {after['name']} is not below {before['name']}")
    print(f"power levels: {after['name']} below {before['name']} at the slice and the top's own cells, "
          f"{'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
