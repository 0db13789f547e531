#!/usr/bin/env python3
"""Copy a LEF abstract with the first RECT of one pin moved by a distance in y."""

import re
import sys
from pathlib import Path

source, output, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = Path(source).read_text()
block = re.search(rf"^  PIN {re.escape(pin)}$.*?^  END {re.escape(pin)}$", text, re.M | re.S)
if not block:
    sys.exit(f"{source}: no PIN {pin}")


def moved(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
    return f"RECT  {x0:g} {y0 + shift:g} {x1:g} {y1 + shift:g} ;"


pin_text, count = re.subn(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", moved, block[0], count=1)
if not count:
    sys.exit(f"{source}: PIN {pin} has no RECT")
Path(output).parent.mkdir(parents=True, exist_ok=True)
Path(output).write_text(text[:block.start()] + pin_text + text[block.end():])
print(f"{output}: PIN {pin} moved {shift:g} um in y")
