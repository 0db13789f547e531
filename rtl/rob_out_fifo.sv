// Output FIFO and the output register that drives the out_ port. A beat goes
// straight into the output register while the FIFO is empty.
module rob_out_fifo #(
  parameter int WIDTH = 82,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,

  input  logic             out_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_entry,
  output logic             transfer
);

  localparam int POINTER = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER-1:0]          read_pointer;
  logic [POINTER-1:0]          write_pointer;
  logic [POINTER:0]            count;
  logic                        empty;
  logic                        load;
  logic                        bypass;
  logic                        pop;
  logic                        store;
  logic                        output_clk;

  assign empty = count == '0;
  assign transfer = out_valid && out_ready;

  // The output register loads whenever it is empty or its beat leaves. The ready
  // input goes to this enable without a register of its own, because a beat
  // that leaves must be replaced at the same edge to keep the handshake.
  assign load = !out_valid || out_ready;
  assign bypass = load && empty && push;
  assign pop = load && !empty;
  assign store = push && !bypass;

  // Output register
  rob_clock_gate u_output_gate (
    .clk(clk),
    .enable(bypass || pop),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_entry <= empty ? push_entry : entry[read_pointer];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= push || !empty;
    end
  end

  // FIFO entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    rob_clock_gate u_gate (
      .clk(clk),
      .enable(store && write_pointer == POINTER'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_entry;
    end

    assign entry[e] = stored;
  end

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (pop) read_pointer <= read_pointer + POINTER'(1);
      if (store) write_pointer <= write_pointer + POINTER'(1);
      count <= count + (POINTER+1)'(store) - (POINTER+1)'(pop);
    end
  end

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n) store |-> count < (POINTER+1)'(DEPTH) || pop)
    else $error("output FIFO overflow");
`endif

endmodule
