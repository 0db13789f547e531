// Completion queue. The eight entries sit on gated clocks, and the head is copied into the
// output register, so cpl_ready only steers which entry is loaded next. The release pulse
// follows a pop by one cycle and frees the merge's reservation.
module rob_completion_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [15:0] push_data,
  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [15:0] cpl_data,
  output logic        released
);

  localparam int DEPTH = 8;

  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [3:0]             count;
  logic [DEPTH-1:0][15:0] entry;
  logic [DEPTH-1:0]       entry_clk;
  logic                   pop;
  logic                   load_pushed;
  logic [15:0]            following;

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    rob_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == 3'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [15:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  // Pointers and count
  assign pop = cpl_valid && cpl_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      released <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(push);
      read_pointer <= read_pointer + 3'(pop);
      count <= count + 4'(push) - 4'(pop);
      released <= pop;
    end
  end

  // Output register
  assign following = entry[read_pointer + 3'd1];
  assign load_pushed = count == 4'd0 || count == 4'd1 && pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
      cpl_data <= '0;
    end else begin
      cpl_valid <= push || count > 4'd1 || count == 4'd1 && !pop;
      if (load_pushed && push) begin
        cpl_data <= push_data;
      end else if (pop && count != 4'd1) begin
        cpl_data <= following;
      end
    end
  end

endmodule
