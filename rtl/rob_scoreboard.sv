// Arrival scoreboard in one 512x16 macro, word {cmd, offset[6:4]} and bit
// offset[3:0]. After reset both ports clear the whole macro. Then port A writes
// from the queue every cycle, and port B serves the scanner's reads and writes
// from the queue when the scanner leaves it free.
module rob_scoreboard
  import rob_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  output logic             ready,

  // Sets and clears
  input  logic [1:0]       set_valid,
  input  logic [1:0][8:0]  set_word,
  input  logic [1:0][3:0]  set_bit,
  input  logic             clear_valid,
  input  logic [8:0]       clear_word,
  input  logic [3:0]       clear_bit,
  output logic [1:0]       set_written,
  output logic [1:0][5:0]  set_row,

  // Scanner reads
  input  logic             read_valid,
  input  logic [8:0]       read_word,
  output logic             read_collided,
  output logic [15:0]      read_data
);

  logic [7:0]       clear_count;
  logic [1:0]       drain_valid;
  logic [1:0][8:0]  drain_word;
  logic [1:0][15:0] drain_set;
  logic [1:0][15:0] drain_clear;
  logic             a_enable;
  logic [8:0]       a_addr;
  logic [15:0]      a_wdata;
  logic [15:0]      a_wmask;
  logic             b_enable;
  logic             b_write;
  logic [8:0]       b_addr;
  logic [15:0]      b_wdata;
  logic [15:0]      b_wmask;
  logic [15:0]      b_rdata;
  logic             read_sampled;

  // Clear after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= '0;
      ready <= 1'b0;
    end else if (!ready) begin
      clear_count <= clear_count + 8'd1;
      ready <= clear_count == 8'hFF;
    end
  end

  rob_write_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .set_valid(set_valid),
    .set_word(set_word),
    .set_bit(set_bit),
    .clear_valid(clear_valid),
    .clear_word(clear_word),
    .clear_bit(clear_bit),
    .drain_enable(ready),
    .second_enable(!read_valid),
    .drain_valid(drain_valid),
    .drain_word(drain_word),
    .drain_set(drain_set),
    .drain_clear(drain_clear)
  );

  // Port A writes
  assign a_enable = !ready || drain_valid[0];
  assign a_addr = ready ? drain_word[0] : {clear_count, 1'b0};
  assign a_wdata = ready ? drain_set[0] : 16'h0000;
  assign a_wmask = ready ? drain_set[0] | drain_clear[0] : 16'hFFFF;

  // Port B reads for the scanner, else writes
  assign b_enable = !ready || read_valid || drain_valid[1];
  assign b_write = !ready || !read_valid;
  assign b_addr = !ready ? {clear_count, 1'b1} : read_valid ? read_word : drain_word[1];
  assign b_wdata = ready ? drain_set[1] : 16'h0000;
  assign b_wmask = ready ? drain_set[1] | drain_clear[1] : 16'hFFFF;

  rob_sram_512x16 u_sram (
    .clk(clk),
    .a_enable(a_enable),
    .a_write(1'b1),
    .a_addr(a_addr),
    .a_wdata(a_wdata),
    .a_wmask(a_wmask),
    .a_rdata(),
    .b_enable(b_enable),
    .b_write(b_write),
    .b_addr(b_addr),
    .b_wdata(b_wdata),
    .b_wmask(b_wmask),
    .b_rdata(b_rdata)
  );

  // Sets written at the next edge send the scanner back to their row
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      set_written[p] = drain_valid[p] && drain_set[p] != '0;
      set_row[p] = drain_word[p][8:3];
    end
  end

  // A read meeting a write to its own word on port A gives no reliable data
  assign read_collided = drain_valid[0] && drain_word[0] == read_word;

  // Read data register at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sampled <= 1'b0;
    end else begin
      read_sampled <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_sampled) read_data <= b_rdata;
  end

endmodule
