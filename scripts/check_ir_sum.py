#!/usr/bin/env python3
"""Static IR drop of the slice and the top added, against the shared limit."""

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+", metavar="LEVEL=REPORT")
parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply")
arguments = parser.parse_args()


def figure_value(figure):
    return figure["value"] if isinstance(figure, dict) else figure


# Drop of each rail in one level's report
# Figures named ir_drop_pct_NET give a rail alone. Without them, the level's
# ir_drop_pct, its worst rail, stands for every rail.
def read_drops(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise ValueError(f"missing input {path} ({error.strerror})")
    except json.JSONDecodeError as error:
        raise ValueError(f"{path} is not JSON ({error.msg})")
    figures = dict(report.get("figures", {}))
    figures.update(report.get("checks", {}).get("ir", {}).get("figures", {}))
    drops = {}
    for name, figure in figures.items():
        if name.startswith("ir_drop_pct"):
            value = figure_value(figure)
            if not isinstance(value, (int, float)):
                raise ValueError(f"{path}: {name} has no number")
            drops[name[len("ir_drop_pct"):].lstrip("_") or "worst rail"] = float(value)
    if not drops:
        raise ValueError(f"{path}: no ir_drop_pct figure")
    return drops


levels = {}
for item in arguments.reports:
    level, _, path = item.partition("=")
    try:
        levels[level] = read_drops(path)
    except ValueError as error:
        print(f"ir sum: FAIL, {level}: {error}")
        sys.exit(1)

rails = sorted({rail for drops in levels.values() for rail in drops if rail != "worst rail"}) or ["worst rail"]
failed = False
largest = 0.0
for rail in rails:
    parts = []
    total = 0.0
    for level, drops in levels.items():
        drop = drops.get(rail, drops.get("worst rail"))
        if drop is None:
            print(f"ir sum: FAIL, {level} gives no drop for {rail}")
            sys.exit(1)
        parts.append(f"{level} {drop:.3f}%")
        total += drop
    largest = max(largest, total)
    over = total > arguments.limit
    failed |= over
    print(f"  {rail}: {' + '.join(parts)} = {total:.3f}%{' over' if over else ''}")

print(f"ir sum: largest {largest:.3f}% (limit {arguments.limit:g}%) {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
