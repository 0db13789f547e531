// Reset synchronizers of both domains and the registered reset of each slice
module rob_reset_ctrl
  import rob_pkg::*;
(
  input  logic              clk,
  input  logic              pclk,
  input  logic              rst_n,
  input  logic              presetn,
  input  logic              test_mode,
  output logic              core_rst_n,
  output logic              apb_rst_n,
  output logic              fifo_write_rst_n,
  output logic              fifo_read_rst_n,
  output logic [SLICES-1:0] slice_rst_n
);

  logic              any_rst_n;
  logic [SLICES-1:0] slice_reset_q;

  // Own domain resets
  rob_reset_sync u_core_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  rob_reset_sync u_apb_sync (
    .clk(pclk),
    .rst_in_n(presetn),
    .test_mode(test_mode),
    .rst_out_n(apb_rst_n)
  );

  // Either reset clears both ends of the command FIFO, asserted at once on both sides
  assign any_rst_n = rst_n & presetn;

  rob_reset_sync u_fifo_write_sync (
    .clk(pclk),
    .rst_in_n(any_rst_n),
    .test_mode(test_mode),
    .rst_out_n(fifo_write_rst_n)
  );

  rob_reset_sync u_fifo_read_sync (
    .clk(clk),
    .rst_in_n(any_rst_n),
    .test_mode(test_mode),
    .rst_out_n(fifo_read_rst_n)
  );

  // Slice resets
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slice_reset_q <= '0;
    end else begin
      slice_reset_q <= '1;
    end
  end

  // The pin takes over in test mode, so a shift never resets a slice
  assign slice_rst_n = test_mode ? {SLICES{rst_n}} : slice_reset_q;

endmodule
