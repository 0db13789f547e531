// Clocks, resets and rob_top with its APB port driven by the bench and every other input idle
  localparam real CLK_NS = 7.50;
  localparam real PCLK_NS = 20.0;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  initial begin
    #1.3;
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  initial begin
    #4.1;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // Ports
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] ch_ready;
  wire [7:0] crd_valid;
  wire host_tvalid;
  wire [63:0] host_tdata;
  wire host_tlast;
  wire [7:0] host_tid;
  wire [8:0] host_tuser;
  wire cpl_valid;
  wire [15:0] cpl_data;
  wire [143:0] pt_out;
  wire [20:0] scan_out;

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
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .pt_in(144'd0),
    .pt_out(pt_out)
  );
