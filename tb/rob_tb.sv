// Self-checking top-level testbench of rob_top
module rob_tb;
  import rob_tb_pkg::*;

  localparam int OPEN_SETTLE_CYCLES = 32;
  localparam real RESET_NS = 100.0;
  localparam real PCLK_NS = 20.0;

  // Clocks and resets
  real period_ns = 8.47;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  bit clk_hold = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #1.3;
    forever begin
      #(period_ns / 2.0);
      if (clk || !clk_hold) clk = ~clk;
    end
  end

  initial begin
    #4.1;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // Ports
  logic [7:0] ch_valid = '0;
  wire [7:0] ch_ready;
  logic [511:0] ch_data = '0;
  logic [63:0] ch_tag = '0;
  logic [55:0] ch_offset = '0;
  logic [7:0] ch_last = '0;
  logic [127:0] ch_guard = '0;
  wire [7:0] crd_valid;
  wire host_tvalid;
  logic host_tready = 1'b0;
  wire [63:0] host_tdata;
  wire host_tlast;
  wire [7:0] host_tid;
  wire [8:0] host_tuser;
  wire cpl_valid;
  logic cpl_ready = 1'b0;
  wire [15:0] cpl_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic [143:0] pt_in = '0;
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
    .ch_valid(ch_valid),
    .ch_ready(ch_ready),
    .ch_data(ch_data),
    .ch_tag(ch_tag),
    .ch_offset(ch_offset),
    .ch_last(ch_last),
    .ch_guard(ch_guard),
    .crd_valid(crd_valid),
    .host_tvalid(host_tvalid),
    .host_tready(host_tready),
    .host_tdata(host_tdata),
    .host_tlast(host_tlast),
    .host_tid(host_tid),
    .host_tuser(host_tuser),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .pt_in(pt_in),
    .pt_out(pt_out)
  );

  // Run state
  string test_name = "workload";
  int seed = 1;
  int command_rows = rob_pkg::COMMANDS;
  longint cycle = 0;
  random_source traffic_random;
  random_source ready_random;
  random_source bus_random;
  random_source timing_random;
  bench_model model;

  bit verbose = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (model != null) model.now = cycle;
  end

  function automatic void fail(string message);
    model.report($sformatf("%0.1f ns: %s", $realtime, message));
  endfunction

  function automatic int tag_of(int index, int slice);
    return model.tag_of(index, slice);
  endfunction

  // Flash back-end driver
  sector_copy channel_copy[CHANNELS];
  int channel_beat[CHANNELS];
  int channel_pause[CHANNELS];
  bit dummy_valid = 1'b0;
  int channel_rotation = 0;

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel_copy[c] = null;
      channel_beat[c] = 0;
      channel_pause[c] = 0;
    end
  end

  function automatic int channels_active();
    int count;
    count = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel_copy[c] != null) count++;
    end
    return count;
  endfunction

  always @(posedge clk) begin : back_end
    for (int p = 0; p < POOLS; p++) begin
      if (rst_n && crd_valid[p]) begin
        if (verbose) $display("%0t cycle %0d: credit of pool %0d", $time, cycle, p);
        model.backend.return_credit(p);
        if (model.backend.credits[p] > POOL_SLOTS) fail($sformatf("pool %0d holds %0d credits, more than its slots", p, model.backend.credits[p]));
      end
    end

    channel_rotation = (channel_rotation + 1) % CHANNELS;
    for (int k = 0; k < CHANNELS; k++) begin
      int c;
      sector_copy copy;
      c = (k + channel_rotation) % CHANNELS;

      if (!rst_n || dummy_valid) begin
        channel_copy[c] = null;
        channel_beat[c] = 0;
        ch_valid[c] <= dummy_valid;
        ch_tag[8*c +: 8] <= 8'hFF;
        ch_offset[7*c +: 7] <= 7'd0;
        ch_last[c] <= 1'b0;
        continue;
      end

      // Beat taken at this edge
      if (ch_valid[c] && ch_ready[c] && channel_copy[c] != null) begin
        if (channel_beat[c] == BEATS - 1) begin
          if (verbose) begin
            $display("%0t cycle %0d: channel %0d: last beat of tag %h offset %0d copy %0d", $time, cycle, c,
                     channel_copy[c].tag, channel_copy[c].offset, channel_copy[c].copy);
          end
          model.note_arrival(channel_copy[c], cycle);
          channel_copy[c] = null;
        end else begin
          channel_beat[c]++;
        end
      end else if (ch_valid[c] && channel_copy[c] != null) begin
        continue;
      end

      // A stand-in beat offered during reset is taken back here, while
      // ch_ready is still low for the scoreboard clear

      if (channel_copy[c] == null) begin
        copy = model.backend.pick(c, cycle);
        if (copy != null) begin
          copy.first_cycle = cycle;
          channel_copy[c] = copy;
          channel_beat[c] = 0;
          channel_pause[c] = copy.pause_cycles;
        end
      end

      copy = channel_copy[c];
      if (copy == null) begin
        ch_valid[c] <= 1'b0;
      end else if (channel_beat[c] == copy.pause_beat && (channel_pause[c] > 0 || cycle < copy.resume_cycle)) begin
        if (channel_pause[c] > 0) channel_pause[c]--;
        ch_valid[c] <= 1'b0;
      end else if (copy.gap_percent > 0 && channel_beat[c] > 0 && traffic_random.chance(copy.gap_percent)) begin
        ch_valid[c] <= 1'b0;
      end else begin
        ch_valid[c] <= 1'b1;
        ch_data[64*c +: 64] <= beat_data(copy.tag, copy.offset, copy.generation, copy.copy, channel_beat[c]);
        ch_tag[8*c +: 8] <= 8'(copy.tag);
        ch_offset[7*c +: 7] <= 7'(copy.offset);
        ch_last[c] <= channel_beat[c] == copy.last_beat;

        // The guard counts only on beat 63, so every other beat carries noise
        if (channel_beat[c] == BEATS - 1) ch_guard[16*c +: 16] <= copy.guard();
        else ch_guard[16*c +: 16] <= 16'(bus_random.next64());
      end
    end
  end

  // Host and completion ready
  typedef enum int {READY_ALWAYS, READY_MOSTLY, READY_RANDOM, READY_NEVER} ready_mode_t;
  ready_mode_t host_ready_mode = READY_ALWAYS;
  ready_mode_t cpl_ready_mode = READY_ALWAYS;
  int host_ready_hold = 0;
  int cpl_ready_hold = 0;

  function automatic bit draw_ready(ready_mode_t mode, ref int hold);
    case (mode)
      READY_ALWAYS: return 1'b1;
      READY_NEVER: return 1'b0;
      READY_RANDOM: return ready_random.chance(55);
      default: begin
        if (hold > 0) begin
          hold--;
          return 1'b0;
        end
        if (ready_random.chance(2)) begin
          hold = ready_random.range(0, 5);
          return 1'b0;
        end
        return 1'b1;
      end
    endcase
  endfunction

  // Directed stall: host_tready falls for stall_length cycles from the cycle in which beat
  // stall_beat of a sector of stall_tag is offered
  int stall_tag = -1;
  int stall_beat = 0;
  int stall_length = 0;
  int stall_left = 0;
  int host_position = 0;

  always @(posedge clk) begin : ready_drivers
    bit taken;
    taken = host_tvalid === 1'b1 && host_tready === 1'b1;
    if (!rst_n) host_position = 0;
    else if (taken) host_position = host_tlast === 1'b1 ? 0 : host_position + 1;
    if (stall_tag >= 0 && taken && host_tid === 8'(stall_tag) && host_position == stall_beat) begin
      stall_left = stall_length;
      stall_tag = -1;
    end

    if (stall_left > 0) begin
      stall_left--;
      host_tready <= 1'b0;
    end else begin
      host_tready <= draw_ready(host_ready_mode, host_ready_hold);
    end
    cpl_ready <= draw_ready(cpl_ready_mode, cpl_ready_hold);
  end

  // Passthrough: two stages on clk, no reset
  logic [143:0] pt_stage1 = '0;
  logic [143:0] pt_stage2 = '0;
  int pt_edges = 0;

  always @(posedge clk) begin : passthrough
    if (pt_edges >= 3 && pt_out !== pt_stage2) fail($sformatf("pt_out %h, expected %h", pt_out, pt_stage2));
    pt_stage2 <= pt_stage1;
    pt_stage1 <= pt_in;
    pt_in <= {bus_random.next64(), bus_random.next64(), 16'(bus_random.next64())};
    if (pt_edges < 3) pt_edges++;
  end

  // Lane turns. Four channels share a lane at one beat a cycle, so a waiting beat
  // sees at most three grants to the others, plus the cycle of the skid register.
  localparam int TURN_WAIT_LIMIT = 5;
  bit turn_watch = 1'b0;
  int turn_wait[CHANNELS];
  int turn_wait_max = 0;

  always @(posedge clk) begin : lane_turns
    for (int c = 0; c < CHANNELS; c++) begin
      if (!turn_watch || !rst_n || !(ch_valid[c] && !ch_ready[c])) begin
        turn_wait[c] = 0;
      end else begin
        turn_wait[c]++;
        if (turn_wait[c] > turn_wait_max) turn_wait_max = turn_wait[c];
        if (turn_wait[c] == TURN_WAIT_LIMIT + 1) fail($sformatf("channel %0d waited more than %0d cycles for its lane", c, TURN_WAIT_LIMIT));
      end
    end
  end

  // Ports held quiet in reset
  bit reset_seen = 1'b0;
  int cycles_since_release = 0;
  longint core_release_cycle = 0;

  int cycles_in_reset = 0;
  int pool_credits[POOLS];

  // From a random start a register can sit behind a reset that is already low,
  // so it sees no edge and clears only at the first clock: judge from the second
  always @(posedge clk) begin : reset_watch
    if (!rst_n) begin
      reset_seen = 1'b1;
      cycles_since_release = 0;
      for (int p = 0; p < POOLS; p++) pool_credits[p] = 0;
      if (cycles_in_reset < 2) cycles_in_reset++;
      if (cycles_in_reset == 2) begin
        if (ch_ready !== 8'h00) fail($sformatf("ch_ready %b while rst_n is low", ch_ready));
        if (crd_valid !== 8'h00) fail($sformatf("crd_valid %b while rst_n is low", crd_valid));
        if (host_tvalid !== 1'b0) fail("host_tvalid high while rst_n is low");
        if (cpl_valid !== 1'b0) fail("cpl_valid high while rst_n is low");
      end
    end else begin
      cycles_in_reset = 0;
      if (reset_seen) begin
        if (cycles_since_release < 100000) cycles_since_release++;
        for (int p = 0; p < POOLS; p++) pool_credits[p] += int'(crd_valid[p] === 1'b1);
        if (cycles_since_release <= SCOREBOARD_CLEAR_CYCLES) begin
          if (ch_ready !== 8'h00) fail($sformatf("ch_ready %b %0d cycles after rst_n rose, inside the scoreboard clear", ch_ready, cycles_since_release));
          if (crd_valid !== 8'h00) fail($sformatf("crd_valid %b %0d cycles after rst_n rose, inside the scoreboard clear", crd_valid, cycles_since_release));
        end
      end
    end
  end

  // Drop count seen by the bench in each cycle since drop_base
  bit drop_watch = 1'b0;
  longint drop_base = 0;
  int unsigned drop_history[$];

  always @(posedge clk) begin : drop_record
    if (drop_watch) drop_history.push_back(model.expected_drops);
  end

  always @(negedge rst_n) begin : core_reset_model
    model.core_reset();
  end

  // Host port and completions
  logic host_stalled = 1'b0;
  logic [81:0] host_held = '0;
  logic cpl_stalled = 1'b0;
  logic [15:0] cpl_held = '0;

  // A ready sector must reach the host register whatever host_tready does, so the port may idle
  // this long only while the completion FIFO could be full
  localparam int HOST_IDLE_LIMIT = 2 * BEATS;
  int host_idle = 0;
  bit host_idle_reported = 1'b0;

  always @(posedge clk) begin : host_side
    if (!rst_n) begin
      model.host_reset();
      host_stalled = 1'b0;
      cpl_stalled = 1'b0;
      host_idle = 0;
    end else begin
      if (host_stalled) begin
        if (host_tvalid !== 1'b1) fail("host_tvalid fell before host_tready");
        else if ({host_tdata, host_tlast, host_tid, host_tuser} !== host_held) fail("host stream changed while it waited for host_tready");
      end
      if (cpl_stalled) begin
        if (cpl_valid !== 1'b1) fail("cpl_valid fell before cpl_ready");
        else if (cpl_data !== cpl_held) fail("cpl_data changed while it waited for cpl_ready");
      end
      if (host_tvalid !== 1'b1 && host_tready === 1'b1 && model.host_beat != 0) begin
        fail($sformatf("host_tvalid low on beat %0d of a sector while host_tready was high", model.host_beat));
      end
      if (host_tvalid !== 1'b1 && model.host_beat == 0 && model.completion_queue.size() < COMPLETION_DEPTH - 1) host_idle++;
      else host_idle = 0;
      if (host_idle >= HOST_IDLE_LIMIT && host_idle % HOST_IDLE_LIMIT == 0 && !host_idle_reported) begin
        int tag;
        tag = model.ready_since(cycle - HOST_IDLE_LIMIT);
        if (tag >= 0) begin
          host_idle_reported = 1'b1;
          fail($sformatf("host_tvalid low for %0d cycles while offset %0d of tag %h was ready (host_tready %b)", host_idle,
                         model.commands[tag].next_offset, tag, host_tready));
        end
      end
      host_stalled = host_tvalid === 1'b1 && host_tready !== 1'b1;
      host_held = {host_tdata, host_tlast, host_tid, host_tuser};
      cpl_stalled = cpl_valid === 1'b1 && cpl_ready !== 1'b1;
      cpl_held = cpl_data;

      if (cpl_valid === 1'b1 && cpl_ready === 1'b1) model.take_completion(cpl_data);
      model.count_cycle(host_tvalid === 1'b1, host_tready === 1'b1, cycle);
      if (host_tvalid === 1'b1 && host_tready === 1'b1) begin
        if (verbose && model.host_beat == 0) $display("%0t cycle %0d: host: tag %h offset %0d", $time, cycle, host_tid, host_tuser[6:0]);
        model.take_host_beat(host_tdata, host_tlast, host_tid, host_tuser, cycle);
      end
    end
  end

  // APB master: one engine serves the queued requests, back to back when they wait
  apb_request apb_queue[$];
  apb_request apb_current = null;
  int apb_gap = 0;
  int apb_idle = 0;
  int apb_phase = 0;
  int apb_allowed = 0;
  event apb_setup_event;
  int pclk_since_apb_release = 0;

  function automatic bit is_counter(logic [11:0] address);
    return address inside {REG_DROP_COUNT, REG_FRAME_COUNT, REG_CRC_COUNT, REG_SECTOR_COUNT, REG_COMPLETION_COUNT};
  endfunction

  function automatic void apb_finish(apb_request request);
    request.done = 1'b1;
    request.end_ns = $realtime;
    if (verbose) begin
      $display("%0t cycle %0d: APB %s %h data %h error %b aborted %b, %0d waits", $time, cycle, request.write ? "write" : "read",
               request.address, request.write ? request.wdata : request.rdata, request.error, request.aborted, request.waits);
    end
    if (!request.aborted && request.waits > apb_allowed &&
        (request.address inside {REG_ID, REG_STATUS, REG_CMD_OPEN} || (is_counter(request.address) && !request.write))) begin
      fail($sformatf("APB %s of %h took %0d wait states, at most %0d allowed", request.write ? "write" : "read",
                     request.address, request.waits, apb_allowed));
    end
  endfunction

  function automatic void apb_start();
    apb_current = null;
    if (apb_queue.size() == 0) begin
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      return;
    end
    apb_current = apb_queue.pop_front();
    apb_current.setup_cycle = cycle;
    apb_current.setup_ns = $realtime;
    apb_idle = 0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= apb_current.write;
    apb_paddr <= apb_current.address;
    apb_pwdata <= apb_current.wdata;
    apb_phase = 1;

    // Right after presetn the interface may hold an access for up to two cycles
    apb_allowed = pclk_since_apb_release <= 3 ? 2 : 0;
    if (is_counter(apb_current.address) && !apb_current.write) apb_allowed += 10;
    ->apb_setup_event;
  endfunction

  always @(posedge pclk) begin : apb_engine
    if (!presetn && apb_pready !== 1'b0) fail("apb_pready high while presetn is low");

    if (apb_current == null) begin
      if (apb_idle >= apb_gap) apb_start();
      if (apb_current == null) apb_idle++;
    end else if (apb_phase == 1) begin
      apb_penable <= 1'b1;
      apb_phase = 2;
    end else if (!presetn) begin
      apb_current.aborted = 1'b1;
      apb_finish(apb_current);
      apb_current = null;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end else if (apb_pready === 1'b1) begin
      apb_current.rdata = apb_prdata;
      apb_current.error = apb_pslverr;
      apb_finish(apb_current);
      if (apb_gap == 0) begin
        apb_start();
      end else begin
        apb_current = null;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
      end
    end else begin
      apb_current.waits++;
      if (apb_current.waits > 4000) begin
        fail($sformatf("APB access to %h never ended", apb_current.address));
        apb_current.aborted = 1'b1;
        apb_finish(apb_current);
        apb_start();
      end
    end

    if (!presetn) pclk_since_apb_release = 0;
    else if (pclk_since_apb_release < 1000) pclk_since_apb_release++;
  end

  task automatic apb_access(apb_request request);
    apb_queue.push_back(request);
    while (!request.done) @(posedge pclk);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    apb_request request;
    request = new(1'b0, address, 32'd0);
    apb_access(request);
    data = request.rdata;
    error = request.error || request.aborted;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    apb_request request;
    request = new(1'b1, address, data);
    apb_access(request);
    error = request.error || request.aborted;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error) fail($sformatf("read of %s ended with pslverr", name));
    else if (data !== expected) fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] data, input string what);
    apb_request request;
    request = new(write, address, data);
    apb_access(request);
    if (!request.error || request.aborted) fail($sformatf("%s did not end with pslverr", what));
  endtask

  task automatic check_counters();
    wait_cycles(20);
    expect_read(REG_DROP_COUNT, model.expected_drops, "DROP_COUNT");
    expect_read(REG_FRAME_COUNT, model.expected_frames, "FRAME_COUNT");
    expect_read(REG_CRC_COUNT, model.expected_crcs, "CRC_COUNT");
    expect_read(REG_SECTOR_COUNT, model.sectors_seen, "SECTOR_COUNT");
    expect_read(REG_COMPLETION_COUNT, model.completions_pushed, "COMPLETION_COUNT");
  endtask

  // Common steps
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // A block that stops moving ends the run, because later steps would only report what follows from it
  task automatic wait_idle(int limit = 30000);
    int quiet;
    longint start;
    quiet = 0;
    start = cycle;
    while (quiet < 40) begin
      @(posedge clk);
      if (model.idle(channels_active() != 0, host_tvalid === 1'b1)) quiet++;
      else quiet = 0;
      if (cycle - start > limit) begin
        fail($sformatf("block not idle after %0d cycles: %s", limit, model.pending_summary(channels_active())));
        end_run();
      end
    end
  endtask

  task automatic wait_closed(int tag, int limit = 5000);
    longint start;
    start = cycle;
    while (model.commands[tag].open) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("tag %h did not complete: %s", tag, model.pending_summary(channels_active())));
        end_run();
      end
    end
  endtask

  task automatic wait_arrival(sector_copy copy, int limit = 5000);
    longint start;
    start = cycle;
    while (copy.arrival_cycle < 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("tag %h offset %0d copy %0d never finished on its channel", copy.tag, copy.offset, copy.copy));
        end_run();
      end
    end
  endtask

  task automatic check_credits();
    wait_cycles(12);
    for (int p = 0; p < POOLS; p++) begin
      if (model.backend.credits[p] != POOL_SLOTS) fail($sformatf("idle, but the back-end holds %0d credits of pool %0d", model.backend.credits[p], p));
    end
  endtask

  // Every pool's eight credits come 256 to 300 cycles after rst_n, one a cycle
  task automatic wait_credits();
    while (!model.credits_full()) begin
      @(posedge clk);
      if (cycle - core_release_cycle > 300 + POOL_SLOTS + 4) begin
        fail("the eight credits of every pool had not arrived 300 cycles after rst_n rose");
        return;
      end
    end
    wait_cycles(POOL_SLOTS + 4);
    for (int p = 0; p < POOLS; p++) begin
      if (pool_credits[p] != POOL_SLOTS) fail($sformatf("pool %0d sent %0d credits after rst_n rose, expected %0d", p, pool_credits[p], POOL_SLOTS));
    end
  endtask

  task automatic wait_ready(int limit = 2000);
    logic [31:0] status;
    bit error;
    int polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, status, error);
      if (error) fail("STATUS read ended with pslverr");
      polls++;
      if (polls > limit) begin
        fail("STATUS READY never rose");
        return;
      end
    end while (status[0] !== 1'b1);
    if (rst_n && cycle - core_release_cycle < SCOREBOARD_CLEAR_CYCLES) begin
      fail($sformatf("READY rose %0d cycles after rst_n, before a scoreboard clear could end", cycle - core_release_cycle));
    end
  endtask

  real reset_asserted_ns = -1.0;

  task automatic pulse_resets(bit core, bit apb, real length_ns = RESET_NS);
    if (verbose) $display("%0.1f ns cycle %0d: reset asserted (core %b, APB %b)", $realtime, cycle, core, apb);
    reset_asserted_ns = $realtime;
    if (core) rst_n = 1'b0;
    if (apb) presetn = 1'b0;
    #(length_ns);
    if (apb) presetn = 1'b1;
    if (core) begin
      rst_n = 1'b1;
      core_release_cycle = cycle;
    end
    if (verbose) $display("%0.1f ns cycle %0d: reset released", $realtime, cycle);
  endtask

  // Phase of the next access against clk
  real last_clk_rise = 0.0;

  always @(posedge clk) last_clk_rise = $realtime;

  // Waits for the pclk edge after which an access queued LEAD pclk cycles later starts 4 to 8 ns
  // before a clk edge. Its open then crosses into the core at the same clk edge after the setup
  // phase every time, so a sweep of channel timings against the open moves one cycle a step.
  task automatic wait_open_phase(int lead);
    real ahead;
    real to_edge;
    do begin
      @(posedge pclk);
      ahead = $realtime + PCLK_NS * lead - last_clk_rise;
      to_edge = period_ns - (ahead - period_ns * $floor(ahead / period_ns));
    end while (to_edge < 0.47 * period_ns || to_edge >= 0.95 * period_ns);
  endtask

  task automatic open_after_phase(apb_request request, int lead);
    repeat (lead - 1) @(posedge pclk);
    #(1.0);
    apb_access(request);
  endtask

  task automatic power_on();
    #(1.0 + timing_random.range(0, 300) / 100.0);
    fork
      pulse_resets(1'b1, 1'b0);
      begin
        #(timing_random.range(0, 500) / 100.0);
        pulse_resets(1'b0, 1'b1);
      end
    join
    wait_ready();
    wait_credits();
  endtask

  function automatic sector_copy make_copy(int tag, int offset, int copy = 0, int channel = -1, longint start = 0);
    return model.make_copy(tag, offset, copy, channel, start);
  endfunction

  function automatic void send(sector_copy copy, bit deliver = 1'b1);
    model.send(copy, deliver);
  endfunction

  task automatic open_command(int tag, int length, output bit ok);
    bit error;
    apb_write(REG_CMD_OPEN, {16'd0, 8'(length), 8'(tag)}, error);
    ok = !error;
    if (ok) model.start_command(tag, length);
  endtask

  task automatic open_settled(int tag, int length);
    bit ok;
    if (model.commands[tag].open) fail($sformatf("bench reopens tag %h while it is open", tag));
    open_command(tag, length, ok);
    if (!ok) fail($sformatf("opening tag %h with length %0d ended with pslverr", tag, length));
    wait_cycles(OPEN_SETTLE_CYCLES);
  endtask

  // Weighted random workload
  bit stop_opening = 1'b0;
  bit opener_running = 1'b0;

  task automatic mixed_traffic(int budget, int max_open);
    int opened;
    opened = 0;
    opener_running = 1'b1;
    while (opened < budget && !stop_opening) begin
      int tag;
      int length;
      bit ok;
      order_t order;
      if (model.open_commands() >= max_open) begin
        wait_cycles(traffic_random.range(1, 16));
        continue;
      end
      tag = model.pick_free_tag();
      if (tag < 0) begin
        wait_cycles(8);
        continue;
      end
      length = model.draw_length(budget - opened);
      order = model.draw_order();
      open_command(tag, length, ok);
      if (!ok) begin
        fail($sformatf("opening tag %h ended with pslverr", tag));
        break;
      end
      model.add_plan(tag, order, traffic_random.chance(15) ? 10 : 0, cycle + OPEN_SETTLE_CYCLES);
      opened += length;
    end
    opener_running = 1'b0;
  endtask

  task automatic long_run(order_t order);
    int tag;
    bit ok;
    tag = model.pick_free_tag();
    if (tag < 0) begin
      fail("no free tag for a long run");
      return;
    end
    open_command(tag, MAX_LENGTH, ok);
    if (!ok) fail($sformatf("opening tag %h for a long run ended with pslverr", tag));
    else model.add_plan(tag, order, 0, cycle + OPEN_SETTLE_CYCLES);
    wait_idle(40000);
  endtask

  // Workload: sustained mixed traffic, then long single-command runs
  task automatic run_workload();
    int unsigned window_sectors;
    power_on();
    host_ready_mode = READY_MOSTLY;
    cpl_ready_mode = READY_MOSTLY;
    model.window_armed = 1'b1;
    mixed_traffic(400, 24);
    wait_idle(60000);
    long_run(ORDER_HEAD_LAST);
    long_run(ORDER_TWO_CHANNEL);
    long_run(ORDER_STRIPED);
    model.window_open = 1'b0;
    window_sectors = model.sectors_seen - model.window_first;
    if (window_sectors < 512) fail($sformatf("only %0d sectors in the throughput window", window_sectors));
    $display("FIGURE sector_cycles %0.2f", real'(model.window_cycles) / real'(window_sectors));
    $display("FIGURE merge_wait_grants %0d", model.merge_wait_max);
    $display("workload: %0d sectors, %0d in the window, %0d bubble cycles", model.sectors_seen, window_sectors, model.window_bubbles);
    check_credits();
    check_counters();
  endtask

  // Uncontended latency for every slice and channel
  task automatic run_latency();
    int worst;
    int index;
    power_on();
    host_ready_mode = READY_ALWAYS;
    cpl_ready_mode = READY_ALWAYS;

    // A row's first use after the scoreboard clear, whose run stops at every offset of two words,
    // one written by each port of the clear. Each sector comes after the one before has been
    // picked, so a run that reached past a missing sector would pick it before it is there.
    for (int slice = 0; slice < SLICES; slice++) begin
      longint start;
      open_settled(tag_of(command_rows - 1, slice), 32);
      start = cycle + 4;
      for (int o = 0; o < 32; o++) send(make_copy(tag_of(command_rows - 1, slice), o, 0, 2 * slice + o % 2, start + 72 * o));
      wait_idle();
    end

    worst = 0;
    index = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int shape = 0; shape < 2; shape++) begin
          int tag;
          int latency;
          sector_copy head;
          tag = tag_of(index, slice);
          index++;
          if (shape == 0) begin
            open_settled(tag, 1);
          end else begin
            sector_copy early[2];
            open_settled(tag, 3);
            for (int o = 1; o < 3; o++) begin
              early[o - 1] = make_copy(tag, o, 0, channel ^ (o - 1));
              send(early[o - 1]);
            end
            wait_arrival(early[0]);
            wait_arrival(early[1]);
            wait_cycles(30);
          end
          head = make_copy(tag, 0, 0, channel);
          send(head);
          wait_idle();
          latency = int'(model.commands[tag].first_beat[0] - head.arrival_cycle);
          if (model.commands[tag].first_beat[0] < 0 || latency > LATENCY_LIMIT) begin
            fail($sformatf("slice %0d channel %0d: head sector left %0d cycles after its last beat", slice, channel, latency));
          end
          if (latency > worst) worst = latency;
        end
      end
    end

    // Four channels of one lane into one slice at once
    turn_watch = 1'b1;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int lane = 0; lane < 2; lane++) begin
        sector_copy heads[$];
        longint start;
        longint first_end;
        longint last_end;
        for (int k = 0; k < 4; k++) open_settled(tag_of(k, slice), 2);
        start = cycle + 4;
        for (int k = 0; k < 4; k++) begin
          sector_copy copy;
          copy = make_copy(tag_of(k, slice), 0, 0, 2 * k + lane, start);
          send(copy);
          heads.push_back(copy);
        end
        for (int k = 0; k < 4; k++) send(make_copy(tag_of(k, slice), 1, 0, 2 * k + lane));
        wait_idle();
        first_end = heads[0].arrival_cycle;
        last_end = heads[0].arrival_cycle;
        foreach (heads[i]) begin
          if (heads[i].arrival_cycle < first_end) first_end = heads[i].arrival_cycle;
          if (heads[i].arrival_cycle > last_end) last_end = heads[i].arrival_cycle;
        end
        if (last_end - first_end > 4) begin
          fail($sformatf("slice %0d lane %0d: four sectors sent together ended %0d cycles apart, not in turns", slice, lane, last_end - first_end));
        end
      end
    end
    turn_watch = 1'b0;
    $display("latency: longest wait for a lane turn %0d cycles", turn_wait_max);

    // Lane 1 head into an idle slice while lane 0 lands a sector
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int shape = 0; shape < 2; shape++) begin
        int first;
        int second;
        longint start;
        sector_copy odd;
        sector_copy even;
        first = tag_of(8 + 2 * shape, slice);
        second = tag_of(9 + 2 * shape, slice);
        open_settled(first, 1);
        open_settled(second, shape == 0 ? 1 : 2);
        start = cycle + 4;
        odd = make_copy(first, 0, 0, 2 * slice + 1, start);
        even = make_copy(second, shape, 0, (2 * slice + 2) % CHANNELS, start);
        send(odd);
        send(even);
        wait_arrival(odd);
        wait_arrival(even);
        if (odd.arrival_cycle != even.arrival_cycle) fail("lane 0 and lane 1 sectors did not end in one cycle");
        if (shape == 1) send(make_copy(second, 0, 0, 2 * slice + 1));
        wait_idle();
      end
    end

    check_credits();
    check_counters();
    $display("FIGURE release_latency_cycles %0d", worst);
  endtask

  // Last host beat after the last channel beat of a lone sector, measured by each run that needs it
  int release_span = -1;

  // Reopen sweeps. Each lead is a whole number of pclk cycles whose clk edge count does not
  // depend on the phase that wait_open_phase leaves, and the first steps put the reopen's own
  // cycle inside each window (a stale copy ends 1 to 5 cycles after the setup phase).
  localparam int STALE_STEPS = 5;
  localparam int STALE_LEAD = 30;
  localparam int STALE_FIRST = 18;
  localparam int OPEN_STEPS = 6;
  localparam int OPEN_LEAD = 2;
  localparam int OPEN_FIRST = 4;
  longint stale_earliest = 0;
  longint stale_latest = 0;
  int open_boundary = -1;

  // Scanner races, in cycles against the release span. They put a scanner read on the head's
  // clear, a set on the second scoreboard port just after a read, and a clear on the second port
  // behind an arrival's set.
  localparam int COLLIDE_SHIFT = -9;
  localparam int PORT_B_GAP = 4;
  localparam int CLEAR_SHIFT = -70;

  // Cycles from a held sector's last beat to the result of the scan that its set starts
  localparam int SCAN_RETURN = 14;

  // Partner sweep. The scanner serves one read at a time, SCAN_READ_CYCLES apart, and here two
  // partner rows are read ahead of the head's own row, so the head lands one read later than in
  // the single-partner case. The block must be quiet for QUIET_CYCLES before the sectors land.
  localparam int SCAN_READ_CYCLES = 5;
  localparam int PARTNER_LAG = SCAN_RETURN + SCAN_READ_CYCLES;
  localparam int QUIET_CYCLES = 4;
  localparam longint PARKED = 64'h7FFF_FFFF_FFFF_FFFF;

  // Error cases
  task automatic run_errors();
    int tag;
    sector_copy copy;
    sector_copy twin;
    power_on();
    host_ready_mode = READY_ALWAYS;
    cpl_ready_mode = READY_ALWAYS;
    calibrate_release(tag_of(0, 0));

    // Framing: ch_last missing on beat 63, and early
    tag = tag_of(1, 0);
    open_settled(tag, 3);
    send(make_copy(tag, 0, 0, 0));
    copy = make_copy(tag, 1, 0, 1);
    copy.last_beat = -1;
    send(copy);
    copy = make_copy(tag, 2, 0, 2);
    copy.last_beat = 20;
    send(copy);
    wait_idle();

    // Bad guard
    tag = tag_of(2, 1);
    open_settled(tag, 2);
    copy = make_copy(tag, 0, 0, 3);
    copy.bad_guard = 1'b1;
    send(copy);
    send(make_copy(tag, 1, 0, 4));
    wait_idle();

    // Bad guard and framing in one sector
    tag = tag_of(3, 2);
    open_settled(tag, 1);
    copy = make_copy(tag, 0, 0, 5);
    copy.bad_guard = 1'b1;
    copy.last_beat = 62;
    send(copy);
    wait_idle();

    // One sector on both lanes, ending in one cycle: lane 0 wins
    for (int offset = 1; offset >= 0; offset--) begin
      longint start;
      tag = tag_of(4 + offset, 3);
      open_settled(tag, 2);
      if (offset == 0) begin
        copy = make_copy(tag, 1, 0, 7);
        send(copy);
        wait_arrival(copy);
      end
      start = cycle + 4;
      copy = make_copy(tag, offset, 1, 2, start);
      twin = make_copy(tag, offset, 2, 3, start);
      send(copy);
      send(twin, 1'b0);
      wait_arrival(copy);
      wait_arrival(twin);
      if (copy.arrival_cycle != twin.arrival_cycle) fail("the two copies of one sector did not end in one cycle");
      if (offset == 1) send(make_copy(tag, 0, 0, 6));
      wait_idle();
    end

    // Duplicate while the first copy is held, and after its release
    tag = tag_of(6, 0);
    open_settled(tag, 3);
    copy = make_copy(tag, 2, 1, 0);
    send(copy);
    wait_arrival(copy);
    send(make_copy(tag, 2, 2, 2), 1'b0);
    wait_cycles(120);
    send(make_copy(tag, 0, 0, 4));
    wait_cycles(150);
    copy = make_copy(tag, 0, 3, 6);
    send(copy, 1'b0);
    wait_arrival(copy);
    wait_cycles(20);
    send(make_copy(tag, 1, 0, 1));
    wait_idle();

    // Offset at or above the length
    tag = tag_of(7, 1);
    open_settled(tag, 2);
    send(make_copy(tag, 2, 0, 1), 1'b0);
    send(make_copy(tag, 127, 0, 3), 1'b0);
    wait_cycles(200);
    send(make_copy(tag, 1, 0, 5));
    send(make_copy(tag, 0, 0, 7));
    wait_idle();

    // Command not open, with and without a framing error
    tag = tag_of(8, 3);
    send(make_copy(tag, 0, 0, 1), 1'b0);
    copy = make_copy(tag, 1, 0, 3);
    copy.last_beat = -1;
    send(copy, 1'b0);
    wait_cycles(200);
    wait_idle();

    // Tag index beyond the table
    if (command_rows < 64) begin
      tag = 4 * command_rows + 4 * 8 + 2;
      expect_error(1'b1, REG_CMD_OPEN, {16'd0, 8'd1, 8'(tag)}, $sformatf("CMD_OPEN of tag %h beyond COMMANDS", tag));
      send(make_copy(tag, 0, 0, 0), 1'b0);
      wait_cycles(200);
      wait_idle();
    end

    // Drops landing in the cycle a release ends, in two pools
    for (int pool = 0; pool < 2; pool++) begin
      int slice;
      slice = pool == 0 ? 0 : 3;
      for (int shift = -16; shift <= 6; shift++) begin
        sector_copy held;
        sector_copy head;
        tag = tag_of(10 + pool, slice);
        open_settled(tag, 2);
        held = make_copy(tag, 1, 0, pool + 4);
        send(held);
        wait_arrival(held);
        head = make_copy(tag, 0, 0, pool, cycle + 2);
        send(head);
        wait_arrival(head);
        send(make_copy(tag_of(12 + pool, slice), 0, 0, pool + 2, head.arrival_cycle + release_span + shift), 1'b0);
        wait_idle();
      end
    end
    check_credits();

    // Slow copy of the previous use, arriving after the tag was reopened
    for (int variant = 0; variant < 2; variant++) begin
      sector_copy slow;
      sector_copy fresh;
      tag = tag_of(14 + variant, 2);
      open_settled(tag, 1);
      send(make_copy(tag, 0, 0, 0));
      slow = make_copy(tag, 0, 1, 3);
      slow.pause_beat = 10;
      slow.pause_cycles = 600;
      send(slow, 1'b0);
      wait_closed(tag);
      if (slow.first_cycle < 0 || slow.arrival_cycle >= 0) fail("the slow copy is not in flight when the tag is reopened");
      open_settled(tag, 1);
      fresh = make_copy(tag, 0, 0, 5);
      if (variant == 0) wait_arrival(slow);
      send(fresh);
      wait_arrival(slow);
      wait_idle();
    end

    // Copy of the previous use whose last beat reaches the check around the cycle of the reopen,
    // on every slice and lane. It is dropped at every step: before the reopen because the command
    // is closed, and from the reopen's cycle on because its slot went stale. In the same cycle the
    // next sector of a partner row ends on the other lane. Its index differs from the reopened
    // row's in one bit only, and it is taken at every step.
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int lane = 0; lane < 2; lane++) begin
        int partner;
        partner = tag_of((command_rows - 16) ^ (command_rows / 2), slice);
        open_settled(partner, STALE_STEPS);
        for (int step = 0; step < STALE_STEPS; step++) begin
          sector_copy slow;
          apb_request request;
          tag = tag_of(command_rows - 16, slice);
          open_settled(tag, 1);
          send(make_copy(tag, 0, 0, 2 * slice + 1 - lane));
          slow = make_copy(tag, 0, 1, 2 * slice + lane);
          slow.pause_beat = 10;
          slow.resume_cycle = cycle + 100000;
          send(slow, 1'b0);
          wait_closed(tag);
          request = new(1'b1, REG_CMD_OPEN, {16'd0, 8'd1, 8'(tag)});
          wait_open_phase(STALE_LEAD);
          slow.resume_cycle = cycle + STALE_FIRST + step;
          send(make_copy(partner, step, 0, 2 * slice + 1 - lane, slow.resume_cycle - slow.pause_beat));
          open_after_phase(request, STALE_LEAD);
          if (request.error) fail($sformatf("reopening tag %h ended with pslverr", tag));
          model.start_command(tag, 1);
          wait_arrival(slow);
          if (slice == 0 && lane == 0 && step == 0) stale_earliest = slow.arrival_cycle - request.setup_cycle;
          stale_latest = slow.arrival_cycle - request.setup_cycle;
          wait_cycles(OPEN_SETTLE_CYCLES);
          send(make_copy(tag, 0, 0, 2 * slice + 1 - lane));
          wait_closed(tag);
        end
        wait_idle();
      end
    end
    $display("errors: stale copies ended %0d to %0d cycles after the reopen's setup phase", stale_earliest, stale_latest);

    // A new use's sector whose first beat reaches the slice around the cycle of its open. Before
    // the open it is stale and dropped, and from the open's own cycle on it is taken. The write
    // reaches every slice, and every channel its slice, along paths of equal length, so every
    // slice and lane must take its first sector at the same step of the sweep.
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int lane = 0; lane < 2; lane++) begin
        int first_taken;
        first_taken = -1;
        for (int step = 0; step < OPEN_STEPS; step++) begin
          apb_request request;
          tag = tag_of(17, slice);
          request = new(1'b1, REG_CMD_OPEN, {16'd0, 8'd1, 8'(tag)});
          model.start_command(tag, 1);
          wait_open_phase(OPEN_LEAD);
          copy = make_copy(tag, 0, 0, 2 * slice + lane, cycle + OPEN_FIRST + step);
          send(copy);
          open_after_phase(request, OPEN_LEAD);
          if (request.error) fail($sformatf("opening tag %h ended with pslverr", tag));
          wait_arrival(copy);
          wait_cycles(release_span + 20);
          if (model.commands[tag].next_offset == 0) begin
            if (first_taken >= 0) fail($sformatf("slice %0d lane %0d: first beat at step %0d dropped after step %0d was taken", slice, lane, step, first_taken));
            model.expected_drops++;
            model.commands[tag].arrival[0] = -1;
            send(make_copy(tag, 0, 1, 2 * slice + lane));
          end else if (first_taken < 0) begin
            first_taken = step;
          end
          wait_idle();
        end
        if (first_taken <= 0) fail($sformatf("slice %0d lane %0d: the sweep around the open has no step %s", slice, lane, first_taken < 0 ? "taken" : "dropped"));
        if (open_boundary < 0) open_boundary = first_taken;
        else if (first_taken != open_boundary) fail($sformatf("slice %0d lane %0d takes its first sector from step %0d, others from step %0d", slice, lane, first_taken, open_boundary));
      end
    end
    $display("errors: a first beat is taken from step %0d after the open's setup phase", open_boundary);

    // A stale copy on lane 0 ending in the same cycle as the new use's sector on lane 1, and one
    // cycle either side. The stale copy is dropped and lane 1 is taken, although lane 0 wins ties.
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int shift = -1; shift <= 1; shift++) begin
        sector_copy slow;
        sector_copy fresh;
        longint start;
        tag = tag_of(18, slice);
        open_settled(tag, 1);
        send(make_copy(tag, 0, 0, 2 * slice + 1));
        slow = make_copy(tag, 0, 1, 2 * slice);
        slow.pause_beat = 10;
        slow.resume_cycle = cycle + 100000;
        send(slow, 1'b0);
        wait_closed(tag);
        open_settled(tag, 1);
        start = cycle + 4;
        fresh = make_copy(tag, 0, 0, (2 * slice + 3) % CHANNELS, start);
        slow.resume_cycle = start + slow.pause_beat + shift;
        send(fresh);
        wait_arrival(fresh);
        wait_arrival(slow);
        if (slow.arrival_cycle - fresh.arrival_cycle != shift) fail($sformatf("stale copy ended %0d cycles after the new sector, not %0d", slow.arrival_cycle - fresh.arrival_cycle, shift));
        wait_idle();
      end
    end

    // A drop in every slot of every pool, and a duplicate of a held sector in every slot from both
    // lanes. A first beat takes the lowest free slot, so one channel walks its pool: a sector of a
    // closed tag, then offset k and a copy of it, which is dropped in the next slot. The full pool
    // then sees copies of all its sectors from the other lane, and one more copy of the last
    // sector takes the first slot that the release frees.
    for (int lane = 0; lane < 2; lane++) begin
      sector_copy held[SLICES];
      for (int slice = 0; slice < SLICES; slice++) open_settled(tag_of(30, slice), POOL_SLOTS + 1);
      for (int slice = 0; slice < SLICES; slice++) begin
        send(make_copy(tag_of(31, slice), 0, 0, 2 * slice + lane), 1'b0);
        for (int o = 1; o <= POOL_SLOTS; o++) begin
          held[slice] = make_copy(tag_of(30, slice), o, 0, 2 * slice + lane);
          send(held[slice]);
          if (o < POOL_SLOTS) send(make_copy(tag_of(30, slice), o, 1, 2 * slice + lane), 1'b0);
        end
      end
      foreach (held[i]) wait_arrival(held[i]);
      for (int slice = 0; slice < SLICES; slice++) begin
        tag = tag_of(30, slice);
        for (int o = 1; o <= POOL_SLOTS; o++) send(make_copy(tag, o, 2, 2 * slice + 1 - lane), 1'b0);
        send(make_copy(tag, 0, 0, 2 * slice + 1 - lane));
        send(make_copy(tag, POOL_SLOTS, 3, 2 * slice + lane), 1'b0);
      end
      wait_idle();
    end
    check_credits();

    // Duplicate on the same lane, a few cycles behind the first copy
    for (int shift = 1; shift <= 8; shift++) begin
      longint start;
      tag = tag_of(20, shift % SLICES);
      open_settled(tag, 2);
      start = cycle + 4;
      copy = make_copy(tag, 1, 1, shift % 2, start);
      twin = make_copy(tag, 1, 2, shift % 2 + 2, start + shift);
      send(copy);
      send(twin, 1'b0);
      wait_arrival(copy);
      wait_arrival(twin);
      if (twin.arrival_cycle <= copy.arrival_cycle) fail("the second copy on the lane ended first");
      wait_cycles(20);
      send(make_copy(tag, 0, 0, 4 + shift % 2));
      wait_idle();
    end

    // Error ahead of the final sector on every row, then a clean use of the row. The final sector
    // lands on the other lane while the first is being released, so it extends the run without
    // the idle bypass.
    for (int row = 0; row < command_rows; row++) begin
      for (int pass = 0; pass < 2; pass++) begin
        longint start;
        for (int slice = 0; slice < SLICES; slice++) open_settled(tag_of(row, slice), 2 - pass);
        start = cycle + 12;
        for (int slice = 0; slice < SLICES; slice++) begin
          copy = make_copy(tag_of(row, slice), 0, 0, 2 * slice + (row + pass) % 2);
          if (pass == 0) begin
            copy.last_beat = 30;
            if (row % 2 == 1) copy.bad_guard = 1'b1;
          end
          send(copy);
          if (pass == 0) send(make_copy(tag_of(row, slice), 1, 0, (2 * slice + row + 1) % CHANNELS, start));
        end
        wait_idle();
      end
    end

    // Framing errors ending on both lanes of a slice in consecutive cycles
    for (int slice = 0; slice < SLICES; slice++) begin
      longint start;
      start = cycle + 4;
      for (int c = 0; c < CHANNELS; c++) begin
        copy = make_copy(tag_of(24 + c / 2, slice), c % 2, 0, c, start);
        copy.last_beat = c % 3 == 0 ? -1 : 40;
        send(copy, 1'b0);
      end
      wait_cycles(200);
      wait_idle();
    end

    check_credits();
    check_counters();
  endtask

  // Host stalls near the end of a sector, while the next sector of its slice arrives. A stall
  // from beat 60 leaves the last two beats in the merge's buffer, so the slice sees its ready low
  // while its own output is empty, and its next first beat must still go out.
  localparam int STALL_FIRST = 58;
  localparam int STALL_STEPS = 5;
  localparam int STALL_CYCLES = 160;
  localparam int STALL_NEXT = 40;

  task automatic host_stalls();
    host_ready_mode = READY_ALWAYS;
    cpl_ready_mode = READY_ALWAYS;

    // First beat offered while host_tready is low
    for (int slice = 0; slice < SLICES; slice++) begin
      int tag;
      sector_copy copy;
      tag = tag_of(1, slice);
      open_settled(tag, 1);
      host_ready_mode = READY_NEVER;
      copy = make_copy(tag, 0, 0, 2 * slice + 1);
      send(copy);
      wait_arrival(copy);
      wait_cycles(2 * LATENCY_LIMIT);
      if (host_tvalid !== 1'b1) fail($sformatf("slice %0d: host_tvalid still low %0d cycles after a sector arrived, waiting for host_tready", slice, 2 * LATENCY_LIMIT));
      host_ready_mode = READY_ALWAYS;
      wait_idle();
    end

    for (int slice = 0; slice < SLICES; slice++) begin
      for (int step = 0; step < STALL_STEPS; step++) begin
        int tag;
        sector_copy head;
        tag = tag_of(2, slice);
        open_settled(tag, 2);
        head = make_copy(tag, 0, 0, 2 * slice);
        send(head);
        wait_arrival(head);
        stall_beat = STALL_FIRST + step;
        stall_length = STALL_CYCLES;
        stall_tag = tag;
        send(make_copy(tag, 1, 0, (2 * slice + 3) % CHANNELS, head.arrival_cycle + STALL_NEXT));
        wait_idle();
        if (stall_tag >= 0) fail($sformatf("slice %0d: the host stall at beat %0d never started", slice, stall_beat));
        stall_tag = -1;
      end
    end
  endtask

  // Backpressure on the host and completion ports
  task automatic run_backpressure();
    int tags[$];
    int held;
    power_on();
    host_stalls();
    host_ready_mode = READY_ALWAYS;
    cpl_ready_mode = READY_NEVER;
    wait_cycles(4);

    for (int i = 0; i < 20; i++) begin
      int tag;
      tag = tag_of(20 + i / SLICES, i % SLICES);
      open_settled(tag, 1);
      send(make_copy(tag, 0, 0, i % CHANNELS));
      tags.push_back(tag);
    end
    wait_cycles(3000);
    held = model.completion_queue.size();
    if (held != COMPLETION_DEPTH) fail($sformatf("%0d final sectors left while completions were held, expected %0d", held, COMPLETION_DEPTH));
    if (cpl_valid !== 1'b1) fail("cpl_valid low with completions waiting");
    cpl_ready_mode = READY_ALWAYS;
    wait_idle();
    foreach (tags[i]) begin
      if (model.commands[tags[i]].open) fail($sformatf("tag %h never completed", tags[i]));
    end

    host_ready_mode = READY_RANDOM;
    cpl_ready_mode = READY_RANDOM;
    mixed_traffic(150, 16);
    wait_idle(60000);

    // Long stalls on both ports in mid-traffic
    fork
      mixed_traffic(80, 16);
      begin
        repeat (6) begin
          wait_cycles(traffic_random.range(100, 600));
          host_ready_mode = READY_NEVER;
          cpl_ready_mode = traffic_random.chance(50) ? READY_NEVER : READY_RANDOM;
          wait_cycles(traffic_random.range(50, 700));
          host_ready_mode = READY_MOSTLY;
          cpl_ready_mode = READY_MOSTLY;
        end
      end
    join
    host_ready_mode = READY_MOSTLY;
    cpl_ready_mode = READY_MOSTLY;
    wait_idle(60000);
    $display("FIGURE merge_wait_grants %0d", model.merge_wait_max);
    check_credits();
    check_counters();
  endtask

  // Races around a release, a head advance and the scanner
  task automatic calibrate_release(int tag);
    sector_copy copy;
    open_settled(tag, 1);
    copy = make_copy(tag, 0, 0, 0);
    send(copy);
    wait_idle();
    release_span = int'(model.commands[tag].first_beat[0] + BEATS - 1 - copy.arrival_cycle);
    $display("races: last host beat %0d cycles after the last channel beat", release_span);
  endtask

  task automatic send_early(int tag, int end_offset);
    sector_copy early[$];
    for (int o = 1; o < end_offset; o++) begin
      sector_copy copy;
      copy = make_copy(tag, o, 0, o % CHANNELS);
      send(copy);
      early.push_back(copy);
    end
    foreach (early[i]) wait_arrival(early[i]);
  endtask

  // A copy that sends all but its last beat and then waits on its channel until resume_cycle
  function automatic sector_copy send_parked(int tag, int offset, int channel);
    sector_copy copy;
    copy = make_copy(tag, offset, 0, channel);
    copy.pause_beat = BEATS - 1;
    copy.resume_cycle = PARKED;
    send(copy);
    return copy;
  endfunction

  function automatic bit parked(sector_copy copy);
    return channel_copy[copy.channel] == copy && channel_beat[copy.channel] == copy.pause_beat;
  endfunction

  // Nothing to release, the host port idle and every busy channel parked
  function automatic bit block_quiet();
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel_copy[c] != null && !parked(channel_copy[c])) return 1'b0;
    end
    return model.backend.directed.size() == 0 && model.ready_since(cycle) < 0 && model.host_beat == 0 && host_tvalid !== 1'b1;
  endfunction

  // Lands the parked held copies in one cycle and the parked head LAG cycles later, once the block
  // is quiet, and checks the head's latency. Held copies of one cycle on both lanes put their sets
  // on both scoreboard ports.
  task automatic land_head(sector_copy head, sector_copy held[$], int lag, string what);
    int quiet;
    int latency;
    longint start;
    quiet = 0;
    start = cycle;
    while (quiet < QUIET_CYCLES) begin
      @(posedge clk);
      quiet = block_quiet() ? quiet + 1 : 0;
      if (cycle - start > 5000) begin
        fail($sformatf("%s: the block never went quiet before the head landed: %s", what, model.pending_summary(channels_active())));
        end_run();
      end
    end

    foreach (held[i]) held[i].resume_cycle = cycle;
    head.resume_cycle = cycle + lag;
    foreach (held[i]) wait_arrival(held[i]);
    wait_arrival(head);
    foreach (held[i]) begin
      if (held[i].arrival_cycle != held[0].arrival_cycle || head.arrival_cycle - held[i].arrival_cycle != lag) begin
        fail($sformatf("%s: held sector of tag %h ended %0d cycles before the head, not %0d", what, held[i].tag,
                       head.arrival_cycle - held[i].arrival_cycle, lag));
      end
    end

    while (model.commands[head.tag].first_beat[head.offset] < 0 && cycle - head.arrival_cycle <= 4 * LATENCY_LIMIT) @(posedge clk);
    latency = int'(model.commands[head.tag].first_beat[head.offset] - head.arrival_cycle);
    if (model.commands[head.tag].first_beat[head.offset] < 0) fail($sformatf("%s had not left %0d cycles after its last beat", what, 4 * LATENCY_LIMIT));
    else if (latency > LATENCY_LIMIT) fail($sformatf("%s left %0d cycles after its last beat", what, latency));
  endtask

  // Every row of every slice heads behind sets on both scoreboard ports from each row that differs
  // in one bit of its index. Shot i puts the partner of bit i on lane 0 and that of bit i+1 on
  // lane 1, so every partner is tried on both lanes. Held sectors stay until their row's head
  // comes. Rows go in Gray order, and each row's first head releases what the row before left in
  // it, so the scanner has just read the head's own row before every shot. Its round-robin then
  // serves both partner rows first, and a read of the head's row that their sets should not have
  // started would meet the head's arrival check.
  task automatic partner_sweep();
    int bits;
    int rows;
    bits = $clog2(command_rows + 1) - 1;
    rows = 1 << bits;
    for (int slice = 0; slice < SLICES; slice++) begin
      int head_offset[];
      int held_count[];
      head_offset = new[rows];
      held_count = new[rows];

      // A row takes one head for each shot and a head and two held sectors for each neighbor's
      // turn, which also gives its first head unless it is the first row
      for (int row = 0; row < rows; row++) begin
        bit ok;
        head_offset[row] = 0;
        held_count[row] = 0;
        open_command(tag_of(row, slice), 4 * bits + (row == 0 ? 1 : 0), ok);
        if (!ok) fail($sformatf("opening tag %h ended with pslverr", tag_of(row, slice)));
      end
      wait_cycles(OPEN_SETTLE_CYCLES);

      for (int step = 0; step < rows; step++) begin
        int row;
        int next_row;
        int flush_channel;
        sector_copy heads[$];
        sector_copy none[$];
        row = step ^ (step >> 1);
        next_row = (step + 1) ^ ((step + 1) >> 1);

        // The row's heads stream while the partners of the row before are released. They wait
        // for the partners' heads to take their slots first, or the pools could fill with
        // sectors that cannot leave.
        while (model.backend.directed.size() != 0) @(posedge clk);
        heads.push_back(send_parked(tag_of(row, slice), head_offset[row], 2));
        for (int shot = 0; shot < bits && shot < CHANNELS - 3; shot++) begin
          heads.push_back(send_parked(tag_of(row, slice), head_offset[row] + 1 + held_count[row] + shot, 3 + shot));
        end

        // First head, with the row's held sectors behind it
        land_head(heads[0], none, 0, $sformatf("slice %0d: first head of row %0d", slice, row));
        head_offset[row] += 1 + held_count[row];
        held_count[row] = 0;

        for (int shot = 0; shot < bits; shot++) begin
          int lane_bit[2];
          sector_copy held[$];
          lane_bit[0] = shot;
          lane_bit[1] = (shot + 1) % bits;
          for (int lane = 0; lane < 2; lane++) begin
            int partner;
            partner = row ^ (1 << lane_bit[lane]);
            held.push_back(send_parked(tag_of(partner, slice), head_offset[partner] + 1 + held_count[partner], lane));
            held_count[partner]++;
          end
          land_head(heads[shot + 1], held, PARTNER_LAG, $sformatf("slice %0d: head of row %0d behind row %0d on lane 0 and row %0d on lane 1",
                                                                  slice, row, row ^ (1 << lane_bit[0]), row ^ (1 << lane_bit[1])));
          head_offset[row]++;

          // With more shots than free channels, a later head takes the channel just freed
          if (shot + CHANNELS - 3 < bits) begin
            heads.push_back(send_parked(tag_of(row, slice), head_offset[row] + CHANNELS - 4, heads[shot + 1].channel));
          end
        end

        // Release the partners, all but the next row, whose first head does it
        flush_channel = 0;
        for (int k = 0; k < bits; k++) begin
          int partner;
          partner = row ^ (1 << k);
          if (held_count[partner] == 0 || (step + 1 < rows && partner == next_row)) continue;
          send(make_copy(tag_of(partner, slice), head_offset[partner], 0, flush_channel));
          flush_channel = 1 - flush_channel;
          head_offset[partner] += 1 + held_count[partner];
          held_count[partner] = 0;
        end
      end
      wait_idle();
    end
  endtask

  task automatic run_races();
    int index;
    power_on();
    host_ready_mode = READY_ALWAYS;
    cpl_ready_mode = READY_ALWAYS;
    calibrate_release(tag_of(0, 0));
    index = 1;

    // Two lanes' last beats and a release end in one cycle, three scoreboard words
    for (int shift = -14; shift <= 5; shift++) begin
      int slice;
      int a;
      int b;
      int c;
      sector_copy head;
      sector_copy first;
      sector_copy second;
      longint start;
      slice = (shift + 14) % SLICES;
      a = tag_of(index, slice);
      b = tag_of(index + 1, slice);
      c = tag_of(index + 2, slice);
      index += 3;
      open_settled(a, 2);
      open_settled(b, 2);
      open_settled(c, 2);
      first = make_copy(a, 1, 0, 5);
      send(first);
      wait_arrival(first);
      head = make_copy(a, 0, 0, 0, cycle + 2);
      send(head);
      wait_arrival(head);
      start = head.arrival_cycle + BEATS + release_span + shift - BEATS;
      first = make_copy(b, 1, 0, 2, start);
      second = make_copy(c, 1, 0, 3, start);
      send(first);
      send(second);
      wait_arrival(first);
      wait_arrival(second);
      if (first.arrival_cycle != second.arrival_cycle) fail("lane arrivals of the three-word case did not line up");
      send(make_copy(b, 0, 0, 4));
      send(make_copy(c, 0, 0, 7));
      wait_idle();
    end

    // A release's clear that the write queue drains through the scoreboard's second port, behind
    // the set of an arrival in the same cycle. A filler sector moves the queue on by two entries a
    // turn, so the clear takes each odd entry once. A clear that got lost would leave its bit set,
    // and the tag's next use would count a sector that is not there.
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int turn = 0; turn < 5; turn++) begin
        int released;
        int arriving;
        sector_copy head;
        bit ok;
        released = tag_of(20, slice);
        arriving = tag_of(21, slice);
        open_command(released, 1, ok);
        if (ok) open_command(arriving, 1, ok);
        if (!ok) fail($sformatf("opening tags %h and %h ended with pslverr", released, arriving));
        open_settled(tag_of(22, slice), 1);
        send(make_copy(tag_of(22, slice), 0, 0, 2 * slice));
        wait_closed(tag_of(22, slice));
        head = make_copy(released, 0, 0, 2 * slice, cycle + 2);
        send(head);
        wait_arrival(head);
        send(make_copy(arriving, 0, 0, 2 * slice + 1, head.arrival_cycle + release_span + CLEAR_SHIFT));
        wait_idle();
      end
    end

    // The same clear on the second port, behind the set of a sector that stays held, and the next
    // head of the released command when that set's scan comes back. The release side is empty and
    // no command is ready, so the head must take the idle bypass.
    for (int slice = 0; slice < SLICES; slice++) begin
      int tag;
      int other;
      int latency;
      sector_copy first;
      sector_copy held;
      sector_copy next;
      tag = tag_of(23, slice);
      other = tag_of(24, slice);
      open_settled(other, 2);
      open_settled(tag, 2);
      first = make_copy(tag, 0, 0, 2 * slice, cycle + 2);
      send(first);
      wait_arrival(first);
      held = make_copy(other, 1, 0, 2 * slice + 1, first.arrival_cycle + release_span + CLEAR_SHIFT);
      next = make_copy(tag, 1, 0, (2 * slice + 2) % CHANNELS, held.start_cycle + SCAN_RETURN);
      send(held);
      send(next);
      wait_arrival(held);
      wait_arrival(next);
      wait_cycles(2 * LATENCY_LIMIT);
      latency = int'(model.commands[tag].first_beat[1] - next.arrival_cycle);
      if (next.arrival_cycle - held.arrival_cycle != SCAN_RETURN) fail($sformatf("slice %0d: next head ended %0d cycles after the held sector, not %0d", slice, next.arrival_cycle - held.arrival_cycle, SCAN_RETURN));
      if (model.commands[tag].first_beat[1] < 0 || latency > LATENCY_LIMIT) fail($sformatf("slice %0d: head after a clear on the second port left %0d cycles after its last beat", slice, latency));
      send(make_copy(other, 0, 0, 2 * slice + 1));
      wait_idle();
    end

    // Arrival from well before to after a head advance, inside a word and across a word boundary
    for (int shift = -14; shift <= 5; shift++) begin
      int tag;
      sector_copy head;
      sector_copy next;
      int lane;
      tag = tag_of(index, (shift + 16) % SLICES);
      index++;
      lane = (shift + 14) % 2;
      open_settled(tag, 2);
      head = make_copy(tag, 0, 0, lane, cycle + 2);
      send(head);
      next = make_copy(tag, 1, 0, 1 - lane + 2, head.start_cycle + release_span + shift);
      send(next);
      wait_idle();
      if (next.arrival_cycle - head.arrival_cycle != release_span + shift) fail("head-advance race arrived off its cycle");
    end
    for (int shift = -12; shift <= 4; shift += 2) begin
      int tag;
      sector_copy head;
      sector_copy early[$];
      tag = tag_of(index, (shift + 12) / 2 % SLICES);
      index++;
      open_settled(tag, 17);
      for (int o = 1; o < 16; o++) begin
        sector_copy copy;
        copy = make_copy(tag, o, 0, o % CHANNELS);
        send(copy);
        early.push_back(copy);
      end
      foreach (early[i]) wait_arrival(early[i]);
      head = make_copy(tag, 0, 0, 0, cycle + 2);
      send(head);
      wait_arrival(head);
      send(make_copy(tag, 16, 0, 3, head.arrival_cycle + 15 * BEATS + release_span + shift - BEATS));
      wait_idle();
    end

    // A sector present behind a fast-path arrival
    for (int gap = 0; gap <= 8; gap++) begin
      for (int lane = 0; lane < 2; lane++) begin
        int tag;
        longint start;
        sector_copy later;
        sector_copy head;
        if (gap == 7) continue;
        tag = tag_of(index, (gap + lane) % SLICES);
        index++;
        open_settled(tag, 2);
        start = cycle + 4;
        later = make_copy(tag, 1, 0, lane, start);
        head = make_copy(tag, 0, 0, 1 - lane, start + gap);
        send(later);
        send(head);
        wait_idle();
      end
    end

    // The run's word read in the cycle the head's clear is written to it, while the sector behind
    // the arriving one already waits. The read is retried and must find the waiting sector. The
    // arriving sector starts COLLIDE_SHIFT cycles off the release span, which puts the read on the
    // clear. The first eight rows are each taken in two slices.
    for (int k = 0; k < 16; k++) begin
      int tag;
      sector_copy head;
      sector_copy waiting;
      tag = tag_of(7 - k % 8, (k % 8 + 2 * (k / 8)) % SLICES);
      open_settled(tag, 3);
      waiting = make_copy(tag, 2, 0, 5);
      send(waiting);
      wait_arrival(waiting);
      head = make_copy(tag, 0, 0, 0, cycle + 2);
      send(head);
      send(make_copy(tag, 1, 0, 2, head.start_cycle + release_span + COLLIDE_SHIFT));
      wait_idle();
    end

    // Offsets 1 and 0 end on the two lanes in consecutive cycles, so neither takes the fast path,
    // and PORT_B_GAP cycles later offset 2 ends on lane 1 together with another row's sector on
    // lane 0. Offset 2's set then goes through the scoreboard's second port just after the
    // scanner read its word, and only that write sends the scanner back. Each lane's two channels
    // start together and share the lane, so their ends keep the gap of their starts.
    for (int k = 0; k < 16; k++) begin
      int slice;
      int tag;
      int other;
      longint start;
      slice = (k % 8 + 2 * (k / 8)) % SLICES;
      tag = tag_of(8 + k % 8, slice);
      other = tag_of(16, slice);
      open_settled(tag, 3);
      open_settled(other, 1);
      start = cycle + 4;
      send(make_copy(tag, 1, 0, 1, start));
      send(make_copy(tag, 0, 0, 0, start));
      send(make_copy(tag, 2, 0, 3, start + 1 + PORT_B_GAP));
      send(make_copy(other, 0, 0, 2, start + PORT_B_GAP));
      wait_idle();
    end

    // Both lanes finish offsets n+1 and n in one cycle, inside a word and across a boundary
    for (int lane = 0; lane < 2; lane++) begin
      int tag;
      longint start;
      sector_copy first;
      sector_copy second;
      tag = tag_of(index, lane + 1);
      index++;
      open_settled(tag, 3);
      send(make_copy(tag, 0, 0, 0));
      wait_cycles(100);
      start = cycle + 4;
      first = make_copy(tag, 2, 0, lane, start);
      second = make_copy(tag, 1, 0, 1 - lane, start);
      send(first);
      send(second);
      wait_idle();
      if (first.arrival_cycle != second.arrival_cycle) fail("offsets n+1 and n did not end in one cycle");

      tag = tag_of(index, lane + 2);
      index++;
      open_settled(tag, 17);
      send_early(tag, 15);
      send(make_copy(tag, 0, 0, 0));
      wait_cycles(200);
      start = cycle + 4;
      first = make_copy(tag, 16, 0, 2 + lane, start);
      second = make_copy(tag, 15, 0, 3 - lane, start);
      send(first);
      send(second);
      wait_idle();
      if (first.arrival_cycle != second.arrival_cycle) fail("offsets 16 and 15 did not end in one cycle");
    end

    // Every row of every slice: sectors behind the end land alone, long apart
    for (int row = 0; row < command_rows; row++) begin
      sector_copy last[SLICES];
      int first_lane;
      longint start_zero;
      first_lane = row % 2;
      for (int slice = 0; slice < SLICES; slice++) open_settled(tag_of(row, slice), 4);
      for (int slice = 0; slice < SLICES; slice++) begin
        int tag;
        tag = tag_of(row, slice);
        send(make_copy(tag, 2, 0, 2 * slice + first_lane));
        send(make_copy(tag, 3, 0, (2 * slice + 3 - first_lane) % CHANNELS));
        last[slice] = make_copy(tag, 1, 0, 2 * slice + 1 - first_lane, cycle + 200);
        send(last[slice]);
      end
      foreach (last[i]) wait_arrival(last[i]);
      start_zero = cycle + 100;
      for (int slice = 0; slice < SLICES; slice++) send(make_copy(tag_of(row, slice), 0, 0, 2 * slice + first_lane, start_zero));
      wait_idle();
    end

    // Eight commands of a slice advance at once, each needing a rescan
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int group = 0; group < command_rows / 8; group++) begin
        sector_copy held[$];
        longint start;
        for (int k = 0; k < 8; k++) open_settled(tag_of(8 * group + k, slice), 2);
        for (int k = 0; k < 8; k++) begin
          sector_copy copy;
          copy = make_copy(tag_of(8 * group + k, slice), 1, 0, k);
          send(copy);
          held.push_back(copy);
        end
        foreach (held[i]) wait_arrival(held[i]);
        start = cycle + 40;
        for (int k = 0; k < 8; k++) send(make_copy(tag_of(8 * group + k, slice), 0, 0, (k + 2 * group + 2) % CHANNELS, start));
        wait_idle();
      end
    end

    // Two scoreboard words set in one cycle while the scanner is idle
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int variant = 0; variant < 2; variant++) begin
        int first;
        int second;
        longint start;
        sector_copy lane0;
        sector_copy lane1;
        first = tag_of(2 * variant, slice);
        second = tag_of(2 * variant + 1, slice);
        open_settled(first, 8);
        open_settled(second, 8);
        start = cycle + 4;
        lane0 = make_copy(first, 6, 0, 2 * slice, start);
        lane1 = make_copy(second, variant == 0 ? 6 : 3, 0, (2 * slice + 3) % CHANNELS, start);
        send(lane0);
        send(lane1);
        wait_arrival(lane0);
        wait_arrival(lane1);
        if (lane0.arrival_cycle != lane1.arrival_cycle) fail("the two held sectors did not end in one cycle");
        wait_cycles(100);
        for (int o = 0; o < 8; o++) begin
          if (o != 6) send(make_copy(first, o, 0, (2 * slice + 2) % CHANNELS));
          if (o != lane1.offset) send(make_copy(second, o, 0, (2 * slice + 5) % CHANNELS));
        end
        wait_idle();
      end
    end

    // Offset beyond the length while the run's end word is read
    for (int shift = -3; shift <= 5; shift++) begin
      int tag;
      sector_copy head;
      sector_copy extend;
      sector_copy faulty;
      tag = tag_of(index, (shift + 3) % SLICES);
      index++;
      open_settled(tag, 17);
      send_early(tag, 15);
      head = make_copy(tag, 0, 0, 0);
      send(head);
      wait_arrival(head);
      extend = make_copy(tag, 15, 0, 2, cycle + 200);
      faulty = make_copy(tag, 17, 1, 1, extend.start_cycle + shift);
      send(extend);
      send(faulty, 1'b0);
      wait_arrival(extend);
      wait_arrival(faulty);
      wait_cycles(100);
      send(make_copy(tag, 16, 0, 4));
      wait_idle();
    end

    // The run's word read while one lane lands sectors in it on consecutive cycles
    for (int delay = -30; delay <= 90; delay += 30) begin
      for (int lane = 0; lane < 2; lane++) begin
        int tag;
        sector_copy first[$];
        sector_copy copy;
        longint start;
        tag = tag_of(index, (delay + 30) / 30 % SLICES);
        index++;
        open_settled(tag, 15);
        for (int o = 0; o < 8; o++) begin
          copy = make_copy(tag, o, 0, o);
          send(copy);
          first.push_back(copy);
        end
        foreach (first[i]) wait_arrival(first[i]);
        start = cycle + 120;
        for (int o = 9; o < 15; o += 2) begin
          copy = make_copy(tag, o, 0, 2 * ((o - 9) / 2 + 1) + lane, start);
          send(copy);
        end
        for (int o = 8; o < 15; o += 2) begin
          send(make_copy(tag, o, 0, 2 * ((o - 8) / 2) + 1 - lane, start + 64 + delay));
        end
        wait_idle();
      end
    end

    // Every row behind its one-bit partners
    partner_sweep();

    check_credits();
    check_counters();
  endtask

  // Resets
  task automatic first_cycle_access_after_core_reset();
    logic [31:0] data;
    bit error;
    apb_read(REG_SECTOR_COUNT, data, error);
    if (!error) fail("counter read in the first cycle after rst_n did not end with pslverr");
    expect_error(1'b1, REG_CMD_OPEN, {16'd0, 8'd1, 8'(tag_of(63, 0))}, "CMD_OPEN during the scoreboard clear");
  endtask

  task automatic reset_pulse_checked(bit core, bit apb, bit probe = 1'b0, bit id_first = 1'b0);
    if (core) dummy_valid = 1'b1;
    fork
      pulse_resets(core, apb);
      begin
        if (probe && core && !apb) begin
          #(5.0);
          expect_read(REG_ID, ID_VALUE, "ID while the core is in reset");
        end
      end
    join
    fork
      begin
        if (core) begin
          wait_cycles(20);
          dummy_valid = 1'b0;
        end
      end
      begin
        if (core) begin
          logic [31:0] status;
          bit error;
          first_cycle_access_after_core_reset();
          apb_read(REG_STATUS, status, error);
          if (error || status[0] !== 1'b0) fail($sformatf("STATUS %h during the scoreboard clear", status));
        end else if (id_first) begin
          expect_read(REG_ID, ID_VALUE, "ID in the first cycle after presetn");
        end else begin
          logic [31:0] data;
          bit error;
          int unsigned low_bound;
          low_bound = model.sectors_seen;
          apb_read(REG_SECTOR_COUNT, data, error);
          if (!error && (data < low_bound || data > model.sectors_seen)) begin
            fail($sformatf("SECTOR_COUNT read %0d right after presetn, expected %0d to %0d", data, low_bound, model.sectors_seen));
          end
        end
      end
    join
    wait_ready();
    if (core) wait_credits();
  endtask

  task automatic reset_in_traffic(bit core, bit apb);
    stop_opening = 1'b0;
    fork
      mixed_traffic(200, 16);
    join_none
    wait_cycles(traffic_random.range(800, 1500));
    stop_opening = 1'b1;
    wait (!opener_running);
    stop_opening = 1'b0;
    wait_cycles(traffic_random.range(0, 40));
    #(traffic_random.range(0, 800) / 100.0);
    reset_pulse_checked(core, apb, 1'b1);
    wait_idle(60000);
    check_credits();
    check_counters();
  endtask

  // An access whose setup phase ends after a reset was asserted must fail, and one that ended
  // before it must not. Either outcome is allowed for a reset that falls inside the access.
  function automatic void check_reset_outcome(apb_request request, string what);
    bit failed;
    failed = request.error || request.aborted;
    if (reset_asserted_ns < request.setup_ns + PCLK_NS && !failed) begin
      fail($sformatf("%s whose setup phase ended %0.1f ns after the reset was asserted did not end with pslverr",
                     what, request.setup_ns + PCLK_NS - reset_asserted_ns));
    end
    if (reset_asserted_ns > request.end_ns && failed) begin
      fail($sformatf("%s that ended %0.1f ns before the reset ended with pslverr", what, reset_asserted_ns - request.end_ns));
    end
  endfunction

  task automatic open_crossing(bit core, bit apb, int step, int index);
    int tag;
    bit ok;
    sector_copy copy;
    apb_request request;
    tag = tag_of(index, step % SLICES);
    request = new(1'b1, REG_CMD_OPEN, {16'd0, 8'd1, 8'(tag)});
    fork
      apb_access(request);
      begin
        @(apb_setup_event);
        repeat (step) @(posedge clk);
        #(1.7);
        reset_pulse_checked(core, apb, 1'b0, step % 2);
      end
    join
    check_reset_outcome(request, "CMD_OPEN");
    wait_cycles(OPEN_SETTLE_CYCLES);
    model.start_command(tag, 1);
    copy = make_copy(tag, 0);
    if (core) begin
      model.commands[tag].close();
      send(copy, 1'b0);
      wait_arrival(copy);
    end else begin
      model.commands[tag].uncertain = 1'b1;
      send(copy);
      wait_arrival(copy);
      wait_cycles(200);
      if (model.commands[tag].next_offset == 0) begin
        model.expected_drops++;
        model.commands[tag].close();
      end
    end
    wait_idle();

    tag = tag_of(index + 1, (step + 1) % SLICES);
    open_settled(tag, 2);
    send(make_copy(tag, 1));
    send(make_copy(tag, 0));
    wait_idle();
  endtask

  task automatic read_crossing(bit core, bit apb, int step);
    int unsigned expected;
    apb_request request;
    expected = model.sectors_seen;
    request = new(1'b0, REG_SECTOR_COUNT, 32'd0);
    fork
      begin
        apb_access(request);
        if (!request.aborted && !request.error && request.rdata !== expected) begin
          fail($sformatf("SECTOR_COUNT read %0d across a reset, expected %0d or pslverr", request.rdata, expected));
        end
      end
      begin
        @(apb_setup_event);
        repeat (step) @(posedge clk);
        #(2.3);
        reset_pulse_checked(core, apb, 1'b0, 1 - step % 2);
      end
    join
    check_reset_outcome(request, "SECTOR_COUNT read");
    wait_cycles(10);
    check_counters();
  endtask

  task automatic run_reset(bit core, bit apb);
    int index;
    power_on();
    host_ready_mode = READY_MOSTLY;
    cpl_ready_mode = READY_MOSTLY;
    reset_in_traffic(core, apb);
    reset_in_traffic(core, apb);

    // Reset asserted in each core cycle of a command open and of a counter read, from the setup phase on
    index = 0;
    for (int step = 0; step < 24; step++) begin
      open_crossing(core, apb, step, index);
      index += 2;
    end
    for (int step = 0; step < 24; step++) begin
      read_crossing(core, apb, step);
    end

    mixed_traffic(60, 12);
    wait_idle(60000);
    check_credits();
    check_counters();
  endtask

  // Register file
  task automatic run_apb();
    logic [31:0] data;
    bit error;
    int tag;
    int tags[$];
    logic [11:0] unmapped[$];

    // Accesses while the scoreboards clear
    #(1.0);
    fork
      pulse_resets(1'b1, 1'b0);
      begin
        #(37.0);
        pulse_resets(1'b0, 1'b1);
      end
    join
    expect_error(1'b1, REG_CMD_OPEN, {16'd0, 8'd1, 8'(tag_of(1, 1))}, "CMD_OPEN right after rst_n");
    expect_error(1'b0, REG_DROP_COUNT, 32'd0, "DROP_COUNT read during the scoreboard clear");
    expect_read(REG_ID, ID_VALUE, "ID during the scoreboard clear");
    apb_read(REG_STATUS, data, error);
    if (error || data[0] !== 1'b0) fail($sformatf("STATUS %h during the scoreboard clear", data));
    while (cycle - core_release_cycle < SCOREBOARD_CLEAR_CYCLES - 20) begin
      expect_error(1'b1, REG_CMD_OPEN, {16'd0, 8'd1, 8'(tag_of(2, 2))}, "CMD_OPEN during the scoreboard clear");
    end
    wait_ready();
    wait_credits();
    host_ready_mode = READY_ALWAYS;
    cpl_ready_mode = READY_ALWAYS;

    // Map
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_STATUS, {16'd0, 8'(command_rows), 8'h01}, "STATUS");
    expect_read(REG_CMD_OPEN, 32'd0, "CMD_OPEN");
    expect_read(REG_DROP_COUNT, 32'd0, "DROP_COUNT");
    expect_read(REG_FRAME_COUNT, 32'd0, "FRAME_COUNT");
    expect_read(REG_CRC_COUNT, 32'd0, "CRC_COUNT");
    expect_read(REG_SECTOR_COUNT, 32'd0, "SECTOR_COUNT");
    expect_read(REG_COMPLETION_COUNT, 32'd0, "COMPLETION_COUNT");
    expect_error(1'b1, REG_ID, 32'h1234_5678, "write to ID");
    expect_error(1'b1, REG_STATUS, 32'hFFFF_FFFF, "write to STATUS");
    expect_error(1'b1, REG_DROP_COUNT, 32'h5, "write to DROP_COUNT");
    expect_error(1'b1, REG_FRAME_COUNT, 32'h5, "write to FRAME_COUNT");
    expect_error(1'b1, REG_CRC_COUNT, 32'h5, "write to CRC_COUNT");
    expect_error(1'b1, REG_SECTOR_COUNT, 32'h5, "write to SECTOR_COUNT");
    expect_error(1'b1, REG_COMPLETION_COUNT, 32'h5, "write to COMPLETION_COUNT");
    unmapped = '{12'h001, 12'h002, 12'h006, 12'h00B, 12'h00C, 12'h021, 12'h024, 12'h028, 12'h03C, 12'h100, 12'h400, 12'h7FC, 12'hFFC};
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], 32'd0, $sformatf("read of unmapped %h", unmapped[i]));
      expect_error(1'b1, unmapped[i], 32'hA5A5_A5A5, $sformatf("write of unmapped %h", unmapped[i]));
    end
    expect_read(REG_ID, ID_VALUE, "ID after refused writes");
    expect_read(REG_DROP_COUNT, 32'd0, "DROP_COUNT after refused writes");

    // Command-open checks
    tag = tag_of(3, 0);
    expect_error(1'b1, REG_CMD_OPEN, {16'd0, 8'd0, 8'(tag)}, "CMD_OPEN with length 0");
    expect_error(1'b1, REG_CMD_OPEN, {16'd0, 8'd129, 8'(tag)}, "CMD_OPEN with length 129");
    expect_error(1'b1, REG_CMD_OPEN, {16'd0, 8'd255, 8'(tag)}, "CMD_OPEN with length 255");
    if (command_rows < 64) begin
      expect_error(1'b1, REG_CMD_OPEN, {16'd0, 8'd4, 8'(4 * command_rows + 1)}, "CMD_OPEN beyond COMMANDS");
    end
    wait_cycles(OPEN_SETTLE_CYCLES);
    send(make_copy(tag, 0, 0, 0), 1'b0);
    wait_idle();

    tag = tag_of(4, 1);
    begin
      bit error;
      apb_write(REG_CMD_OPEN, {16'hDEAD, 8'(MAX_LENGTH), 8'(tag)}, error);
      if (error) fail("CMD_OPEN with its upper bits set ended with pslverr");
      model.start_command(tag, MAX_LENGTH);
      wait_cycles(OPEN_SETTLE_CYCLES);
    end
    for (int o = 0; o < MAX_LENGTH; o++) send(make_copy(tag, o));
    wait_idle(40000);

    // Full command FIFO while the core clock stands
    wait (!clk);
    clk_hold = 1'b1;
    for (int i = 0; i < 8; i++) begin
      bit ok;
      tag = tag_of(5 + i, i % SLICES);
      open_command(tag, 1, ok);
      if (!ok) fail($sformatf("CMD_OPEN %0d of 8 with the core clock stopped ended with pslverr", i + 1));
      tags.push_back(tag);
    end
    apb_read(REG_STATUS, data, error);
    if (error || data[1] !== 1'b1) fail($sformatf("STATUS %h with eight commands queued, OPEN_FULL expected", data));
    expect_error(1'b1, REG_CMD_OPEN, {16'd0, 8'd1, 8'(tag_of(13, 0))}, "CMD_OPEN into a full FIFO");
    clk_hold = 1'b0;
    wait_cycles(OPEN_SETTLE_CYCLES);
    apb_read(REG_STATUS, data, error);
    if (error || data[1] !== 1'b0) fail($sformatf("STATUS %h after the FIFO drained", data));
    foreach (tags[i]) send(make_copy(tags[i], 0));
    send(make_copy(tag_of(13, 0), 0), 1'b0);
    wait_idle();

    // Opens queued while the core clock stands are lost to a core reset
    tags.delete();
    wait (!clk);
    clk_hold = 1'b1;
    for (int i = 0; i < 5; i++) begin
      bit ok;
      tag = tag_of(16 + i, i % SLICES);
      open_command(tag, 1, ok);
      if (!ok) fail($sformatf("CMD_OPEN %0d of 5 before the core reset ended with pslverr", i + 1));
      tags.push_back(tag);
    end
    rst_n = 1'b0;
    clk_hold = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    wait_ready();
    wait_credits();
    apb_read(REG_STATUS, data, error);
    if (error || data[1] !== 1'b0) fail($sformatf("STATUS %h after a core reset dropped five queued opens", data));
    foreach (tags[i]) send(make_copy(tags[i], 0, 0, i), 1'b0);
    wait_idle();
    check_credits();
    check_counters();

    // Counters after mixed outcomes
    tag = tag_of(14, 2);
    open_settled(tag, 2);
    begin
      sector_copy copy;
      copy = make_copy(tag, 0, 0, 1);
      copy.bad_guard = 1'b1;
      send(copy);
      copy = make_copy(tag, 1, 0, 2);
      copy.last_beat = 3;
      send(copy);
    end
    send(make_copy(tag_of(15, 3), 0, 0, 3), 1'b0);
    wait_idle();
    check_counters();

    // Counter reads back to back while drops land every few cycles
    begin
      apb_request reads[$];
      drop_history.delete();
      drop_base = cycle;
      drop_watch = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = 0; k < 6; k++) send(make_copy(tag_of(28 + k % 4, c % SLICES), k, 0, c, drop_base + 8 * c + 5), 1'b0);
      end
      wait_cycles(150);
      for (int i = 0; i < 24; i++) begin
        apb_request request;
        request = new(1'b0, REG_DROP_COUNT, 32'd0);
        apb_queue.push_back(request);
        reads.push_back(request);
      end
      foreach (reads[i]) while (!reads[i].done) @(posedge pclk);
      wait_idle();
      drop_watch = 1'b0;
      foreach (reads[i]) begin
        longint first;
        longint last;
        first = -1;
        last = -1;
        foreach (drop_history[t]) begin
          if (drop_history[t] == reads[i].rdata) begin
            if (first < 0) first = t;
            last = t;
          end
        end
        first += drop_base - reads[i].setup_cycle;
        last += drop_base - reads[i].setup_cycle;
        if (reads[i].error || last < -8 || first > -1) begin
          fail($sformatf("DROP_COUNT read %0d, which the bench counted from %0d to %0d cycles after the setup phase, not as the core took the request",
                         reads[i].rdata, first, last));
        end
      end
    end
    check_counters();

    // Reads racing live traffic never run ahead of the host port
    fork
      mixed_traffic(40, 8);
      repeat (12) begin
        int unsigned low_bound;
        low_bound = model.sectors_seen;
        apb_read(REG_SECTOR_COUNT, data, error);
        if (error || data < low_bound || data > model.sectors_seen) fail($sformatf("SECTOR_COUNT %0d during traffic, expected %0d to %0d", data, low_bound, model.sectors_seen));
      end
    join
    wait_idle();
    check_credits();
    check_counters();
  endtask

  // Byte n equal to n mod 256 gives guard 0x4F10, and "123456789" gives 0xD0DB
  function automatic void check_own_crc();
    logic [15:0] crc;
    crc = 16'h0000;
    for (int beat = 0; beat < BEATS; beat++) begin
      logic [63:0] value;
      for (int b = 0; b < 8; b++) value[8*b +: 8] = 8'(8 * beat + b);
      crc = sector_math::crc16_beat(crc, value);
    end
    if (crc !== 16'h4F10) fail($sformatf("bench CRC of the counting sector is %h, not 4f10", crc));
    crc = 16'h0000;
    for (int i = 0; i < 9; i++) crc = sector_math::crc16_byte(crc, 8'h31 + 8'(i));
    if (crc !== 16'hD0DB) fail($sformatf("bench CRC of \"123456789\" is %h, not d0db", crc));
  endfunction

  // Run selection. Each run starts from its own initial block, which keeps the simulator's code for
  // one run apart from the others and the build short.
  bit bench_ready = 1'b0;

  initial begin : setup
    longint time_limit_ns;
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("apb_gap=%d", apb_gap));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      for (int i = 0; i < test_name.len(); i++) seed = seed * 31 + test_name[i];
    end
    traffic_random = new(longint'(seed));
    timing_random = new(longint'(seed) + 1);
    ready_random = new(longint'(seed) + 2);
    bus_random = new(longint'(seed) + 3);
    model = new(traffic_random, command_rows);
    model.verbose = verbose;
    $display("rob_tb: test %s seed %0d clock %0.3f ns, COMMANDS %0d", test_name, seed, period_ns, command_rows);
    check_own_crc();
    if (!(test_name inside {"workload", "latency", "errors", "backpressure", "races", "reset_core", "reset_apb", "reset_both", "apb"})) begin
      fail($sformatf("no test named %s", test_name));
      $finish(0);
    end
    bench_ready = 1'b1;

    time_limit_ns = test_name == "races" ? 2_000_000 + 100_000 * command_rows : 3_000_000;
    #(time_limit_ns * 1.0);
    fail($sformatf("watchdog: run still going after %0d ns; %s", time_limit_ns, model.pending_summary(channels_active())));
    $finish(0);
  end

  task automatic end_run();
    if (model.backend.credit_errors != 0) fail("the back-end was given more credits than a pool has slots");
    if (model.failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", model.failures);
    $finish(0);
  endtask

  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      run_workload();
      end_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "latency") begin
      run_latency();
      end_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "errors") begin
      run_errors();
      end_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "backpressure") begin
      run_backpressure();
      end_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "races") begin
      run_races();
      end_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name inside {"reset_core", "reset_apb", "reset_both"}) begin
      run_reset(test_name != "reset_apb", test_name != "reset_core");
      end_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "apb") begin
      run_apb();
      end_run();
    end
  end

endmodule
