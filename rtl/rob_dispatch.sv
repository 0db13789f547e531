// Dispatcher that sends each queued open to the slice that owns its tag, one a cycle
module rob_dispatch
  import rob_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              command_valid,
  input  logic [15:0]       command_data,
  output logic              command_pop,
  output logic [SLICES-1:0] cmd_valid,
  output logic [5:0]        cmd_index,
  output logic [7:0]        cmd_length
);

  assign command_pop = command_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= '0;
      cmd_index <= '0;
      cmd_length <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        cmd_valid[s] <= command_valid && command_data[1:0] == 2'(s);
      end
      if (command_valid) begin
        cmd_index <= command_data[7:2];
        cmd_length <= command_data[15:8];
      end
    end
  end

endmodule
