#!/usr/bin/env python3
"""Write three small GDS files of an inverter whose input carries a long Metal1 and Metal2 wire: without a
diode (bare.gds), with a diode that only Metal3 joins (high_diode.gds), and with a diode on the Metal1 wire
beside the gate (low_diode.gds). The top cell of each is antenna_case."""

import os
import re
import sys
from pathlib import Path

import klayout.db as db

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
cells = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell"
INVERTER = "sg13g2_inv_1"
DIODE = "sg13g2_antennanp"
METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)
WIRE_LENGTH = 200.0


# Width and Metal1 rectangles of pin A of a cell, in um
def read_macro(lef, macro):
    block = re.search(rf"^MACRO {macro}$.*?^END {macro}$", lef, re.M | re.S)
    size = block and re.search(r"SIZE ([\d.]+) BY", block[0])
    pin = block and re.search(r"^  PIN A$.*?^  END A$", block[0], re.M | re.S)
    port = pin and re.search(r"LAYER Metal1 ;(.*?)END", pin[0], re.S)
    rects = port and re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", port[1])
    if not (size and rects):
        sys.exit(f"no size or Metal1 rectangle of pin A for {macro} in the kit's LEF")
    return float(size[1]), [db.DBox(*(float(value) for value in rect)) for rect in rects]


lef = (cells / "lef/sg13g2_stdcell.lef").read_text()
inverter_pin = read_macro(lef, INVERTER)[1][0]
diode_width, diode_pin = read_macro(lef, DIODE)


# Via cut with a Metal pad on each side, centred on a point
def via(cell, layout, cut, below, above, centre):
    cut_box = db.DBox(centre.x - 0.095, centre.y - 0.095, centre.x + 0.095, centre.y + 0.095)
    cell.shapes(layout.layer(*cut)).insert(cut_box)
    for metal in (below, above):
        cell.shapes(layout.layer(*metal)).insert(cut_box.enlarged(0.06, 0.06))


def write_case(name, diode_at):
    layout = db.Layout()
    layout.read(str(cells / "gds/sg13g2_stdcell.gds"))
    for wanted in (INVERTER, DIODE):
        if not layout.has_cell(wanted):
            sys.exit(f"no cell {wanted} in the kit's GDS")
    top = layout.create_cell("antenna_case")
    top.insert(db.DCellInstArray(layout.cell(INVERTER).cell_index(), db.DTrans()))

    # Long wire on the gate
    # Metal1 runs left from pin A along its own height, Metal2 above it from a via on the pin.
    gate = inverter_pin.center()
    top.shapes(layout.layer(*METAL1)).insert(
        db.DBox(-WIRE_LENGTH, inverter_pin.bottom, inverter_pin.right, inverter_pin.top))
    via(top, layout, VIA1, METAL1, METAL2, gate)
    top.shapes(layout.layer(*METAL2)).insert(db.DBox(-WIRE_LENGTH, gate.y - 0.25, gate.x + 0.25, gate.y + 0.25))

    # Diode
    # Above the wire, its pin goes up to Metal3 alone and comes down on the Metal2 wire.
    # Beside the inverter, the Metal1 wire runs through its pin.
    if diode_at == "high":
        origin = db.DVector(-20.0, 10.0)
        top.insert(db.DCellInstArray(layout.cell(DIODE).cell_index(), db.DTrans(origin)))
        pad = max(diode_pin, key=lambda rect: rect.top)
        pin = db.DPoint(pad.center().x, pad.top - 0.3) + origin
        via(top, layout, VIA1, METAL1, METAL2, pin)
        via(top, layout, VIA2, METAL2, METAL3, pin)
        landing = db.DPoint(pin.x, gate.y)
        via(top, layout, VIA2, METAL2, METAL3, landing)
        top.shapes(layout.layer(*METAL3)).insert(db.DBox(pin.x - 0.25, landing.y - 0.25, pin.x + 0.25, pin.y + 0.25))
    elif diode_at == "low":
        origin = db.DVector(-diode_width, 0.0)
        top.insert(db.DCellInstArray(layout.cell(DIODE).cell_index(), db.DTrans(origin)))
        wire = db.DBox(-WIRE_LENGTH, inverter_pin.bottom, 0, inverter_pin.top)
        if not any(rect.moved(origin).overlaps(wire) for rect in diode_pin):
            sys.exit(f"the Metal1 wire misses pin A of {DIODE}")

    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(str(out / f"{name}.gds"), options)


write_case("bare", None)
write_case("high_diode", "high")
write_case("low_diode", "low")
print(f"{out}: bare.gds, high_diode.gds, low_diode.gds with a {WIRE_LENGTH:g} um wire on {INVERTER} pin A")
