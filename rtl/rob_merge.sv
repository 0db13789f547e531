// Host merge. Each slice stream lands in its own input buffer, and a round-robin hands the host
// port to one slice for a whole sector, choosing the next slice in the cycle after the last beat
// leaves the buffer, so sectors follow each other without a gap. A final sector is granted only
// while fewer than 8 completions are queued or reserved. If it cannot be granted, we hold the
// pointer on that slice and wait for a completion to leave, so no slice is passed over.
module rob_merge
  import rob_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Slice streams
  input  logic [SLICES-1:0]       out_valid,
  output logic [SLICES-1:0]       out_ready,
  input  logic [SLICES-1:0][63:0] out_data,
  input  logic [SLICES-1:0]       out_last,
  input  logic [SLICES-1:0][5:0]  out_cmd,
  input  logic [SLICES-1:0][6:0]  out_offset,
  input  logic [SLICES-1:0]       out_final,
  input  logic [SLICES-1:0]       out_error,
  input  logic [SLICES-1:0][7:0]  out_status,

  // Host stream
  output logic                    host_tvalid,
  input  logic                    host_tready,
  output logic [63:0]             host_tdata,
  output logic                    host_tlast,
  output logic [7:0]              host_tid,
  output logic [8:0]              host_tuser,

  // Completions and events
  output logic                    completion_valid,
  output logic [15:0]             completion_data,
  input  logic                    completion_released,
  output logic                    sector_sent
);

  typedef struct packed {
    logic [7:0]  status;
    logic        error;
    logic        final_sector;
    logic [6:0]  offset;
    logic [5:0]  cmd;
    logic        last;
    logic [63:0] data;
  } beat_t;

  typedef struct packed {
    logic [1:0] slice;
    beat_t      beat;
  } host_beat_t;

  // Input buffers
  logic [SLICES-1:0] input_valid;
  logic [SLICES-1:0] input_pop;
  beat_t             input_word [SLICES];
  logic [SLICES-1:0] input_last;
  logic [SLICES-1:0] input_final;

  for (genvar s = 0; s < SLICES; s++) begin : g_input
    beat_t slice_word;

    assign slice_word.status = out_status[s];
    assign slice_word.error = out_error[s];
    assign slice_word.final_sector = out_final[s];
    assign slice_word.offset = out_offset[s];
    assign slice_word.cmd = out_cmd[s];
    assign slice_word.last = out_last[s];
    assign slice_word.data = out_data[s];

    rob_skid_buffer #(
      .WIDTH($bits(beat_t))
    ) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .enable(1'b1),
      .in_valid(out_valid[s]),
      .in_ready(out_ready[s]),
      .in_data(slice_word),
      .out_valid(input_valid[s]),
      .out_ready(input_pop[s]),
      .out_data(input_word[s])
    );

    assign input_last[s] = input_word[s].last;
    assign input_final[s] = input_word[s].final_sector;
  end

  // Sector arbitration
  logic [SLICES-1:0] pick;
  logic [SLICES-1:0] start;
  logic [SLICES-1:0] select;
  logic [SLICES-1:0] owner;
  logic              locked;
  logic [3:0]        committed;
  logic              reserve_full;
  logic              output_ready;
  logic              pop_any;
  logic              pop_last;
  logic              start_any;
  logic              start_final;

  rob_round_robin u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(input_valid),
    .advance(start_any),
    .grant(pick)
  );

  // The count never exceeds 8, so bit 3 alone says that every entry is taken
  assign reserve_full = committed[3];

  assign start = locked ? '0 : pick & ~(input_final & {SLICES{reserve_full}}) & {SLICES{output_ready}};
  assign start_any = |start;
  assign start_final = |(start & input_final);
  assign select = locked ? owner : start;
  assign input_pop = select & input_valid & {SLICES{output_ready}};
  assign pop_any = |input_pop;
  assign pop_last = |(input_pop & input_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= '0;
      locked <= 1'b0;
    end else begin
      if (start_any) begin
        owner <= start;
      end
      if (pop_any) begin
        locked <= !pop_last;
      end
    end
  end

  // Completion entries queued or reserved
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= '0;
    end else begin
      committed <= committed + 4'(start_final) - 4'(completion_released);
    end
  end

  // Host output register
  host_beat_t merged_word;
  host_beat_t host_word;

  always_comb begin
    merged_word = '0;
    for (int s = 0; s < SLICES; s++) begin
      merged_word.slice = merged_word.slice | {2{input_pop[s]}} & 2'(s);
      merged_word.beat = merged_word.beat | {$bits(beat_t){input_pop[s]}} & input_word[s];
    end
  end

  rob_skid_buffer #(
    .WIDTH($bits(host_beat_t))
  ) u_host_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .in_valid(pop_any),
    .in_ready(output_ready),
    .in_data(merged_word),
    .out_valid(host_tvalid),
    .out_ready(host_tready),
    .out_data(host_word)
  );

  assign host_tdata = host_word.beat.data;
  assign host_tlast = host_word.beat.last;
  assign host_tid = {host_word.beat.cmd, host_word.slice};
  assign host_tuser = {host_word.beat.final_sector, host_word.beat.error, host_word.beat.offset};

  // Sector and completion events, taken when the host accepts a last beat
  logic accept_last;

  assign accept_last = host_tvalid && host_tready && host_tlast;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sector_sent <= 1'b0;
      completion_valid <= 1'b0;
      completion_data <= '0;
    end else begin
      sector_sent <= accept_last;
      completion_valid <= accept_last && host_word.beat.final_sector;
      if (accept_last && host_word.beat.final_sector) begin
        completion_data <= {host_word.beat.status, host_tid};
      end
    end
  end

endmodule
