// Round-robin choice among the command rows in two registered levels of eight:
// each group of eight rows registers its choice, then one of the groups is
// chosen. The output is two cycles old, so it is held back for HOLD cycles after
// each take to keep a row from being taken again on stale requests.
module rob_row_select
  import rob_pkg::*;
#(
  parameter int ROWS = 64,
  parameter int WIDTH = 16,
  parameter int HOLD = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [ROWS-1:0]            request,
  input  logic [ROWS-1:0][WIDTH-1:0] payload,
  input  logic                       take,
  output logic                       valid,
  output logic [5:0]                 row,
  output logic [WIDTH-1:0]           row_payload
);

  logic [GROUP_ROWS*GROUP_ROWS-1:0]          request_padded;
  logic [GROUP_ROWS*GROUP_ROWS-1:0][WIDTH-1:0] payload_padded;
  logic [GROUP_ROWS-1:0][2:0]                row_pointer;
  logic [2:0]                                group_pointer;
  logic [GROUP_ROWS-1:0]                     group_valid;
  logic [GROUP_ROWS-1:0][2:0]                group_index;
  logic [GROUP_ROWS-1:0][WIDTH-1:0]          group_payload;
  logic [GROUP_ROWS-1:0]                     pick_valid;
  logic [GROUP_ROWS-1:0][2:0]                pick_index;
  logic                                      final_valid;
  logic [2:0]                                final_group;
  logic                                      chosen_valid;
  logic [5:0]                                chosen_row;
  logic [WIDTH-1:0]                          chosen_payload;
  logic [$clog2(HOLD+1)-1:0]                 hold;

  // First request at or after the pointer, else the first request
  function automatic logic [2:0] first_from(input logic [7:0] requests, input logic [2:0] pointer);
    logic [7:0] upper;
    first_from = '0;
    upper = requests & (8'hFF << pointer);
    for (int i = 7; i >= 0; i--) begin
      if (requests[i]) first_from = 3'(i);
    end
    for (int i = 7; i >= 0; i--) begin
      if (upper[i]) first_from = 3'(i);
    end
  endfunction

  always_comb begin
    request_padded = '0;
    payload_padded = '0;
    request_padded[ROWS-1:0] = request;
    payload_padded[ROWS-1:0] = payload;
  end

  // Level one, inside each group
  always_comb begin
    for (int g = 0; g < GROUP_ROWS; g++) begin
      pick_valid[g] = |request_padded[GROUP_ROWS*g +: GROUP_ROWS];
      pick_index[g] = first_from(request_padded[GROUP_ROWS*g +: GROUP_ROWS], row_pointer[g]);
    end
  end

  // Every group loads, the padded ones with zeros. Synthesis leaves a flop bit
  // that only the reset writes undriven, so it would not read as zero there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= '0;
      group_index <= '0;
      group_payload <= '0;
    end else begin
      for (int g = 0; g < GROUP_ROWS; g++) begin
        group_valid[g] <= pick_valid[g];
        group_index[g] <= pick_index[g];
        group_payload[g] <= payload_padded[GROUP_ROWS*g + int'(pick_index[g])];
      end
    end
  end

  // Level two, among the groups
  assign final_valid = |group_valid;
  assign final_group = first_from(group_valid, group_pointer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
      chosen_row <= '0;
      chosen_payload <= '0;
    end else begin
      chosen_valid <= final_valid;
      chosen_row <= {final_group, group_index[final_group]};
      chosen_payload <= group_payload[final_group];
    end
  end

  // Pointers move past the row taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_pointer <= '0;
      group_pointer <= '0;
      hold <= '0;
    end else if (take) begin
      row_pointer[chosen_row[5:3]] <= chosen_row[2:0] + 3'd1;
      group_pointer <= chosen_row[5:3] + 3'd1;
      hold <= ($clog2(HOLD+1))'(HOLD);
    end else if (hold != '0) begin
      hold <= hold - 1'b1;
    end
  end

  assign valid = chosen_valid && hold == '0;
  assign row = chosen_row;
  assign row_payload = chosen_payload;

endmodule
