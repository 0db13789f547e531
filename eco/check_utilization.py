#!/usr/bin/env python3
"""Utilization of a routed DEF: standard cells without fill, decap and taps, over the core less its macros."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from def_reading import InputError, read_def, read_lef_macros, standard_cells  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--config", required=True, help="layout settings that give CORE_AREA")
parser.add_argument("--limit", type=float, required=True, help="percent")
arguments = parser.parse_args()

try:
    macros = read_lef_macros(arguments.lef)
    layout = read_def(arguments.def_file)
    settings = Path(arguments.config).read_text()
except (InputError, OSError) as error:
    print(f"utilization: FAIL, {error}")
    sys.exit(1)

core = re.search(r"^\s*export\s+CORE_AREA\s*\??=\s*([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*$", settings, re.M)
if not core:
    print(f"utilization: FAIL, {arguments.config} gives no CORE_AREA")
    sys.exit(1)
x0, y0, x1, y1 = (float(value) for value in core.groups())
core_area = (x1 - x0) * (y1 - y0)

found, block_area, unknown = standard_cells(layout, macros)
cell_area = sum(area for _, area in found)
cells = len(found)

if unknown:
    print(f"utilization: FAIL, no LEF for {', '.join(sorted(unknown))}")
    sys.exit(1)
if cells == 0:
    print("utilization: FAIL, no standard cells in the DEF")
    sys.exit(1)

share = 100.0 * cell_area / (core_area - block_area)
verdict = "PASS" if share <= arguments.limit else "FAIL"
print(f"utilization: {cells} cells, {cell_area:.0f} um2 over {core_area - block_area:.0f} um2 of core less "
      f"{block_area:.0f} um2 of macros, {share:.2f}% (limit {arguments.limit:g}%), {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
