// Scoreboard write queue. Sets from both lanes and clears from the release
// engine come in up to three a cycle and are kept in arrival order, one bit an
// entry, so a later write to a bit always lands after an earlier one. The
// oldest entry drains into port A every cycle, and the next one into port B
// when the scanner leaves it free and it holds another word.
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
  localparam int POINTER = $clog2(DEPTH);

  logic [DEPTH-1:0][8:0]       word;
  logic [DEPTH-1:0][3:0]       position;
  logic [DEPTH-1:0]            setting;
  logic [POINTER-1:0]          read_pointer;
  logic [POINTER-1:0]          write_pointer;
  logic [POINTER:0]            count;

  logic [2:0]                  request_valid;
  logic [2:0][8:0]             request_word;
  logic [2:0][3:0]             request_bit;
  logic [2:0][1:0]             request_rank;
  logic [1:0]                  pushes;
  logic [1:0]                  pops;
  logic [DEPTH-1:0][2:0]       request_take;
  logic [POINTER-1:0]          second_pointer;
  logic                        second_other;

  // Requests of this cycle in a fixed order
  assign request_valid = {clear_valid, set_valid};
  assign request_word = {clear_word, set_word};
  assign request_bit = {clear_bit, set_bit};

  always_comb begin
    request_rank[0] = 2'd0;
    request_rank[1] = 2'(request_valid[0]);
    request_rank[2] = 2'(request_valid[0]) + 2'(request_valid[1]);
    pushes = request_rank[2] + 2'(request_valid[2]);
  end

  // Entry e takes the request whose rank is its distance from the write pointer
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int r = 0; r < 3; r++) begin
        request_take[e][r] = request_valid[r] && POINTER'(e) - write_pointer == POINTER'(request_rank[r]);
      end
    end
  end

  // Drain choice
  assign second_pointer = read_pointer + POINTER'(1);
  assign second_other = word[second_pointer] != word[read_pointer];

  always_comb begin
    drain_valid[0] = drain_enable && count != '0;
    drain_valid[1] = drain_valid[0] && second_enable && count > (POINTER+1)'(1) && second_other;
    pops = 2'(drain_valid[0]) + 2'(drain_valid[1]);
    drain_word[0] = word[read_pointer];
    drain_word[1] = word[second_pointer];
    drain_set[0] = setting[read_pointer] ? 16'd1 << position[read_pointer] : 16'd0;
    drain_clear[0] = setting[read_pointer] ? 16'd0 : 16'd1 << position[read_pointer];
    drain_set[1] = setting[second_pointer] ? 16'd1 << position[second_pointer] : 16'd0;
    drain_clear[1] = setting[second_pointer] ? 16'd0 : 16'd1 << position[second_pointer];
  end

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      read_pointer <= read_pointer + POINTER'(pops);
      write_pointer <= write_pointer + POINTER'(pushes);
      count <= count + (POINTER+1)'(pushes) - (POINTER+1)'(pops);
    end
  end

  // Entry contents, one clock gate for each entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic       entry_clk;
    logic [8:0] entry_word;
    logic [3:0] entry_bit;
    logic       entry_set;

    rob_clock_gate u_gate (
      .clk(clk),
      .enable(|request_take[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      for (int r = 0; r < 3; r++) begin
        if (request_take[e][r]) begin
          entry_word <= request_word[r];
          entry_bit <= request_bit[r];
          entry_set <= r < 2;
        end
      end
    end

    assign word[e] = entry_word;
    assign position[e] = entry_bit;
    assign setting[e] = entry_set;
  end

`ifndef SYNTHESIS
  // Every queued set belongs to a slot and clears come once a sector, so the queue never fills
  assert property (@(posedge clk) disable iff (!rst_n) int'(count) + int'(pushes) <= DEPTH + int'(pops))
    else $error("scoreboard write queue overflow");
`endif

endmodule
