// rst_n against APB accesses, with reset skew between the register file's flop groups
module rob_apb_skew_tb;
  import rob_pkg::*;
  import rob_tb_pkg::REG_STATUS;
  import rob_tb_pkg::REG_CMD_OPEN;
  import rob_tb_pkg::REG_DROP_COUNT;
  import rob_tb_pkg::REG_COMPLETION_COUNT;

  localparam int LIMIT_CYCLES = 20;
  localparam int RESET_CYCLES = 8;
  localparam logic [31:0] OPEN_WORD = 32'h0000_0104;

  typedef enum int {READ_WAIT, CLEAR_WAIT, READ_SETUP, CLEAR_SETUP, OPEN_SETUP, STATUS_SETUP} case_t;
  typedef enum int {RESPONSE_LATE, CONTROL_LATE} late_t;
  localparam int CASES = 6;

  `include "rob_top_apb_only.svh"

  // Run state
  real skew_ns = 0.3;
  bit verbose = 1'b0;
  string round_name = "power-on";
  int accesses = 0;
  int hangs = 0;
  int error_count = 0;
  int stray_count = 0;
  int case_accesses[2][CASES];
  int case_hangs[2][CASES];

  function automatic string pass_name(late_t late);
    return skew_ns > 0.0 ? late.name() : "NO_SKEW";
  endfunction

  function automatic void report_error(string message);
    error_count++;
    $display("%0.3f ns: ERROR in %s: %s", $realtime, round_name, message);
  endfunction

  // pready outside an access phase
  // The APB master ignores it, so it is counted but is no error.
  always @(posedge pclk) begin
    if (presetn && apb_pready === 1'b1 && !(apb_psel && apb_penable)) stray_count++;
  end

  // APB
  // The response is taken at the falling edge before the edge that ends the access.
  task automatic apb_setup(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
  endtask

  task automatic apb_enable();
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
  endtask

  task automatic apb_end(output bit done, output bit error, output logic [31:0] rdata);
    done = 1'b0;
    error = 1'b0;
    rdata = '0;
    for (int cycle = 0; cycle < LIMIT_CYCLES; cycle++) begin
      @(negedge pclk);
      if (apb_pready === 1'b1) begin
        done = 1'b1;
        error = apb_pslverr;
        rdata = apb_prdata;
        break;
      end
    end
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output bit done, output bit error, output logic [31:0] rdata);
    apb_setup(write, address, data);
    apb_enable();
    apb_end(done, error, rdata);
  endtask

  task automatic wait_ready(int limit = 400);
    logic [31:0] status;
    bit done;
    bit error;
    for (int poll = 0; poll < limit; poll++) begin
      apb_transfer(1'b0, REG_STATUS, 32'd0, done, error, status);
      if (done && !error && status[0] === 1'b1) return;
    end
    report_error("STATUS READY never rose");
    finish_run();
  endtask

  // Accesses during the reset
  // Several cycles after rst_n fell every view of the core is in reset, so both must fail.
  task automatic check_refused();
    logic [31:0] rdata;
    bit done;
    bit error;
    apb_transfer(1'b1, REG_CMD_OPEN, OPEN_WORD, done, error, rdata);
    if (!done || !error) report_error($sformatf("CMD_OPEN during the core reset %0s", done ? "ended OKAY" : "never ended"));
    apb_transfer(1'b0, REG_DROP_COUNT, 32'd0, done, error, rdata);
    if (!done || !error) report_error($sformatf("DROP_COUNT read during the core reset %0s", done ? "ended OKAY" : "never ended"));
  endtask

  // One access that meets rst_n
  // A *_WAIT access is a counter access whose request rose at the edge that ended its setup
  // phase, and rst_n falls lead ns before the next edge, long before the acknowledge. In the
  // other cases rst_n falls lead ns before the edge that ends the setup phase.
  task automatic meet_reset(late_t late, case_t kind, real lead);
    bit write;
    logic [11:0] address;
    logic [31:0] rdata;
    bit done;
    bit error;
    real fall_ns;
    case (kind)
      READ_WAIT, READ_SETUP: {write, address} = {1'b0, REG_DROP_COUNT};
      CLEAR_WAIT, CLEAR_SETUP: {write, address} = {1'b1, REG_COMPLETION_COUNT};
      OPEN_SETUP: {write, address} = {1'b1, REG_CMD_OPEN};
      default: {write, address} = {1'b0, REG_STATUS};
    endcase
    round_name = $sformatf("%s, lead %0.2f ns", kind.name(), lead);

    apb_setup(write, address, write ? OPEN_WORD : 32'd0);
    if (kind == READ_WAIT || kind == CLEAR_WAIT) begin
      apb_enable();
      #(PCLK_NS - 1.0 - lead);
      if (dut.u_apb_regs.request !== 1'b1 || dut.u_apb_regs.acknowledge !== 1'b0) report_error("the counter access is not waiting");
      rst_n = 1'b0;
    end else begin
      #(PCLK_NS - 1.0 - lead);
      rst_n = 1'b0;
      apb_enable();
    end
    fall_ns = $realtime;
    apb_end(done, error, rdata);

    accesses++;
    case_accesses[late][kind]++;
    if (!done) begin
      hangs++;
      case_hangs[late][kind]++;
      $display("%s, %s: HANG, no pready in %0d cycles (request %b, busy %b, draining %b)", pass_name(late), round_name,
        LIMIT_CYCLES, dut.u_apb_regs.request, dut.u_apb_regs.busy, dut.u_apb_regs.draining);
    end else if (verbose) begin
      $display("%s, %s: ended %0s", pass_name(late), round_name, error ? "SLVERR" : "OKAY");
    end

    // Only presetn can end a hung access
    if (!done) begin
      presetn = 1'b0;
      repeat (3) @(posedge pclk);
      #1.0;
      presetn = 1'b1;
      repeat (3) @(posedge pclk);
    end

    while ($realtime - fall_ns < RESET_CYCLES * PCLK_NS) @(posedge pclk);
    check_refused();
    #1.0;
    rst_n = 1'b1;
    wait_ready();

    apb_transfer(1'b0, REG_DROP_COUNT, 32'd0, done, error, rdata);
    if (!done || error) report_error($sformatf("DROP_COUNT read after the reset %0s", done ? "ended SLVERR" : "never ended"));
  endtask

  task automatic finish_run();
    $display("accesses that met rst_n %0d, hung %0d, other errors %0d, cycles with pready outside an access %0d",
      accesses, hangs, error_count, stray_count);
    if (hangs == 0 && error_count == 0) $display("APB SKEW PASS");
    else if (error_count == 0) $display("APB SKEW FAIL %0d hung of %0d", hangs, accesses);
    else $display("APB SKEW FAIL %0d hung of %0d, %0d other errors", hangs, accesses, error_count);
    $finish;
  endtask

  initial begin
    real leads[10] = '{0.05, 0.10, 0.15, 0.20, 0.25, 0.35, 0.40, 0.50, 0.75, 1.00};
    int passes;
    void'($value$plusargs("skew_ns=%f", skew_ns));
    if ($test$plusargs("verbose")) verbose = 1'b1;
    $display("skew %0.2f ns", skew_ns);

    // Power-on
    // Assertions are held off for the first clk edges, because a reset synchronizer that
    // powers up low gives no falling edge, and the slice resets clear only at the first edge.
    $assertoff;
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge clk);
    $asserton;
    #150.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_ready(2000);

    // Each group late in turn, or one pass without skew
    // The leads leave out 0.30 ns, the default skew, where the late group would sample its
    // inputs at the very instant that rst_n falls.
    passes = skew_ns > 0.0 ? 2 : 1;
    for (int late = 0; late < passes; late++) begin
      dut.u_apb_regs.response_delay_ns = late == RESPONSE_LATE ? skew_ns : 0.0;
      dut.u_apb_regs.control_delay_ns = late == CONTROL_LATE ? skew_ns : 0.0;
      for (int kind = 0; kind < CASES; kind++) begin
        foreach (leads[i]) meet_reset(late_t'(late), case_t'(kind), leads[i]);
      end
    end

    for (int late = 0; late < passes; late++) begin
      for (int kind = 0; kind < CASES; kind++) begin
        case_t shown;
        shown = case_t'(kind);
        $display("%-13s %-12s hung %0d of %0d", pass_name(late_t'(late)), shown.name(), case_hangs[late][kind],
          case_accesses[late][kind]);
      end
    end
    finish_run();
  end

  initial begin
    #5ms;
    report_error("run did not end in 5 ms");
    finish_run();
  end

endmodule
