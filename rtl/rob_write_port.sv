// Write port of one lane. Each of the lane's four channels keeps its slot and
// beat count, because their sectors interleave on the lane. A channel's first
// beat takes the lowest free slot of the lane's pool, and every beat goes to the
// bank at {slot, beat} in the cycle it sits in the slice input register.
module rob_write_port
  import rob_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  valid,
  input  logic [1:0]            channel,
  input  logic                  last,
  input  logic [POOL_SLOTS-1:0] pool_busy,

  output logic                  allocate,
  output logic                  arrive,
  output logic [2:0]            slot,
  output logic                  bank_write,
  output logic [8:0]            bank_addr
);

  logic [3:0]      active;
  logic [3:0][2:0] channel_slot;
  logic [3:0][5:0] channel_beat;
  logic [2:0]      free_slot;
  logic            first;
  logic [5:0]      beat;

  // Lowest free slot
  always_comb begin
    free_slot = '0;
    for (int s = POOL_SLOTS - 1; s >= 0; s--) begin
      if (!pool_busy[s]) free_slot = 3'(s);
    end
  end

  // Beat placement
  assign first = !active[channel];
  assign slot = first ? free_slot : channel_slot[channel];
  assign beat = channel_beat[channel];
  assign allocate = valid && first;
  assign arrive = valid && last;
  assign bank_write = valid;
  assign bank_addr = {slot, beat};

  // Channel state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
      channel_slot <= '0;
      channel_beat <= '0;
    end else if (valid) begin
      active[channel] <= !last;
      channel_slot[channel] <= slot;
      channel_beat[channel] <= last ? 6'd0 : beat + 6'd1;
    end
  end

`ifndef SYNTHESIS
  // The credits promise a free slot for every first beat
  assert property (@(posedge clk) disable iff (!rst_n) allocate |-> !(&pool_busy))
    else $error("first beat with no free slot in the pool");
`endif

endmodule
