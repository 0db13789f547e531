#!/usr/bin/env python3
"""Netlist patch of the counter clear: 1.1's synthesized top mapped onto the routed 1.0 top."""

import argparse
import random
import re
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from netlist_reading import (Connectivity, InputError, compile_function, read_liberty_cells,  # noqa: E402
                             read_netlist, write_netlist)

BANNED = {"sg13g2_mux4_1", "sg13g2_buf_1", "sg13g2_inv_1", "sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1"}
SCAN_FLOP = "sg13g2_sdfrbpq_1"
CELL_PREFIX = "eco_clear_"
NET_PREFIX = "eco_clear_net_"
SWAPS = {"nand2": "nor2", "nor2": "nand2", "and2": "or2", "or2": "and2", "nand3": "nor3", "nor3": "nand3"}


class PatchError(Exception):
    pass


def register_base(instance):
    return re.sub(r"\$_[A-Z0-9_]*_$", "", instance)


# Boundary patterns
# Half of the patterns are uniform. The other half come in blocks of 256 in which
# every boundary has its own bias (1/16 to 15/16), so that wide AND and OR terms
# such as counter carries and address decodes toggle often enough to be matched.
class Patterns:
    BLOCK = 256

    def __init__(self, width, seed, words=None):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.cache = {}
        self.words = {}
        for port, values in (words or {}).items():
            generator = random.Random(f"{self.seed}/word/{port}")
            self.words[port] = [generator.choice(values) for _ in range(width)]

    # Address-like ports take listed values in every second block of the biased half,
    # because a decode of one address is almost never hit by random bits.
    def word_bit(self, key):
        match = re.fullmatch(r"port:(\w+)\[(\d+)\]", key)
        if not match or match.group(1) not in self.words:
            return None
        choices = self.words[match.group(1)]
        bit = int(match.group(2))
        value = 0
        for block in range(self.width // (2 * self.BLOCK), self.width // self.BLOCK):
            if block % 2 != 1:
                continue
            for index in range(block * self.BLOCK, (block + 1) * self.BLOCK):
                value |= ((choices[index] >> bit) & 1) << index
        return value

    def value(self, key):
        if key not in self.cache:
            generator = random.Random(f"{self.seed}/{key}")
            uniform = self.width // 2
            value = generator.getrandbits(uniform)
            for block in range(uniform // self.BLOCK, self.width // self.BLOCK):
                depth = generator.randint(1, 4)
                word = generator.getrandbits(self.BLOCK)
                for _ in range(depth - 1):
                    if generator.random() < 0.5:
                        word &= generator.getrandbits(self.BLOCK)
                    else:
                        word |= generator.getrandbits(self.BLOCK)
                value |= word << (block * self.BLOCK)
            listed = self.word_bit(key)
            if listed is not None:
                for block in range(uniform // self.BLOCK, self.width // self.BLOCK):
                    if block % 2 == 1:
                        value &= ~(((1 << self.BLOCK) - 1) << (block * self.BLOCK))
                value |= listed or 0
            self.cache[key] = value
        return self.cache[key]

    def near_constant(self, signature):
        ones = signature.bit_count()
        return ones < 0.005 * self.width or ones > 0.995 * self.width


# Netlist view
# Every net gets a boundary key when its driver is no combinational cell: a register
# by its base name, a port by name, any other output (slice, clock gate) by instance/pin.
class Design:
    def __init__(self, module, cells, label):
        self.module = module
        self.cells = cells
        self.label = label
        for name, instance in module["instances"].items():
            if instance["cell"] not in cells:
                raise PatchError(f"{label}: {name} is a {instance['cell']}, which no Liberty file describes")
        self.connect = Connectivity(module, cells)
        self.drivers = self.connect.drivers
        self.loads = self.connect.loads
        self.check_drivers()
        self.registers = {}
        self.keys = {}
        self.program = []
        self.build()

    def check_drivers(self):
        seen = {}
        for name, instance in self.module["instances"].items():
            cell = self.cells[instance["cell"]]
            for pin in cell["outputs"]:
                net = instance["pins"].get(pin)
                if net is None:
                    continue
                net = self.connect.find(net)
                if net in seen or self.module["ports"].get(net) == "input":
                    raise PatchError(f"{self.label}: net {net} has more than one driver ({name}/{pin})")
                seen[net] = name

    def kind(self, instance):
        return self.cells[self.module["instances"][instance]["cell"]]["kind"]

    def cell(self, instance):
        return self.cells[self.module["instances"][instance]["cell"]]

    def net_of(self, instance, pin):
        return self.connect.net_of(instance, pin)

    def build(self):
        functions = {}
        waiting = {}
        users = {}
        for port, direction in self.module["ports"].items():
            if direction == "input":
                self.keys[self.connect.find(port)] = ("port:" + port, False)
        for name, instance in self.module["instances"].items():
            cell = self.cells[instance["cell"]]
            if cell["kind"] == "flop":
                base = register_base(name)
                if base in self.registers:
                    raise PatchError(f"{self.label}: registers {self.registers[base]} and {name} share {base}")
                self.registers[base] = name
            for pin in cell["outputs"]:
                net = self.net_of(name, pin)
                if net is None:
                    continue
                function = cell["pins"][pin]["function"]
                if cell["kind"] == "flop":
                    self.keys[net] = ("reg:" + register_base(name), pin in cell["inverted_outputs"])
                elif cell["kind"] == "clock_gate" or function is None or cell["kind"] not in ("logic", "buffer", "inverter"):
                    self.keys[net] = (f"out:{name}/{pin}", False)
                else:
                    key = (instance["cell"], pin)
                    if key not in functions:
                        try:
                            functions[key] = compile_function(function, cell["inputs"])
                        except InputError:
                            functions[key] = None
                    if functions[key] is None:
                        self.keys[net] = (f"out:{name}/{pin}", False)
                        continue
                    inputs = [self.net_of(name, input_pin) for input_pin in cell["inputs"]]
                    step = [functions[key], inputs, net, name]
                    pending = {source for source in inputs if source is not None}
                    waiting[id(step)] = [step, len(pending)]
                    for source in pending:
                        users.setdefault(source, []).append(id(step))

        # Topological order
        ready = [net for net in self.keys]
        ready += [net for net in users if net not in self.keys and net not in self.drivers]
        ready += [entry[0][2] for entry in waiting.values() if entry[1] == 0]
        for entry in waiting.values():
            if entry[1] == 0:
                self.program.append(entry[0])
        done = set(ready)
        while ready:
            net = ready.pop()
            for step_id in users.get(net, ()):
                entry = waiting[step_id]
                entry[1] -= 1
                if entry[1] == 0:
                    self.program.append(entry[0])
                    if entry[0][2] not in done:
                        done.add(entry[0][2])
                        ready.append(entry[0][2])
        if len(self.program) != len(waiting):
            stuck = sorted(entry[0][3] for entry in waiting.values() if entry[1] > 0)
            raise PatchError(f"{self.label}: combinational loop through {len(stuck)} cells, e.g. {stuck[:5]}")

    def simulate(self, patterns):
        values = {}
        mask = patterns.mask
        for net, (key, inverted) in self.keys.items():
            value = patterns.value(key)
            values[net] = value ^ mask if inverted else value
        for function, inputs, output, _ in self.program:
            arguments = [values.get(net) if net is not None else None for net in inputs]
            values[output] = None if None in arguments else function(mask, *arguments)
        return values


# Clock nets
# Back from every clock pin through buffers, inverters and clock gates, then forward
# through buffers and inverters from there, which takes in the leaves of the slices.
def clock_nets(design):
    nets = set()
    work = []
    for name, instance in design.module["instances"].items():
        cell = design.cells[instance["cell"]]
        if cell["kind"] == "flop" and cell.get("clock"):
            work.append(design.net_of(name, cell["clock"]))
        elif cell["kind"] == "clock_gate":
            work.append(design.net_of(name, "CLK"))
    while work:
        net = work.pop()
        if net is None or net in nets:
            continue
        nets.add(net)
        driver = design.drivers.get(net)
        if driver and design.kind(driver[0]) in ("buffer", "inverter", "clock_gate"):
            cell = design.cell(driver[0])
            source = "CLK" if cell["kind"] == "clock_gate" else cell["inputs"][0]
            work.append(design.net_of(driver[0], source))
    work = list(nets)
    while work:
        net = work.pop()
        for instance, _ in design.loads.get(net, ()):
            if design.kind(instance) in ("buffer", "inverter", "clock_gate"):
                output = design.net_of(instance, design.cell(instance)["outputs"][0])
                if output is not None and output not in nets:
                    nets.add(output)
                    work.append(output)
    return nets


# Endpoints
# Each is (label, kind, instance or port, pin); kind tells how to find it in the other netlist.
def endpoints(design, scan_outputs):
    points = []
    for base, name in sorted(design.registers.items()):
        pins = design.cell(name)["pins"]
        for pin in ("D", "RESET_B"):
            if pin not in pins:
                raise PatchError(f"{design.label}: register {name} has no {pin} pin")
            points.append((f"{base}/{pin}", "register", base, pin))
    for name, instance in sorted(design.module["instances"].items()):
        if design.kind(name) == "clock_gate":
            points.append((f"{name}/GATE", "gate", name, "GATE"))
    for port, direction in sorted(design.module["ports"].items()):
        if direction == "output" and not port.startswith(scan_outputs):
            points.append((f"port {port}", "port", port, None))
    return points


def endpoint_net(design, point):
    _, kind, name, pin = point
    if kind == "register":
        instance = design.registers.get(name)
        return None if instance is None else design.net_of(instance, pin)
    if kind == "gate":
        return design.net_of(name, pin) if name in design.module["instances"] else None
    return design.connect.find(name) if name in design.module["ports"] else None


class Patcher:
    def __init__(self, old, new, patterns, references):
        self.old = old
        self.new = new
        self.patterns = patterns
        self.references = references
        self.module = old.module
        self.instances = old.module["instances"]
        self.old_values = old.simulate(patterns)
        self.new_values = new.simulate(patterns)
        self.clocks = clock_nets(old)
        self.index = {}
        for net, value in self.old_values.items():
            if value is not None and not patterns.near_constant(value):
                self.index.setdefault(value, []).append(net)
        self.key_nets = {}
        for net, key in old.keys.items():
            self.key_nets.setdefault(key, net)
        self.mapped = {}
        self.new_cells = {}
        self.new_nets = []
        self.connects = []
        self.seeds = []
        self.stitches = []
        self.changed = []
        self.created = []
        self.removed_masters = {}
        self.rectified = 0
        self.cell_count = 0
        self.net_count = 0
        used = set(self.instances)
        for instance in self.instances.values():
            used.update(net for net in instance["pins"].values() if net)
        if any(name.startswith(CELL_PREFIX) for name in used):
            raise PatchError(f"the old netlist already holds names beginning with {CELL_PREFIX}")

    def net_name(self):
        self.net_count += 1
        name = f"{NET_PREFIX}{self.net_count}"
        self.new_nets.append(name)
        return name

    def add_cell(self, master, pins, name=None):
        if master in BANNED:
            raise PatchError(f"the new logic needs the banned {master}")
        if name is None:
            self.cell_count += 1
            name = f"{CELL_PREFIX}{self.cell_count}"
        self.new_cells[name] = {"cell": master, "pins": pins}
        self.instances[name] = self.new_cells[name]
        return name

    # Reuse ranking: logic, then buffers, then delay cells and bare ports, clocks last
    def rank(self, net):
        if net in self.clocks:
            return (3, 0, net)
        driver = self.old.drivers.get(net)
        if driver is None:
            level = 2
        elif self.old.kind(driver[0]) == "buffer":
            level = 2 if "dlygate" in self.instances[driver[0]]["cell"] else 1
        else:
            level = 0
        return (level, len(self.old.loads.get(net, ())), net)

    def map_net(self, net):
        if net in self.mapped:
            return self.mapped[net]
        value = self.new_values.get(net)
        if value is None:
            raise PatchError(f"new netlist: net {net} has no value (undriven or from an unknown cell)")
        driver = self.new.drivers.get(net)
        key = self.new.keys.get(net)
        if key is not None:
            direct = self.key_nets.get(key)
            if direct is None:
                raise PatchError(f"boundary {key[0]} of the new netlist has no counterpart in the old one")
            candidates = [direct] + self.index.get(value, [])
            choice = min(candidates, key=self.rank)
        elif not self.patterns.near_constant(value) and value in self.index:
            choice = min(self.index[value], key=self.rank)
        else:
            cell = self.new.cell(driver[0])
            if not cell["inputs"]:
                # One tie cell a load, as the router placed them
                tie = self.net_name()
                self.add_cell(self.new.module["instances"][driver[0]]["cell"], {cell["outputs"][0]: tie})
                return tie
            pins = {}
            for pin in cell["outputs"]:
                source = self.new.net_of(driver[0], pin)
                if source is not None:
                    pins[pin] = self.mapped[source] = self.net_name()
            for pin in cell["inputs"]:
                source = self.new.net_of(driver[0], pin)
                pins[pin] = None if source is None else self.map_net(source)
            self.add_cell(self.new.module["instances"][driver[0]]["cell"], pins)
            return self.mapped[net]
        self.mapped[net] = choice
        return choice

    def reconnect(self, instance, pin, net):
        old_net = self.instances[instance]["pins"].get(pin)
        if old_net == net:
            return
        self.instances[instance]["pins"][pin] = net
        self.connects.append((instance, pin, net))
        if old_net is not None:
            self.seeds.append(old_net)

    # New registers
    # A scan flop on the reference register's clock, put in its chain right after it.
    def start_registers(self):
        for base in sorted(set(self.new.registers) - set(self.old.registers)):
            reference = self.references.get(base)
            if reference is None:
                raise PatchError(f"new register {base} has no reference register (--reference {base}=...)")
            if reference not in self.old.registers or reference not in self.new.registers:
                raise PatchError(f"reference register {reference} is missing in one of the netlists")
            new_clock = self.new.net_of(self.new.registers[base], "CLK")
            if new_clock != self.new.net_of(self.new.registers[reference], "CLK"):
                raise PatchError(f"{base} and its reference {reference} are on different clocks in the new netlist")
            output = self.net_name()
            self.key_nets[("reg:" + base, False)] = output
            self.old_values[output] = self.patterns.value("reg:" + base)
            self.created.append((base, reference, output))

    def finish_registers(self):
        for base, reference, output in self.created:
            name = self.new.registers[base]
            anchor = self.old.registers[reference]
            data = self.map_net(self.new.net_of(name, "D"))
            reset = self.map_net(self.new.net_of(name, "RESET_B"))
            anchor_output = self.old.net_of(anchor, "Q")
            follower = self.next_in_chain(anchor_output)
            self.add_cell(SCAN_FLOP, {
                "Q": output, "CLK": self.old.net_of(anchor, "CLK"), "RESET_B": reset,
                "SCD": anchor_output, "D": data, "SCE": self.old.net_of(anchor, "SCE")}, name=name)
            self.reconnect(follower[0], follower[1], output)
            self.stitches.append((name, anchor, anchor_output, follower))

    def next_in_chain(self, net):
        found = []
        work = [net]
        while work:
            current = work.pop()
            for instance, pin in self.old.loads.get(current, ()):
                kind = self.old.kind(instance)
                if kind == "flop" and pin == "SCD":
                    found.append((instance, pin, current))
                elif kind == "buffer" and current not in self.clocks:
                    work.append(self.old.net_of(instance, self.old.cell(instance)["outputs"][0]))
        if len(found) != 1:
            raise PatchError(f"the scan data from {net} reaches {len(found)} scan inputs, expected one")
        return found[0][:2]

    # Changed endpoints
    def patch_endpoints(self, points):
        for point in points:
            label, kind, name, pin = point
            new_net = endpoint_net(self.new, point)
            old_net = endpoint_net(self.old, point)
            if old_net is None:
                if kind == "register" and name in self.new.registers and name not in self.old.registers:
                    continue
                raise PatchError(f"endpoint {label} is missing in the old netlist")
            new_value = self.new_values.get(new_net)
            old_value = self.old_values.get(old_net)
            if new_value is None or old_value is None:
                raise PatchError(f"endpoint {label} has no value in the {'new' if new_value is None else 'old'} netlist")
            if new_value == old_value:
                continue
            self.changed.append(label)
            target = None
            if kind in ("register", "gate") and pin != "RESET_B":
                target = self.rectify(new_net, old_net, new_value, old_value)
            if target is None:
                target = self.map_net(new_net)
            if kind == "register":
                self.reconnect(self.old.registers[name], pin, target)
            elif kind == "gate":
                self.reconnect(name, pin, target)
            else:
                driver = self.old.drivers.get(old_net)
                if driver is None or self.old.kind(driver[0]) != "buffer":
                    raise PatchError(f"output {name} is not driven by a buffer, so it cannot be moved")
                self.reconnect(driver[0], self.old.cell(driver[0])["inputs"][0], target)

    # Rectification
    # Where the new function differs from the old endpoint only while one control net
    # of its cone is high, and there equals a constant or another net of that cone,
    # one gate in front of the endpoint is enough: the old cone stays as it is.
    def cone(self, net, depth):
        nets = []
        level = [net]
        seen = {net}
        for _ in range(depth):
            following = []
            for current in level:
                driver = self.new.drivers.get(current)
                if driver is None or current in self.new.keys:
                    continue
                for pin in self.new.cell(driver[0])["inputs"]:
                    source = self.new.net_of(driver[0], pin)
                    if source is not None and source not in seen:
                        seen.add(source)
                        following.append(source)
            nets += following
            level = following
        return nets

    def rectify(self, new_net, old_net, new_value, old_value):
        mask = self.patterns.mask
        difference = new_value ^ old_value
        candidates = [net for net in self.cone(new_net, self.RECTIFY_DEPTH)
                      if self.new_values.get(net) is not None]
        for control in candidates:
            high = self.new_values[control]
            if difference & ~high & mask or self.patterns.near_constant(high):
                continue
            wanted = new_value & high
            if wanted == 0:
                return self.gate(self.RECTIFY_LOW, {"A": self.map_net(control), "B_N": old_net})
            if wanted == high:
                return self.gate(self.RECTIFY_HIGH, {"A": self.map_net(control), "B": old_net})
            for source in candidates:
                if source != control and self.new_values[source] & high == wanted:
                    return self.gate(self.RECTIFY_MUX, {"A0": old_net, "A1": self.map_net(source),
                                                         "S": self.map_net(control)})
        return None

    RECTIFY_DEPTH = 6
    RECTIFY_LOW = ("sg13g2_nor2b_1", "Y")
    RECTIFY_HIGH = ("sg13g2_or2_1", "X")
    RECTIFY_MUX = ("sg13g2_mux2_1", "X")

    def gate(self, kind, pins):
        master, output = kind
        net = self.net_name()
        self.add_cell(master, dict(pins, **{output: net}))
        self.rectified += 1
        return net

    # Dead logic
    # Only what the moved pins leave without loads goes; older dead logic stays.
    def sweep(self):
        design = Design(self.module, self.old.cells, "patched netlist")
        ports = {design.connect.find(port) for port, direction in self.module["ports"].items() if direction == "output"}

        def diode(instance):
            if instance not in self.instances:
                return False
            cell = design.cell(instance)
            return not cell["outputs"] and len(cell["inputs"]) == 1 and "antenna" in self.instances[instance]["cell"]

        loads = {net: {load for load in entries if not diode(load[0])} for net, entries in design.loads.items()}
        removed = []
        work = list(self.seeds)
        while work:
            net = design.connect.find(work.pop())
            if loads.get(net) or net in ports or net in self.clocks:
                continue
            driver = design.drivers.get(net)
            if driver is None or driver[0] in self.new_cells or driver[0] not in self.instances:
                continue
            instance = driver[0]
            cell = design.cell(instance)
            if cell["kind"] not in ("logic", "buffer", "inverter") or not cell["outputs"]:
                continue
            outputs = [design.net_of(instance, pin) for pin in cell["outputs"]]
            if any(loads.get(output) or output in ports for output in outputs if output):
                continue
            removed.append(instance)
            self.removed_masters[instance] = self.instances[instance]["cell"]
            for output in outputs:
                for load, _ in design.loads.get(output, ()):
                    if diode(load):
                        removed.append(load)
                        self.removed_masters[load] = self.instances[load]["cell"]
                        del self.instances[load]
            for pin in cell["inputs"]:
                source = design.net_of(instance, pin)
                if source is not None:
                    loads.get(source, set()).discard((instance, pin))
                    work.append(source)
            del self.instances[instance]
        return removed


def swap_first_gate(patcher):
    for name, instance in patcher.new_cells.items():
        match = re.fullmatch(r"sg13g2_([a-z0-9]+)_(\d+)", instance["cell"])
        if match and match.group(1) in SWAPS:
            swapped = f"sg13g2_{SWAPS[match.group(1)]}_{match.group(2)}"
            print(f"netlist patch: fault, {name} made {swapped} instead of {instance['cell']}")
            instance["cell"] = swapped
            return
    raise PatchError("no new gate to swap for the fault")


def verify(patcher, points, width, seeds, cells, words):
    patched = Design(patcher.module, cells, "patched netlist")
    for seed in seeds:
        patterns = Patterns(width, seed, words)
        new_values = patcher.new.simulate(patterns)
        old_values = patched.simulate(patterns)
        for point in points:
            new_net = endpoint_net(patcher.new, point)
            old_net = endpoint_net(patched, point)
            if old_net is None:
                raise PatchError(f"verification: endpoint {point[0]} is missing in the patched netlist")
            if new_values.get(new_net) is None or new_values.get(new_net) != old_values.get(old_net):
                raise PatchError(f"verification with seed {seed}: endpoint {point[0]} differs from the new netlist")
    return patched


def braced(item):
    text = str(item)
    if not text or any(character in text for character in "{}\\\n") or text != text.strip():
        raise PatchError(f"name {text!r} cannot be written as a braced Tcl word")
    return "{" + text + "}"


def write_tcl(path, patcher, removed):
    lines = ["# Generated by eco/clear/netlist_patch.py; do not edit, run the generator again instead."]
    lines.append("set patch_nets {\n" + "".join(f"  {braced(net)}\n" for net in patcher.new_nets) + "}")
    cells = []
    for name, instance in patcher.new_cells.items():
        pins = " ".join(f"{braced(pin)} {braced(net)}" for pin, net in instance["pins"].items() if net is not None)
        cells.append(f"  {{{braced(name)} {braced(instance['cell'])} {{{pins}}}}}\n")
    lines.append("set patch_cells {\n" + "".join(cells) + "}")
    lines.append("set patch_connect {\n" + "".join(
        f"  {{{braced(instance)} {braced(pin)} {braced(net)}}}\n" for instance, pin, net in patcher.connects) + "}")
    lines.append("set patch_remove {\n" + "".join(f"  {braced(name)}\n" for name in removed) + "}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist to patch")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default="rob_top")
    parser.add_argument("--patterns", type=int, default=1 << 17)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reference", action="append", default=[],
                        help="NEW=OLD: new register and the register whose clock and chain place it takes")
    parser.add_argument("--word", action="append", default=[],
                        help="PORT=V1,V2,...: values that a bus port takes in part of the patterns")
    parser.add_argument("--scan-outputs", default="scan_out", help="prefix of the scan output ports, no endpoints")
    parser.add_argument("--fault", choices=["swap-first-gate"], help="spoil the patch to see the verification fail")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    if arguments.patterns % (2 * Patterns.BLOCK):
        parser.error(f"--patterns must be a multiple of {2 * Patterns.BLOCK}")
    start = time.time()

    try:
        cells = read_liberty_cells(arguments.liberty)
        old = Design(read_netlist([arguments.old], arguments.top)[arguments.top], cells, "old netlist")
        new = Design(read_netlist([arguments.new], arguments.top)[arguments.top], cells, "new netlist")
        banned = sorted({instance["cell"] for instance in new.module["instances"].values()} & BANNED)
        if banned:
            raise PatchError(f"the new netlist uses banned cells: {', '.join(banned)}")
        references = dict(item.split("=", 1) for item in arguments.reference)
        words = {}
        for item in arguments.word:
            port, values = item.split("=", 1)
            words[port] = [int(value, 0) for value in values.split(",")]
        patterns = Patterns(arguments.patterns, arguments.seed, words)
        patcher = Patcher(old, new, patterns, references)
        points = endpoints(new, arguments.scan_outputs)
        patcher.start_registers()
        patcher.patch_endpoints(points)
        patcher.finish_registers()
        removed = patcher.sweep()
        if arguments.fault:
            swap_first_gate(patcher)
        verify(patcher, points, arguments.patterns, [arguments.seed + 1000, arguments.seed + 2000], cells, words)
    except (InputError, PatchError) as error:
        print(f"netlist patch: FAIL, {error}")
        sys.exit(1)
    write_tcl(arguments.tcl, patcher, removed)
    write_netlist(arguments.netlist, arguments.top, patcher.module,
                  "Generated by eco/clear/netlist_patch.py from the routed top and the new synthesis")
    write_report(arguments, patcher, removed, time.time() - start)
    print(f"netlist patch: PASS, {len(patcher.new_cells)} cells added, {len(removed)} removed, "
          f"{len(patcher.changed)} endpoints changed, verified on two more pattern sets")


def write_report(arguments, patcher, removed, seconds):
    added = Counter(instance["cell"] for instance in patcher.new_cells.values())
    gone = Counter(patcher.removed_masters[name] for name in removed)
    lines = [
        "Netlist patch of the counter clear",
        f"old netlist   {arguments.old}",
        f"new netlist   {arguments.new}",
        f"patterns      {arguments.patterns} a set, seed {arguments.seed}; checked with seeds "
        f"{arguments.seed + 1000} and {arguments.seed + 2000}",
        f"run time      {seconds:.1f} s",
        "",
        f"changed endpoints ({len(patcher.changed)})",
    ]
    lines += [f"  {label}" for label in patcher.changed]
    lines += ["", f"endpoints patched by one gate in front of the old cone: {patcher.rectified}"]
    lines += ["", f"cells added ({sum(added.values())})"]
    lines += [f"  {count:4d} {master}" for master, count in sorted(added.items())]
    lines += ["", f"cells removed ({sum(gone.values())})"]
    lines += [f"  {count:4d} {master}" for master, count in sorted(gone.items())]
    lines += ["", f"pins reconnected ({len(patcher.connects)})"]
    lines += [f"  {instance}/{pin} -> {net}" for instance, pin, net in patcher.connects]
    lines += ["", "scan stitching"]
    for name, anchor, anchor_output, follower in patcher.stitches:
        lines.append(f"  {name} after {anchor} (scan data {anchor_output}), before {follower[0]}/{follower[1]}")
    lines += ["", "removed cells"] + [f"  {name} {patcher.removed_masters[name]}" for name in removed]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
