#!/usr/bin/env python3
"""Copy a top netlist with a gate on one passthrough bit and a third flop on another."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()


def cut_stage_two(text, bit, new_net):
    # The second stage's D pin is moved to a new net and its old net returned.
    pattern = re.compile(r"(\S*south_q\\?\[" + str(bit) + r"\\?\]\S*\s*\((?:[^;]*?))\.D\(([^()]*?)\)", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"{source}: no second stage for bit {bit}")
    old_net = match.group(2).strip()
    return text[:match.start()] + match.group(1) + f".D({new_net})" + text[match.end():], old_net


text, gate_input = cut_stage_two(text, 7, "fault_gate_out")
text, flop_input = cut_stage_two(text, 9, "fault_flop_out")
additions = f"""
  wire fault_gate_out;
  wire fault_flop_out;
  sg13g2_and2_1 fault_gate (.A({gate_input} ), .B(pt_in[8]), .X(fault_gate_out));
  sg13g2_dfrbpq_1 fault_flop (.CLK(clk), .D({flop_input} ), .RESET_B(1'b1), .Q(fault_flop_out));
"""
top = re.search(r"\bmodule\s+rob_top\b.*?\n(\s*)endmodule", text, re.S)
if not top:
    sys.exit(f"{source}: no module rob_top")
position = top.end() - len("endmodule") - len(top.group(1))
text = text[:position] + additions + text[position:]
open(target, "w").write(text)
print(f"{target}: AND gate on bit 7, third flop on bit 9")
