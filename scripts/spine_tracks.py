#!/usr/bin/env python3
"""Routed track use across the top's spine, from the final DEF."""
import argparse
import re
import sys

SLICE_WIDTH = 1420.0
SLICE_HEIGHT = 1030.0

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--pitch", type=float, default=0.48)
parser.add_argument("--layers", nargs="+", default=["Metal2", "Metal4"])
args = parser.parse_args()

# Slices and units
units = None
slices = []
component = re.compile(r"^\s*- (\S+) rob_slice \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
segment = re.compile(r"^\s*(?:\+ ROUTED|NEW) (\S+) (\( [^)]*\)) (\( [^)]*\))")
crossings = {}
in_nets = False
segments = 0
with open(args.def_file) as handle:
    for line in handle:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
            continue
        match = component.match(line)
        if match:
            slices.append((match.group(1), int(match.group(2)) / units, int(match.group(3)) / units))
            continue
        if line.startswith("NETS "):
            if len(slices) != 4:
                sys.exit("FAIL: found %d rob_slice instances, expected 4" % len(slices))
            west = max(x + SLICE_WIDTH for _, x, _ in slices if x < 1000)
            east = min(x for _, x, _ in slices if x >= 1000)
            south = min(y for _, _, y in slices)
            north = max(y for _, _, y in slices)
            lines = {
                "foot": south,
                "beside_south": south + 100,
                "channel": (south + SLICE_HEIGHT + north) / 2,
                "beside_north": north + 100,
            }
            for layer in args.layers:
                for name in lines:
                    crossings[layer, name] = set()
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        match = segment.match(line)
        if not match or match.group(1) not in args.layers:
            continue
        first = point.match(match.group(2))
        second = point.match(match.group(3))
        if not first or not second:
            sys.exit("FAIL: unparsed wire: " + line.strip())
        segments += 1
        if second.group(1) != "*" and second.group(1) != first.group(1):
            continue
        x = int(first.group(1)) / units
        if x <= west or x >= east:
            continue
        y0 = int(first.group(2)) / units
        y1 = y0 if second.group(2) == "*" else int(second.group(2)) / units
        low, high = min(y0, y1), max(y0, y1)
        for name, y in lines.items():
            if low < y < high:
                crossings[match.group(1), name].add(x)

if units is None or not in_nets or segments == 0:
    sys.exit("FAIL: no routed nets read from " + args.def_file)

tracks = int((east - west) / args.pitch)
print("spine x %.2f to %.2f um, %d tracks a layer at %.2f um" % (west, east, tracks, args.pitch))
print("%-14s %-8s %9s %8s" % ("line", "layer", "y (um)", "used"))
for name, y in lines.items():
    for layer in args.layers:
        used = len(crossings[layer, name])
        print("%-14s %-8s %9.2f %4d (%.1f%%)" % (name, layer, y, used, 100.0 * used / tracks))
