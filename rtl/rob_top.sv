module rob_top
  import rob_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out,

  // Channel streams (south)
  input  logic [7:0]   ch_valid,
  output logic [7:0]   ch_ready,
  input  logic [511:0] ch_data,
  input  logic [63:0]  ch_tag,
  input  logic [55:0]  ch_offset,
  input  logic [7:0]   ch_last,
  input  logic [127:0] ch_guard,

  // Slot credits (south)
  output logic [7:0]   crd_valid,

  // Host stream (north)
  output logic         host_tvalid,
  input  logic         host_tready,
  output logic [63:0]  host_tdata,
  output logic         host_tlast,
  output logic [7:0]   host_tid,
  output logic [8:0]   host_tuser,

  // Completions (north)
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [15:0]  cpl_data,

  // APB3 on pclk (north)
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Passthrough bus (north in, south out)
  input  logic [143:0] pt_in,
  output logic [143:0] pt_out
);

endmodule
