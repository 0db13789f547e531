#!/usr/bin/env python3
"""Width of the plain channels between the hardened slices of a top DEF."""

import argparse
import sys

from def_reading import InputError, outline, read_def, read_lef_macros

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--lef", action="append", help="LEF of the partition")
source.add_argument("--partition-def", help="the partition's own DEF, whose die is its outline")
parser.add_argument("--partition", default="rob_slice", help="master of the partitions")
parser.add_argument("--limit", type=float, default=80.0, help="um")
arguments = parser.parse_args()

try:
    if arguments.lef:
        macros = read_lef_macros(arguments.lef)
    else:
        x0, y0, x1, y1 = read_def(arguments.partition_def)["die"]
        macros = {arguments.partition: {"class": "BLOCK", "width": x1 - x0, "height": y1 - y0}}
    layout = read_def(arguments.def_file)
except InputError as error:
    print(f"channels: FAIL, {error}")
    sys.exit(1)
if arguments.partition not in macros:
    print(f"channels: FAIL, no LEF macro {arguments.partition}")
    sys.exit(1)

boxes = {}
for component in layout["components"]:
    if component["master"] == arguments.partition:
        if component["x"] is None:
            print(f"channels: FAIL, {component['name']} is not placed")
            sys.exit(1)
        boxes[component["name"]] = outline(component, macros[arguments.partition])
if len(boxes) < 2:
    print(f"channels: FAIL, {len(boxes)} instances of {arguments.partition} in the DEF")
    sys.exit(1)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Channels
# Two outlines face each other across a gap when they overlap along the other axis.
# The gap counts only where no third partition lies in it.
channels = []
names = sorted(boxes)
for i, first in enumerate(names):
    for second in names[i + 1:]:
        a, b = boxes[first], boxes[second]
        for axis in (0, 1):
            other = 1 - axis
            low, high = max(a[other], b[other]), min(a[other + 2], b[other + 2])
            if low >= high:
                continue
            if a[axis + 2] <= b[axis]:
                start, end = a[axis + 2], b[axis]
            elif b[axis + 2] <= a[axis]:
                start, end = b[axis + 2], a[axis]
            else:
                continue
            gap = [0, 0, 0, 0]
            gap[axis], gap[axis + 2] = start, end
            gap[other], gap[other + 2] = low, high
            if any(overlaps(gap, boxes[name]) for name in names if name not in (first, second)):
                continue
            channels.append((first, second, "east-west" if axis == 0 else "north-south", end - start, tuple(gap)))

if not channels:
    print("channels: FAIL, no two partitions face each other")
    sys.exit(1)

# A channel that holds a top logic region is part of the top's own area, not a plain channel.
failed = False
widest = 0.0
for first, second, direction, width, gap in channels:
    regions = sorted(name for name, rects in layout["regions"].items()
                     if any(overlaps(gap, rect) for rect in rects))
    if regions:
        print(f"  {first} {second} {direction}: {width:.2f} um, top logic ({', '.join(regions)})")
        continue
    widest = max(widest, width)
    too_wide = width > arguments.limit
    failed |= too_wide
    print(f"  {first} {second} {direction}: {width:.2f} um plain{' too wide' if too_wide else ''}")

print(f"channels: widest plain channel {widest:.2f} um (limit {arguments.limit:g} um) {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
