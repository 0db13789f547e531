#!/usr/bin/env python3
"""Trace each passthrough bit of a top netlist from pt_out back to pt_in."""

import argparse
import sys

from netlist_reading import Connectivity, InputError, read_liberty_cells, read_netlist

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", required=True)
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--top", default="rob_top")
parser.add_argument("--width", type=int, default=144)
parser.add_argument("--clock", default="clk")
parser.add_argument("--stages", type=int, default=2)
arguments = parser.parse_args()

try:
    cells = read_liberty_cells(arguments.liberty)
    module = read_netlist(arguments.netlist, arguments.top)[arguments.top]
except InputError as error:
    print(f"passthrough: FAIL, {error}")
    sys.exit(1)
netlist = Connectivity(module, cells)


def through_buffers(net):
    """Walk back from a net through buffers and inverters to the first other driver."""
    inversions = 0
    cells_passed = 0
    while True:
        driver = netlist.drivers.get(net)
        if driver is None:
            return net, None, inversions, cells_passed
        instance, pin = driver
        cell = cells[module["instances"][instance]["cell"]]
        if cell["kind"] not in ("buffer", "inverter"):
            return net, driver, inversions, cells_passed
        inversions += cell["kind"] == "inverter"
        cells_passed += 1
        net = netlist.net_of(instance, cell["inputs"][0])


def clock_source(instance, cell):
    clock_net = netlist.net_of(instance, cell["clock"])
    if clock_net is None:
        return "no clock"
    root, driver, inversions, _ = through_buffers(clock_net)
    if driver is not None:
        other = module["instances"][driver[0]]
        return f"clock from {other['cell']} {driver[0]}"
    port = netlist.port_of(root)
    if port != arguments.clock:
        return f"clock from {port or 'an undriven net ' + root}"
    if inversions % 2:
        return f"clock {arguments.clock} inverted"
    return None


def trace(bit):
    """Return the flops on the path of one bit, or the reason it is not a clean path."""
    target = f"pt_in[{bit}]"
    net = netlist.find(f"pt_out[{bit}]")
    flops = []
    while True:
        net, driver, inversions, _ = through_buffers(net)
        if inversions % 2:
            return flops, f"odd inverter count before {flops[-1] if flops else 'pt_out'}"
        if driver is None:
            port = netlist.port_of(net)
            if port == target:
                return flops, None
            return flops, f"reaches {port or 'undriven net ' + net}, not {target}"
        instance, pin = driver
        cell_name = module["instances"][instance]["cell"]
        cell = cells[cell_name]
        if cell["kind"] != "flop":
            return flops, f"{cell_name} {instance} on the path"
        if pin in cell["inverted_outputs"]:
            return flops, f"{instance} drives the path from its inverted output"
        problem = clock_source(instance, cell)
        if problem:
            return flops, f"{instance}: {problem}"
        flops.append(instance)
        if len(flops) > arguments.stages:
            return flops, f"more than {arguments.stages} flops"
        net = netlist.net_of(instance, "D")
        if net is None:
            return flops, f"{instance} has no D input"


missing = sorted({module["instances"][name]["cell"] for name in module["instances"]} - set(cells))
boxes = [name for name in missing if not name.startswith("sg13g2_")]
unknown = [name for name in missing if name.startswith("sg13g2_")]
if unknown:
    print(f"passthrough: FAIL, no Liberty cell for {', '.join(unknown)}")
    sys.exit(1)
for name in boxes:
    cells[name] = {"kind": "box", "pins": {}, "inputs": [], "outputs": []}

failures = 0
counts = {}
for bit in range(arguments.width):
    if f"pt_out[{bit}]" not in module["ports"] or f"pt_in[{bit}]" not in module["ports"]:
        print(f"  bit {bit}: no port")
        failures += 1
        continue
    flops, problem = trace(bit)
    if problem is None and len(flops) != arguments.stages:
        problem = f"{len(flops)} flops"
    counts[len(flops)] = counts.get(len(flops), 0) + 1
    if problem:
        failures += 1
        if failures <= 10:
            print(f"  bit {bit}: {problem} (flops: {' '.join(flops) or 'none'})")

summary = ", ".join(f"{count} with {stages}" for stages, count in sorted(counts.items()))
verdict = "FAIL" if failures else "PASS"
print(f"passthrough: {arguments.width - failures} of {arguments.width} bits clean, flops per bit: {summary} {verdict}")
sys.exit(1 if failures else 0)
