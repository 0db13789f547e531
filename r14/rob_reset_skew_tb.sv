// Command opens across presetn alone, with skew in the reset tree of the command FIFO
module rob_reset_skew_tb;
  import rob_pkg::*;
  import rob_tb_pkg::REG_STATUS;
  import rob_tb_pkg::REG_CMD_OPEN;

  localparam int TAGS = 4 * COMMANDS;

  typedef enum int {SYNC_LATE, POINTER_LATE, WRITE_END_LATE} skew_order_t;

  `include "rob_top_apb_only.svh"

  // Last clock edges
  real clk_rise_ns = 0.0;
  real pclk_rise_ns = 0.0;

  always @(posedge clk) clk_rise_ns = $realtime;
  always @(posedge pclk) pclk_rise_ns = $realtime;

  // Skew forces
  // A late group is modelled by forcing its reset net high after presetn falls, then to the
  // level that the tree gives it during the reset. Every force either holds a falling reset
  // high or repeats the level that the net has anyway, so on a tree where presetn does not
  // reach a net the force changes nothing. The forces are released just before presetn
  // rises, while the forced level still equals the driven one, because the simulator keeps a
  // released net at its forced value until its driver changes.
  logic read_value = 1'b1;
  logic write_value = 1'b1;
  logic [3:0] sync_value = '1;
  logic [3:0] sync_hold = '0;

  for (genvar b = 0; b < 4; b++) begin : g_sync_skew
    always @(sync_hold[b]) begin
      if (sync_hold[b]) force dut.u_cmd_fifo.g_crossing[b].u_write_sync.rst_n = sync_value[b];
      else release dut.u_cmd_fifo.g_crossing[b].u_write_sync.rst_n;
    end
  end

  // Run state
  int seed = 1;
  bit skew_enabled = 1'b1;
  bit verbose = 1'b0;
  logic read_end_level = 1'b1;
  logic write_end_level = 1'b1;
  string round_name = "power-on";
  int resets = 0;
  int stale_count = 0;
  int error_count = 0;

  // Scoreboard
  int open_of[int];
  logic [15:0] open_data[$];
  int open_position[$];
  string open_round[$];
  bit open_refused[$];
  int open_dispatches[$];
  int round_position = 0;

  function automatic string describe(int number);
    return $sformatf("open %0d (tag %h, length %0d, FIFO entry %0d of round \"%s\")", number,
      open_data[number][7:0], open_data[number][15:8], open_position[number] % 8, open_round[number]);
  endfunction

  function automatic void report_stale(string message);
    stale_count++;
    $display("%0.3f ns: STALE in round \"%s\": %s", $realtime, round_name, message);
  endfunction

  function automatic void report_error(string message);
    error_count++;
    $display("%0.3f ns: ERROR in round \"%s\": %s", $realtime, round_name, message);
  endfunction

  // Dispatch monitor
  function automatic void dispatched(int slice, logic [5:0] index, logic [7:0] length);
    logic [15:0] data;
    int number;
    data = {length, index, 2'(slice)};
    if ($isunknown(data) || !open_of.exists(int'(data))) begin
      report_stale($sformatf("slice %0d got index %0d length %0d, which matches no written open", slice, index, length));
      return;
    end
    number = open_of[int'(data)];
    if (open_refused[number]) report_stale($sformatf("slice %0d got %s, which ended with pslverr", slice, describe(number)));
    else if (open_dispatches[number] > 0) report_stale($sformatf("slice %0d got %s again", slice, describe(number)));
    else if (verbose) $display("%0.3f ns: slice %0d got %s", $realtime, slice, describe(number));
    open_dispatches[number]++;
  endfunction

  always @(negedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (dut.u_dispatch.cmd_valid[s] !== 1'b0) dispatched(s, dut.u_dispatch.cmd_index, dut.u_dispatch.cmd_length);
    end
  end

  // APB
  // The response is taken at the falling edge before the edge that ends the access, where it
  // is stable. An access that meets presetn ends with the reset and no response.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit error, output bit aborted);
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
    end
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic wait_ready(int limit = 400);
    logic [31:0] status;
    bit error;
    bit aborted;
    repeat (4) @(posedge pclk);
    for (int poll = 0; poll < limit; poll++) begin
      apb_transfer(1'b0, REG_STATUS, 32'd0, status, error, aborted);
      if (!error && !aborted && status[0] === 1'b1) return;
    end
    report_error("STATUS READY never rose");
    finish_run();
  endtask

  // Opens
  // Every open of the run has its own tag and length, so a dispatch names exactly one write.
  task automatic write_open();
    logic [31:0] rdata;
    logic [15:0] data;
    bit error;
    bit aborted;
    int number;
    number = open_data.size();
    data = {8'(1 + (number / TAGS) % MAX_LENGTH), 8'(number % TAGS)};
    open_of[int'(data)] = number;
    open_data.push_back(data);
    open_position.push_back(round_position);
    open_round.push_back(round_name);
    open_refused.push_back(1'b0);
    open_dispatches.push_back(0);
    round_position++;
    apb_transfer(1'b1, REG_CMD_OPEN, {16'd0, data}, rdata, error, aborted);
    if (error) begin
      open_refused[number] = 1'b1;
      report_error($sformatf("%s ended with pslverr while READY was 1", describe(number)));
    end
  endtask

  task automatic wait_dispatched(int first, int last, int limit = 200);
    bit done;
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(posedge clk);
      done = 1'b1;
      for (int number = first; number <= last; number++) begin
        if (open_dispatches[number] == 0 && !open_refused[number]) done = 1'b0;
      end
      if (done) return;
    end
    for (int number = first; number <= last; number++) begin
      if (open_dispatches[number] == 0 && !open_refused[number]) report_error($sformatf("%s not dispatched without a reset", describe(number)));
    end
  endtask

  // Skewed reset
  // presetn falls at the caller's phase and lasts 100 to 130 ns. The late group is released
  // after EDGES rising edges of its clock and a random part of the next period.
  task automatic wait_late(bit on_pclk, int edges);
    real period;
    real next_edge;
    period = on_pclk ? PCLK_NS : CLK_NS;
    if (edges == 0) begin
      next_edge = (on_pclk ? pclk_rise_ns : clk_rise_ns) + period;
      if (next_edge <= $realtime) next_edge += period;
    end else begin
      repeat (edges) begin
        if (on_pclk) @(posedge pclk);
        else @(posedge clk);
      end
      next_edge = $realtime + period;
    end
    #((next_edge - $realtime - 0.01) * $urandom_range(1, 999) / 1000.0);
  endtask

  task automatic skew_reset(skew_order_t order, int edges);
    real hold_ns;
    real start_ns;
    logic [3:0] late_bits;
    hold_ns = 100.0 + $urandom_range(0, 3000) / 100.0;
    late_bits = 4'($urandom_range(1, 15));
    resets++;

    // Late group held
    if (skew_enabled) begin
      case (order)
        SYNC_LATE: begin
          sync_value = '1;
          sync_hold = late_bits;
        end
        POINTER_LATE: begin
          read_value = 1'b1;
          force dut.u_cmd_fifo.read_rst_n = read_value;
          sync_value = {4{read_end_level}};
          sync_hold = 4'hf;
        end
        WRITE_END_LATE: begin
          write_value = 1'b1;
          force dut.u_cmd_fifo.write_rst_n = write_value;
        end
      endcase
    end
    #0.001;
    presetn = 1'b0;
    start_ns = $realtime;
    if (verbose) $display("%0.3f ns: presetn falls, %s, %0d edges, synchronizer bits %b", $realtime, order.name(), edges, late_bits);

    // Late group reset
    if (skew_enabled) begin
      wait_late(order == WRITE_END_LATE, edges);
      case (order)
        SYNC_LATE: sync_value = {4{read_end_level}};
        POINTER_LATE: read_value = read_end_level;
        WRITE_END_LATE: write_value = write_end_level;
      endcase
      if (verbose) $display("%0.3f ns: late group reset", $realtime);
    end

    #(hold_ns - ($realtime - start_ns));
    if (skew_enabled) begin
      release dut.u_cmd_fifo.read_rst_n;
      release dut.u_cmd_fifo.write_rst_n;
      sync_hold = '0;
    end
    #0.001;
    presetn = 1'b1;
    wait_ready();
  endtask

  // Rounds
  // Case 1 resets an empty FIFO whose pointers both stand at Gray(COUNT). Case 2 resets while
  // one more open is waiting at the read end, before the clk edge that would take it.
  task automatic run_round(int case_number, int count, skew_order_t order, int edges);
    int first;
    bit waiting;
    round_name = $sformatf("case %0d, %0d opens, %s, %0d edges", case_number, count, order.name(), edges);
    round_position = 0;
    first = open_data.size();
    repeat (count) write_open();
    wait_dispatched(first, open_data.size() - 1);

    if (case_number == 1) begin
      #($urandom_range(0, 4000) / 100.0);
      skew_reset(order, edges);
    end else begin
      fork
        write_open();
        begin
          waiting = 1'b0;
          for (int cycle = 0; cycle < 20 && !waiting; cycle++) begin
            @(posedge clk);
            #0.01;
            waiting = dut.u_cmd_fifo.read_valid === 1'b1;
          end
          if (!waiting) report_error("the last open never reached the read end");
          #($urandom_range(5, 720) / 100.0);
          skew_reset(order, edges);
        end
      join
    end
  endtask

  // Where presetn alone reaches the read end at once, a late read pointer leaves the
  // synchronizer at the reset level, which this first reset measures without any force.
  task automatic calibrate();
    #($urandom_range(0, 4000) / 100.0);
    presetn = 1'b0;
    #0.01;
    read_end_level = dut.u_cmd_fifo.read_rst_n;
    write_end_level = dut.u_cmd_fifo.write_rst_n;
    $display("presetn alone: read end reset %s at once, write end reset %s at once",
      read_end_level ? "not asserted" : "asserted", write_end_level ? "not asserted" : "asserted");
    #100.0;
    presetn = 1'b1;
    wait_ready();
  endtask

  task automatic finish_run();
    $display("resets %0d, opens written %0d, stale or mixed dispatches %0d, other errors %0d",
      resets, open_data.size(), stale_count, error_count);
    if (stale_count == 0 && error_count == 0) $display("RESET SKEW PASS");
    else $display("RESET SKEW FAIL %0d stale or mixed dispatches, %0d other errors", stale_count, error_count);
    $finish;
  endtask

  initial begin
    int counts[4] = '{5, 13, 21, 27};
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("no_skew")) skew_enabled = 1'b0;
    if ($test$plusargs("verbose")) verbose = 1'b1;
    void'($urandom(seed));
    $display("seed %0d, skew %s", seed, skew_enabled ? "modelled" : "off");

    // Power-on
    // Assertions are held off for the first clk edges, because a reset synchronizer that
    // powers up low gives no falling edge, and the slice resets clear only at the first edge.
    $assertoff;
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge clk);
    $asserton;
    #(100.0 + $urandom_range(0, 2000) / 100.0);
    rst_n = 1'b1;
    #($urandom_range(0, 2000) / 100.0);
    presetn = 1'b1;
    wait_ready(2000);
    calibrate();

    // Every open count, order and skew length, in both cases
    for (int case_number = 1; case_number <= 2; case_number++) begin
      foreach (counts[k]) begin
        for (int order = SYNC_LATE; order <= WRITE_END_LATE; order++) begin
          for (int edges = 0; edges <= 2; edges++) run_round(case_number, counts[k], skew_order_t'(order), edges);
        end
      end
    end

    finish_run();
  end

  initial begin
    #2ms;
    report_error("run did not end in 2 ms");
    finish_run();
  end

endmodule
