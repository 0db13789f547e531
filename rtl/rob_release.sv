// Release engine. A pick takes the next ready row and moves its pick pointer,
// the slot table then gives the sector's slot, and the sector waits in the next
// register while the current one is read out, so sectors leave back to back.
// Beats are read in order from port B of the slot's bank, checked against the
// guard with CRC-16/T10-DIF and pushed into the output FIFO. An idle bypass
// starts a sector straight from the arrival check.
module rob_release
  import rob_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Pick
  input  logic [COMMANDS-1:0]        ready,
  input  logic [COMMANDS-1:0][15:0]  pick_payload,
  output logic                       pick_valid,
  output logic [5:0]                 pick_row,
  output logic [7:0]                 pick_value,

  // Slot table
  output logic [5:0]                 search_cmd,
  output logic [6:0]                 search_offset,
  input  logic                       search_hit,
  input  logic [3:0]                 search_slot,
  output logic [3:0]                 read_slot,
  input  logic [15:0]                read_guard,
  input  logic                       read_error,

  // Idle bypass
  output logic                       bypass_ready,
  input  logic                       bypass_valid,
  input  logic [5:0]                 bypass_cmd,
  input  logic [6:0]                 bypass_offset,
  input  logic [3:0]                 bypass_slot,
  input  logic                       bypass_final,

  // Slot buffer
  output logic                       buffer_read,
  output logic                       buffer_bank,
  output logic [8:0]                 buffer_addr,
  output logic [1:0]                 buffer_capture,
  input  logic [1:0][63:0]           buffer_data,

  // Command table
  output logic [5:0]                 sticky_row,
  input  logic                       sticky_crc,
  input  logic                       sticky_frame,
  output logic                       retire_valid,
  output logic [5:0]                 retire_row,
  output logic [6:0]                 retire_offset,
  output logic [3:0]                 retire_slot,
  output logic                       retire_crc,
  output logic                       retire_frame,
  output logic                       retire_close,

  // Sector stream
  input  logic                       out_ready,
  output logic                       out_valid,
  output logic [63:0]                out_data,
  output logic                       out_last,
  output logic [5:0]                 out_cmd,
  output logic [6:0]                 out_offset,
  output logic                       out_final,
  output logic                       out_error,
  output logic [1:0]                 out_status
);

  localparam int CAPACITY = OUT_FIFO_DEPTH + 1;
  localparam int ENTRY = 82;

  // Pick and next sector
  logic        select_valid;
  logic [5:0]  select_row;
  logic [15:0] select_payload;
  logic        next_valid;
  logic        next_found;
  logic [5:0]  next_cmd;
  logic [6:0]  next_offset;
  logic [7:0]  next_length;
  logic        next_final;
  logic [3:0]  next_slot;

  // Current sector
  logic        start_next;
  logic        start;
  logic        issue;
  logic        space;
  logic [3:0]  count;
  logic        transfer;
  logic [5:0]  source_cmd;
  logic [6:0]  source_offset;
  logic        source_final;
  logic [3:0]  source_slot;
  logic        current_valid;
  logic [5:0]  current_cmd;
  logic [6:0]  current_offset;
  logic        current_final;
  logic [3:0]  current_slot;
  logic [15:0] current_guard;
  logic        current_frame;
  logic [5:0]  current_beat;
  logic [5:0]  issue_beat;
  logic [3:0]  issue_slot;

  // Read pipeline
  logic        address_first;
  logic        address_last;
  logic        sample_valid;
  logic        sample_first;
  logic        sample_last;
  logic        sample_bank;
  logic        data_valid;
  logic        data_first;
  logic        data_last;
  logic [3:0]  data_bank;

  // Sector in the data stage
  logic [5:0]  check_cmd;
  logic [6:0]  check_offset;
  logic        check_final;
  logic [3:0]  check_slot;
  logic [15:0] check_guard;
  logic        check_frame;
  logic [15:0] crc;
  logic [15:0] crc_in;
  logic [15:0] crc_next;
  logic [15:0] beat_share;
  logic [15:0] running_share;
  logic [15:0] guard_share;
  logic [63:0] beat_data;
  logic        crc_bad;
  logic        beat_error;
  logic [1:0]  beat_status;
  logic [ENTRY-1:0] push_entry;
  logic [ENTRY-1:0] out_entry;

  // Pick
  rob_row_select #(
    .ROWS(COMMANDS),
    .WIDTH(16),
    .HOLD(2)
  ) u_select (
    .clk(clk),
    .rst_n(rst_n),
    .request(ready),
    .payload(pick_payload),
    .take(pick_valid),
    .valid(select_valid),
    .row(select_row),
    .row_payload(select_payload)
  );

  assign pick_valid = select_valid && !next_valid;
  assign pick_row = select_row;
  assign pick_value = select_payload[7:0] + 8'd1;

  // Next sector and its slot
  assign search_cmd = next_cmd;
  assign search_offset = next_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_found <= 1'b0;
    end else if (pick_valid) begin
      next_valid <= 1'b1;
      next_found <= 1'b0;
    end else if (start_next) begin
      next_valid <= 1'b0;
      next_found <= 1'b0;
    end else if (next_valid && search_hit) begin
      next_found <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      next_cmd <= select_row;
      next_offset <= select_payload[6:0];
      next_length <= select_payload[15:8];
    end
    if (next_valid && !next_found) begin
      next_slot <= search_slot;
      next_final <= {1'b0, next_offset} + 8'd1 == next_length;
    end
  end

  // Sector start, from the next register or the idle bypass
  assign space = count < 4'(CAPACITY);
  assign bypass_ready = !current_valid && !next_valid && space;
  assign start_next = !current_valid && next_found && space;
  assign start = start_next || bypass_valid;
  assign issue = start || (current_valid && space);

  assign source_cmd = bypass_valid ? bypass_cmd : next_cmd;
  assign source_offset = bypass_valid ? bypass_offset : next_offset;
  assign source_final = bypass_valid ? bypass_final : next_final;
  assign source_slot = bypass_valid ? bypass_slot : next_slot;
  assign read_slot = source_slot;

  assign issue_beat = start ? 6'd0 : current_beat;
  assign issue_slot = start ? source_slot : current_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_beat <= '0;
    end else if (issue) begin
      current_valid <= issue_beat != 6'd63;
      current_beat <= issue_beat + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current_cmd <= source_cmd;
      current_offset <= source_offset;
      current_final <= source_final;
      current_slot <= source_slot;
      current_guard <= read_guard;
      current_frame <= read_error;
    end
  end

  // Beats issued and not yet sent, so the FIFO never overflows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 4'(issue) - 4'(transfer);
    end
  end

  // Read address, macro sample and data register stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_read <= 1'b0;
      sample_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      buffer_read <= issue;
      sample_valid <= buffer_read;
      data_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      buffer_bank <= issue_slot[3];
      buffer_addr <= {issue_slot[2:0], issue_beat};
      address_first <= start;
      address_last <= issue_beat == 6'd63;
    end
    sample_first <= address_first;
    sample_last <= address_last;
    sample_bank <= buffer_bank;
    data_first <= sample_first;
    data_last <= sample_last;
    data_bank <= {4{sample_bank}};
  end

  assign buffer_capture[0] = sample_valid && !sample_bank;
  assign buffer_capture[1] = sample_valid && sample_bank;

  // The sector reaches the data stage two cycles after its start, while the
  // current registers still hold it.
  always_ff @(posedge clk) begin
    if (sample_valid && sample_first) begin
      check_cmd <= current_cmd;
      check_offset <= current_offset;
      check_final <= current_final;
      check_slot <= current_slot;
      check_guard <= current_guard;
      check_frame <= current_frame;
    end
  end

  // Bank select, one copy of the select for each 16 bits to keep its fan-out low
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      beat_data[16*q +: 16] = data_bank[q] ? buffer_data[1][16*q +: 16] : buffer_data[0][16*q +: 16];
    end
  end

  // Guard check
  // The CRC is linear, so we take the beat's share and the running value's share
  // apart and fold the guard into the running share ahead of the beat. Only the
  // beat's share then lies between the read data registers and the output FIFO.
  assign crc_in = data_first ? 16'h0000 : crc;

  rob_crc16 u_beat_crc (
    .crc_in(16'h0000),
    .data(beat_data),
    .crc_out(beat_share)
  );

  rob_crc16 u_running_crc (
    .crc_in(crc_in),
    .data(64'd0),
    .crc_out(running_share)
  );

  assign crc_next = beat_share ^ running_share;
  assign guard_share = running_share ^ check_guard;

  always_ff @(posedge clk) begin
    if (data_valid) crc <= crc_next;
  end

  assign sticky_row = check_cmd;
  assign crc_bad = beat_share != guard_share;
  assign beat_error = data_last && (crc_bad || check_frame);
  always_comb begin
    beat_status = '0;
    if (data_last && check_final) begin
      beat_status[STATUS_CRC] = sticky_crc || crc_bad;
      beat_status[STATUS_FRAME] = sticky_frame || check_frame;
    end
  end

  // Sector end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= data_valid && data_last;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid && data_last) begin
      retire_row <= check_cmd;
      retire_offset <= check_offset;
      retire_slot <= check_slot;
      retire_crc <= crc_bad;
      retire_frame <= check_frame;
      retire_close <= check_final;
    end
  end

  // Output FIFO
  assign push_entry = {beat_data, data_last, beat_error, beat_status, check_cmd, check_offset, check_final};

  rob_out_fifo #(
    .WIDTH(ENTRY),
    .DEPTH(OUT_FIFO_DEPTH)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(data_valid),
    .push_entry(push_entry),
    .out_ready(out_ready),
    .out_valid(out_valid),
    .out_entry(out_entry),
    .transfer(transfer)
  );

  assign {out_data, out_last, out_error, out_status, out_cmd, out_offset, out_final} = out_entry;

`ifndef SYNTHESIS
  // Every picked sector has a held slot
  assert property (@(posedge clk) disable iff (!rst_n) next_valid && !next_found && !pick_valid |-> search_hit)
    else $error("picked sector has no slot");
`endif

endmodule
