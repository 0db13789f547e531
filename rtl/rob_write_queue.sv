// Scoreboard write queue. Sets from both lanes and clears from the release
// engine come in up to three a cycle. Requests for one word merge into one
// entry, so two entries never hold the same word and the two ports never write
// one word in the same cycle. The lowest entry drains into port A every cycle,
// the next one into port B when the scanner leaves it free.
module rob_write_queue
  import rob_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [1:0]       set_valid,
  input  logic [1:0][8:0]  set_word,
  input  logic [1:0][3:0]  set_bit,
  input  logic             clear_valid,
  input  logic [8:0]       clear_word,
  input  logic [3:0]       clear_bit,

  input  logic             drain_enable,
  input  logic             second_enable,
  output logic [1:0]       drain_valid,
  output logic [1:0][8:0]  drain_word,
  output logic [1:0][15:0] drain_set,
  output logic [1:0][15:0] drain_clear
);

  localparam int DEPTH = WRITE_QUEUE_DEPTH;

  logic [DEPTH-1:0]        valid;
  logic [DEPTH-1:0][8:0]   word;
  logic [DEPTH-1:0][15:0]  set_bits;
  logic [DEPTH-1:0][15:0]  clear_bits;

  logic [DEPTH-1:0]        first_drain;
  logic [DEPTH-1:0]        second_drain;
  logic [DEPTH-1:0]        draining;
  logic [DEPTH-1:0]        waiting;

  logic [2:0]              request_valid;
  logic [2:0][8:0]         request_word;
  logic [2:0][15:0]        request_set;
  logic [2:0][15:0]        request_clear;
  logic [2:0][DEPTH-1:0]   request_match;
  logic [2:0][DEPTH-1:0]   request_allocate;
  logic [2:0]              request_lost;
  logic [DEPTH-1:0]        free;
  logic [2:0][DEPTH-1:0]   free_order;
  logic [2:0]              request_new;
  logic [DEPTH-1:0]        written;
  logic                    sets_share;
  logic                    clear_with_first;
  logic                    clear_with_second;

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
    drain_word = '0;
    drain_set = '0;
    drain_clear = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (first_drain[e]) begin
        drain_word[0] = word[e];
        drain_set[0] = set_bits[e];
        drain_clear[0] = clear_bits[e];
      end
      if (second_drain[e]) begin
        drain_word[1] = word[e];
        drain_set[1] = set_bits[e];
        drain_clear[1] = clear_bits[e];
      end
    end
  end

  // Requests of this cycle, folded so that each word appears once
  assign sets_share = set_valid[0] && set_valid[1] && set_word[0] == set_word[1];
  assign clear_with_first = clear_valid && set_valid[0] && clear_word == set_word[0];
  assign clear_with_second = clear_valid && set_valid[1] && !sets_share && !clear_with_first && clear_word == set_word[1];

  always_comb begin
    request_valid[0] = set_valid[0];
    request_word[0] = set_word[0];
    request_set[0] = (16'd1 << set_bit[0]) | (sets_share ? 16'd1 << set_bit[1] : 16'd0);
    request_clear[0] = clear_with_first ? 16'd1 << clear_bit : 16'd0;
    request_valid[1] = set_valid[1] && !sets_share;
    request_word[1] = set_word[1];
    request_set[1] = 16'd1 << set_bit[1];
    request_clear[1] = clear_with_second ? 16'd1 << clear_bit : 16'd0;
    request_valid[2] = clear_valid && !clear_with_first && !clear_with_second;
    request_word[2] = clear_word;
    request_set[2] = '0;
    request_clear[2] = 16'd1 << clear_bit;
  end

  // Merge into a waiting entry, else take a free one. The three lowest free
  // entries come from the valid bits alone, so the choice does not wait for the
  // matches of the earlier requests.
  always_comb begin
    free = ~valid;
    for (int k = 0; k < 3; k++) begin
      free_order[k] = '0;
      for (int e = DEPTH - 1; e >= 0; e--) begin
        if (free[e]) free_order[k] = DEPTH'(1) << e;
      end
      free = free & ~free_order[k];
    end
    for (int r = 0; r < 3; r++) begin
      for (int e = 0; e < DEPTH; e++) begin
        request_match[r][e] = request_valid[r] && waiting[e] && word[e] == request_word[r];
      end
      request_new[r] = request_valid[r] && !(|request_match[r]);
    end
    request_allocate[0] = request_new[0] ? free_order[0] : '0;
    request_allocate[1] = request_new[1] ? (request_new[0] ? free_order[1] : free_order[0]) : '0;
    request_allocate[2] = '0;
    if (request_new[2]) begin
      case ({request_new[1], request_new[0]})
        2'b00: request_allocate[2] = free_order[0];
        2'b11: request_allocate[2] = free_order[2];
        default: request_allocate[2] = free_order[1];
      endcase
    end
    for (int r = 0; r < 3; r++) begin
      request_lost[r] = request_new[r] && !(|request_allocate[r]);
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
    logic [8:0]  entry_word;
    logic [15:0] entry_set;
    logic [15:0] entry_clear;

    rob_clock_gate u_gate (
      .clk(clk),
      .enable(written[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      for (int r = 0; r < 3; r++) begin
        if (request_allocate[r][e]) begin
          entry_word <= request_word[r];
          entry_set <= request_set[r];
          entry_clear <= request_clear[r];
        end
        if (request_match[r][e]) begin
          entry_set <= entry_set | request_set[r];
          entry_clear <= entry_clear | request_clear[r];
        end
      end
    end

    assign word[e] = entry_word;
    assign set_bits[e] = entry_set;
    assign clear_bits[e] = entry_clear;
  end

`ifndef SYNTHESIS
  // Every queued set belongs to a slot and clears come once a sector, so the queue never fills
  assert property (@(posedge clk) disable iff (!rst_n) request_lost == '0)
    else $error("scoreboard write queue overflow");

  // One word never sits in two entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_unique
    for (genvar f = e + 1; f < DEPTH; f++) begin : g_other
      assert property (@(posedge clk) disable iff (!rst_n) !(valid[e] && valid[f] && word[e] == word[f]))
        else $error("one scoreboard word in two queue entries");
    end
  end
`endif

endmodule
