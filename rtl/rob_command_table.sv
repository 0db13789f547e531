// Command table, one row of flops for each command. A row keeps the length, the
// pick pointer (next offset to release), the end of the run (first offset not
// known to be present) and sticky error bits. The run is end minus pick, so a
// pick and an extension of one row never touch the same field. A rescan flag
// asks the scanner to read the word that holds the end again.
module rob_command_table
  import rob_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Row lookups for the arrival check
  input  logic [1:0][5:0]            lane_cmd,
  output logic [1:0]                 lane_open,
  output logic [1:0][7:0]            lane_length,
  output logic [1:0][7:0]            lane_pick,
  output logic [1:0][7:0]            lane_end,

  // Command open
  input  logic                       open_valid,
  input  logic [5:0]                 open_index,
  input  logic [7:0]                 open_length,

  // Fast path, with the pick moved too on an idle bypass
  input  logic [1:0]                 extend_valid,
  input  logic [1:0][5:0]            extend_row,
  input  logic [1:0][7:0]            extend_end,
  input  logic [1:0]                 extend_bypass,
  input  logic [1:0][7:0]            extend_pick,

  // Pick
  input  logic                       pick_valid,
  input  logic [5:0]                 pick_row,
  input  logic [7:0]                 pick_value,
  output logic [COMMANDS-1:0]        ready,
  output logic [COMMANDS-1:0][15:0]  pick_payload,

  // Scanner
  output logic [COMMANDS-1:0]        rescan,
  input  logic                       issue_valid,
  input  logic [5:0]                 issue_row,
  output logic [7:0]                 issue_end,
  input  logic                       result_valid,
  input  logic [5:0]                 result_row,
  input  logic                       result_extend,
  input  logic [7:0]                 result_end,
  input  logic                       result_again,
  input  logic [1:0]                 written_valid,
  input  logic [1:0][5:0]            written_row,

  // Release end
  input  logic                       retire_valid,
  input  logic [5:0]                 retire_row,
  input  logic                       retire_crc,
  input  logic                       retire_frame,
  input  logic                       retire_close,
  input  logic [5:0]                 sticky_row,
  output logic                       sticky_crc,
  output logic                       sticky_frame
);

  logic [COMMANDS-1:0]      row_open;
  logic [COMMANDS-1:0]      row_rescan;
  logic [COMMANDS-1:0][7:0] row_length;
  logic [COMMANDS-1:0][7:0] row_pick;
  logic [COMMANDS-1:0][7:0] row_end;
  logic [COMMANDS-1:0]      row_crc;
  logic [COMMANDS-1:0]      row_frame;

  for (genvar r = 0; r < COMMANDS; r++) begin : g_row
    logic opened;
    logic extended0;
    logic extended1;
    logic picked;
    logic applied;
    logic retired;
    logic issued;
    logic written;
    logic again;
    logic update;
    logic row_clk;
    logic [7:0] length;
    logic [7:0] pick;
    logic [7:0] run_end;
    logic crc;
    logic frame;

    // Events of this row
    assign opened = open_valid && open_index == 6'(r);
    assign extended0 = extend_valid[0] && extend_row[0] == 6'(r);
    assign extended1 = extend_valid[1] && extend_row[1] == 6'(r);
    assign picked = pick_valid && pick_row == 6'(r);
    assign retired = retire_valid && retire_row == 6'(r);
    assign issued = issue_valid && issue_row == 6'(r);
    assign written = (written_valid[0] && written_row[0] == 6'(r)) || (written_valid[1] && written_row[1] == 6'(r));
    assign again = result_valid && result_again && result_row == 6'(r);

    // A scan result counts only if nothing moved the end since its read, which
    // the rescan flag tells, because every such event sets it.
    assign applied = result_valid && result_extend && result_row == 6'(r) && !row_rescan[r] && !extended0 && !extended1 && !opened;

    assign update = opened || extended0 || extended1 || picked || applied || retired;

    // Open and rescan flags
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row_open[r] <= 1'b0;
        row_rescan[r] <= 1'b0;
      end else begin
        if (opened) begin
          row_open[r] <= 1'b1;
        end else if (retired && retire_close) begin
          row_open[r] <= 1'b0;
        end
        row_rescan[r] <= opened || extended0 || extended1 || again || written || (row_rescan[r] && !issued);
      end
    end

    // Row fields behind one clock gate
    rob_clock_gate u_gate (
      .clk(clk),
      .enable(update),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (opened) begin
        length <= open_length;
        pick <= '0;
        run_end <= '0;
        crc <= 1'b0;
        frame <= 1'b0;
      end else begin
        if (extended0) begin
          run_end <= extend_end[0];
        end else if (extended1) begin
          run_end <= extend_end[1];
        end else if (applied) begin
          run_end <= result_end;
        end
        if (picked) begin
          pick <= pick_value;
        end else if (extended0 && extend_bypass[0]) begin
          pick <= extend_pick[0];
        end else if (extended1 && extend_bypass[1]) begin
          pick <= extend_pick[1];
        end
        if (retired) begin
          crc <= crc || retire_crc;
          frame <= frame || retire_frame;
        end
      end
    end

    assign row_length[r] = length;
    assign row_pick[r] = pick;
    assign row_end[r] = run_end;
    assign row_crc[r] = crc;
    assign row_frame[r] = frame;

    // Requests to the pick and the scanner
    assign ready[r] = row_open[r] && row_end[r] != row_pick[r];
    assign pick_payload[r] = {row_length[r], row_pick[r]};
    assign rescan[r] = row_rescan[r] && row_open[r] && !row_end[r][7];
  end

  // Row lookups
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_open[l] = 1'b0;
      lane_length[l] = '0;
      lane_pick[l] = '0;
      lane_end[l] = '0;
      if (int'(lane_cmd[l]) < COMMANDS) begin
        lane_open[l] = row_open[lane_cmd[l]];
        lane_length[l] = row_length[lane_cmd[l]];
        lane_pick[l] = row_pick[lane_cmd[l]];
        lane_end[l] = row_end[lane_cmd[l]];
      end
    end
  end

  assign issue_end = row_end[issue_row];
  assign sticky_crc = row_crc[sticky_row];
  assign sticky_frame = row_frame[sticky_row];

`ifndef SYNTHESIS
  // A pick and an idle bypass never meet on one row
  assert property (@(posedge clk) disable iff (!rst_n)
    pick_valid |-> !(extend_valid[0] && extend_bypass[0] && extend_row[0] == pick_row) && !(extend_valid[1] && extend_bypass[1] && extend_row[1] == pick_row))
    else $error("pick and bypass on one row");
`endif

endmodule
