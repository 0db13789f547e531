#!/usr/bin/env python3
"""Apply the kit's late release to the installed views, writing the updated copies into one folder."""

import argparse
import os
import re
import sys
from pathlib import Path

# Late release
BANNED = ["sg13g2_mux4_1", "sg13g2_buf_1", "sg13g2_inv_1", "sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1"]
NEEDED = ["sg13g2_buf_2", "sg13g2_inv_2", "sg13g2_dlygate4sd3_1", "sg13g2_mux2_1"]
RAISED_LAYERS = {2: "Metal2", 3: "Metal3", 4: "Metal4", 5: "Metal5"}
RAISE = 1.12

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


class KitError(Exception):
    pass


def scaled(text):
    return f"{float(text) * RAISE:.6g}"


def raise_rules(path):
    """OpenRCX rules: every table is headed 'Metal N KIND ...' and holds rows after 'DIST count C width W'.
    In the OVER, UNDER, DIAGUNDER and OVER n UNDER m tables a row is distance, coupling, fringe and
    resistance, so the middle two are raised. RESOVER tables hold resistance alone and stay."""
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("Extraction Rules"):
        raise KitError(f"{path}: not an OpenRCX rules file")
    out, layer, kind, rows, raised = [], None, None, 0, {number: 0 for number in RAISED_LAYERS}
    for number, line in enumerate(lines, 1):
        head = re.match(r"Metal (\d+) (RESOVER|OVERUNDER|OVER|UNDER|DIAGUNDER)\b", line)
        count = re.match(r"DIST count (\d+) width \S+$", line)
        if head:
            layer, kind = int(head[1]), head[2]
        elif count:
            rows = int(count[1])
        elif rows:
            fields = line.split()
            if len(fields) != 4 or not all(re.fullmatch(r"[-+0-9.eE]+", field) for field in fields):
                raise KitError(f"{path}:{number}: expected a row of four numbers, read {line!r}")
            rows -= 1
            if layer in RAISED_LAYERS and kind != "RESOVER":
                fields[1:3] = [scaled(fields[1]), scaled(fields[2])]
                line = " ".join(fields)
                raised[layer] += 1
        elif line.startswith("END DIST") and rows:
            raise KitError(f"{path}:{number}: a table ends {rows} rows early")
        out.append(line)
    missing = [RAISED_LAYERS[number] for number, count in raised.items() if not count]
    if missing:
        raise KitError(f"{path}: no capacitance table for {', '.join(missing)}")
    return "\n".join(out) + "\n", raised


def raise_layer_rc(path):
    """setRC.tcl: set_layer_rc per routing layer, and set_wire_rc's averages for signal and clock wires,
    which the platform fitted on wires of Metal2 to Metal5."""
    out, raised = [], set()
    for line in Path(path).read_text().splitlines():
        layer = re.match(r"set_layer_rc -layer (\S+) ", line)
        wire = re.match(r"set_wire_rc -(signal|clock) ", line)
        if (layer and layer[1] in RAISED_LAYERS.values()) or wire:
            line, count = re.subn(r"(-capacitance )(\S+)", lambda match: match[1] + scaled(match[2]), line)
            if count != 1:
                raise KitError(f"{path}: no capacitance in {line!r}")
            raised.add(layer[1] if layer else wire[1])
        out.append(line)
    missing = sorted(set(RAISED_LAYERS.values()) - raised)
    if missing:
        raise KitError(f"{path}: no set_layer_rc for {', '.join(missing)}")
    return "\n".join(out) + "\n", sorted(raised)


def without_macros(path):
    """Cell LEF: each MACRO NAME block runs to its END NAME line."""
    text = Path(path).read_text()
    for name in NEEDED:
        if not re.search(rf"^MACRO {name}\s*$", text, re.M):
            raise KitError(f"{path}: no MACRO {name}")
    for name in BANNED:
        text, count = re.subn(rf"^MACRO {name}\s*$.*?^END {name}\s*$\n", "", text, flags=re.M | re.S)
        if count != 1:
            raise KitError(f"{path}: expected one MACRO {name}, found {count}")
    return text


TOKEN = re.compile(r'[{}]|"[^"]*"|/\*.*?\*/', re.S)


def cell_spans(text):
    """{cell name: (start, end)} of the library's cell groups, by their braces."""
    spans = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M):
        depth, at = 1, match.end()
        while depth:
            brace = TOKEN.search(text, at)
            if not brace:
                raise KitError(f"cell {match[1]} has no closing brace")
            at = brace.end()
            depth += {"{": 1, "}": -1}.get(brace[0], 0)
        line_start = text.rfind("\n", 0, match.start()) + 1
        spans[match[1]] = (line_start, at + 1 if text[at:at + 1] == "\n" else at)
    return spans


def without_cells(path):
    text = Path(path).read_text()
    spans = cell_spans(text)
    missing = [name for name in BANNED + NEEDED if name not in spans]
    if missing:
        raise KitError(f"{path}: no cell {', '.join(missing)}")
    for start, end in sorted((spans[name] for name in BANNED), reverse=True):
        text = text[:start] + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--rules", default=f"{PDK_ROOT}/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules",
                        help="the extraction rules that sign-off reads")
    parser.add_argument("--flow-rules", default=str(PLATFORM / "rcx_patterns.rules"), help="the flow's RCX_RULES")
    parser.add_argument("--layer-rc", default=str(PLATFORM / "setRC.tcl"))
    parser.add_argument("--lef", default=str(PLATFORM / "lef/sg13g2_stdcell.lef"))
    parser.add_argument("--lib", nargs="+", default=[str(PLATFORM / f"lib/sg13g2_stdcell_{corner}.lib") for corner in CORNERS])
    args = parser.parse_args()

    written = {}
    try:
        # The rules keep their file names: sign-off spreads a file named as the kit's to its RC corners.
        for source in (args.rules, args.flow_rules):
            text, raised = raise_rules(source)
            written[Path(source).name] = text
            print(f"{source}: " + ", ".join(f"{RAISED_LAYERS[layer]} {count} rows" for layer, count in raised.items()))
        text, raised = raise_layer_rc(args.layer_rc)
        written["setRC.tcl"] = text
        print(f"{args.layer_rc}: capacitance of {', '.join(raised)}")
        written[Path(args.lef).name] = without_macros(args.lef)
        for lib in args.lib:
            written[Path(lib).name] = without_cells(lib)
        print(f"{args.lef} and {len(args.lib)} Liberty files: {len(BANNED)} cells taken out")
    except (KitError, OSError) as error:
        sys.exit(f"kit update failed: {error}")

    args.out.mkdir(parents=True, exist_ok=True)
    for name, text in written.items():
        (args.out / name).write_text(text)
    (args.out / "dont_use.txt").write_text("\n".join(BANNED) + "\n")
    print(f"{args.out}: {len(written) + 1} files")


if __name__ == "__main__":
    main()
