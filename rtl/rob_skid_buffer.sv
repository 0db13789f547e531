// Two-entry register stage with a registered ready on its input side
module rob_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             ready_q;
  logic             accept;
  logic             main_free;
  logic             skid_valid_next;

  // Ready is low whenever the skid stage holds a beat, so an accept never meets a full skid
  assign accept = in_valid && ready_q;
  assign main_free = !main_valid || out_ready;
  assign skid_valid_next = skid_valid ? !main_free : accept && !main_free;

  // Main stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      main_data <= '0;
    end else if (main_free) begin
      main_valid <= skid_valid || accept;
      if (skid_valid) begin
        main_data <= skid_data;
      end else if (accept) begin
        main_data <= in_data;
      end
    end
  end

  // Skid stage and ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      ready_q <= enable && !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !main_free) begin
      skid_data <= in_data;
    end
  end

  assign in_ready = ready_q;
  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
