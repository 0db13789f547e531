#!/usr/bin/env python3
"""Count the instances of banned cells in Verilog netlists and DEF files; any one of them fails."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--dont-use", required=True, help="banned cells, one a line")
parser.add_argument("files", nargs="+")
args = parser.parse_args()

banned = Path(args.dont_use).read_text().split()
if not banned:
    sys.exit(f"banned cells: FAIL, {args.dont_use} names no cell")

failed = False
for name in args.files:
    try:
        text = Path(name).read_text()
    except OSError as error:
        print(f"banned cells: FAIL, {error}")
        failed = True
        continue
    if name.endswith(".def"):
        section = re.search(r"^COMPONENTS (\d+) ;$(.*?)^END COMPONENTS", text, re.M | re.S)
        masters = re.findall(r"^\s*- \S+ (\S+)", section[2], re.M) if section else []
        if not section or len(masters) != int(section[1]):
            print(f"banned cells: FAIL, {name}: cannot read its components")
            failed = True
            continue
    else:
        masters = re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", text, re.M)
        if not masters:
            print(f"banned cells: FAIL, {name}: no cell instance found")
            failed = True
            continue
    counts = Counter(master for master in masters if master in banned)
    words = ", ".join(f"{cell} {counts[cell]}" for cell in banned)
    print(f"{name}: {len(masters)} instances; {words}")
    failed |= bool(counts)

print("banned cells: FAIL" if failed else "banned cells: PASS")
sys.exit(1 if failed else 0)
