`ifndef ROB_COMMANDS
`define ROB_COMMANDS 64
`endif

package rob_pkg;

  // Sizing
  localparam int COMMANDS = `ROB_COMMANDS;
  localparam int SLICES = 4;
  localparam int CHANNELS = 8;
  localparam int SLOTS = 16;
  localparam int BEATS = 64;
  localparam int MAX_LENGTH = 128;
  localparam int PASSTHROUGH_WIDTH = 144;

  // Completion status bits
  localparam int STATUS_CRC = 0;
  localparam int STATUS_FRAME = 1;

endpackage
