"""Readers for the parts of LEF and DEF that the own checks need."""

import re

from input_files import InputError, read_text


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO (\S+)[ \t]*$(.*?)^END \1\b", text, re.S | re.M):
            name, body = match.groups()
            kind = re.search(r"^\s*CLASS ([A-Z]+)(?: ([A-Z]+))? ;", body, re.M)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not kind or not size:
                raise InputError(f"{path}: macro {name} has no CLASS or SIZE")
            macros[name] = {
                "class": " ".join(part for part in kind.groups() if part),
                "width": float(size.group(1)),
                "height": float(size.group(2)),
            }
    return macros


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA, not a DEF")
    scale = float(units.group(1))

    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        components.append({
            "name": fields[1].replace("\\", ""),
            "master": fields[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        })
    if not components:
        raise InputError(f"{path}: no components")

    regions = {}
    for entry in section(text, "REGIONS").split(";"):
        fields = entry.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        regions[fields[1]] = [tuple(int(value) / scale for value in box) for box in boxes]

    return {
        "die": tuple(int(value) / scale for value in die.groups()),
        "components": components,
        "regions": regions,
    }


def standard_cells(layout, macros, blocks=()):
    """The layout's standard cells, each with its area, less fill, decap, spacer and
    tap cells; the area of macros apart; and the masters that no LEF gives.
    Components whose master is in blocks are passed over."""
    cells = []
    block_area = 0.0
    unknown = set()
    for component in layout["components"]:
        if component["master"] in blocks:
            continue
        macro = macros.get(component["master"])
        if macro is None:
            unknown.add(component["master"])
            continue
        area = macro["width"] * macro["height"]
        if macro["class"].startswith("BLOCK"):
            block_area += area
            continue
        if not macro["class"].startswith("CORE") or macro["class"] in ("CORE SPACER", "CORE WELLTAP"):
            continue
        if any(word in component["master"] for word in ("fill", "decap", "tap")):
            continue
        cells.append((component, area))
    return cells, block_area, unknown


def outline(component, macro):
    # A quarter turn swaps width and height
    width, height = macro["width"], macro["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"], component["y"]
    return (x, y, x + width, y + height)
