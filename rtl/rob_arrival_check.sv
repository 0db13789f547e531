// Arrival check of both lanes, in the cycle the last beat sits in the input
// register. An arrival is dropped when its slot went stale, its command is out of
// range or not open, its offset lies outside pick and length, or another slot
// holds the same sector (lane 0 wins a tie). It also notes whether the arrival
// sits at the end of its command's run and at the pick pointer, for the fast
// path and the idle bypass in the next cycle.
module rob_arrival_check
  import rob_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // Arrivals
  input  logic [1:0]      arrive,
  input  logic [1:0][5:0] cmd,
  input  logic [1:0][6:0] offset,
  input  logic [1:0][2:0] slot,
  input  logic [1:0]      error,
  input  logic [1:0]      slot_stale,
  input  logic [1:0]      slot_duplicate,
  input  logic [1:0]      row_open,
  input  logic [1:0][7:0] row_length,
  input  logic [1:0][7:0] row_pick,
  input  logic [1:0][7:0] row_end,

  // Row events of this cycle
  input  logic            open_valid,
  input  logic [5:0]      open_index,
  input  logic            result_valid,
  input  logic [5:0]      result_row,

  output logic [1:0]      accept,

  // Registered results
  output logic [1:0]      accepted,
  output logic [1:0][5:0] accepted_cmd,
  output logic [1:0][6:0] accepted_offset,
  output logic [1:0]      dropped,
  output logic [1:0]      framed,

  // Fast path and idle bypass, one cycle later
  input  logic            bypass_ready,
  output logic [1:0]      extend_valid,
  output logic [1:0][5:0] extend_row,
  output logic [1:0][7:0] extend_end,
  output logic [1:0]      extend_bypass,
  output logic [1:0][7:0] extend_pick,
  output logic            bypass_valid,
  output logic [5:0]      bypass_cmd,
  output logic [6:0]      bypass_offset,
  output logic [3:0]      bypass_slot,
  output logic            bypass_final
);

  logic [1:0] stale;
  logic [1:0] in_range;
  logic [1:0] offset_ok;
  logic [1:0] duplicate;
  logic [1:0] row_moving;
  logic       same_sector;
  logic [1:0] fast;
  logic [1:0][2:0] accepted_slot;
  logic [1:0] at_pick;
  logic [1:0] at_end;
  logic [1:0] touched;
  logic [1:0] follows;
  logic [1:0] final_sector;

  // Rules
  assign same_sector = cmd[0] == cmd[1] && offset[0] == offset[1];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      stale[l] = slot_stale[l] || (open_valid && open_index == cmd[l]);
      in_range[l] = int'(cmd[l]) < COMMANDS;
      offset_ok[l] = {1'b0, offset[l]} >= row_pick[l] && {1'b0, offset[l]} < row_length[l];
    end
    duplicate[0] = slot_duplicate[0];
    duplicate[1] = slot_duplicate[1] || (arrive[0] && same_sector && !stale[0]);
    for (int l = 0; l < 2; l++) begin
      accept[l] = arrive[l] && !stale[l] && in_range[l] && row_open[l] && offset_ok[l] && !duplicate[l];
    end
  end

  // The end of a row can move at the coming edge, and then the fast path of the
  // next cycle must not trust the end compared here. The scanner catches up.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      row_moving[l] = (open_valid && open_index == cmd[l])
        || (accepted[0] && accepted_cmd[0] == cmd[l])
        || (accepted[1] && accepted_cmd[1] == cmd[l])
        || (result_valid && result_row == cmd[l]);
    end
  end

  // Results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= '0;
      dropped <= '0;
      framed <= '0;
    end else begin
      accepted <= accept;
      dropped <= arrive & ~accept;
      framed <= arrive & error;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      accepted_cmd[l] <= cmd[l];
      accepted_offset[l] <= offset[l];
      accepted_slot[l] <= slot[l];
      at_pick[l] <= {1'b0, offset[l]} == row_pick[l];
      at_end[l] <= {1'b0, offset[l]} == row_end[l];
      touched[l] <= row_moving[l];
      final_sector[l] <= {1'b0, offset[l]} + 8'd1 == row_length[l];
    end
    follows[0] <= cmd[0] == cmd[1] && {1'b0, offset[0]} == {1'b0, offset[1]} + 8'd1;
    follows[1] <= cmd[0] == cmd[1] && {1'b0, offset[1]} == {1'b0, offset[0]} + 8'd1;
  end

  // Fast path. When both lanes bring the two sectors at the end of one run, the
  // lane that sits at the end extends the run by two.
  assign fast[0] = accepted[0] && at_end[0] && !touched[0];
  assign fast[1] = accepted[1] && at_end[1] && !touched[1];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      extend_row[l] = accepted_cmd[l];
      extend_end[l] = {1'b0, accepted_offset[l]} + (accepted[1-l] && follows[1-l] ? 8'd2 : 8'd1);
      extend_pick[l] = {1'b0, accepted_offset[l]} + 8'd1;
    end
    extend_valid[0] = fast[0];
    extend_valid[1] = fast[1] && !(fast[0] && follows[1]);
    extend_bypass[0] = fast[0] && at_pick[0] && bypass_ready;
    extend_bypass[1] = extend_valid[1] && at_pick[1] && bypass_ready && !extend_bypass[0];
  end

  // Idle bypass
  assign bypass_valid = |extend_bypass;
  assign bypass_cmd = extend_bypass[0] ? accepted_cmd[0] : accepted_cmd[1];
  assign bypass_offset = extend_bypass[0] ? accepted_offset[0] : accepted_offset[1];
  assign bypass_slot = extend_bypass[0] ? {1'b0, accepted_slot[0]} : {1'b1, accepted_slot[1]};
  assign bypass_final = extend_bypass[0] ? final_sector[0] : final_sector[1];

endmodule
