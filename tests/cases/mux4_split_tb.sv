// Every mux4 of the split test against its three mux2, in four states
`timescale 1ns/1ps
module mux4_split_tb;
  // Inputs as {S1, S0, A3, A2, A1, A0}. u_open has no A3, and u_chain takes A0 from u_full.
  logic [5:0] full;
  logic [4:0] open;
  logic [4:0] chain;
  wire [2:0] before_x;
  wire [2:0] after_x;
  logic [2:0] expect_x;
  logic [5:0] pins [3];
  logic [63:0] seen [3];
  int mismatches [3];
  string names [3] = '{"u_full", "u_open", "u_chain"};
  int combinations [3] = '{64, 32, 64};
  int failed;

  mux4_split_before original (
    .full_a0(full[0]), .full_a1(full[1]), .full_a2(full[2]), .full_a3(full[3]),
    .full_s0(full[4]), .full_s1(full[5]), .full_x(before_x[0]),
    .open_a0(open[0]), .open_a1(open[1]), .open_a2(open[2]),
    .open_s0(open[3]), .open_s1(open[4]), .open_x(before_x[1]),
    .chain_a1(chain[0]), .chain_a2(chain[1]), .chain_a3(chain[2]),
    .chain_s0(chain[3]), .chain_s1(chain[4]), .chain_x(before_x[2]));

  mux4_split_after split (
    .full_a0(full[0]), .full_a1(full[1]), .full_a2(full[2]), .full_a3(full[3]),
    .full_s0(full[4]), .full_s1(full[5]), .full_x(after_x[0]),
    .open_a0(open[0]), .open_a1(open[1]), .open_a2(open[2]),
    .open_s0(open[3]), .open_s1(open[4]), .open_x(after_x[1]),
    .chain_a1(chain[0]), .chain_a2(chain[1]), .chain_a3(chain[2]),
    .chain_s0(chain[3]), .chain_s1(chain[4]), .chain_x(after_x[2]));

  // An open input reads as unknown wherever it is selected.
  function automatic logic select(logic [3:0] data, logic [1:0] code);
    return data[code];
  endfunction

  initial begin
    foreach (seen[i]) begin
      seen[i] = '0;
      mismatches[i] = 0;
    end

    for (int vector = 0; vector < 1 << 16; vector++) begin
      {chain, open, full} = vector[15:0];
      expect_x[0] = select(full[3:0], full[5:4]);
      expect_x[1] = select({1'bx, open[2:0]}, open[4:3]);
      expect_x[2] = select({chain[2:0], expect_x[0]}, chain[4:3]);
      #1;
      pins[0] = full;
      pins[1] = {open[4:3], 1'bx, open[2:0]};
      pins[2] = {chain, expect_x[0]};
      seen[0][full] = 1'b1;
      seen[1][open] = 1'b1;
      seen[2][pins[2]] = 1'b1;
      for (int i = 0; i < 3; i++) begin
        if (after_x[i] !== before_x[i] || before_x[i] !== expect_x[i]) begin
          if (mismatches[i] < 4)
            $display("mismatch %s: S1 S0 A3 A2 A1 A0 %b, mux4 %b, mux2 split %b, expected %b", names[i],
                     pins[i], before_x[i], after_x[i], expect_x[i]);
          mismatches[i]++;
        end
      end
    end

    failed = 0;
    for (int i = 0; i < 3; i++) begin
      $display("%s: %0d of %0d input combinations seen, %0d mismatching vectors", names[i],
               $countones(seen[i]), combinations[i], mismatches[i]);
      if (mismatches[i] != 0 || $countones(seen[i]) != combinations[i]) failed = 1;
    end
    if (failed) $fatal(1, "MUX4 SPLIT FAIL");
    $display("MUX4 SPLIT PASS");
    $finish;
  end
endmodule
