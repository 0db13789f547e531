#!/usr/bin/env python3
"""Cut a routed top DEF down to its header, die area, rows, pins and the instances of one macro, for a frozen
start that keeps only the outline and the pins."""

import argparse
import re
import sys
from pathlib import Path

KEPT_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("-o", "--output", type=Path, required=True)
    parser.add_argument("--source", required=True, help="what the DEF is, for the title line")
    parser.add_argument("--macro", required=True, help="master whose instances are kept, so that the cut DEF still has cells")
    args = parser.parse_args()

    lines = args.def_file.read_text().splitlines()
    out = [f"# Written by scripts/released_pins.py from {args.source}: outline, rows, pins and the {args.macro} instances only"]
    instances = [line for line in lines if re.match(rf"\s+- \S+ {re.escape(args.macro)} \+", line)]
    if not instances:
        sys.exit(f"released_pins: {args.def_file} has no instance of {args.macro}")
    found = set()
    in_pins = False
    for line in lines:
        word = line.split(" ", 1)[0]
        if in_pins:
            out.append(line)
            if line.startswith("END PINS"):
                in_pins = False
                found.add("END PINS")
        elif word in KEPT_STATEMENTS:
            out.append(line)
            found.add(word)
        elif word == "PINS":
            out.append(line)
            in_pins = True
            found.add("PINS")
    missing = [name for name in KEPT_STATEMENTS + ("PINS", "END PINS") if name not in found]
    if missing:
        sys.exit(f"released_pins: {args.def_file} has no {', '.join(missing)}")
    out.append(f"COMPONENTS {len(instances)} ;")
    out.extend(instances)
    out.append("END COMPONENTS")
    out.append("END DESIGN")
    args.output.write_text("\n".join(out) + "\n")
    pins = sum(1 for line in out if line.lstrip().startswith("- ")) - len(instances)
    print(f"{args.output}: {pins} pins, {len(instances)} instances of {args.macro}")


if __name__ == "__main__":
    main()
