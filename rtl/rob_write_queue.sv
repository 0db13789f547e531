// Scoreboard write queue. Sets from both lanes and clears from the release
// engine come in up to three a cycle. A request merges into a waiting entry of
// the same kind and word, else it takes a free entry. The lowest entry drains
// into port A every cycle, the next one into port B when the scanner leaves it.
module rob_write_queue
  import rob_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [1:0]      set_valid,
  input  logic [1:0][8:0] set_word,
  input  logic [1:0][3:0] set_bit,
  input  logic            clear_valid,
  input  logic [8:0]      clear_word,
  input  logic [3:0]      clear_bit,

  input  logic            drain_enable,
  input  logic            second_enable,
  output logic [1:0]      drain_valid,
  output logic [1:0]      drain_clear,
  output logic [1:0][8:0] drain_word,
  output logic [1:0][15:0] drain_bits
);

  localparam int DEPTH = WRITE_QUEUE_DEPTH;

  logic [DEPTH-1:0]        valid;
  logic [DEPTH-1:0]        kind_clear;
  logic [DEPTH-1:0][8:0]   word;
  logic [DEPTH-1:0][15:0]  bits;

  logic [DEPTH-1:0]        first_drain;
  logic [DEPTH-1:0]        second_drain;
  logic [DEPTH-1:0]        draining;
  logic [DEPTH-1:0]        waiting;

  logic [2:0]              request_valid;
  logic [2:0]              request_clear;
  logic [2:0][8:0]         request_word;
  logic [2:0][15:0]        request_bits;
  logic [2:0][DEPTH-1:0]   request_match;
  logic [2:0][DEPTH-1:0]   request_allocate;
  logic [2:0]              request_lost;
  logic [DEPTH-1:0]        free;
  logic [DEPTH-1:0]        written;
  logic                    sets_share_word;

  // Drain choice
  always_comb begin
    first_drain = '0;
    second_drain = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (valid[e]) first_drain = DEPTH'(1) << e;
    end
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (valid[e] && !first_drain[e]) second_drain = DEPTH'(1) << e;
    end
    if (!drain_enable) first_drain = '0;
    if (!drain_enable || !second_enable) second_drain = '0;
    draining = first_drain | second_drain;
    waiting = valid & ~draining;
  end

  always_comb begin
    drain_valid = {|second_drain, |first_drain};
    drain_clear = '0;
    drain_word = '0;
    drain_bits = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (first_drain[e]) begin
        drain_clear[0] = kind_clear[e];
        drain_word[0] = word[e];
        drain_bits[0] = bits[e];
      end
      if (second_drain[e]) begin
        drain_clear[1] = kind_clear[e];
        drain_word[1] = word[e];
        drain_bits[1] = bits[e];
      end
    end
  end

  // Requests, with two sets to one word folded together
  assign sets_share_word = set_valid[0] && set_valid[1] && set_word[0] == set_word[1];

  always_comb begin
    request_valid[0] = set_valid[0];
    request_clear[0] = 1'b0;
    request_word[0] = set_word[0];
    request_bits[0] = (16'd1 << set_bit[0]) | (sets_share_word ? 16'd1 << set_bit[1] : 16'd0);
    request_valid[1] = set_valid[1] && !sets_share_word;
    request_clear[1] = 1'b0;
    request_word[1] = set_word[1];
    request_bits[1] = 16'd1 << set_bit[1];
    request_valid[2] = clear_valid;
    request_clear[2] = 1'b1;
    request_word[2] = clear_word;
    request_bits[2] = 16'd1 << clear_bit;
  end

  // Merge into a waiting entry, else allocate the lowest free one
  always_comb begin
    free = ~valid;
    for (int r = 0; r < 3; r++) begin
      for (int e = 0; e < DEPTH; e++) begin
        request_match[r][e] = request_valid[r] && waiting[e] && kind_clear[e] == request_clear[r] && word[e] == request_word[r];
      end
      request_allocate[r] = '0;
      for (int e = DEPTH - 1; e >= 0; e--) begin
        if (free[e]) request_allocate[r] = DEPTH'(1) << e;
      end
      if (!request_valid[r] || |request_match[r]) request_allocate[r] = '0;
      request_lost[r] = request_valid[r] && !(|request_match[r]) && !(|request_allocate[r]);
      free = free & ~request_allocate[r];
    end
    written = request_match[0] | request_match[1] | request_match[2] | request_allocate[0] | request_allocate[1] | request_allocate[2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= waiting | written;
    end
  end

  // Entry contents, one clock gate for each entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic        entry_clear;
    logic [8:0]  entry_word;
    logic [15:0] entry_bits;

    rob_clock_gate u_gate (
      .clk(clk),
      .enable(written[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      for (int r = 0; r < 3; r++) begin
        if (request_allocate[r][e]) begin
          entry_clear <= request_clear[r];
          entry_word <= request_word[r];
          entry_bits <= request_bits[r];
        end
        if (request_match[r][e]) begin
          entry_bits <= entry_bits | request_bits[r];
        end
      end
    end

    assign kind_clear[e] = entry_clear;
    assign word[e] = entry_word;
    assign bits[e] = entry_bits;
  end

`ifndef SYNTHESIS
  // Every queued set belongs to a slot and clears come once a sector, so the queue never fills
  assert property (@(posedge clk) disable iff (!rst_n) request_lost == '0)
    else $error("scoreboard write queue overflow");
`endif

endmodule
