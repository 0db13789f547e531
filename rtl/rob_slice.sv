// Tracker slice. Both lanes write their beats into slots of the slot buffer, and
// each finished sector is checked against the command table before its bit is
// set in the scoreboard. Runs of present sectors grow by the fast path and by
// the scanner, and the release engine reads them out in offset order, checks
// their guards and returns the slots as credits.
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

  // Lane input registers
  logic [1:0]       lane_valid;
  logic [1:0][1:0]  lane_channel;
  logic [1:0][5:0]  lane_cmd;
  logic [1:0][6:0]  lane_offset;
  logic [1:0]       lane_last;
  logic [1:0]       lane_error;
  logic [1:0][15:0] lane_guard;
  logic [1:0][63:0] lane_data;
  logic [1:0]       lane_valid_in;
  logic [1:0][1:0]  lane_channel_in;
  logic [1:0][5:0]  lane_cmd_in;
  logic [1:0][6:0]  lane_offset_in;
  logic [1:0]       lane_last_in;
  logic [1:0]       lane_error_in;
  logic [1:0][15:0] lane_guard_in;
  logic [1:0][63:0] lane_data_in;

  // Command open registers
  logic             open_valid;
  logic [5:0]       open_index;
  logic [7:0]       open_length;

  // Write ports and slot table
  logic [1:0]       allocate;
  logic [1:0]       arrive;
  logic [1:0][2:0]  slot;
  logic [1:0]       bank_write;
  logic [1:0][8:0]  bank_addr;
  logic [1:0][7:0]  pool_busy;
  logic [1:0]       slot_stale;
  logic [1:0]       slot_duplicate;
  logic [5:0]       search_cmd;
  logic [6:0]       search_offset;
  logic             search_hit;
  logic [3:0]       search_slot;
  logic [3:0]       read_slot;
  logic [15:0]      read_guard;
  logic             read_error;

  // Arrival check
  logic [1:0]       accept;
  logic [1:0]       accepted;
  logic [1:0][5:0]  accepted_cmd;
  logic [1:0][6:0]  accepted_offset;
  logic [1:0]       dropped;
  logic [1:0]       framed;
  logic [1:0]       extend_valid;
  logic [1:0][5:0]  extend_row;
  logic [1:0][7:0]  extend_end;
  logic [1:0]       extend_bypass;
  logic [1:0][7:0]  extend_pick;
  logic             bypass_ready;
  logic             bypass_valid;
  logic [5:0]       bypass_cmd;
  logic [6:0]       bypass_offset;
  logic [3:0]       bypass_slot;
  logic             bypass_final;

  // Command table
  logic [1:0]                row_open;
  logic [1:0][7:0]           row_length;
  logic [1:0][7:0]           row_pick;
  logic [1:0][7:0]           row_end;
  logic [COMMANDS-1:0]       ready;
  logic [COMMANDS-1:0][15:0] pick_payload;
  logic [COMMANDS-1:0]       rescan;
  logic                      pick_valid;
  logic [5:0]                pick_row;
  logic [7:0]                pick_value;
  logic [5:0]                sticky_row;
  logic                      sticky_crc;
  logic                      sticky_frame;

  // Scanner and scoreboard
  logic             scoreboard_ready;
  logic             issue_valid;
  logic [5:0]       issue_row;
  logic [7:0]       issue_end;
  logic             scan_read;
  logic [8:0]       scan_word;
  logic             scan_collided;
  logic [15:0]      scan_data;
  logic             result_valid;
  logic [5:0]       result_row;
  logic             result_extend;
  logic [7:0]       result_end;
  logic             result_again;
  logic [1:0]       set_valid;
  logic [1:0][8:0]  set_word;
  logic [1:0][3:0]  set_bit;
  logic [1:0]       written_valid;
  logic [1:0][5:0]  written_row;

  // Release
  logic             buffer_read;
  logic             buffer_bank;
  logic [8:0]       buffer_addr;
  logic [1:0]       buffer_capture;
  logic [1:0][63:0] buffer_data;
  logic             retire_valid;
  logic [5:0]       retire_row;
  logic [6:0]       retire_offset;
  logic [3:0]       retire_slot;
  logic             retire_crc;
  logic             retire_frame;
  logic             retire_close;
  logic [1:0]       status;
  logic             credits_due;
  logic             ready_seen;

  assign scan_out = '0;

  // Lane inputs
  assign lane_valid_in = {lane1_valid, lane0_valid};
  assign lane_channel_in = {lane1_channel, lane0_channel};
  assign lane_cmd_in = {lane1_cmd, lane0_cmd};
  assign lane_offset_in = {lane1_offset, lane0_offset};
  assign lane_last_in = {lane1_last, lane0_last};
  assign lane_error_in = {lane1_error, lane0_error};
  assign lane_guard_in = {lane1_guard, lane0_guard};
  assign lane_data_in = {lane1_data, lane0_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
      open_valid <= 1'b0;
    end else begin
      lane_valid <= lane_valid_in;
      open_valid <= cmd_valid;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic        lane_clk;
    logic [1:0]  channel_q;
    logic [5:0]  cmd_q;
    logic [6:0]  offset_q;
    logic        last_q;
    logic        error_q;
    logic [15:0] guard_q;
    logic [63:0] data_q;

    rob_clock_gate u_gate (
      .clk(clk),
      .enable(lane_valid_in[l]),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      channel_q <= lane_channel_in[l];
      cmd_q <= lane_cmd_in[l];
      offset_q <= lane_offset_in[l];
      last_q <= lane_last_in[l];
      error_q <= lane_error_in[l];
      guard_q <= lane_guard_in[l];
      data_q <= lane_data_in[l];
    end

    assign lane_channel[l] = channel_q;
    assign lane_cmd[l] = cmd_q;
    assign lane_offset[l] = offset_q;
    assign lane_last[l] = last_q;
    assign lane_error[l] = error_q;
    assign lane_guard[l] = guard_q;
    assign lane_data[l] = data_q;

    rob_write_port u_write_port (
      .clk(clk),
      .rst_n(rst_n),
      .valid(lane_valid[l]),
      .channel(lane_channel[l]),
      .last(lane_last[l]),
      .pool_busy(pool_busy[l]),
      .allocate(allocate[l]),
      .arrive(arrive[l]),
      .slot(slot[l]),
      .bank_write(bank_write[l]),
      .bank_addr(bank_addr[l])
    );
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      open_index <= cmd_index;
      open_length <= cmd_length;
    end
  end

  rob_slot_buffer u_slot_buffer (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(bank_write),
    .write_addr(bank_addr),
    .write_data(lane_data),
    .read_enable(buffer_read),
    .read_bank(buffer_bank),
    .read_addr(buffer_addr),
    .capture_enable(buffer_capture),
    .read_data(buffer_data)
  );

  rob_slot_table u_slot_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lane_allocate(allocate),
    .lane_arrive(arrive),
    .lane_accept(accept),
    .lane_slot(slot),
    .lane_cmd(lane_cmd),
    .lane_offset(lane_offset),
    .lane_guard(lane_guard),
    .lane_error(lane_error),
    .pool_busy(pool_busy),
    .lane_stale(slot_stale),
    .lane_duplicate(slot_duplicate),
    .open_valid(open_valid),
    .open_index(open_index),
    .search_cmd(search_cmd),
    .search_offset(search_offset),
    .search_hit(search_hit),
    .search_slot(search_slot),
    .read_slot(read_slot),
    .read_guard(read_guard),
    .read_error(read_error),
    .free_valid(retire_valid),
    .free_slot(retire_slot)
  );

  rob_arrival_check u_check (
    .clk(clk),
    .rst_n(rst_n),
    .arrive(arrive),
    .cmd(lane_cmd),
    .offset(lane_offset),
    .slot(slot),
    .error(lane_error),
    .slot_stale(slot_stale),
    .slot_duplicate(slot_duplicate),
    .row_open(row_open),
    .row_length(row_length),
    .row_pick(row_pick),
    .row_end(row_end),
    .open_valid(open_valid),
    .open_index(open_index),
    .result_valid(result_valid),
    .result_row(result_row),
    .accept(accept),
    .accepted(accepted),
    .accepted_cmd(accepted_cmd),
    .accepted_offset(accepted_offset),
    .dropped(dropped),
    .framed(framed),
    .bypass_ready(bypass_ready),
    .extend_valid(extend_valid),
    .extend_row(extend_row),
    .extend_end(extend_end),
    .extend_bypass(extend_bypass),
    .extend_pick(extend_pick),
    .bypass_valid(bypass_valid),
    .bypass_cmd(bypass_cmd),
    .bypass_offset(bypass_offset),
    .bypass_slot(bypass_slot),
    .bypass_final(bypass_final)
  );

  rob_command_table u_command_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lane_cmd(lane_cmd),
    .lane_open(row_open),
    .lane_length(row_length),
    .lane_pick(row_pick),
    .lane_end(row_end),
    .open_valid(open_valid),
    .open_index(open_index),
    .open_length(open_length),
    .extend_valid(extend_valid),
    .extend_row(extend_row),
    .extend_end(extend_end),
    .extend_bypass(extend_bypass),
    .extend_pick(extend_pick),
    .pick_valid(pick_valid),
    .pick_row(pick_row),
    .pick_value(pick_value),
    .ready(ready),
    .pick_payload(pick_payload),
    .rescan(rescan),
    .issue_valid(issue_valid),
    .issue_row(issue_row),
    .issue_end(issue_end),
    .result_valid(result_valid),
    .result_row(result_row),
    .result_extend(result_extend),
    .result_end(result_end),
    .result_again(result_again),
    .written_valid(written_valid),
    .written_row(written_row),
    .retire_valid(retire_valid),
    .retire_row(retire_row),
    .retire_crc(retire_crc),
    .retire_frame(retire_frame),
    .retire_close(retire_close),
    .sticky_row(sticky_row),
    .sticky_crc(sticky_crc),
    .sticky_frame(sticky_frame)
  );

  rob_scanner u_scanner (
    .clk(clk),
    .rst_n(rst_n),
    .enable(scoreboard_ready),
    .rescan(rescan),
    .issue_valid(issue_valid),
    .issue_row(issue_row),
    .issue_end(issue_end),
    .read_valid(scan_read),
    .read_word(scan_word),
    .read_collided(scan_collided),
    .read_data(scan_data),
    .result_valid(result_valid),
    .result_row(result_row),
    .result_extend(result_extend),
    .result_end(result_end),
    .result_again(result_again)
  );

  // Scoreboard sets of accepted arrivals
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      set_valid[l] = accepted[l];
      set_word[l] = {accepted_cmd[l], accepted_offset[l][6:4]};
      set_bit[l] = accepted_offset[l][3:0];
    end
  end

  rob_scoreboard u_scoreboard (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ready(scoreboard_ready),
    .set_valid(set_valid),
    .set_word(set_word),
    .set_bit(set_bit),
    .clear_valid(retire_valid),
    .clear_word({retire_row, retire_offset[6:4]}),
    .clear_bit(retire_offset[3:0]),
    .set_written(written_valid),
    .set_row(written_row),
    .read_valid(scan_read),
    .read_word(scan_word),
    .read_collided(scan_collided),
    .read_data(scan_data)
  );

  rob_release u_release (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ready(ready),
    .pick_payload(pick_payload),
    .pick_valid(pick_valid),
    .pick_row(pick_row),
    .pick_value(pick_value),
    .search_cmd(search_cmd),
    .search_offset(search_offset),
    .search_hit(search_hit),
    .search_slot(search_slot),
    .read_slot(read_slot),
    .read_guard(read_guard),
    .read_error(read_error),
    .bypass_ready(bypass_ready),
    .bypass_valid(bypass_valid),
    .bypass_cmd(bypass_cmd),
    .bypass_offset(bypass_offset),
    .bypass_slot(bypass_slot),
    .bypass_final(bypass_final),
    .buffer_read(buffer_read),
    .buffer_bank(buffer_bank),
    .buffer_addr(buffer_addr),
    .buffer_capture(buffer_capture),
    .buffer_data(buffer_data),
    .sticky_row(sticky_row),
    .sticky_crc(sticky_crc),
    .sticky_frame(sticky_frame),
    .retire_valid(retire_valid),
    .retire_row(retire_row),
    .retire_offset(retire_offset),
    .retire_slot(retire_slot),
    .retire_crc(retire_crc),
    .retire_frame(retire_frame),
    .retire_close(retire_close),
    .out_ready(out_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_last(out_last),
    .out_cmd(out_cmd),
    .out_offset(out_offset),
    .out_final(out_final),
    .out_error(out_error),
    .out_status(status)
  );

  assign out_status = {6'b000000, status};

  // Status and credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_ready <= 1'b0;
      ready_seen <= 1'b0;
      stat_crc <= 1'b0;
    end else begin
      stat_ready <= scoreboard_ready;
      ready_seen <= stat_ready;
      stat_crc <= retire_valid && retire_crc;
    end
  end

  assign credits_due = stat_ready && !ready_seen;

  for (genvar l = 0; l < 2; l++) begin : g_credit
    rob_pulse_counter #(
      .WIDTH(5)
    ) u_credit (
      .clk(clk),
      .rst_n(rst_n),
      .preload(credits_due),
      .preload_count(5'(POOL_SLOTS)),
      .event0(dropped[l]),
      .event1(retire_valid && retire_slot[3] == 1'(l)),
      .pulse(free_valid[l])
    );
  end

  rob_pulse_counter #(
    .WIDTH(3)
  ) u_drop (
    .clk(clk),
    .rst_n(rst_n),
    .preload(1'b0),
    .preload_count('0),
    .event0(dropped[0]),
    .event1(dropped[1]),
    .pulse(stat_drop)
  );

  rob_pulse_counter #(
    .WIDTH(3)
  ) u_frame (
    .clk(clk),
    .rst_n(rst_n),
    .preload(1'b0),
    .preload_count('0),
    .event0(framed[0]),
    .event1(framed[1]),
    .pulse(stat_frame)
  );

endmodule
