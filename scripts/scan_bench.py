#!/usr/bin/env python3
"""Write the scan shift testbench of a netlist, with the chain lengths that its trace found."""

import argparse
import json
import re
import sys

from netlist_reading import InputError, read_netlist

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--lengths", required=True, help="JSON list from scan_chains.py")
parser.add_argument("--clock", action="append", default=["clk"])
parser.add_argument("--reset", action="append", default=["rst_n"], help="active low, held released")
parser.add_argument("--period-ns", type=float, default=40.0)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

try:
    module = read_netlist(arguments.netlist, arguments.top)[arguments.top]
    with open(arguments.lengths) as handle:
        lengths = json.load(handle)
except (InputError, OSError, ValueError) as error:
    print(f"scan bench: {error}")
    sys.exit(1)
if len(lengths) != arguments.chains:
    print(f"scan bench: {len(lengths)} lengths for {arguments.chains} chains")
    sys.exit(1)

# Ports as buses
buses = {}
for port, direction in module["ports"].items():
    match = re.match(r"(.+)\[(\d+)\]$", port)
    name, bit = (match.group(1), int(match.group(2))) if match else (port, None)
    entry = buses.setdefault(name, {"direction": direction, "width": 0, "bus": bit is not None})
    entry["width"] = max(entry["width"], (bit or 0) + 1)
for name in arguments.clock + arguments.reset + ["scan_en", "test_mode", "scan_in", "scan_out"]:
    if name not in buses:
        print(f"scan bench: {arguments.top} has no port {name}")
        sys.exit(1)

connections = []
for name, entry in sorted(buses.items()):
    if name in arguments.clock:
        value = "shift_clk"
    elif name in arguments.reset or name in ("scan_en", "test_mode"):
        value = "1'b1"
    elif name in ("scan_in", "scan_out"):
        value = name
    elif entry["direction"] == "input":
        value = f"{entry['width']}'d0"
    else:
        value = ""
    connections.append(f"    .{name}({value})")

# The stream runs a flush of zeros, a walking one, then 0101 and 0011, each a
# window of BOUND cycles or two, and every bit that leaves a chain is checked.
bound = max(lengths + [0]) + 16
if min(lengths) < 0:
    bound = max(bound, 2 * sum(length for length in lengths if length > 0) // max(1, arguments.chains) + 16, 2048)
length_list = ", ".join(str(length) for length in lengths)
chains = arguments.chains
half_period = arguments.period_ns / 2

bench = f"""// Scan shift through every chain of {arguments.top}
module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int BOUND = {bound};
  localparam int WALK = BOUND;
  localparam int ALTERNATE = 2 * BOUND + 1;
  localparam int PAIRS = 4 * BOUND + 1;
  localparam int STREAM = 6 * BOUND + 1;
  localparam int CYCLES = STREAM + BOUND;
  localparam int NETLIST_LENGTH [CHAINS] = '{{{length_list}}};

  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  initial forever #{half_period:g} shift_clk = ~shift_clk;

  {arguments.top} dut (
{(","+chr(10)).join(connections)}
  );

  function automatic logic stimulus(int n);
    if (n < WALK) return 1'b0;
    if (n == WALK) return 1'b1;
    if (n < ALTERNATE) return 1'b0;
    if (n < PAIRS) return 1'((n - ALTERNATE) % 2);
    if (n < STREAM) return 1'(((n - PAIRS) / 2) % 2);
    return 1'b0;
  endfunction

  function automatic string window(int n);
    if (n < WALK) return "flush";
    if (n < ALTERNATE) return "walking one";
    if (n < PAIRS) return "0101";
    if (n < STREAM) return "0011";
    return "tail";
  endfunction

  // Shift
  // Bit n enters at rising edge n and the value after edge m is sampled at the
  // next falling edge, so a chain of L flops shows bit m - L + 1 there.
  int measured [CHAINS];
  int errors [CHAINS];
  string first_error [CHAINS];
  logic [CHAINS-1:0] observed [CYCLES];
  int failures = 0;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      measured[k] = -1;
      errors[k] = 0;
      first_error[k] = "";
    end
    @(negedge shift_clk);
    for (int n = 0; n < CYCLES; n++) begin
      scan_in = {{CHAINS{{stimulus(n)}}}};
      @(negedge shift_clk);
      observed[n] = scan_out;
    end

    for (int k = 0; k < CHAINS; k++) begin
      int length;
      for (int m = WALK; m < CYCLES && measured[k] < 0; m++) begin
        if (observed[m][k] === 1'b1) measured[k] = m - WALK + 1;
      end
      length = NETLIST_LENGTH[k] > 0 ? NETLIST_LENGTH[k] : measured[k];
      if (length <= 0) begin
        errors[k] = 1;
        first_error[k] = "the walking one never left the chain";
      end else begin
        for (int m = length - 1; m < CYCLES; m++) begin
          if (observed[m][k] !== stimulus(m - length + 1)) begin
            if (errors[k] == 0) begin
              first_error[k] = $sformatf("%s bit %0d came out as %b", window(m - length + 1), m - length + 1, observed[m][k]);
            end
            errors[k]++;
          end
        end
      end
      if (measured[k] != NETLIST_LENGTH[k]) begin
        if (errors[k] == 0) first_error[k] = "the walking one came out after another length";
        errors[k]++;
      end
      if (errors[k] == 0) begin
        $display("chain %0d: length %0d shifted, %0d traced, ok", k, measured[k], NETLIST_LENGTH[k]);
      end else begin
        $display("chain %0d: length %0d shifted, %0d traced, %0d errors, broken: %s", k, measured[k],
                 NETLIST_LENGTH[k], errors[k], first_error[k]);
      end
      if (errors[k] != 0) failures++;
    end
    $display("FIGURE scan_chains_failed %0d of %0d", failures, CHAINS);
    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
"""

with open(arguments.output, "w") as handle:
    handle.write(bench)
print(f"{arguments.output}: {chains} chains, window of {bound} cycles")
