#!/usr/bin/env python3
"""Copy a stitched netlist with the scan input of one flop cut from its chain."""

import re
import sys

source, target, index = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()
pins = list(re.finditer(r"\.SCD\(([^()]+)\)", text))
if len(pins) <= index:
    sys.exit(f"{source}: {len(pins)} scan inputs, none at {index}")
pin = pins[index]
text = text[:pin.start()] + ".SCD(scan_cut)" + text[pin.end():]
declaration = re.search(r"^[ \t]*(input|output|wire)\b", text, re.M)
text = text[:declaration.start()] + " wire scan_cut;\n" + text[declaration.start():]
open(target, "w").write(text)
print(f"{target}: scan input {index} ({pin.group(1).strip()}) cut")
