#!/usr/bin/env python3
"""Trace every scan chain of a netlist from scan_out back to scan_in and write their lengths."""

import argparse
import json
import sys

from netlist_reading import Connectivity, InputError, read_liberty_cells, read_netlist

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", required=True)
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--lengths", help="JSON file for the lengths, -1 for a broken chain")
arguments = parser.parse_args()

try:
    cells = read_liberty_cells(arguments.liberty)
    modules = read_netlist(arguments.netlist, arguments.top)
except InputError as error:
    print(f"scan chains: FAIL, {error}")
    sys.exit(1)

for name, module in modules.items():
    missing = {instance["cell"] for instance in module["instances"].values()} - set(cells) - set(modules)
    if missing:
        print(f"scan chains: FAIL, {name} uses {', '.join(sorted(missing))}, neither a cell nor a module")
        sys.exit(1)
nets = {name: Connectivity(module, cells, modules) for name, module in modules.items()}


def trace(module_name, net, prefix):
    """Flops from a net back to an input port of the module, last flop first."""
    netlist = nets[module_name]
    module = modules[module_name]
    net = netlist.find(net)
    flops = []
    inversions = 0
    while True:
        if module["ports"].get(net) == "input":
            return flops, net, inversions
        driver = netlist.drivers.get(net)
        if driver is None:
            raise ValueError(f"{prefix}{net} has no driver after {len(flops)} flops")
        instance, pin = driver
        master = module["instances"][instance]["cell"]
        if master in modules:
            inner, port, inner_inversions = trace(master, pin, f"{prefix}{instance}/")
            flops += inner
            inversions += inner_inversions
            net = netlist.net_of(instance, port)
            if net is None:
                raise ValueError(f"{prefix}{instance}/{port} is not connected")
            continue
        cell = cells[master]
        if cell["kind"] in ("buffer", "inverter"):
            inversions += cell["kind"] == "inverter"
            net = netlist.net_of(instance, cell["inputs"][0])
        elif cell["kind"] == "flop" and "SCD" in cell["inputs"]:
            flops.append(prefix + instance)
            inversions += pin in cell["inverted_outputs"]
            net = netlist.net_of(instance, "SCD")
        else:
            raise ValueError(f"{master} {prefix}{instance} on the chain after {len(flops)} flops")
        if net is None:
            raise ValueError(f"{prefix}{instance} has an open input after {len(flops)} flops")


lengths = []
failed = False
seen = {}
for chain in range(arguments.chains):
    try:
        flops, port, inversions = trace(arguments.top, f"scan_out[{chain}]", "")
        if port != f"scan_in[{chain}]":
            raise ValueError(f"reaches {port}, not scan_in[{chain}]")
        if inversions % 2:
            raise ValueError("inverts the data")
        for flop in flops:
            if flop in seen:
                raise ValueError(f"{flop} is also in chain {seen[flop]}")
            seen[flop] = chain
        lengths.append(len(flops))
        print(f"  chain {chain}: {len(flops)} flops")
    except ValueError as error:
        lengths.append(-1)
        failed = True
        print(f"  chain {chain}: broken, {error}")

if arguments.lengths:
    with open(arguments.lengths, "w") as handle:
        json.dump(lengths, handle)

# Flops outside every chain
# Scan is full, so a plain flop or a scan flop left out of the chains fails too.
def flop_count(name):
    total = 0
    for instance in modules[name]["instances"].values():
        if instance["cell"] in modules:
            total += flop_count(instance["cell"])
        elif cells[instance["cell"]]["kind"] == "flop":
            total += 1
    return total


flops = flop_count(arguments.top)
outside = flops - len(seen)
failed |= outside != 0
print(f"scan chains: {arguments.chains} chains hold {len(seen)} of {flops} flops, {outside} on no chain "
      f"{'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
