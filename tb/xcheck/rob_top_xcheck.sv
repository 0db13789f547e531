// Control outputs of rob_top must be known after each reset, with every other input idle
module rob_top_xcheck;

  localparam real CLK_NS = 8.47;
  localparam real PCLK_NS = 20.0;
  localparam real RESET_NS = 100.0;
  localparam int SETTLE_CYCLES = 4;
  localparam int WATCH_CYCLES = 600;

  // Clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    #1.3;
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  initial begin
    #4.1;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // Idle inputs
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  wire [20:0] scan_out;
  wire [7:0] ch_ready;
  wire [7:0] crd_valid;
  wire host_tvalid;
  wire [63:0] host_tdata;
  wire host_tlast;
  wire [7:0] host_tid;
  wire [8:0] host_tuser;
  wire cpl_valid;
  wire [15:0] cpl_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [143:0] pt_out;

  rob_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(21'd0),
    .scan_out(scan_out),
    .ch_valid(8'd0),
    .ch_ready(ch_ready),
    .ch_data(512'd0),
    .ch_tag(64'd0),
    .ch_offset(56'd0),
    .ch_last(8'd0),
    .ch_guard(128'd0),
    .crd_valid(crd_valid),
    .host_tvalid(host_tvalid),
    .host_tready(1'b1),
    .host_tdata(host_tdata),
    .host_tlast(host_tlast),
    .host_tid(host_tid),
    .host_tuser(host_tuser),
    .cpl_valid(cpl_valid),
    .cpl_ready(1'b1),
    .cpl_data(cpl_data),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .pt_in(144'd0),
    .pt_out(pt_out)
  );

  // Watch
  // Core outputs are judged at each clk edge and APB outputs at each pclk edge,
  // from a few cycles after the domain's reset ends.
  bit core_watch = 1'b0;
  bit apb_watch = 1'b0;
  int unknown_count = 0;
  int core_samples = 0;
  int apb_samples = 0;

  always @(negedge clk) begin
    if (core_watch) begin
      core_samples++;
      if ($isunknown({ch_ready, crd_valid, host_tvalid, host_tlast, cpl_valid})) begin
        unknown_count++;
        if (unknown_count <= 10) begin
          $display("%t unknown: ch_ready %b crd_valid %b host_tvalid %b host_tlast %b cpl_valid %b",
                   $realtime, ch_ready, crd_valid, host_tvalid, host_tlast, cpl_valid);
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_watch) begin
      apb_samples++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        unknown_count++;
        if (unknown_count <= 10) begin
          $display("%t unknown: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
        end
      end
    end
  end

  task automatic release_core();
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    core_watch = 1'b1;
  endtask

  task automatic release_apb();
    presetn = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge pclk);
    apb_watch = 1'b1;
  endtask

  // Resets
  // The state starts unknown. Both resets are released together, then each is
  // pulsed alone while the other domain keeps running.
  initial begin
    $timeformat(-9, 2, " ns", 12);
    #(2.0 * RESET_NS);
    fork
      release_core();
      release_apb();
    join
    repeat (WATCH_CYCLES) @(posedge clk);

    core_watch = 1'b0;
    #0.7 rst_n = 1'b0;
    #(RESET_NS);
    release_core();
    repeat (WATCH_CYCLES) @(posedge clk);

    apb_watch = 1'b0;
    #0.3 presetn = 1'b0;
    #(RESET_NS);
    release_apb();
    repeat (WATCH_CYCLES) @(posedge clk);

    $display("FIGURE xcheck_unknown_samples %0d of %0d core and %0d apb samples",
             unknown_count, core_samples, apb_samples);
    if (unknown_count != 0 || core_samples == 0 || apb_samples == 0) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
