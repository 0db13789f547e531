module rob_slice
  import rob_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // Lane 0 (channels 0, 2, 4, 6)
  input  logic        lane0_valid,
  input  logic [1:0]  lane0_channel,
  input  logic [5:0]  lane0_cmd,
  input  logic [6:0]  lane0_offset,
  input  logic        lane0_last,
  input  logic        lane0_error,
  input  logic [15:0] lane0_guard,
  input  logic [63:0] lane0_data,

  // Lane 1 (channels 1, 3, 5, 7)
  input  logic        lane1_valid,
  input  logic [1:0]  lane1_channel,
  input  logic [5:0]  lane1_cmd,
  input  logic [6:0]  lane1_offset,
  input  logic        lane1_last,
  input  logic        lane1_error,
  input  logic [15:0] lane1_guard,
  input  logic [63:0] lane1_data,

  // Sector stream to the merge
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic [5:0]  out_cmd,
  output logic [6:0]  out_offset,
  output logic        out_final,
  output logic        out_error,
  output logic [7:0]  out_status,

  // Slot credits, one bit for each lane pool
  output logic [1:0]  free_valid,

  // Command open
  input  logic        cmd_valid,
  input  logic [5:0]  cmd_index,
  input  logic [7:0]  cmd_length,

  // Status
  output logic        stat_ready,
  output logic        stat_drop,
  output logic        stat_frame,
  output logic        stat_crc
);

endmodule
