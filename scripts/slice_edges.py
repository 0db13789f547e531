"""Design rules across the edges where a slice meets the top.

Sign-off judges a top with its slices taken out of the GDS, and each slice alone,
so the shapes on the two sides of a slice's edge are never checked against each
other. This script cuts a band of the merged top GDS along every slice edge (both
sides of it), for the kit's DRC deck to run on, and then judges the deck's report:
a marker counts unless it reaches within MARGIN of a line where the band cuts the
layout, since cutting a shape makes it narrower, smaller or unenclosed there.
The latch-up rules are left out: they need whole wells and taps, which a band
does not hold; the slice alone and the top's row tiles judge them.

    slice_edges.py cut --gds TOP.gds --top rob_top --macro rob_slice --count 4
        --outline 1420 1030 --band 10 --out edges.gds --json edges.json [--bad]
    slice_edges.py judge --json edges.json --report RUN.lyrdb --log LOG ...

cut exits 1 if the slices are not found as given; judge exits 1 on any counted
marker, on a report without the rules of both decks, or on a log without the
deck's end line. --bad adds a Metal2 square of 0.1 um on the first slice's west
edge, which breaks the Metal2 width rule: the check's bad input.

Run with the Python that has the klayout module.
"""

import argparse
import json
import sys

import klayout.db as db
import klayout.rdb as rdb

EDGE_CELL = "slice_edges"
METAL2 = (10, 0)
# Rules that show that both decks ran: the main deck's Metal2 width and the extra
# rules' Metal2 area.
MAIN_RULE = "M2.a"
EXTRA_RULE = "M2.d"


def fail(message):
    print(f"slice_edges: {message}")
    sys.exit(1)


def strips(box, band):
    """The four strips of width 2 * band along a box's edges: west, east, south, north."""
    outer = box.enlarged(band, band)
    return [
        db.Box(outer.left, outer.bottom, box.left + band, outer.top),
        db.Box(box.right - band, outer.bottom, outer.right, outer.top),
        db.Box(outer.left, outer.bottom, outer.right, box.bottom + band),
        db.Box(outer.left, box.top - band, outer.right, outer.top),
    ]


def band_region(boxes, band):
    """The rings of width 2 * band around each box's outline, in one region."""
    region = db.Region()
    for box in boxes:
        for strip in strips(box, band):
            region.insert(strip)
    region.merge()
    return region


def cut(args):
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds}: no cell {args.top}")
    dbu = layout.dbu
    width, height = (round(value / dbu) for value in args.outline)
    boxes = []
    for inst in top.each_inst():
        if inst.cell.name != args.macro:
            continue
        box = inst.bbox()
        if sorted((box.width(), box.height())) != sorted((width, height)):
            fail(f"{args.macro} at {box.to_dtype(dbu)} is not {args.outline[0]} x {args.outline[1]} um")
        boxes.append(box)
    if len(boxes) != args.count:
        fail(f"{args.gds}: {len(boxes)} instances of {args.macro}, not {args.count}")
    boxes.sort(key=lambda b: (b.bottom, b.left))
    band = round(args.band / dbu)
    region = band_region(boxes, band)

    out = db.Layout()
    out.dbu = dbu
    edges = out.create_cell(EDGE_CELL)
    shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        clipped = db.Region()
        for box in boxes:
            for strip in strips(box, band):
                clipped += db.Region(top.begin_shapes_rec_touching(index, strip)) & db.Region(strip)
        clipped.merge()
        if clipped.is_empty():
            continue
        shapes += clipped.count()
        edges.shapes(out.layer(info.layer, info.datatype)).insert(clipped)
    if shapes == 0:
        fail("the bands hold no shapes")
    if args.bad:
        west = boxes[0]
        y = (west.bottom + west.top) // 2
        half = round(0.05 / dbu)
        bad = db.Box(west.left - half, y - half, west.left + half, y + half)
        edges.shapes(out.layer(*METAL2)).insert(bad)
        print(f"bad input: Metal2 square {bad.to_dtype(dbu)} on the west edge of {args.macro} 0")
    out.write(args.out)
    with open(args.json, "w") as handle:
        json.dump(
            {
                "gds": args.out,
                "cell": EDGE_CELL,
                "dbu": dbu,
                "band_um": args.band,
                "slices_um": [[round(v * dbu, 6) for v in (box.left, box.bottom, box.right, box.top)] for box in boxes],
                "bad": args.bad,
            },
            handle,
            indent=1,
        )
    area = region.area() * dbu * dbu
    print(f"{len(boxes)} slices of {args.macro}, band {args.band} um each side of every edge: "
          f"{area:.0f} um2, {shapes} shapes on {len(out.layer_indexes())} layers -> {args.out}")


