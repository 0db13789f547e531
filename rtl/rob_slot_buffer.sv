// Slot buffer, two banks of two 512x32 macros. Port A of a bank takes its lane's
// beats and port B reads for release. Read data goes straight into registers at
// the macro pins, because the macros leave about 1 ns of the period for the wire.
module rob_slot_buffer (
  input  logic             clk,
  input  logic             scan_en,

  // Lane writes
  input  logic [1:0]       write_enable,
  input  logic [1:0][8:0]  write_addr,
  input  logic [1:0][63:0] write_data,

  // Release reads
  input  logic             read_enable,
  input  logic             read_bank,
  input  logic [8:0]       read_addr,
  input  logic [1:0]       capture_enable,
  output logic [1:0][63:0] read_data
);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        bank_read;
    logic [63:0] macro_data;
    logic        capture_clk;
    logic [63:0] captured;

    assign bank_read = read_enable && read_bank == 1'(b);

    for (genvar h = 0; h < 2; h++) begin : g_half
      rob_sram_512x32 u_sram (
        .clk(clk),
        .a_enable(write_enable[b]),
        .a_write(1'b1),
        .a_addr(write_addr[b]),
        .a_wdata(write_data[b][32*h +: 32]),
        .a_wmask('1),
        .a_rdata(),
        .b_enable(bank_read),
        .b_write(1'b0),
        .b_addr(read_addr),
        .b_wdata('0),
        .b_wmask('0),
        .b_rdata(macro_data[32*h +: 32])
      );
    end

    // Read data registers
    rob_clock_gate u_gate (
      .clk(clk),
      .enable(capture_enable[b]),
      .test_enable(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= macro_data;
    end

    assign read_data[b] = captured;
  end

endmodule
