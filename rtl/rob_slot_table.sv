// Slot table, one entry for each of the 16 sector slots. An entry is busy from
// its first beat until it is freed, filling until its last beat, and held once
// its arrival was accepted. Held entries answer the duplicate check of both
// lanes and the release engine's search by command and offset.
module rob_slot_table
  import rob_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Lane events
  input  logic [1:0]                 lane_allocate,
  input  logic [1:0]                 lane_arrive,
  input  logic [1:0]                 lane_accept,
  input  logic [1:0][2:0]            lane_slot,
  input  logic [1:0][5:0]            lane_cmd,
  input  logic [1:0][6:0]            lane_offset,
  input  logic [1:0][15:0]           lane_guard,
  input  logic [1:0]                 lane_error,
  output logic [1:0][POOL_SLOTS-1:0] pool_busy,
  output logic [1:0]                 lane_stale,
  output logic [1:0]                 lane_duplicate,

  // Command open
  input  logic                       open_valid,
  input  logic [5:0]                 open_index,

  // Release engine
  input  logic [5:0]                 search_cmd,
  input  logic [6:0]                 search_offset,
  output logic                       search_hit,
  output logic [3:0]                 search_slot,
  input  logic [3:0]                 read_slot,
  output logic [15:0]                read_guard,
  output logic                       read_error,
  input  logic                       free_valid,
  input  logic [3:0]                 free_slot
);

  logic [SLOTS-1:0]       busy;
  logic [SLOTS-1:0]       filling;
  logic [SLOTS-1:0]       stale;
  logic [SLOTS-1:0]       held;
  logic [SLOTS-1:0][5:0]  slot_cmd;
  logic [SLOTS-1:0][6:0]  slot_offset;
  logic [SLOTS-1:0][15:0] slot_guard;
  logic [SLOTS-1:0]       slot_error;
  logic [SLOTS-1:0]       allocated;
  logic [SLOTS-1:0]       arrived;
  logic [SLOTS-1:0]       accepted;
  logic [SLOTS-1:0]       freed;
  logic [SLOTS-1:0]       made_stale;
  logic [SLOTS-1:0]       search_match;
  logic [1:0][SLOTS-1:0]  lane_match;

  // Per-slot events
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      allocated[s] = lane_allocate[s / POOL_SLOTS] && lane_slot[s / POOL_SLOTS] == 3'(s % POOL_SLOTS);
      arrived[s] = lane_arrive[s / POOL_SLOTS] && lane_slot[s / POOL_SLOTS] == 3'(s % POOL_SLOTS);
      accepted[s] = arrived[s] && lane_accept[s / POOL_SLOTS];
      freed[s] = free_valid && free_slot == 4'(s);
      made_stale[s] = open_valid && filling[s] && slot_cmd[s] == open_index;
    end
  end

  // Slot state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      filling <= '0;
      stale <= '0;
      held <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (allocated[s]) begin
          busy[s] <= 1'b1;
          filling[s] <= 1'b1;
          stale[s] <= 1'b0;
        end else if (arrived[s]) begin
          busy[s] <= accepted[s];
          filling[s] <= 1'b0;
          held[s] <= accepted[s];
        end else if (freed[s]) begin
          busy[s] <= 1'b0;
          held[s] <= 1'b0;
        end else if (made_stale[s]) begin
          stale[s] <= 1'b1;
        end
      end
    end
  end

  // Slot contents, one clock gate for each slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_entry
    logic        entry_clk;
    logic [5:0]  entry_cmd;
    logic [6:0]  entry_offset;
    logic [15:0] entry_guard;
    logic        entry_error;

    rob_clock_gate u_gate (
      .clk(clk),
      .enable(allocated[s] || arrived[s]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (allocated[s]) begin
        entry_cmd <= lane_cmd[s / POOL_SLOTS];
      end
      if (arrived[s]) begin
        entry_offset <= lane_offset[s / POOL_SLOTS];
        entry_guard <= lane_guard[s / POOL_SLOTS];
        entry_error <= lane_error[s / POOL_SLOTS];
      end
    end

    assign slot_cmd[s] = entry_cmd;
    assign slot_offset[s] = entry_offset;
    assign slot_guard[s] = entry_guard;
    assign slot_error[s] = entry_error;
  end

  assign pool_busy[0] = busy[POOL_SLOTS-1:0];
  assign pool_busy[1] = busy[SLOTS-1:POOL_SLOTS];

  // Duplicate check against accepted slots
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int s = 0; s < SLOTS; s++) begin
        lane_match[l][s] = held[s] && slot_cmd[s] == lane_cmd[l] && slot_offset[s] == lane_offset[l];
      end
      lane_duplicate[l] = |lane_match[l];
      lane_stale[l] = stale[{1'(l), lane_slot[l]}];
    end
  end

  // Release search
  always_comb begin
    search_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      search_match[s] = held[s] && slot_cmd[s] == search_cmd && slot_offset[s] == search_offset;
      if (search_match[s]) search_slot = 4'(s);
    end
    search_hit = |search_match;
  end

  assign read_guard = slot_guard[read_slot];
  assign read_error = slot_error[read_slot];

`ifndef SYNTHESIS
  // At most one held slot for any command and offset
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(search_match))
    else $error("two held slots for one command and offset");
`endif

endmodule
