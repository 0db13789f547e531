// Three mux4 for the split test: one on ports alone, one with A3 left open, and
// one whose A0 is the first one's output
module mux4_split (full_a0, full_a1, full_a2, full_a3, full_s0, full_s1, full_x,
                   open_a0, open_a1, open_a2, open_s0, open_s1, open_x,
                   chain_a1, chain_a2, chain_a3, chain_s0, chain_s1, chain_x);
  input full_a0, full_a1, full_a2, full_a3, full_s0, full_s1;
  input open_a0, open_a1, open_a2, open_s0, open_s1;
  input chain_a1, chain_a2, chain_a3, chain_s0, chain_s1;
  output full_x, open_x, chain_x;

  sg13g2_mux4_1 u_full (.A0(full_a0), .A1(full_a1), .A2(full_a2), .A3(full_a3),
                        .S0(full_s0), .S1(full_s1), .X(full_x));
  sg13g2_mux4_1 u_open (.A0(open_a0), .A1(open_a1), .A2(open_a2), .A3(),
                        .S0(open_s0), .S1(open_s1), .X(open_x));
  sg13g2_mux4_1 u_chain (.A0(full_x), .A1(chain_a1), .A2(chain_a2), .A3(chain_a3),
                         .S0(chain_s0), .S1(chain_s1), .X(chain_x));
endmodule
