"""Slice GDS for the top's merge, with the kit's cells left empty."""

import sys

import klayout.db as db

# The slice's GDS carries its own copies of the standard cells and SRAMs. The
# merge adds every file's shapes to cells of the same name, so these copies are
# emptied and the kit's files give each cell once.
slice_gds, output, *kit_files = sys.argv[1:]
kit_cells = set()
for path in kit_files:
    kit = db.Layout()
    kit.read(path)
    kit_cells.update(cell.name for cell in kit.each_cell())

layout = db.Layout()
layout.read(slice_gds)
if layout.cell("rob_slice") is None:
    sys.exit(f"{slice_gds}: no cell rob_slice")
emptied = 0
for cell in layout.each_cell():
    if cell.name in kit_cells:
        cell.clear()
        emptied += 1
layout.write(output)
print(f"{output}: {emptied} kit cells emptied of {layout.cells()}")