def judge(args):
    with open(args.json) as handle:
        cut_info = json.load(handle)
    dbu = cut_info["dbu"]
    boxes = [db.DBox(*box).to_itype(dbu) for box in cut_info["slices_um"]]
    band = round(cut_info["band_um"] / dbu)
    margin = round(args.margin / dbu)
    ring = band_region(boxes, band)
    inside = ring.sized(-margin)
    # a marker that stays 5 nm clear of every cut line is near one, not on one
    clear = ring.sized(-5)
    near = 0

    if not args.log:
        fail("no log of the deck's runs given")
    for log in args.log:
        try:
            text = open(log).read()
        except OSError as error:
            fail(f"{log}: {error}")
        if "completed in" not in text:
            fail(f"{log}: no line saying the run completed")

    report = rdb.ReportDatabase("")
    try:
        report.load(args.report)
    except Exception as error:  # the module raises its own kinds
        fail(f"{args.report}: {error}")
    names = {}

    def collect(category):
        names[category.rdb_id()] = category.name()
        for sub in category.each_sub_category():
            collect(sub)

    for category in report.each_category():
        collect(category)
    for rule in (MAIN_RULE, EXTRA_RULE):
        if rule not in names.values():
            fail(f"{args.report}: no rule {rule}, so a deck did not run")

    counted, at_cut, left_out = {}, {}, {}
    for item in report.each_item():
        rule = names.get(item.category_id())
        if rule is None:
            fail(f"{args.report}: an item of an unknown category")
        box = db.DBox()
        values = 0
        for value in item.each_value():
            if value.is_polygon():
                box += value.polygon().bbox()
            elif value.is_box():
                box += value.box()
            elif value.is_edge_pair():
                box += value.edge_pair().bbox()
            elif value.is_edge():
                box += value.edge().bbox()
            elif value.is_path():
                box += value.path().bbox()
            else:
                fail(f"{args.report}: a {rule} marker of a kind that this script does not read: {value}")
            values += 1
        if values == 0:
            fail(f"{args.report}: a {rule} marker without a shape")
        # one database unit more on each side, so that a marker of no width is a box
        marker = db.Region(box.to_itype(dbu).enlarged(1, 1))
        if rule.startswith("LU."):
            left_out[rule] = left_out.get(rule, 0) + 1
        elif marker.inside(inside).is_empty():
            at_cut[rule] = at_cut.get(rule, 0) + 1
            near += not marker.inside(clear).is_empty()
        else:
            counted[rule] = counted.get(rule, 0) + 1
            if counted[rule] <= 3:
                print(f"marker {rule} at {box}")

    print(f"{len(names)} rules in {args.report}; markers away from the band's cut lines "
          f"(more than {args.margin} um): {sum(counted.values())}")
    print(f"markers within {args.margin} um of a cut line: {sum(at_cut.values())}, "
          f"of which {near} do not reach it within 5 nm")
    for rule in sorted(set(counted) | set(at_cut) | set(left_out)):
        print(f"  {rule:12} counted {counted.get(rule, 0):5}   at a cut line {at_cut.get(rule, 0):5}"
              f"   latch-up, left out {left_out.get(rule, 0):5}")
    if counted:
        print("FAIL: design-rule markers at the slices' edges")
        sys.exit(1)
    print("PASS: no design-rule marker at the slices' edges")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    c = sub.add_parser("cut")
    c.add_argument("--gds", required=True)
    c.add_argument("--top", required=True)
    c.add_argument("--macro", required=True)
    c.add_argument("--count", type=int, required=True)
    c.add_argument("--outline", type=float, nargs=2, required=True)
    c.add_argument("--band", type=float, required=True)
    c.add_argument("--out", required=True)
    c.add_argument("--json", required=True)
    c.add_argument("--bad", action="store_true")
    j = sub.add_parser("judge")
    j.add_argument("--json", required=True)
    j.add_argument("--report", required=True)
    j.add_argument("--log", action="append", default=[])
    j.add_argument("--margin", type=float, default=1.0)
    args = parser.parse_args()
    (cut if args.command == "cut" else judge)(args)


if __name__ == "__main__":
    main()
