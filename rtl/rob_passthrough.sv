// Two-stage passthrough bus from the north edge to the south edge
module rob_passthrough
  import rob_pkg::*;
(
  input  logic                         clk,
  input  logic [PASSTHROUGH_WIDTH-1:0] pt_in,
  output logic [PASSTHROUGH_WIDTH-1:0] pt_out
);

  logic [PASSTHROUGH_WIDTH-1:0] north_q;
  logic [PASSTHROUGH_WIDTH-1:0] south_q;

  // Two stages without reset
  always_ff @(posedge clk) begin
    north_q <= pt_in;
    south_q <= north_q;
  end

  assign pt_out = south_q;

endmodule
