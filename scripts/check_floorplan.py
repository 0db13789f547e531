#!/usr/bin/env python3
"""Hold a placed slice DEF and its layout settings to the floorplan and scan targets."""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    return False


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and not line.lstrip().startswith("#"):
                settings[match.group(1)] = match.group(2)
    return settings


def glob_regex(pattern):
    # Tcl glob as the layout scripts read it: a backslash takes the next character as it is.
    out = ""
    index = 0
    while index < len(pattern):
        char = pattern[index]
        if char == "\\" and index + 1 < len(pattern):
            out += re.escape(pattern[index + 1])
            index += 2
            continue
        out += {"*": ".*", "?": "."}.get(char, re.escape(char))
        index += 1
    return re.compile(out + "$")


def read_lef(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                rects = [tuple(map(float, r)) for r in
                         re.findall(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", pin_body)]
                pins[pin_name] = {
                    "direction": direction.group(1) if direction else "INOUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            macros[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return macros


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) / design["dbu"] for v in die.groups())

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = {
                "master": master, "status": status, "x": int(x) / design["dbu"],
                "y": int(y) / design["dbu"], "orient": orient}
        elif entry.strip():
            raise ValueError(f"component without a placement: {entry.strip()[:80]}")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        use = re.search(r"\+ USE (\w+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][match.group(1)] = {
            "net": match.group(2),
            "use": use.group(1) if use else "SIGNAL",
            "placed": (int(placed.group(1)) / design["dbu"], int(placed.group(2)) / design["dbu"],
                       placed.group(3)) if placed else None,
            "shapes": [(layer,) + tuple(int(v) / design["dbu"] for v in box) for layer, *box in shapes],
        }

    design["blockages"] = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if match:
            design["blockages"].append(tuple(int(v) / design["dbu"] for v in match.groups()))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"- (\S+)", entry)
        if not match:
            continue
        # A routed net's wiring follows its connections, after the first option
        connections = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        terms = re.findall(r"\( (\S+) (\S+) \)", connections)
        design["nets"][match.group(1).replace("\\", "")] = [
            (owner.replace("\\", ""), pin.replace("\\", "")) for owner, pin in terms]
    return design


ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
SIDE = {(0, -1): "south", (0, 1): "north", (1, 0): "east", (-1, 0): "west"}


def box_of(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(master, orient):
    # The edge that holds every signal pin of the macro, turned by the orientation.
    boxes = [r for pin in master["pins"].values() if pin["use"] == "SIGNAL" for r in pin["rects"]]
    edges = {
        (0, -1): all(r[1] <= 0.01 for r in boxes),
        (0, 1): all(r[3] >= master["height"] - 0.01 for r in boxes),
        (-1, 0): all(r[0] <= 0.01 for r in boxes),
        (1, 0): all(r[2] >= master["width"] - 0.01 for r in boxes),
    }
    sides = [normal for normal, holds in edges.items() if holds]
    if len(sides) != 1:
        return None
    return SIDE[ORIENT[orient](*sides[0])]


def union_area(boxes):
    xs = sorted({v for box in boxes for v in (box[0], box[2])})
    ys = sorted({v for box in boxes for v in (box[1], box[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def overlaps(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-3 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-3


def connectivity(design, cells):
    loads = {}
    drivers = {}
    for net, terms in design["nets"].items():
        for owner, pin in terms:
            if owner == "PIN":
                continue
            master = cells[design["components"][owner]["master"]]
            direction = master["pins"].get(pin, {}).get("direction", "INOUT")
            if direction == "OUTPUT":
                drivers[(owner, pin)] = net
            else:
                loads.setdefault(net, []).append((owner, pin))
    return loads, drivers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="layout settings (config.mk)")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    parser.add_argument("--band", nargs=2, type=float, default=(40.0, 55.0),
                        help="utilization band at placement, percent")
    args = parser.parse_args()

    settings = read_settings(args.config)
    cells = read_lef(args.lef)
    design = read_def(args.def_path)
    components = design["components"]
    print(f"read {args.def_path}: {len(components)} components, {len(design['pins'])} pins, "
          f"{len(design['nets'])} nets")
    print(f"read {args.config}: {len(settings)} settings; {len(cells)} cells from {len(args.lef)} LEFs")

    missing = sorted({c["master"] for c in components.values()} - set(cells))
    if missing:
        print(f"FAIL: no LEF for {', '.join(missing[:5])}")
        return 1

    ok = True
    die = design["die"]
    core = tuple(float(v) for v in settings["CORE_AREA"].split())
    halo = float(settings["SLICE_MACRO_HALO"])
    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"core ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}), halo {halo:g} um")

    # Utilization
    macros = {n: c for n, c in components.items() if cells[c["master"]]["class"] == "BLOCK"}
    standard = {n: c for n, c in components.items() if n not in macros}
    filler = re.compile(r"sg13g2_(fill|decap)_")
    cell_area = sum(cells[c["master"]]["width"] * cells[c["master"]]["height"]
                    for c in standard.values() if not filler.match(c["master"]))
    macro_area = sum(cells[c["master"]]["width"] * cells[c["master"]]["height"] for c in macros.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    clipped = [(max(b[0], core[0]), max(b[1], core[1]), min(b[2], core[2]), min(b[3], core[3]))
               for b in design["blockages"]]
    macro_boxes = [box_of(c, cells[c["master"]]) for c in macros.values()]
    keepout_area = union_area(clipped + macro_boxes) - macro_area
    free_area = core_area - macro_area - keepout_area
    plan_utilization = 100.0 * cell_area / free_area
    signoff_utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"standard-cell area {cell_area:.0f} um2, macro area {macro_area:.0f} um2, "
          f"keep-outs {keepout_area:.0f} um2 in {len(clipped)} blockages, core {core_area:.0f} um2")
    print(f"utilization (cells over core less macros) {100.0 * cell_area / (core_area - macro_area):.1f}%")
    print(f"utilization (cells over free core, less macros and keep-outs) {plan_utilization:.1f}%, "
          f"band {args.band[0]:g} to {args.band[1]:g}%")
    print(f"utilization (cells and macros over core, as sign-off counts) {signoff_utilization:.1f}%")
    if not args.band[0] <= plan_utilization <= args.band[1]:
        ok = fail(f"utilization {plan_utilization:.1f}% outside {args.band[0]:g} to {args.band[1]:g}%")

    # Macros
    bank_patterns = {
        "bank 1": glob_regex(settings["SLICE_BANK1_MACROS"]),
        "bank 0": glob_regex(settings["SLICE_BANK0_MACROS"]),
    }
    south_top = core[1]
    north_bottom = core[3]
    roles = {}
    for name, component in sorted(macros.items()):
        master = component["master"]
        if "512x16" in master:
            roles[name] = "scoreboard"
        else:
            roles[name] = next((role for role, regex in bank_patterns.items() if regex.match(name)), None)
        box = box_of(component, cells[master])
        if roles[name] == "bank 0":
            south_top = max(south_top, box[3])
        if roles[name] == "bank 1":
            north_bottom = min(north_bottom, box[1])
    counts = {role: list(roles.values()).count(role) for role in ("bank 0", "bank 1", "scoreboard")}
    if counts != {"bank 0": 2, "bank 1": 2, "scoreboard": 1} or None in roles.values():
        ok = fail(f"macros by role {counts}, unassigned {[n for n, r in roles.items() if r is None]}")

    intended = {"bank 1": ("N", "south"), "bank 0": ("FS", "north"), "scoreboard": ("W", "east")}
    halos = []
    for name, component in sorted(macros.items()):
        role = roles[name]
        master = cells[component["master"]]
        box = box_of(component, master)
        facing = pin_side(master, component["orient"])
        print(f"macro {name} ({role}) {component['orient']} {component['status']} at "
              f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}), pins face {facing}")
        if role is None:
            continue
        orient, side = intended[role]
        if component["orient"] != orient or facing != side:
            ok = fail(f"{name} stands {component['orient']} with pins facing {facing}, "
                      f"not {orient} facing {side}")
        if component["status"] != "FIXED":
            ok = fail(f"{name} is {component['status']}, not FIXED")
        inside = core[0] - 1e-3 <= box[0] and box[2] <= core[2] + 1e-3 and \
            core[1] - 1e-3 <= box[1] and box[3] <= core[3] + 1e-3
        if role == "bank 1":
            inside = inside and abs(box[3] - core[3]) < 1.0
        elif role == "bank 0":
            inside = inside and abs(box[1] - core[1]) < 1.0
        else:
            inside = inside and abs(box[0] - core[0]) < 1.0 and box[1] >= south_top and box[3] <= north_bottom
        if not inside:
            ok = fail(f"{name} is outside its row")
        halos.append((name, (max(core[0], box[0] - halo), max(core[1], box[1] - halo),
                             min(core[2], box[2] + halo), min(core[3], box[3] + halo))))
    print(f"logic band between the rows: {south_top:.2f} to {north_bottom:.2f} um")

    # Keep-outs
    intruders = []
    for name, component in standard.items():
        box = box_of(component, cells[component["master"]])
        for macro, area in halos:
            if overlaps(box, area):
                intruders.append((name, macro))
    print(f"standard cells in macro keep-outs: {len(intruders)}")
    if intruders:
        ok = fail(f"{len(intruders)} cells in keep-outs, such as {intruders[0][0]} by {intruders[0][1]}")

    # Ports
    signal_pins = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    supply_pins = {n: p for n, p in design["pins"].items() if p["use"] in ("POWER", "GROUND")}
    misplaced = []
    layers = set()
    for name, pin in signal_pins.items():
        if not pin["placed"] or not pin["shapes"]:
            misplaced.append((name, "unplaced"))
            continue
        x, y, orient = pin["placed"]
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            layers.add(layer)
            ax0, ay0 = ORIENT[orient](x0, y0)
            ax1, ay1 = ORIENT[orient](x1, y1)
            right = x + max(ax0, ax1)
            low, high = y + min(ay0, ay1), y + max(ay0, ay1)
            if abs(right - die[2]) > 1e-3 or low < south_top + halo - 1e-3 or high > north_bottom - halo + 1e-3:
                misplaced.append((name, f"({x:.2f}, {y:.2f})"))
    print(f"signal ports {len(signal_pins)} on {', '.join(sorted(layers))}; "
          f"off the east edge between the rows: {len(misplaced)}")
    if misplaced:
        ok = fail(f"{len(misplaced)} ports off the east edge between the rows, such as {misplaced[0]}")
    if not layers <= {"Metal3", "Metal4"}:
        ok = fail(f"signal ports on {sorted(layers)}")

    # Routing layers and supply pins
    top_layer = settings.get("MAX_ROUTING_LAYER")
    supply_layers = {shape[0] for pin in supply_pins.values() for shape in pin["shapes"]}
    print(f"MAX_ROUTING_LAYER {top_layer}; supply pins {sorted(supply_pins)} on {sorted(supply_layers)}")
    if top_layer != "Metal5":
        ok = fail(f"MAX_ROUTING_LAYER is {top_layer}, not Metal5")
    if sorted(supply_pins) != ["VDD", "VSS"] or supply_layers != {"TopMetal1"}:
        ok = fail("supply pins are not VDD and VSS on TopMetal1 alone")

    # Scan chains
    loads, drivers = connectivity(design, cells)
    scan_flops = {n for n, c in standard.items() if "SCD" in cells[c["master"]]["pins"]}
    plain_flops = {n for n, c in standard.items()
                   if "CLK" in cells[c["master"]]["pins"] and "SCD" not in cells[c["master"]]["pins"]
                   and "GCLK" not in cells[c["master"]]["pins"]}
    through = {"A": ("X", "Y"), "CLK": ("GCLK",)}

    def next_flops(net, seen):
        found = []
        for owner, pin in loads.get(net, []):
            if owner in scan_flops and pin == "SCD":
                found.append(owner)
            elif pin == "A" and owner not in seen and owner not in scan_flops:
                seen.add(owner)
                for out in through["A"]:
                    if (owner, out) in drivers:
                        found += next_flops(drivers[(owner, out)], seen)
        return found

    def reaches_port(net, port, seen):
        if ("PIN", port) in [(o, p) for o, p in design["nets"].get(net, [])]:
            return True
        for owner, pin in loads.get(net, []):
            if pin == "A" and owner not in seen and owner not in scan_flops:
                seen.add(owner)
                for out in through["A"]:
                    if (owner, out) in drivers and reaches_port(drivers[(owner, out)], port, seen):
                        return True
        return False

    net_driver = {net: key for key, net in drivers.items()}
    pin_net = {}
    for net, terms in design["nets"].items():
        for owner, pin in terms:
            pin_net[(owner, pin)] = net

    def domain(flop):
        # The clock port behind the flop, through clock gates, buffers and inverters
        depth = 0
        net = pin_net.get((flop, "CLK"))
        while net is not None and depth < 40:
            driver = net_driver.get(net)
            if driver is None:
                ports = [pin for owner, pin in design["nets"][net] if owner == "PIN"]
                return ports[0] if ports else "undriven"
            owner, pin = driver
            inward = {"GCLK": "CLK", "X": "A", "Y": "A"}.get(pin)
            if inward is None:
                return owner
            net = pin_net.get((owner, inward))
            depth += 1
        return "undriven"

    chains = []
    chained = set()
    for port in sorted(p for p in design["pins"] if p.startswith("scan_in[")):
        index = port[len("scan_in["):-1]
        out_port = f"scan_out[{index}]"
        members = []
        net = design["pins"][port]["net"]
        while True:
            following = next_flops(net, set())
            if len(following) != 1:
                break
            flop = following[0]
            if flop in chained:
                break
            chained.add(flop)
            members.append(flop)
            net = pin_net.get((flop, "Q"))
            if net is None:
                break
        closed = bool(members) and net is not None and reaches_port(net, out_port, set())
        domains = sorted({domain(flop) for flop in members})
        chains.append((port, out_port, members, closed, domains))
        print(f"chain {port} to {out_port}: {len(members)} flops, "
              f"{'closed' if closed else 'open'}, clock {', '.join(domains) or 'none'}")
    print(f"scan flops {len(scan_flops)}, chained {len(chained)}, flops without scan {len(plain_flops)}")
    expected = int(settings.get("SLICE_SCAN_CHAINS", "0"))
    if len(chains) != expected or not all(c[3] for c in chains):
        ok = fail(f"{sum(c[3] for c in chains)} closed chains of {len(chains)}, {expected} wanted")
    if any(len(c[4]) != 1 for c in chains):
        ok = fail("a chain spans more than one clock domain")
    first_stage = glob_regex(settings.get("SLICE_SCAN_SYNC_FIRST", "\\[none\\]"))
    ends = [c[2][-1] for c in chains if c[2] and first_stage.match(c[2][-1])]
    if ends:
        ok = fail(f"a chain ends on a synchronizer's first stage ({ends[0]})")
    if chained != scan_flops:
        ok = fail(f"{len(scan_flops - chained)} scan flops in no chain")
    if chains:
        lengths = [len(c[2]) for c in chains]
        print(f"chain lengths {min(lengths)} to {max(lengths)}")
        if max(lengths) - min(lengths) > max(1, max(lengths) // 20):
            ok = fail("chains differ in length by more than 5%")

    print("PASS" if ok else "FAILED")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
