#!/usr/bin/env python3
"""Share of hold buffers in the standard-cell area of a placed or routed DEF."""

import argparse
import fnmatch
import sys

from def_reading import InputError, read_def, read_lef_macros, standard_cells

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--limit", type=float, default=10.0, help="percent")
parser.add_argument("--hold-master", action="append", default=["sg13g2_dlygate*"])
parser.add_argument("--hold-name", action="append", default=["hold*"])
parser.add_argument("--block", action="append", default=[], help="hardened block, left out of the area")
arguments = parser.parse_args()

try:
    macros = read_lef_macros(arguments.lef)
    layout = read_def(arguments.def_file)
except InputError as error:
    print(f"hold buffers: FAIL, {error}")
    sys.exit(1)

# Cell area
# Fill, decap and tap cells are left out, as are macros and hardened blocks.
cells, _, unknown = standard_cells(layout, macros, arguments.block)
cell_area = sum(area for _, area in cells)
hold_area = 0.0
hold_cells = 0
for component, area in cells:
    is_hold = any(fnmatch.fnmatchcase(component["master"], pattern) for pattern in arguments.hold_master) \
        or any(fnmatch.fnmatchcase(component["name"], pattern) for pattern in arguments.hold_name)
    if is_hold:
        hold_area += area
        hold_cells += 1

if unknown:
    print(f"hold buffers: FAIL, no LEF for {', '.join(sorted(unknown))}")
    sys.exit(1)
if cell_area == 0:
    print("hold buffers: FAIL, no standard cells in the DEF")
    sys.exit(1)

share = 100.0 * hold_area / cell_area
verdict = "PASS" if share < arguments.limit else "FAIL"
print(f"hold buffers: {hold_cells} cells, {hold_area:.1f} of {cell_area:.1f} um2 standard-cell area, "
      f"{share:.2f}% (limit below {arguments.limit:g}%) {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
