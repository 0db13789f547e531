// Channel registers at the south pins, one skid buffer for each channel
module rob_channel_reg
  import rob_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        enable,

  // Channel pins
  input  logic [CHANNELS-1:0]         ch_valid,
  output logic [CHANNELS-1:0]         ch_ready,
  input  logic [CHANNELS-1:0][63:0]   ch_data,
  input  logic [CHANNELS-1:0][7:0]    ch_tag,
  input  logic [CHANNELS-1:0][6:0]    ch_offset,
  input  logic [CHANNELS-1:0]         ch_last,
  input  logic [CHANNELS-1:0][15:0]   ch_guard,

  // Registered beats to the crossbar
  output logic [CHANNELS-1:0]         beat_valid,
  input  logic [CHANNELS-1:0]         beat_pop,
  output logic [CHANNELS-1:0][63:0]   beat_data,
  output logic [CHANNELS-1:0][7:0]    beat_tag,
  output logic [CHANNELS-1:0][6:0]    beat_offset,
  output logic [CHANNELS-1:0]         beat_last,
  output logic [CHANNELS-1:0][15:0]   beat_guard
);

  typedef struct packed {
    logic [15:0] guard;
    logic        last;
    logic [6:0]  offset;
    logic [7:0]  tag;
    logic [63:0] data;
  } beat_t;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    beat_t pin_word;
    beat_t beat_word;

    assign pin_word = {ch_guard[c], ch_last[c], ch_offset[c], ch_tag[c], ch_data[c]};

    rob_skid_buffer #(
      .WIDTH($bits(beat_t))
    ) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .enable(enable),
      .in_valid(ch_valid[c]),
      .in_ready(ch_ready[c]),
      .in_data(pin_word),
      .out_valid(beat_valid[c]),
      .out_ready(beat_pop[c]),
      .out_data(beat_word)
    );

    assign beat_data[c] = beat_word.data;
    assign beat_tag[c] = beat_word.tag;
    assign beat_offset[c] = beat_word.offset;
    assign beat_last[c] = beat_word.last;
    assign beat_guard[c] = beat_word.guard;
  end

endmodule
