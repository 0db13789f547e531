`ifndef ROB_COMMANDS
`define ROB_COMMANDS 32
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

  // Slice structure
  localparam int POOL_SLOTS = 8;
  localparam int GROUP_ROWS = 8;
  localparam int OUT_FIFO_DEPTH = 4;
  localparam int WRITE_QUEUE_DEPTH = 8;

  // Completion status bits
  localparam int STATUS_CRC = 0;
  localparam int STATUS_FRAME = 1;

endpackage
