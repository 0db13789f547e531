// Counts events that may come two at a time and sends them out as one pulse a
// cycle, so none is lost when two arrive together.
module rob_pulse_counter #(
  parameter int WIDTH = 5
) (
  input  logic clk,
  input  logic rst_n,
  input  logic preload,
  input  logic [WIDTH-1:0] preload_count,
  input  logic event0,
  input  logic event1,
  output logic pulse
);

  logic [WIDTH-1:0] pending;
  logic [WIDTH-1:0] total;
  logic             send;

  assign total = pending + WIDTH'(event0) + WIDTH'(event1) + (preload ? preload_count : '0);
  assign send = total != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      pulse <= 1'b0;
    end else begin
      pending <= total - WIDTH'(send);
      pulse <= send;
    end
  end

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n) total >= pending)
    else $error("pulse counter overflow");
`endif

endmodule
