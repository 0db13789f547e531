// Command-open queue from pclk to clk. Eight entries on gated pclk clocks, with Gray pointers
// that cross through two-flop synchronizers. Each side is reset by either domain's reset, so a
// reset of one domain clears both pointers and no entry is left half written.
module rob_cmd_fifo (
  // Write side on pclk
  input  logic        pclk,
  input  logic        write_rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [15:0] push_data,
  output logic        full,
  output logic        write_ready,

  // Read side on clk
  input  logic        clk,
  input  logic        read_rst_n,
  output logic        read_valid,
  output logic [15:0] read_data,
  input  logic        pop
);

  localparam int DEPTH = 8;

  logic [3:0]             write_binary;
  logic [3:0]             write_gray;
  logic [3:0]             read_gray_sync;
  logic [3:0]             read_binary;
  logic [3:0]             read_gray;
  logic [3:0]             write_gray_sync;
  logic [3:0]             write_binary_next;
  logic [3:0]             read_binary_next;
  logic [DEPTH-1:0][15:0] entry;
  logic [DEPTH-1:0]       entry_clk;

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    rob_clock_gate u_gate (
      .clk(pclk),
      .enable(push && write_binary[2:0] == 3'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [15:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  // Write pointer
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge pclk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
      write_ready <= 1'b0;
    end else begin
      write_ready <= 1'b1;
      if (push) begin
        write_binary <= write_binary_next;
        write_gray <= write_binary_next ^ (write_binary_next >> 1);
      end
    end
  end

  assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};

  // Pointer crossings
  for (genvar b = 0; b < 4; b++) begin : g_crossing
    rob_sync u_read_sync (
      .clk(pclk),
      .rst_n(write_rst_n),
      .d(read_gray[b]),
      .q(read_gray_sync[b])
    );

    rob_sync u_write_sync (
      .clk(clk),
      .rst_n(read_rst_n),
      .d(write_gray[b]),
      .q(write_gray_sync[b])
    );
  end

  // Read pointer
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  assign read_valid = read_gray != write_gray_sync;
  assign read_data = entry[read_binary[2:0]];

endmodule
