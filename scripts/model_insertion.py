#!/usr/bin/env python3
"""Clock insertion delay that a block's Liberty model states: the first entry of each clock pin's
max_clock_tree_path table, held to a ceiling per pin."""

import argparse
import re
import sys
from pathlib import Path


def insertions(liberty):
    text = Path(liberty).read_text()
    found = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', text):
        depth, end = 1, match.end()
        while depth and end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        body = text[match.end():end]
        table = re.search(r'timing_type\s*:\s*"?max_clock_tree_path"?\s*;.*?values\s*\(\s*"([^"]+)"', body, re.S)
        if table:
            found[match.group(1)] = float(table.group(1).split(",")[0])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("--pin", action="append", required=True, metavar="PIN[=CEILING_NS]")
    args = parser.parse_args()

    found = insertions(args.liberty)
    failed = False
    for spec in args.pin:
        pin, _, ceiling = spec.partition("=")
        if pin not in found:
            print(f"{pin}: no max_clock_tree_path table in {args.liberty}")
            failed = True
            continue
        verdict = ""
        if ceiling:
            over = found[pin] > float(ceiling)
            failed |= over
            verdict = f" (at most {float(ceiling):.2f}, {'FAIL' if over else 'PASS'})"
        print(f"{pin}: {found[pin]:.3f} ns{verdict}")
    print(f"model insertion: {args.liberty}, {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
