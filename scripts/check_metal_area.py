#!/usr/bin/env python3
"""Merged area of the metal shape at given points of a GDS, against a minimum."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("--layer", required=True, help="GDS layer/datatype, such as 50/0")
parser.add_argument("--min-area", type=float, required=True, help="um2")
parser.add_argument("--point", action="append", required=True, help="x,y in um")
args = parser.parse_args()

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    sys.exit(f"metal area: FAIL, {error}")
number, datatype = (int(part) for part in args.layer.split("/"))
layer = layout.find_layer(number, datatype)
if layer is None:
    sys.exit(f"metal area: FAIL, no layer {args.layer} in {args.gds}")
top = layout.top_cell()

failed = 0
for point in args.point:
    x, y = (float(part) for part in point.split(","))
    probe = db.DBox(x - 0.001, y - 0.001, x + 0.001, y + 0.001)

    # Every shape of the layer within 5 um, merged, then the piece under the point
    region = db.Region()
    shapes = top.begin_shapes_rec_touching(layer, probe.enlarged(5.0, 5.0))
    while not shapes.at_end():
        region.insert(shapes.shape().polygon.transformed(shapes.trans()))
        shapes.next()
    region.merge()
    hit = [polygon for polygon in region.each() if polygon.touches(probe.to_itype(layout.dbu))]
    if len(hit) != 1:
        print(f"metal area at ({x}, {y}): FAIL, {len(hit)} shapes under the point")
        failed += 1
        continue
    area = hit[0].area() * layout.dbu * layout.dbu
    verdict = "PASS" if area >= args.min_area - 1e-9 else "FAIL"
    failed += verdict == "FAIL"
    print(f"metal area at ({x}, {y}): {area:.4f} um2 (minimum {args.min_area}) {verdict}")

print(f"metal area: {'PASS' if not failed else 'FAIL'}, {len(args.point) - failed} of {len(args.point)} shapes")
sys.exit(1 if failed else 0)
