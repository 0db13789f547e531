#!/usr/bin/env python3
"""Standard-cell area of a routed level by class, with the worst slacks of each class."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_reading import InputError, outline, read_def, read_lef_macros, section, standard_cells  # noqa: E402
from input_files import read_text  # noqa: E402
from netlist_reading import Connectivity, read_liberty_cells, read_netlist  # noqa: E402

# Units by instance name, first match wins
UNITS = {
    "rob_slice": [
        ("g_lane[", "write port"),
        ("lane_valid[", "write port"),
        ("u_slot_table.", "slot table"),
        ("u_check.", "arrival check"),
        ("u_command_table.", "command table"),
        ("open_", "command table"),
        ("u_scanner.", "scanner"),
        ("u_scoreboard.u_sram.", "SRAM interfaces"),
        ("u_scoreboard.", "scoreboard"),
        ("u_release.", "release and CRC"),
        ("u_slot_buffer.", "SRAM interfaces"),
        ("g_credit[", "credits and status"),
        ("u_drop.", "credits and status"),
        ("u_frame.", "credits and status"),
        ("stat_", "credits and status"),
        ("ready_seen", "credits and status"),
    ],
    "rob_top": [
        ("u_reset_ctrl.", "reset control"),
        ("u_channel_reg.", "channel registers"),
        ("u_crossbar.", "crossbar"),
        ("u_slice", "slice inputs"),
        ("u_merge.", "merge and host output"),
        ("u_completion_fifo.", "completion"),
        ("u_counter_cdc.", "counters"),
        ("u_apb_regs.", "APB registers"),
        ("u_cmd_fifo.", "command dispatch"),
        ("u_dispatch.", "command dispatch"),
        ("u_passthrough.", "passthrough"),
    ],
}
PORT_UNIT = "output ports"

# Name families of cells that the layout adds
CLOCK_FAMILY = re.compile(r"^(clkbuf|clkload|clkinv|cts)")
DESIGN_FAMILIES = ("input", "output", "fanout", "load_slew", "max_cap", "max_length", "wire", "split")
SETUP_FAMILIES = ("rebuffer", "remap", "clone")

# Kit update: each banned cell and what replaces it
REPLACEMENT = {
    "sg13g2_buf_1": "sg13g2_buf_2",
    "sg13g2_inv_1": "sg13g2_inv_2",
    "sg13g2_dlygate4sd1_1": "sg13g2_dlygate4sd3_1",
    "sg13g2_dlygate4sd2_1": "sg13g2_dlygate4sd3_1",
}
SPLIT_CELL = "sg13g2_mux4_1"
SPLIT_PARTS = ("low", "high", "out")
SPLIT_INTO = "sg13g2_mux2_1"

# The ban's cost where no cell was banned: each size-2 buffer, inverter and delay
# gate that the reference level would have built at the banned size
BAN_TYPES = (
    (("sg13g2_buf_1",), "sg13g2_buf_2"),
    (("sg13g2_inv_1",), "sg13g2_inv_2"),
    (("sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1"), "sg13g2_dlygate4sd3_1"),
)


class TableError(Exception):
    pass


def fail(message):
    print(f"area table: FAIL, {message}")
    sys.exit(1)


# Inputs
def read_macros(paths):
    macros = {}
    for path in paths:
        for name, macro in read_lef_macros([path]).items():
            known = macros.get(name)
            if known and (known["width"], known["height"]) != (macro["width"], macro["height"]):
                raise TableError(f"{name} is {known['width']} x {known['height']} in one LEF and "
                                 f"{macro['width']} x {macro['height']} in {path}")
            macros.setdefault(name, macro)
    return macros


def read_components(path):
    text = read_text(path)
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", section(text, "COMPONENTS"), re.M):
        components[match.group(1).replace("\\", "")] = match.group(2)
    if not components:
        raise TableError(f"{path}: no components")
    return components


def read_slacks(path, check):
    worst = None
    sources = {}
    slacks = defaultdict(list)
    for number, line in enumerate(read_text(path).splitlines(), 1):
        header = re.fullmatch(rf"# worst slack {check} (-?[\d.]+(?:e-?\d+)?)", line)
        if header:
            worst = float(header.group(1))
            continue
        source = re.fullmatch(r"# (parasitics|constraints) (\S+)", line)
        if source:
            sources[source.group(1)] = source.group(2)
            continue
        fields = line.split("\t")
        if len(fields) != 2 or "/" not in fields[0] or not re.fullmatch(r"INF|-?[\d.]+(?:e-?\d+)?", fields[1]):
            raise TableError(f"{path} line {number} is not a pin and its slack: {line!r}")
        instance = fields[0].rsplit("/", 1)[0]
        slacks[instance].append(None if fields[1] == "INF" else float(fields[1]))
    if worst is None or len(sources) != 2:
        raise TableError(f"{path} gives no worst slack {check}, parasitics or constraints")
    return worst, sources, {name: min((value for value in values if value is not None), default=None)
                            for name, values in slacks.items()}


def clock_buffers_created(path):
    counts = [int(value) for value in re.findall(r"CTS-0018\]\s+Created (\d+) clock buffers", read_text(path))]
    if not counts:
        raise TableError(f"{path} reports no clock buffers created")
    return sum(counts)


def core_figures(config):
    settings = read_text(config)
    core = re.search(r"^\s*export\s+CORE_AREA\s*\??=\s*([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*$", settings, re.M)
    halo = re.search(r"^\s*export\s+SLICE_MACRO_HALO\s*\??=\s*([\d.]+)\s*$", settings, re.M)
    if not core or not halo:
        raise TableError(f"{config} gives no CORE_AREA or SLICE_MACRO_HALO")
    return tuple(float(value) for value in core.groups()), float(halo.group(1))


def union_area(boxes):
    # Exact area of a union of rectangles on the grid of their edges
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


# Names
def family(name):
    return re.sub(r"\d+", "N", name)


def name_unit(name, units):
    for prefix, unit in units:
        if name.startswith(prefix):
            return unit
    return None


# Units of unnamed logic
# Each combinational cell is traced forward through combinational cells to the
# registers, clock gates, macros and output ports that it feeds. It takes the unit
# that holds most of those endpoints; a tie goes to the unit listed first.
def trace_units(module, cells, units, combinational, endpoints_of_unit):
    connectivity = Connectivity(module, cells)
    output_ports = {connectivity.find(port) for port, direction in module["ports"].items() if direction == "output"}
    endpoint_bit = {}
    unit_mask = defaultdict(int)

    def bit(key, unit):
        if key not in endpoint_bit:
            endpoint_bit[key] = 1 << len(endpoint_bit)
            unit_mask[unit] |= endpoint_bit[key]
        return endpoint_bit[key]

    direct = {}
    children = {}
    for name in combinational:
        instance = module["instances"][name]
        mask = 0
        loads = []
        for pin in cells[instance["cell"]]["outputs"]:
            net = connectivity.net_of(name, pin)
            if net is None:
                continue
            if net in output_ports:
                mask |= bit(("port", net), PORT_UNIT)
            for load, _ in connectivity.loads.get(net, []):
                if load in combinational:
                    loads.append(load)
                else:
                    mask |= bit(load, endpoints_of_unit(load))
        direct[name] = mask
        children[name] = loads

    reach = {}
    for start in combinational:
        if start in reach:
            continue
        reach[start] = None
        stack = [(start, iter(children[start]))]
        while stack:
            node, pending = stack[-1]
            for child in pending:
                if child not in reach:
                    reach[child] = None
                    stack.append((child, iter(children[child])))
                    break
            else:
                stack.pop()
                mask = direct[node]
                for child in children[node]:
                    mask |= reach[child] or 0
                reach[node] = mask

    order = [unit for _, unit in units] + [PORT_UNIT, "unnamed endpoints"]
    result = {}
    for name, mask in reach.items():
        if not mask:
            result[name] = "no load"
            continue
        counts = {unit: (mask & unit_mask[unit]).bit_count() for unit in unit_mask}
        best = max(counts.values())
        result[name] = next(unit for unit in order if counts.get(unit) == best)
    return result, connectivity


# Tables
def format_slack(value):
    return "none" if value is None else f"{value:.3f}"


def rst_table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--title", required=True)
    parser.add_argument("--design", required=True, choices=sorted(UNITS))
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--def-stage", default="final", help="stage name of the routed DEF")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="earlier stage DEFs in flow order, before the routed one")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, the first giving a size wins")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of every cell used, for cell functions")
    parser.add_argument("--cts-log", required=True)
    parser.add_argument("--setup", required=True, help="output pin slacks, max, slow corner")
    parser.add_argument("--hold", required=True, help="output pin slacks, min, fast corner")
    parser.add_argument("--banned", required=True, help="the kit update's banned cells, one a line")
    parser.add_argument("--ban-stage", help="stage at which the banned cells were replaced")
    parser.add_argument("--ban-reference", help="cell table of a level built with the banned cells allowed")
    parser.add_argument("--config", help="layout settings with CORE_AREA and SLICE_MACRO_HALO, for utilization")
    parser.add_argument("--out", required=True, help="stem of the .rst, .tsv and .cells.tsv written")
    arguments = parser.parse_args()
    try:
        lines = tabulate(arguments)
    except (InputError, TableError, OSError) as error:
        fail(error)
    print("\n".join(lines))


def tabulate(arguments):
    units = UNITS[arguments.design]
    macros = read_macros(arguments.lef)
    cells = read_liberty_cells(arguments.liberty)
    banned = read_text(arguments.banned).split()
    for name in banned:
        if name != SPLIT_CELL and name not in REPLACEMENT:
            raise TableError(f"no replacement known for the banned {name}")

    # Routed cells, fill left out
    layout = read_def(arguments.def_file)
    found, block_area, unknown = standard_cells(layout, macros)
    if unknown:
        raise TableError(f"no LEF for {', '.join(sorted(unknown))}")
    routed = {component["name"]: (component["master"], area) for component, area in found}
    fill = [component for component in layout["components"]
            if component["master"] in macros and not macros[component["master"]]["class"].startswith("BLOCK")
            and component["name"] not in routed]
    fill_area = sum(macros[component["master"]]["width"] * macros[component["master"]]["height"] for component in fill)
    total = sum(area for _, area in routed.values())

    # Stages and synthesis
    stages = []
    for item in arguments.stage:
        label, _, path = item.partition("=")
        if not path:
            raise TableError(f"stage {item} is not NAME=DEF")
        stages.append((label, read_components(path)))
    stages.append((arguments.def_stage, {name: master for name, (master, _) in routed.items()}))
    synth_modules = read_netlist([arguments.synth], arguments.design)
    synth = {name: instance["cell"] for name, instance in synth_modules[arguments.design]["instances"].items()}
    synth_standard = {name: cell for name, cell in synth.items()
                      if cell in macros and macros[cell]["class"].startswith("CORE")}
    unknown = sorted({cell for cell in synth.values() if cell not in macros})
    if unknown:
        raise TableError(f"no LEF for {', '.join(unknown)} of the synthesized netlist")

    def area_of(master):
        return macros[master]["width"] * macros[master]["height"]

    def first_stage(name):
        for label, components in stages:
            if name in components:
                return label
        return arguments.def_stage

    # Routed netlist against the routed DEF
    modules = read_netlist([arguments.netlist], arguments.design)
    module = modules[arguments.design]
    netlist_cells = {name for name, instance in module["instances"].items()
                     if instance["cell"] in macros and macros[instance["cell"]]["class"].startswith("CORE")}
    physical = {name for name, (master, _) in routed.items() if macros[master]["class"] == "CORE ANTENNACELL"}
    missing = sorted(set(routed) - physical - netlist_cells)
    extra = sorted(netlist_cells - set(routed))
    if missing or extra:
        raise TableError(f"the netlist and the DEF differ: {len(missing)} cells only in the DEF "
                         f"({', '.join(missing[:3])}), {len(extra)} only in the netlist ({', '.join(extra[:3])})")
    unknown = sorted({module["instances"][name]["cell"] for name in netlist_cells} - set(cells))
    if unknown:
        raise TableError(f"no Liberty for {', '.join(unknown)}")

    def kind(master):
        if master.startswith(("sg13g2_tielo", "sg13g2_tiehi")):
            return "tie"
        if macros[master]["class"] == "CORE ANTENNACELL":
            return "antenna"
        return cells[master]["kind"]

    # Timing
    worst_setup, setup_sources, setup = read_slacks(arguments.setup, "max")
    worst_hold, hold_sources, hold = read_slacks(arguments.hold, "min")
    for label, slacks in (("setup", setup), ("hold", hold)):
        untimed = sorted(netlist_cells - set(slacks))
        if untimed:
            raise TableError(f"no {label} result for {len(untimed)} cells ({', '.join(untimed[:3])})")

    # Kit-update replacements, from the stage before the replacing one
    replaced = {}
    if arguments.ban_stage:
        labels = [label for label, _ in stages]
        if arguments.ban_stage not in labels or labels.index(arguments.ban_stage) == 0:
            raise TableError(f"no stage {arguments.ban_stage} after another to take replacements from")
        before = stages[labels.index(arguments.ban_stage) - 1][1]
        after = stages[labels.index(arguments.ban_stage)][1]
        for name in routed:
            old = before.get(name)
            if old in REPLACEMENT and after.get(name) == REPLACEMENT[old]:
                replaced[name] = (old, area_of(after[name]) - area_of(old))
            base, _, part = name.rpartition("_")
            if part in SPLIT_PARTS and before.get(base) == SPLIT_CELL and base not in after:
                replaced[name] = (SPLIT_CELL, area_of(after[name]) - area_of(SPLIT_CELL) / len(SPLIT_PARTS))

    # Units: by name, else by the forward trace
    combinational = {name for name in netlist_cells
                     if kind(module["instances"][name]["cell"]) in ("buffer", "inverter", "logic")}

    def endpoint_unit(name):
        return name_unit(name, units) or "unnamed endpoints"

    traced, connectivity = trace_units(module, cells, units, combinational, endpoint_unit)

    # Classes
    rows = defaultdict(list)
    records = []
    origin = defaultdict(list)
    for name, (master, area) in routed.items():
        cell_kind = kind(master)
        unit = name_unit(name, units)
        rule = "name"
        if unit is None and name in traced:
            unit, rule = traced[name], "trace"
        if unit is None:
            unit, rule = "", "none"
        stage = first_stage(name) if name not in synth else "synthesis"
        name_family = family(name) if "." not in name else ""
        if cell_kind == "tie":
            label = f"tie cells, {master}"
        elif cell_kind == "antenna":
            label = "antenna diodes"
        elif cell_kind == "clock_gate":
            label = f"clock gates, {master}"
        elif cell_kind == "flop":
            label = f"flops, {master}"
        elif name in synth:
            label = "buffers and inverters, synthesis" if cell_kind in ("buffer", "inverter") else f"logic, {unit}"
        elif CLOCK_FAMILY.match(name):
            label = "clock tree"
        else:
            label = f"{repair_kind(name_family, stage)}, {name_family.rstrip('N_') or name_family}* from {stage}"
        if name in replaced:
            origin[label].append((area, replaced[name][1]))
            label = f"kit update, {replaced[name][0]} replaced"
        record = {
            "name": name, "master": master, "area": area, "class": label, "unit": unit, "unit_rule": rule,
            "stage": stage, "synth_master": synth.get(name, ""), "kind": cell_kind,
            "setup": setup.get(name), "hold": hold.get(name),
        }
        records.append(record)
        rows[label].append(record)

    # Clock tree against the tree builder's count
    clock_created = clock_buffers_created(arguments.cts_log)
    clock_cells = len(rows.get("clock tree", []))

    order = ["flops", "clock gates", "clock tree", "logic", "buffers and inverters", "design repair", "setup repair",
             "hold repair", "kit update", "ECO", "other", "tie cells", "antenna diodes"]

    def sort_key(label):
        head = label.split(",")[0]
        rank = order.index(head) if head in order else len(order)
        return (rank, -sum(record["area"] for record in rows[label]))

    table = []
    for label in sorted(rows, key=sort_key):
        members = rows[label]
        area = sum(record["area"] for record in members)
        setups = [record["setup"] for record in members if record["setup"] is not None]
        holds = [record["hold"] for record in members if record["hold"] is not None]
        table.append({
            "class": label, "cells": len(members), "area": area, "share": 100.0 * area / total,
            "setup": min(setups, default=None), "hold": min(holds, default=None),
            "slack_area": sum(record["area"] for record in members if record["setup"] is not None and record["setup"] > 1.0),
            "untimed": sum(1 for record in members if record["setup"] is None),
        })

    # Growth from synthesis
    synth_area = sum(area_of(cell) for cell in synth_standard.values())
    removed = Counter()
    removed_area = Counter()
    for name, cell in synth_standard.items():
        if name not in routed:
            group = "buffers and inverters" if kind(cell) in ("buffer", "inverter") else kind(cell)
            removed[group] += 1
            removed_area[group] += area_of(cell)
    swap_cells, swap_area = 0, 0.0
    sizing = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for record in records:
        old = record["synth_master"]
        if not old or old == record["master"]:
            continue
        delta = record["area"] - area_of(old)
        if record["kind"] == "flop":
            swap_cells += 1
            swap_area += delta
            continue
        entry = sizing[record["class"].split(",")[0] if record["kind"] != "logic" else "logic"]
        if delta >= 0:
            entry[0] += 1
            entry[1] += delta
        else:
            entry[2] += 1
            entry[3] += delta
    added = defaultdict(lambda: [0, 0.0])
    for record in records:
        if record["name"] not in synth_standard:
            added[record["class"]][0] += 1
            added[record["class"]][1] += record["area"]
    growth = [(f"synthesis cells removed, {group}", -removed[group], -removed_area[group]) for group in sorted(removed)]
    growth.append(("scan swap and flop sizing", swap_cells, swap_area))
    for group, (up, up_area, down, down_area) in sorted(sizing.items()):
        growth.append((f"resized since synthesis, {group}, up", up, up_area))
        growth.append((f"resized since synthesis, {group}, down", down, down_area))
    growth += [(f"added, {label}", count, area) for label, (count, area) in added.items()]
    balance = synth_area + sum(area for _, _, area in growth)
    if abs(balance - total) > 0.01:
        raise TableError(f"the growth from synthesis adds up to {balance:.2f} um2, not the routed {total:.2f} um2")
    growth.sort(key=lambda row: -row[2])

    # Units
    unit_columns = ["flops", "clock gates", "logic", "synthesis buffers", "repair cells"]
    by_unit = defaultdict(lambda: dict.fromkeys(unit_columns, 0.0))
    left_out = Counter()
    for record in records:
        head = record["class"].split(",")[0]
        column = {"flops": "flops", "clock gates": "clock gates", "logic": "logic",
                  "buffers and inverters": "synthesis buffers"}.get(head)
        if column is None and head in ("design repair", "setup repair", "hold repair", "kit update", "ECO", "other"):
            column = "repair cells"
        if column is None:
            left_out[head] += record["area"]
            continue
        by_unit[record["unit"] or "unnamed"][column] += record["area"]

    # Tie loads
    ties = {}
    output_ports = {connectivity.find(port) for port, direction in module["ports"].items() if direction == "output"}
    for record in records:
        if record["kind"] != "tie":
            continue
        loads = []
        for pin in cells[record["master"]]["outputs"]:
            net = connectivity.net_of(record["name"], pin)
            if net is None:
                continue
            if net in output_ports:
                loads.append("output port")
            for load, load_pin in connectivity.loads.get(net, []):
                loads.append(load_kind(module["instances"][load]["cell"], load_pin, cells))
        entry = ties.setdefault(record["master"], {"cells": 0, "loads": Counter(), "per_cell": Counter()})
        entry["cells"] += 1
        entry["loads"].update(loads)
        entry["per_cell"][len(loads)] += 1

    # Buffer trees
    # Buffers and inverters behind one driver are followed to the sinks they serve,
    # clock tree and hold buffers left out. A tree over the fanout limit needs at
    # least (sinks - limit) / (limit - 1) buffers, rounded up.
    fanout_limit = read_fanout_limit(arguments.liberty)
    by_name = {record["name"]: record for record in records}

    def is_tree_buffer(name):
        record = by_name.get(name)
        return record is not None and record["kind"] in ("buffer", "inverter") \
            and not record["class"].startswith(("clock tree", "hold repair"))

    def output_net(name):
        return connectivity.net_of(name, cells[module["instances"][name]["cell"]]["outputs"][0])

    trees = {"over": [0, 0, 0.0, 0], "within": [0, 0, 0.0, 0]}
    roots = set()
    for name in by_name:
        if not is_tree_buffer(name):
            continue
        source = connectivity.net_of(name, cells[module["instances"][name]["cell"]]["inputs"][0])
        driver = connectivity.drivers.get(source)
        if driver is not None and is_tree_buffer(driver[0]):
            continue
        if source in roots:
            continue
        roots.add(source)
        members, sinks, pending = set(), 0, [source]
        while pending:
            for load, _ in connectivity.loads.get(pending.pop(), []):
                if is_tree_buffer(load) and load not in members:
                    members.add(load)
                    pending.append(output_net(load))
                elif not is_tree_buffer(load):
                    sinks += 1
        entry = trees["over" if sinks > fanout_limit else "within"]
        entry[0] += 1
        entry[1] += len(members)
        entry[2] += sum(by_name[member]["area"] for member in members)
        entry[3] += -(-(sinks - fanout_limit) // (fanout_limit - 1)) if sinks > fanout_limit else 0

    # Ban
    present = Counter(record["master"] for record in records if record["master"] in banned)
    ban_lines = []
    if present:
        cost = sum(count * (area_of(REPLACEMENT[master]) - area_of(master)) if master in REPLACEMENT
                   else count * (len(SPLIT_PARTS) * area_of(SPLIT_INTO) - area_of(master))
                   for master, count in present.items())
        listed = ", ".join(f"{count} {master}" for master, count in sorted(present.items()))
        ban_lines.append(f"Banned cells in the layout: {listed}. "
                         f"Replacing them as the kit-update ECO does would add {cost:.0f} um2.")
    if replaced:
        by_old = Counter(old for old, _ in replaced.values())
        ban_lines.append(f"Cells replaced at stage {arguments.ban_stage}: "
                         f"{', '.join(f'{count} from {old}' for old, count in sorted(by_old.items()))}, "
                         f"{sum(delta for _, delta in replaced.values()):.0f} um2 added by the swaps. "
                         f"They came from these classes:")
        ban_lines += [""] + rst_table(["class before the swap", "cells", "area um2", "added um2"],
                                      [[label, len(items), f"{sum(area for area, _ in items):.0f}",
                                        f"{sum(delta for _, delta in items):.0f}"]
                                       for label, items in sorted(origin.items(), key=lambda item: -len(item[1]))])
    if not present and not replaced and arguments.ban_reference:
        ban_lines += ban_estimate(records, arguments.ban_reference, macros)

    # Utilization
    utilization = []
    if arguments.config:
        (x0, y0, x1, y1), halo = core_figures(arguments.config)
        keep_out = []
        for component in layout["components"]:
            macro = macros.get(component["master"])
            if macro and macro["class"].startswith("BLOCK"):
                left, bottom, right, top = outline(component, macro)
                keep_out.append((max(x0, left - halo), max(y0, bottom - halo), min(x1, right + halo), min(y1, top + halo)))
        blocked = union_area(keep_out)
        core = (x1 - x0) * (y1 - y0)
        utilization = [
            f"Utilization over the core less the macros: {total:.0f} / {core - block_area:.0f} um2 = "
            f"{100.0 * total / (core - block_area):.2f}%.",
            f"Utilization over the core less the macros and their {halo:g} um halos: "
            f"{total:.0f} / {core - blocked:.0f} um2 = "
            f"{100.0 * total / (core - blocked):.2f}% ({blocked - block_area:.0f} um2 of halo inside the core).",
        ]

    # Output
    header = ["class", "cells", "area um2", "share %", "worst setup ns", "worst hold ns", "setup > 1 ns um2",
              "untimed cells"]
    body = [[row["class"], row["cells"], f"{row['area']:.0f}", f"{row['share']:.2f}", format_slack(row["setup"]),
             format_slack(row["hold"]), f"{row['slack_area']:.0f}", row["untimed"]] for row in table]
    worst_cell_setup = min((row["setup"] for row in table if row["setup"] is not None), default=None)
    worst_cell_hold = min((row["hold"] for row in table if row["hold"] is not None), default=None)
    body.append(["total", len(records), f"{total:.0f}", "100.00", format_slack(worst_cell_setup),
                 format_slack(worst_cell_hold), f"{sum(row['slack_area'] for row in table):.0f}",
                 sum(row["untimed"] for row in table)])
    title = arguments.title
    lines = [title, "=" * len(title), ""]
    lines.append(f"{len(records)} standard cells of {total:.0f} um2 in {arguments.def_file}, "
                 f"{len(fill)} fill cells of {fill_area:.0f} um2 left out. Worst setup slack {worst_setup:.3f} ns (slow), "
                 f"worst hold slack {worst_hold:.3f} ns (fast). The tree builder created {clock_created} clock buffers, "
                 f"{clock_cells} clock tree cells are left.")
    lines.append(f"Setup on {setup_sources['parasitics']} with {setup_sources['constraints']}, "
                 f"hold on {hold_sources['parasitics']} with {hold_sources['constraints']}.")
    lines += utilization
    lines += ["", "Classes", "-------", ""] + rst_table(header, body)
    lines += ["", "Growth from synthesis", "---------------------", "",
              f"The synthesized netlist holds {len(synth_standard)} standard cells of {synth_area:.0f} um2. "
              f"The rows below take it to the routed {total:.0f} um2.", ""]
    grouped = defaultdict(lambda: [0, 0.0])
    for label, count, area in growth:
        head = label.split(",")[1].strip() if label.startswith("added") else label.split(",")[0]
        grouped[head][0] += count
        grouped[head][1] += area
    lines += rst_table(["change", "cells", "um2"], [[head, count, f"{area:+.0f}"] for head, (count, area)
                                                   in sorted(grouped.items(), key=lambda item: -item[1][1])])
    lines += ["", "In detail:", ""]
    lines += rst_table(["change", "cells", "um2"], [[label, count, f"{area:+.0f}"] for label, count, area in growth])
    lines += ["", "Buffer trees", "------------", "",
              f"Buffers and inverters between a driver and its sinks, clock tree and hold buffers left out, "
              f"against the fanout limit of {fanout_limit}.", ""]
    lines += rst_table(["trees", "count", "buffers", "area um2", "fewest buffers the limit allows"],
                       [[f"over {fanout_limit} sinks", *trees["over"][:2], f"{trees['over'][2]:.0f}", trees["over"][3]],
                        [f"{fanout_limit} sinks or fewer", *trees["within"][:2], f"{trees['within'][2]:.0f}", 0]])
    unit_rows = sorted(by_unit.items(), key=lambda item: -sum(item[1].values()))
    lines += ["", "Area by unit", "------------", ""]
    lines += rst_table(["unit"] + [f"{column} um2" for column in unit_columns] + ["total um2"],
                       [[unit] + [f"{values[column]:.0f}" for column in unit_columns] + [f"{sum(values.values()):.0f}"]
                        for unit, values in unit_rows])
    lines.append("")
    lines.append("Not by unit: " + ", ".join(f"{head} {area:.0f} um2" for head, area in sorted(left_out.items())) + ".")
    rules = Counter(record["unit_rule"] for record in records if record["class"].startswith("logic"))
    lines.append(f"Logic cells with a unit by name: {rules['name']}, by the forward trace: {rules['trace']}.")
    lines += ["", "Tie cells", "---------", ""]
    lines += rst_table(["cell", "cells", "load pins", "loads per cell", "loads by kind"],
                       [[master, entry["cells"], sum(entry["loads"].values()),
                         " ".join(f"{count}:{number}" for count, number in sorted(entry["per_cell"].items())),
                         ", ".join(f"{load} {number}" for load, number in entry["loads"].most_common())]
                        for master, entry in sorted(ties.items())])
    lines += ["", "Kit update", "----------", ""]
    lines += ban_lines or ["No banned cell and no replacement in this layout, and no reference level to estimate "
                           "the ban's cost from."]

    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    Path(f"{out}.rst").write_text("\n".join(lines) + "\n")
    with open(f"{out}.tsv", "w") as handle:
        handle.write("\t".join(["class", "cells", "area_um2", "share_pct", "worst_setup_ns", "worst_hold_ns",
                                "setup_over_1ns_um2", "untimed_cells"]) + "\n")
        for row in table:
            handle.write("\t".join([row["class"], str(row["cells"]), f"{row['area']:.3f}", f"{row['share']:.3f}",
                                    format_slack(row["setup"]), format_slack(row["hold"]), f"{row['slack_area']:.3f}",
                                    str(row["untimed"])]) + "\n")
        handle.write("\t".join(["total"] + [str(item) for item in body[-1][1:]]) + "\n")
    with open(f"{out}.cells.tsv", "w") as handle:
        columns = ["name", "master", "area", "class", "unit", "unit_rule", "stage", "synth_master", "setup", "hold"]
        handle.write("\t".join(columns) + "\n")
        for record in sorted(records, key=lambda record: record["name"]):
            handle.write("\t".join(format_slack(record[column]) if column in ("setup", "hold")
                                   else f"{record[column]:.3f}" if column == "area" else str(record[column])
                                   for column in columns) + "\n")
    return lines


def read_fanout_limit(paths):
    for path in paths:
        limit = re.search(r"\bdefault_max_fanout\s*:\s*(\d+)", read_text(path))
        if limit:
            return int(limit.group(1))
    raise TableError(f"no default_max_fanout in {', '.join(paths)}")


def repair_kind(name_family, stage):
    stem = name_family.rstrip("N_")
    if stem == "hold":
        return "hold repair"
    if stem.startswith("eco"):
        return "ECO"
    if stem in DESIGN_FAMILIES:
        return "design repair"
    # Placement runs repair_design only, so whatever it adds is design repair.
    if stem in SETUP_FAMILIES:
        return "design repair" if stage == "place" else "setup repair"
    return "other"


def load_kind(master, pin, cells):
    cell = cells.get(master)
    if cell is None:
        if master.startswith("RM_"):
            base = re.sub(r"\[\d+\]$", "", pin)
            if "BIST" in base:
                return "SRAM BIST pins"
            if base.endswith("_BM"):
                return "SRAM mask pins"
            return f"SRAM {base}"
        return f"{master} pins"
    if cell["kind"] == "flop":
        return f"flop {pin}"
    if cell["kind"] == "clock_gate":
        return f"clock gate {pin}"
    return "logic"


def ban_estimate(records, reference_path, macros):
    # Share of each banned size among the reference's cells of the same class and type
    reference = Counter()
    for number, line in enumerate(read_text(reference_path).splitlines()[1:], 2):
        fields = line.split("\t")
        if len(fields) != 10:
            raise TableError(f"{reference_path} line {number} has {len(fields)} fields, not 10")
        reference[(fields[3], fields[1])] += 1
    if not reference:
        raise TableError(f"{reference_path} lists no cells")

    def share(label, banned_sizes, legal):
        small = sum(reference[(label, master)] for master in banned_sizes)
        large = reference[(label, legal)]
        if small + large == 0:
            small = sum(count for (_, master), count in reference.items() if master in banned_sizes)
            large = sum(count for (_, master), count in reference.items() if master == legal)
        return small / (small + large) if small + large else 0.0

    rows = []
    for banned_sizes, legal in BAN_TYPES:
        step = macros[legal]["width"] * macros[legal]["height"] - min(
            macros[master]["width"] * macros[master]["height"] for master in banned_sizes)
        counts = Counter(record["class"] for record in records if record["master"] == legal)
        for label, count in counts.items():
            fraction = share(label, banned_sizes, legal)
            rows.append((label, legal, count, fraction, fraction * count * step, count * step))
    rows.sort(key=lambda row: -row[4])
    estimate = sum(row[4] for row in rows)
    bound = sum(row[5] for row in rows)
    lines = [f"No cell is banned or replaced here. The ban is estimated to cost {estimate:.0f} um2: each size-2 "
             f"buffer, inverter and delay gate counts its one site more than the banned size, in the share that the "
             f"same class built at the banned size in {reference_path}. Every such cell counted gives the bound "
             f"{bound:.0f} um2. A 4-input mux that synthesis could not use is not estimated.", ""]
    lines += rst_table(["class", "cell", "cells", "share at the banned size", "estimate um2"],
                       [[label, legal, count, f"{fraction:.2f}", f"{area:.0f}"]
                        for label, legal, count, fraction, area, _ in rows if area >= 1])
    return lines


if __name__ == "__main__":
    main()
