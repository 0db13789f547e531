#!/usr/bin/env python3
"""Compare the outline and the pins of one macro in two LEF abstracts; any difference fails."""

import argparse
import re
import sys
from pathlib import Path


def read_macro(path, name):
    """Outline and pins of MACRO name: pins map to direction, use and a sorted list of (layer, shape)."""
    text = Path(path).read_text()
    body = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not body:
        raise ValueError(f"{path}: no MACRO {name}")
    outline = {}
    pins = {}
    pin = None
    layer = None
    in_port = False
    in_obs = False
    for number, raw in enumerate(body[1].splitlines(), 1):
        line = raw.strip().rstrip(";").strip()
        words = line.split()
        if not words:
            continue
        key = words[0]
        if pin is None and not in_obs:
            if key in ("CLASS", "SIZE", "ORIGIN", "FOREIGN", "SYMMETRY"):
                outline[key] = " ".join(words[1:])
            elif key == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif key == "OBS":
                in_obs = True
            continue
        if in_obs:
            if key == "END":
                in_obs = False
            continue
        if key == "END" and not in_port:
            if words[1:] != [pin]:
                raise ValueError(f"{path}: PIN {pin} closed by {line!r}")
            pin = None
        elif key == "END":
            in_port = False
        elif key == "PORT":
            in_port = True
            layer = None
        elif key == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif key == "USE":
            pins[pin]["use"] = words[1]
        elif in_port and key == "LAYER":
            layer = words[1]
        elif in_port and key in ("RECT", "POLYGON"):
            if layer is None:
                raise ValueError(f"{path}: a shape of PIN {pin} has no layer")
            points = tuple(round(float(value), 4) for value in words[1:])
            pins[pin]["shapes"].append((layer, key, points))
        elif in_port:
            raise ValueError(f"{path}: PIN {pin}: cannot read {line!r}")
    if "SIZE" not in outline:
        raise ValueError(f"{path}: MACRO {name} has no SIZE")
    if not pins:
        raise ValueError(f"{path}: MACRO {name} has no pins")
    for entry in pins.values():
        entry["shapes"].sort()
    return outline, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macro", required=True)
    parser.add_argument("reference", help="LEF that the layout was built with")
    parser.add_argument("candidate", help="LEF that replaces it")
    args = parser.parse_args()

    try:
        reference_outline, reference_pins = read_macro(args.reference, args.macro)
        candidate_outline, candidate_pins = read_macro(args.candidate, args.macro)
    except (OSError, ValueError) as error:
        print(f"LEF compare: FAIL, {error}")
        return 1

    faults = []
    for key in sorted(set(reference_outline) | set(candidate_outline)):
        if reference_outline.get(key) != candidate_outline.get(key):
            faults.append(f"{key} {reference_outline.get(key)} became {candidate_outline.get(key)}")
    for name in sorted(set(reference_pins) - set(candidate_pins)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(candidate_pins) - set(reference_pins)):
        faults.append(f"pin {name} is new")
    for name in sorted(set(reference_pins) & set(candidate_pins)):
        before = reference_pins[name]
        after = candidate_pins[name]
        for key in ("direction", "use"):
            if before[key] != after[key]:
                faults.append(f"pin {name} {key} {before[key]} became {after[key]}")
        if before["shapes"] != after["shapes"]:
            faults.append(f"pin {name} shapes {before['shapes'][:2]} became {after['shapes'][:2]}")

    shapes = sum(len(pin["shapes"]) for pin in reference_pins.values())
    print(f"{args.macro}: {len(reference_pins)} pins with {shapes} shapes, size {reference_outline['SIZE']}")
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    print(f"LEF compare: FAIL, {len(faults)} differences" if faults else "LEF compare: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
