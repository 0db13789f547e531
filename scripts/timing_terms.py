#!/usr/bin/env python3
"""Term-by-term table of named paths across timing setups (logs of timing_terms.tcl)."""
import argparse
import re
import sys

FIELDS = ("launch", "data", "capture", "check", "rest")


def read_log(path):
    """{label: dict of slack, terms, start, end} from PATH lines, or 'untimed'."""
    paths = {}
    worst = None
    with open(path) as log:
        for line in log:
            if line.startswith("Error"):
                sys.exit(f"{path}: {line.strip()}")
            if line.startswith("worst slack:"):
                worst = float(line.split()[2])
            if not line.startswith("PATH\t"):
                continue
            cells = line.rstrip("\n").split("\t")
            if cells[2] == "untimed":
                paths[cells[1]] = "untimed"
                continue
            entry = {"slack": float(cells[2]), "start": cells[-2], "end": cells[-1]}
            pairs = dict(zip(cells[3:-2:2], cells[4:-2:2]))
            for field in FIELDS:
                entry[field] = float(pairs[field])
            paths[cells[1]] = entry
    if worst is None:
        sys.exit(f"{path}: no worst slack line, the session did not finish")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("setups", nargs="+", help="NAME=LOG, in the order the terms are swapped")
    parser.add_argument("--paths", default="", help="comma-separated labels to tabulate")
    parser.add_argument("--write-paths", help="write the worst path of the first and last setup as a path list")
    args = parser.parse_args()

    setups = []
    for item in args.setups:
        name, _, log = item.partition("=")
        if not log:
            sys.exit(f"setup '{item}' is not NAME=LOG")
        setups.append((name, read_log(log)))
    if args.write_paths:
        with open(args.write_paths, "w") as out:
            for label, (name, paths) in (("flow_worst", setups[0]), ("signoff_worst", setups[-1])):
                worst = paths.get("worst")
                if not isinstance(worst, dict):
                    sys.exit(f"setup {name}: no worst path")
                out.write(f"{label} {worst['start']} {worst['end']}\n")
        return 0
    labels = [label for label in args.paths.split(",") if label] or list(setups[0][1])

    for label in labels:
        first = next((paths[label] for _, paths in setups if isinstance(paths.get(label), dict)), None)
        if first is None:
            sys.exit(f"path {label}: timed in no setup")
        print(f"{label}: {first['start']} to {first['end']}")
        print(f"  {'setup':<12} {'slack':>7} {'step':>7} " + " ".join(f"{field:>8}" for field in FIELDS))
        previous = None
        for name, paths in setups:
            entry = paths.get(label)
            if entry is None:
                sys.exit(f"path {label}: missing from setup {name}")
            if entry == "untimed":
                print(f"  {name:<12} {'untimed':>7}")
                previous = None
                continue
            if (entry["start"], entry["end"]) != (first["start"], first["end"]) and not label.startswith("worst"):
                sys.exit(f"path {label}: setup {name} timed {entry['start']} to {entry['end']}")
            step = "" if previous is None else f"{entry['slack'] - previous:+.3f}"
            print(f"  {name:<12} {entry['slack']:>7.3f} {step:>7} " + " ".join(f"{entry[field]:>8.3f}" for field in FIELDS))
            previous = entry["slack"]
    return 0


if __name__ == "__main__":
    sys.exit(main())
