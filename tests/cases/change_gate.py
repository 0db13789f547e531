#!/usr/bin/env python3
"""Copy a netlist with one NAND2 that feeds a flop's data pin turned into a NOR2."""

import re
import sys

if len(sys.argv) not in (3, 4):
    sys.exit("usage: change_gate.py NETLIST CHANGED [INSTANCE]")
source, target = sys.argv[1], sys.argv[2]
wanted = sys.argv[3] if len(sys.argv) == 4 else None
text = open(source).read()

instance = re.compile(r"^[ \t]*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
pin = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

# Nets at the data pins of flops
data_nets = set()
for match in instance.finditer(text):
    if re.match(r"sg13g2_s?dfr", match.group(1)):
        pins = dict(pin.findall(match.group(3)))
        if "D" in pins:
            data_nets.add(pins["D"])

# The gate to change
# Its output must reach a flop straight, so that the change cannot hide in logic
# that nothing observes.
chosen = None
for match in instance.finditer(text):
    cell, name = match.group(1), match.group(2)
    if not re.fullmatch(r"sg13g2_nand2_\d", cell):
        continue
    if wanted is not None and name.lstrip("\\") != wanted.lstrip("\\"):
        continue
    if wanted is None and dict(pin.findall(match.group(3))).get("Y") not in data_nets:
        continue
    chosen = match
    break
if chosen is None:
    sys.exit(f"{source}: no NAND2 gate {wanted or 'before a flop data pin'}")

cell = chosen.group(1)
changed = cell.replace("nand2", "nor2")
start = chosen.start(1)
text = text[:start] + changed + text[start + len(cell):]
open(target, "w").write(text)
output = dict(pin.findall(chosen.group(3)))["Y"]
print(f"{target}: {chosen.group(2)} changed from {cell} to {changed}, output {output}")
