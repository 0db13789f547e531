#!/usr/bin/env python3
"""Workload power of a slice and of a top's own cells against an earlier release's recorded figures.

The top's sign-off run counts each slice as a macro at the slice's own figure, so the
top's own cells are the top's power less four slices, and its clock figure is its own
tree alone."""

import argparse
import csv
import json
import sys
from pathlib import Path

SLICES = 4


def run_figures(run):
    report = Path(run) / "report.json"
    if not report.is_file():
        sys.exit(f"power levels: no {report}")
    values = json.loads(report.read_text()).get("figures", {})
    missing = [name for name in ("power_mw", "clock_power_mw") if not isinstance(values.get(name), (int, float))]
    if missing:
        sys.exit(f"power levels: {report} gives no {', '.join(missing)}")
    return values


def recorded_power(record, name):
    with open(record, newline="") as handle:
        for row in csv.reader(handle):
            if len(row) == 3 and row[0] == name and row[1] == "power_mw":
                return float(row[2])
    sys.exit(f"power levels: {record} has no power_mw of {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True, help="the runs table of recorded figures")
    parser.add_argument("--before", required=True, metavar="NAME:SLICE,TOP", help="release name and its recorded configurations")
    parser.add_argument("--after", required=True, metavar="NAME:SLICE_RUN,TOP_RUN", help="release name and its sign-off run folders")
    args = parser.parse_args()

    before_name, _, before_configs = args.before.partition(":")
    after_name, _, after_runs = args.after.partition(":")
    configs, runs = before_configs.split(","), after_runs.split(",")
    if len(configs) != 2 or len(runs) != 2:
        sys.exit("power levels: --before and --after each name a slice and a top")

    before_slice, before_top = (recorded_power(args.record, name) for name in configs)
    slice_run, top_run = (run_figures(run) for run in runs)
    before = {"slice": before_slice, "top": before_top, "own": before_top - SLICES * before_slice}
    after = {"slice": slice_run["power_mw"], "top": top_run["power_mw"],
             "own": top_run["power_mw"] - SLICES * slice_run["power_mw"]}

    print(f"{'mW':20s} {before_name:>8s} {after_name:>8s}")
    for label, key in (("slice", "slice"), ("top's own cells", "own"), ("top with slices", "top")):
        print(f"{label:20s} {before[key]:8.3f} {after[key]:8.3f}")
    print(f"{after_name} clock trees: slice {slice_run['clock_power_mw']:.3f} mW "
          f"({100 * slice_run['clock_power_mw'] / after['slice']:.1f}%), top's own "
          f"{top_run['clock_power_mw']:.3f} mW ({100 * top_run['clock_power_mw'] / after['own']:.1f}%)")

    failed = [label for label, key in (("slice", "slice"), ("top's own cells", "own")) if not after[key] < before[key]]
    for label in failed:
        print(f"{label}: {after_name} is not below {before_name}")
    print(f"power levels: {after_name} below {before_name} at the slice and the top's own cells, "
          f"{'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
