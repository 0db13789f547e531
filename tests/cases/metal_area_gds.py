#!/usr/bin/env python3
"""Write small.gds with a Metal4 pad and a Via3 landing that merge to 0.1359 um2, the shape that the
extra rules' deck read at u_slice0's pin, and full.gds with the landing's upper 45 nm as the block's
GDS has it (0.1449 um2). The pad's centre is at (1.0, 1.0)."""

import sys
from pathlib import Path

import klayout.db as db

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
METAL4 = (50, 0)

for name, landing_top in (("small", 1.62), ("full", 1.665)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("metal_area_case")
    layer = layout.layer(*METAL4)
    for box in ((0.9, 1.0, 1.1, 1.62), (0.895, 0.955, 1.105, 1.245), (0.9, 1.375, 1.1, landing_top)):
        top.shapes(layer).insert(db.DBox(*box))
    layout.write(str(out / f"{name}.gds"))
