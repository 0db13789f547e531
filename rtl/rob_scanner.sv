// Head-of-line scanner. It picks a row whose rescan flag is set, reads the
// scoreboard word that holds the row's end and moves the end over the set bits
// that follow it. One read is in flight at a time, so every read takes the end
// as it stands after the previous result.
module rob_scanner
  import rob_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                enable,

  // Rows
  input  logic [COMMANDS-1:0] rescan,
  output logic                issue_valid,
  output logic [5:0]          issue_row,
  input  logic [7:0]          issue_end,

  // Scoreboard read
  output logic                read_valid,
  output logic [8:0]          read_word,
  input  logic                read_collided,
  input  logic [15:0]         read_data,

  // Result
  output logic                result_valid,
  output logic [5:0]          result_row,
  output logic                result_extend,
  output logic [7:0]          result_end,
  output logic                result_again
);

  logic                select_valid;
  logic [5:0]          select_row;
  logic                busy;
  logic [5:0]          read_row;
  logic [7:0]          read_end;
  logic                sample_valid;
  logic [5:0]          sample_row;
  logic [7:0]          sample_end;
  logic                sample_collided;
  logic                data_valid;
  logic [5:0]          data_row;
  logic [7:0]          data_end;
  logic                data_collided;
  logic [15:0]         zeros;
  logic [3:0]          first_zero;
  logic                word_full;
  logic [7:0]          new_end;

  rob_row_select #(
    .ROWS(COMMANDS),
    .WIDTH(1),
    .HOLD(2)
  ) u_select (
    .clk(clk),
    .rst_n(rst_n),
    .request(rescan),
    .payload('0),
    .take(issue_valid),
    .valid(select_valid),
    .row(select_row),
    .row_payload()
  );

  // Issue
  assign busy = read_valid || sample_valid || data_valid || result_valid;
  assign issue_valid = select_valid && enable && !busy;
  assign issue_row = select_row;

  // Read, macro sample and data register stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      sample_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      sample_valid <= read_valid;
      data_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= issue_row;
    read_end <= issue_end;
    sample_row <= read_row;
    sample_end <= read_end;
    sample_collided <= read_collided;
    data_row <= sample_row;
    data_end <= sample_end;
    data_collided <= sample_collided;
  end

  assign read_word = {read_row, read_end[6:4]};

  // First clear bit at or above the end
  always_comb begin
    zeros = ~read_data & (16'hFFFF << data_end[3:0]);
    first_zero = '0;
    for (int i = 15; i >= 0; i--) begin
      if (zeros[i]) first_zero = 4'(i);
    end
    word_full = zeros == '0;
    new_end = word_full ? {data_end[7:4] + 4'd1, 4'd0} : {data_end[7:4], first_zero};
  end

  // Result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_extend <= 1'b0;
      result_again <= 1'b0;
    end else begin
      result_valid <= data_valid;
      result_extend <= !data_collided && !data_end[7] && read_data[data_end[3:0]];
      result_again <= data_collided || (!data_end[7] && word_full && data_end[6:4] != 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    result_row <= data_row;
    result_end <= new_end;
  end

endmodule
