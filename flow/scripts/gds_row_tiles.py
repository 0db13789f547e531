"""Split a top's GDS into tiles of whole cell rows, for rules that read only the cells' own layers.

Each tile holds the top cell with the kit cells of its rows and none of the top cell's
own shapes or via cells (the routing and the grid). Tiles end on the VSS edge between two
rows, so no n-well that two rows share is split, and no cell is cut. Rows are counted
from the DEF's ROW statements, and tiles are balanced by the number of cells that
are not fillers.
"""
import argparse
import re
import sys

import klayout.db as db


def rows_of(def_path):
    """(origin y, row height) in microns, from the DEF's ROW lines."""
    scale = None
    origins = set()
    with open(def_path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            match = re.match(r"ROW \S+ \S+ \S+ (\d+) ", line)
            if match:
                origins.add(int(match[1]))
    if scale is None or len(origins) < 2:
        sys.exit(f"{def_path}: no UNITS or fewer than two rows")
    ys = sorted(origins)
    steps = {b - a for a, b in zip(ys, ys[1:])}
    if len(steps) != 1:
        sys.exit(f"{def_path}: rows are not evenly spaced ({sorted(steps)[:4]})")
    return ys[0] / scale, steps.pop() / scale, len(ys)


def row_of(instance, origin, height):
    """Row of a placed cell from its origin: rows alternate upright and flipped from the first."""
    trans = instance.dcplx_trans
    steps = (trans.disp.y - origin) / height
    if abs(steps - round(steps)) > 1e-3:
        return None
    flipped = (trans * db.DVector(0, 1)).y < 0
    row = round(steps) - (1 if flipped else 0)
    if flipped != (row % 2 == 1):
        return None
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out_prefix")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tiles", type=int, required=True)
    args = parser.parse_args()

    origin, height, row_count = rows_of(args.def_path)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.gds}: no top cell {args.top}")

    # Cells by row, fillers weightless; via cells belong to the routing and stay out
    weight = [0] * row_count
    instances = 0
    vias = 0
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA"):
            vias += 1
            continue
        if not name.startswith("sg13g2_"):
            sys.exit(f"{args.gds}: {name} in {args.top} is neither a kit cell nor a via")
        if instance.is_regular_array():
            sys.exit(f"{args.gds}: an array of {instance.cell.name} in {args.top}")
        row = row_of(instance, origin, height)
        if row is None or not 0 <= row < row_count:
            sys.exit(f"{args.gds}: {name} at {instance.dcplx_trans} sits on no row")
        instances += 1
        if not instance.cell.name.startswith("sg13g2_fill"):
            weight[row] += 1
    total = sum(weight)

    # Tile edges at even rows, the VSS edges
    edges = [0]
    running = 0
    for row in range(0, row_count, 2):
        running += weight[row] + (weight[row + 1] if row + 1 < row_count else 0)
        if len(edges) < args.tiles and running >= total * len(edges) / args.tiles:
            edges.append(row + 2)
    edges.append(row_count)
    edges = sorted(set(edges))
    if len(edges) - 1 != args.tiles:
        sys.exit(f"could not make {args.tiles} tiles of whole row pairs from {row_count} rows")

    kept = 0
    for tile, (first, end) in enumerate(zip(edges, edges[1:])):
        part = db.Layout()
        part.read(args.gds)
        part_top = part.cell(args.top)
        doomed = []
        for instance in part_top.each_inst():
            if instance.cell.name.startswith("VIA") or not first <= row_of(instance, origin, height) < end:
                doomed.append(instance)
        for instance in doomed:
            instance.delete()
        for layer in part.layer_indexes():
            part_top.clear(layer)
        count = part_top.child_instances()
        kept += count
        for orphan in [cell.cell_index() for cell in part.top_cells() if cell.name != args.top]:
            part.prune_cell(orphan, -1)
        tops = [cell.name for cell in part.top_cells()]
        if tops != [args.top]:
            sys.exit(f"tile {tile}: top cells {tops}, not {args.top} alone")
        out = f"{args.out_prefix}{tile}.gds"
        part.write(out)
        print(f"tile {tile}: rows {first} to {end - 1}, y {origin + first * height:.2f} to {origin + end * height:.2f} um, "
              f"{count} cells, {sum(weight[first:end])} not fillers, {out}")
    if kept != instances:
        sys.exit(f"tiles hold {kept} cells, the top {instances}")
    print(f"{instances} cells in {args.tiles} tiles; {vias} via cells and the top cell's own shapes left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
