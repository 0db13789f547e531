// Four-way round-robin arbiter whose pointer moves past a grant only when the grant is taken
module rob_round_robin (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic       advance,
  output logic [3:0] grant
);

  logic [1:0] pointer;
  logic [1:0] index;
  logic [1:0] granted_index;
  logic       found;

  // First request at or after the pointer
  always_comb begin
    grant = '0;
    granted_index = pointer;
    found = 1'b0;
    for (int i = 0; i < 4; i++) begin
      index = pointer + 2'(i);
      if (request[index] && !found) begin
        grant[index] = 1'b1;
        granted_index = index;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (advance && found) begin
      pointer <= granted_index + 2'd1;
    end
  end

endmodule
