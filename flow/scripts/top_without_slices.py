"""Copy of a merged top GDS with every instance of one macro taken out."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("output")
parser.add_argument("--top", default="rob_top")
parser.add_argument("--macro", default="rob_slice")
parser.add_argument("--count", type=int, help="instances the top must hold")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
macro = layout.cell(args.macro)
if top is None:
    sys.exit(f"{args.gds}: no top cell {args.top}")
if macro is None:
    sys.exit(f"{args.gds}: no cell {args.macro}")
cells_before = len(list(layout.each_cell()))

# Pruning deletes every instance of the macro, so it must sit in the top alone.
parents = [layout.cell(index).name for index in macro.each_parent_cell()]
if parents != [args.top]:
    sys.exit(f"{args.gds}: {args.macro} is placed in {parents or 'no cell'}, not in {args.top} alone")
placed = sum(1 for inst in top.each_inst() if inst.cell_index == macro.cell_index())
if args.count is not None and placed != args.count:
    sys.exit(f"{args.gds}: {args.top} holds {placed} instances of {args.macro}, not {args.count}")

# Macro and the cells that only it uses
layout.prune_cell(macro.cell_index(), -1)
if layout.cell(args.macro) is not None:
    sys.exit(f"{args.gds}: pruning {args.macro} failed")
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    sys.exit(f"{args.gds}: top cells after the cut are {tops}, not {args.top} alone")

layout.write(args.output)
print(f"{args.output}: {placed} instances of {args.macro} removed from {args.top}, "
      f"{cells_before} cells before, {len(list(layout.each_cell()))} after")
