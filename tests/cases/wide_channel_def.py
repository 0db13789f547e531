#!/usr/bin/env python3
"""Copy a top DEF with the north slices moved up, widening the channel between the slices of each column."""

import re
import sys

source, target, shift_um = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(source).read()
scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))


def move(match):
    return f"{match.group(1)}{int(match.group(2)) + round(shift_um * scale)}{match.group(3)}"


moved, count = re.subn(r"(- u_slice[23] rob_slice \+ FIXED \( -?\d+ )(-?\d+)( \))", move, text)
if count != 2:
    sys.exit(f"{source}: found {count} of the two north slices")
open(target, "w").write(moved)
print(f"{target}: u_slice2 and u_slice3 moved {shift_um:g} um north")
