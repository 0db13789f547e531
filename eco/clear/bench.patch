diff -u a/tb/rob_tb.sv b/tb/rob_tb.sv
--- a/tb/rob_tb.sv
+++ b/tb/rob_tb.sv
@@ -351,8 +351,40 @@
     if (drop_watch) drop_history.push_back(model.expected_drops);
   end
 
+  // Counters in register-map order, and what clears have taken from each since the last core reset
+  localparam int COUNTERS = 5;
+  int unsigned cleared[COUNTERS] = '{default: 0};
+
+  localparam logic [11:0] COUNTER_ADDRESS[COUNTERS] = '{REG_DROP_COUNT, REG_FRAME_COUNT, REG_CRC_COUNT, REG_SECTOR_COUNT, REG_COMPLETION_COUNT};
+
+  function automatic string counter_name(int k);
+    case (k)
+      0: return "DROP_COUNT";
+      1: return "FRAME_COUNT";
+      2: return "CRC_COUNT";
+      3: return "SECTOR_COUNT";
+      default: return "COMPLETION_COUNT";
+    endcase
+  endfunction
+
+  // Every event the bench has counted since the last core reset
+  function automatic int unsigned counted(int k);
+    case (k)
+      0: return model.expected_drops;
+      1: return model.expected_frames;
+      2: return model.expected_crcs;
+      3: return model.sectors_seen;
+      default: return model.completions_pushed;
+    endcase
+  endfunction
+
+  function automatic int unsigned expected_count(int k);
+    return counted(k) - cleared[k];
+  endfunction
+
   always @(negedge rst_n) begin : core_reset_model
     model.core_reset();
+    foreach (cleared[k]) cleared[k] = 0;
   end
 
   // Host port and completions
@@ -419,6 +451,7 @@
   int apb_allowed = 0;
   event apb_setup_event;
   int pclk_since_apb_release = 0;
+  int pclk_in_apb_reset = 0;
 
   function automatic bit is_counter(logic [11:0] address);
     return address inside {REG_DROP_COUNT, REG_FRAME_COUNT, REG_CRC_COUNT, REG_SECTOR_COUNT, REG_COMPLETION_COUNT};
@@ -432,7 +465,7 @@
                request.address, request.write ? request.wdata : request.rdata, request.error, request.aborted, request.waits);
     end
     if (!request.aborted && request.waits > apb_allowed &&
-        (request.address inside {REG_ID, REG_STATUS, REG_CMD_OPEN} || (is_counter(request.address) && !request.write))) begin
+        (request.address inside {REG_ID, REG_STATUS, REG_CMD_OPEN} || is_counter(request.address))) begin
       fail($sformatf("APB %s of %h took %0d wait states, at most %0d allowed", request.write ? "write" : "read",
                      request.address, request.waits, apb_allowed));
     end
@@ -458,12 +491,14 @@
 
     // Right after presetn the interface may hold an access for up to two cycles
     apb_allowed = pclk_since_apb_release <= 3 ? 2 : 0;
-    if (is_counter(apb_current.address) && !apb_current.write) apb_allowed += 10;
+    if (is_counter(apb_current.address)) apb_allowed += 10;
     ->apb_setup_event;
   endfunction
 
   always @(posedge pclk) begin : apb_engine
-    if (!presetn && apb_pready !== 1'b0) fail("apb_pready high while presetn is low");
+    // From a random start the register file can sit behind a reset that is already low and clear
+    // only at the first pclk edge, so pready is judged from the second
+    if (!presetn && pclk_in_apb_reset >= 1 && apb_pready !== 1'b0) fail("apb_pready high while presetn is low");
 
     if (apb_current == null) begin
       if (apb_idle >= apb_gap) apb_start();
@@ -500,6 +535,8 @@
 
     if (!presetn) pclk_since_apb_release = 0;
     else if (pclk_since_apb_release < 1000) pclk_since_apb_release++;
+    if (presetn) pclk_in_apb_reset = 0;
+    else if (pclk_in_apb_reset < 2) pclk_in_apb_reset++;
   end
 
   task automatic apb_access(apb_request request);
@@ -539,11 +576,19 @@
 
   task automatic check_counters();
     wait_cycles(20);
-    expect_read(REG_DROP_COUNT, model.expected_drops, "DROP_COUNT");
-    expect_read(REG_FRAME_COUNT, model.expected_frames, "FRAME_COUNT");
-    expect_read(REG_CRC_COUNT, model.expected_crcs, "CRC_COUNT");
-    expect_read(REG_SECTOR_COUNT, model.sectors_seen, "SECTOR_COUNT");
-    expect_read(REG_COMPLETION_COUNT, model.completions_pushed, "COMPLETION_COUNT");
+    for (int k = 0; k < COUNTERS; k++) expect_read(COUNTER_ADDRESS[k], expected_count(k), counter_name(k));
+  endtask
+
+  // A clear returns the count before it and leaves the counter at 0 while nothing happens
+  task automatic expect_clear(int k, logic [31:0] data);
+    apb_request request;
+    int unsigned expected;
+    expected = expected_count(k);
+    request = new(1'b1, COUNTER_ADDRESS[k], data);
+    apb_access(request);
+    if (request.error || request.aborted) fail($sformatf("clear of %s ended with pslverr", counter_name(k)));
+    else if (request.rdata !== expected) fail($sformatf("clear of %s returned %h, expected %h", counter_name(k), request.rdata, expected));
+    else cleared[k] += expected;
   endtask
 
   // Common steps
@@ -1983,6 +2028,16 @@
     end
   endfunction
 
+  // A counter access that waits while the core enters reset ends with pslverr, unless the reset
+  // came in the last three pclk cycles before pready, which rose one cycle before end_ns
+  function automatic void check_core_reset_wait(apb_request request, string what);
+    real pready_ns;
+    pready_ns = request.end_ns - PCLK_NS;
+    if (!request.error && !request.aborted && reset_asserted_ns < request.end_ns && reset_asserted_ns <= pready_ns - 3.0 * PCLK_NS) begin
+      fail($sformatf("%s ended without pslverr although rst_n fell %0.1f ns before its pready", what, pready_ns - reset_asserted_ns));
+    end
+  endfunction
+
   task automatic open_crossing(bit core, bit apb, int step, int index);
     int tag;
     bit ok;
@@ -2046,6 +2101,7 @@
       end
     join
     check_reset_outcome(request, "SECTOR_COUNT read");
+    if (core && !apb) check_core_reset_wait(request, "SECTOR_COUNT read");
     wait_cycles(10);
     check_counters();
   endtask
@@ -2093,6 +2149,7 @@
     join
     expect_error(1'b1, REG_CMD_OPEN, {16'd0, 8'd1, 8'(tag_of(1, 1))}, "CMD_OPEN right after rst_n");
     expect_error(1'b0, REG_DROP_COUNT, 32'd0, "DROP_COUNT read during the scoreboard clear");
+    expect_error(1'b1, REG_DROP_COUNT, 32'd0, "DROP_COUNT clear during the scoreboard clear");
     expect_read(REG_ID, ID_VALUE, "ID during the scoreboard clear");
     apb_read(REG_STATUS, data, error);
     if (error || data[0] !== 1'b0) fail($sformatf("STATUS %h during the scoreboard clear", data));
@@ -2115,18 +2172,14 @@
     expect_read(REG_COMPLETION_COUNT, 32'd0, "COMPLETION_COUNT");
     expect_error(1'b1, REG_ID, 32'h1234_5678, "write to ID");
     expect_error(1'b1, REG_STATUS, 32'hFFFF_FFFF, "write to STATUS");
-    expect_error(1'b1, REG_DROP_COUNT, 32'h5, "write to DROP_COUNT");
-    expect_error(1'b1, REG_FRAME_COUNT, 32'h5, "write to FRAME_COUNT");
-    expect_error(1'b1, REG_CRC_COUNT, 32'h5, "write to CRC_COUNT");
-    expect_error(1'b1, REG_SECTOR_COUNT, 32'h5, "write to SECTOR_COUNT");
-    expect_error(1'b1, REG_COMPLETION_COUNT, 32'h5, "write to COMPLETION_COUNT");
+    for (int k = 0; k < COUNTERS; k++) expect_clear(k, 32'h5);
     unmapped = '{12'h001, 12'h002, 12'h006, 12'h00B, 12'h00C, 12'h021, 12'h024, 12'h028, 12'h03C, 12'h100, 12'h400, 12'h7FC, 12'hFFC};
     foreach (unmapped[i]) begin
       expect_error(1'b0, unmapped[i], 32'd0, $sformatf("read of unmapped %h", unmapped[i]));
       expect_error(1'b1, unmapped[i], 32'hA5A5_A5A5, $sformatf("write of unmapped %h", unmapped[i]));
     end
     expect_read(REG_ID, ID_VALUE, "ID after refused writes");
-    expect_read(REG_DROP_COUNT, 32'd0, "DROP_COUNT after refused writes");
+    check_counters();
 
     // Command-open checks
     tag = tag_of(3, 0);
@@ -2266,6 +2319,427 @@
     wait_idle();
     check_credits();
     check_counters();
+
+    // Clears of counters that have counted
+    for (int k = 0; k < COUNTERS; k++) begin
+      if (expected_count(k) == 0) fail($sformatf("%s is still 0 before its clear", counter_name(k)));
+      expect_clear(k, 32'h0);
+    end
+    check_counters();
+  endtask
+
+  // Counter clears. The run's commands use rows CLEAR_ROW and CLEAR_ROW + 1, and CLOSED_ROW is
+  // never opened, so its sectors are always dropped.
+  localparam int CLEAR_ROW = 40;
+  localparam int CLOSED_ROW = 48;
+  localparam int CLEAR_WAIT_STEPS = 28;
+  localparam int CLEAR_LAG = 16;
+
+  // One event on every counter: a dropped sector, and an accepted one with a framing error and a
+  // failed guard that completes its command
+  task automatic seed_counts(int slice);
+    sector_copy copy;
+    int tag;
+    tag = tag_of(CLEAR_ROW, slice);
+    open_settled(tag, 1);
+    copy = make_copy(tag, 0, 0, 2 * slice);
+    copy.bad_guard = 1'b1;
+    copy.last_beat = 40;
+    send(copy);
+    send(make_copy(tag_of(CLOSED_ROW, slice), 0, 0, 2 * slice + 1), 1'b0);
+    wait_idle();
+  endtask
+
+  // A clear with a read queued behind it, which therefore starts in the first pclk cycle after
+  // the clear's pready
+  task automatic clear_then_read(int k, logic [31:0] data);
+    apb_request clear_request;
+    apb_request read_request;
+    int unsigned expected;
+    expected = expected_count(k);
+    clear_request = new(1'b1, COUNTER_ADDRESS[k], data);
+    read_request = new(1'b0, COUNTER_ADDRESS[k], 32'd0);
+    apb_queue.push_back(clear_request);
+    apb_queue.push_back(read_request);
+    while (!read_request.done) @(posedge pclk);
+    if (read_request.setup_ns != clear_request.end_ns) fail($sformatf("bench: the read of %s did not start in the cycle after its clear", counter_name(k)));
+    if (clear_request.error || clear_request.aborted) fail($sformatf("clear of %s ended with pslverr", counter_name(k)));
+    else if (clear_request.rdata !== expected) fail($sformatf("clear of %s returned %h, expected %h", counter_name(k), clear_request.rdata, expected));
+    else cleared[k] += expected;
+    if (read_request.error || read_request.rdata !== expected_count(k)) begin
+      fail($sformatf("%s read %h in the cycle after its clear, expected %h", counter_name(k), read_request.rdata, expected_count(k)));
+    end
+  endtask
+
+  // A copy that waits on its channel before its last beat until resume_cycle is set
+  function automatic sector_copy park(sector_copy copy, bit deliver);
+    copy.pause_beat = BEATS - 1;
+    copy.resume_cycle = PARKED;
+    send(copy, deliver);
+    return copy;
+  endfunction
+
+  // Drops with a framing error in the given number of slices, all in one cycle
+  task automatic simultaneous_events(int slices);
+    sector_copy events[$];
+    for (int s = 0; s < slices; s++) begin
+      sector_copy copy;
+      copy = make_copy(tag_of(CLOSED_ROW, s), 0, slices, 2 * s);
+      copy.last_beat = -1;
+      events.push_back(park(copy, 1'b0));
+    end
+    foreach (events[i]) while (!parked(events[i])) @(posedge clk);
+    foreach (events[i]) events[i].resume_cycle = cycle + 2;
+    wait_idle();
+    check_counters();
+  endtask
+
+  // Event at the clear's edge. Events of the counter land from before to after the clear's edge,
+  // one core cycle a step, while the clear starts at a fixed phase against clk. The first step puts
+  // them three core cycles ahead of the edge. DROP_COUNT takes two drops in one cycle and
+  // FRAME_COUNT three framing errors, one from each slice. The other counters take one sector,
+  // because the merge lets only one sector at a time out of the slices.
+  localparam int SWEEP_LEAD = 40;
+  localparam int SWEEP_STEPS = 6;
+  int sweep_first[COUNTERS] = '{89, 89, 22, 21, 21};
+  int sweep_boundary[COUNTERS];
+
+  task automatic clear_sweep(int k);
+    int boundary;
+    boundary = -1;
+    for (int step = 0; step < SWEEP_STEPS; step++) begin
+      sector_copy events[$];
+      apb_request clear_request;
+      apb_request read_request;
+      int unsigned prior;
+      int unsigned count;
+      logic [31:0] later;
+      bit error;
+      bit after;
+
+      if (k < 2) begin
+        for (int s = 0; s < k + 2; s++) begin
+          sector_copy copy;
+          copy = make_copy(tag_of(CLOSED_ROW, s), 0, step, 2 * s);
+          if (k == 1) copy.last_beat = -1;
+          events.push_back(park(copy, 1'b0));
+        end
+      end else begin
+        int tag;
+        sector_copy copy;
+        tag = tag_of(CLEAR_ROW + 1, step % SLICES);
+        open_settled(tag, 1);
+        copy = make_copy(tag, 0, 0, 2 * (step % SLICES) + 1);
+        copy.bad_guard = 1'b1;
+        events.push_back(park(copy, 1'b1));
+      end
+      foreach (events[i]) while (!parked(events[i])) @(posedge clk);
+
+      prior = expected_count(k);
+      clear_request = new(1'b1, COUNTER_ADDRESS[k], 32'(step));
+      read_request = new(1'b0, COUNTER_ADDRESS[k], 32'd0);
+      wait_open_phase(SWEEP_LEAD);
+      foreach (events[i]) events[i].resume_cycle = cycle + sweep_first[k] + step;
+      repeat (SWEEP_LEAD - 1) @(posedge pclk);
+      #(1.0);
+      apb_queue.push_back(clear_request);
+      apb_queue.push_back(read_request);
+      while (!read_request.done) @(posedge pclk);
+      wait_idle();
+      count = expected_count(k) - prior;
+      apb_read(COUNTER_ADDRESS[k], later, error);
+
+      if (verbose) begin
+        $display("%0t cycle %0d: %s sweep step %0d: clear returned %0d, then %0d and %0d, from %0d before", $time, cycle, counter_name(k), step,
+                 clear_request.rdata, read_request.rdata, later, prior);
+      end
+      if (count != events.size()) fail($sformatf("bench: %0d events of %s in sweep step %0d", count, counter_name(k), step));
+      if (clear_request.error || clear_request.aborted) begin
+        fail($sformatf("clear of %s at sweep step %0d ended with pslverr", counter_name(k), step));
+        continue;
+      end
+      after = clear_request.rdata == prior;
+      if (!after && clear_request.rdata != prior + count) begin
+        fail($sformatf("clear of %s at sweep step %0d returned %0d, expected %0d or %0d", counter_name(k), step, clear_request.rdata, prior, prior + count));
+        continue;
+      end
+      cleared[k] += clear_request.rdata;
+      if (read_request.error || read_request.rdata !== expected_count(k)) begin
+        fail($sformatf("%s read %0d right after its clear at sweep step %0d, expected %0d", counter_name(k), read_request.rdata, step, expected_count(k)));
+      end
+      if (error || later !== expected_count(k)) begin
+        fail($sformatf("%s read %0d after its clear at sweep step %0d, expected %0d", counter_name(k), later, step, expected_count(k)));
+        if (!error) cleared[k] = counted(k) - later;
+      end
+      if (after && boundary < 0) boundary = step;
+      if (!after && boundary >= 0) fail($sformatf("%s: an event at sweep step %0d came before the clear, at step %0d after it", counter_name(k), step, boundary));
+    end
+    if (boundary <= 0) fail($sformatf("%s: the sweep around the clear has no step with the event %s it", counter_name(k), boundary < 0 ? "after" : "before"));
+    sweep_boundary[k] = boundary;
+  endtask
+
+  // Clears racing traffic. Each access must return the bench's count from some cycle between
+  // CLEAR_LAG cycles before its setup phase and its end, less what earlier clears took.
+  // CRC_COUNT counts at the release, ahead of the host port where the bench counts, so its window
+  // stays open to the end of the traffic.
+  typedef struct {
+    int counter;
+    bit clear;
+    int unsigned base;
+    longint setup_cycle;
+    longint end_cycle;
+    logic [31:0] value;
+  } counter_access_t;
+
+  bit count_watch = 1'b0;
+  longint count_base = 0;
+  logic [COUNTERS-1:0][31:0] count_history[$];
+
+  always @(posedge clk) begin : count_record
+    logic [COUNTERS-1:0][31:0] counts;
+    if (count_watch) begin
+      for (int k = 0; k < COUNTERS; k++) counts[k] = counted(k);
+      count_history.push_back(counts);
+    end
+  end
+
+  function automatic bit counted_in_window(counter_access_t access);
+    longint last;
+    last = access.counter == 2 ? count_base + count_history.size() - 1 : access.end_cycle;
+    for (longint t = access.setup_cycle - CLEAR_LAG; t <= last; t++) begin
+      longint i;
+      i = t - count_base;
+      if (i >= 0 && i < count_history.size() && count_history[i][access.counter] == access.base + access.value) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // Drops, framing errors and failed guards beside the workload. CLOSED_ROW stays open and
+  // uncertain in the model meanwhile, so the workload never opens it.
+  task automatic error_traffic(int rounds);
+    for (int i = 0; i < rounds; i++) begin
+      sector_copy copy;
+      int channel;
+      wait_cycles(traffic_random.range(20, 150));
+      channel = traffic_random.below(CHANNELS);
+      if (traffic_random.chance(60)) begin
+        copy = make_copy(tag_of(CLOSED_ROW, traffic_random.below(SLICES)), 0, i, channel);
+        if (traffic_random.chance(50)) copy.last_beat = -1;
+        send(copy, 1'b0);
+      end else begin
+        int tag;
+        bit error;
+        tag = model.pick_free_tag();
+        if (tag < 0) continue;
+        model.start_command(tag, 1);
+        apb_write(REG_CMD_OPEN, {16'd0, 8'd1, 8'(tag)}, error);
+        if (error) begin
+          fail($sformatf("opening tag %h ended with pslverr", tag));
+          model.commands[tag].close();
+          continue;
+        end
+        copy = make_copy(tag, 0, 0, channel, cycle + OPEN_SETTLE_CYCLES);
+        copy.bad_guard = 1'b1;
+        send(copy);
+      end
+    end
+  endtask
+
+  task automatic clears_in_traffic();
+    counter_access_t accesses[$];
+    for (int s = 0; s < SLICES; s++) begin
+      model.commands[tag_of(CLOSED_ROW, s)].open = 1'b1;
+      model.commands[tag_of(CLOSED_ROW, s)].uncertain = 1'b1;
+    end
+    count_history.delete();
+    count_base = cycle;
+    count_watch = 1'b1;
+    host_ready_mode = READY_MOSTLY;
+    cpl_ready_mode = READY_MOSTLY;
+    stop_opening = 1'b0;
+    fork
+      mixed_traffic(120, 12);
+      error_traffic(40);
+      begin
+        for (int i = 0; i < 4 * COUNTERS; i++) begin
+          apb_request clear_request;
+          apb_request read_request;
+          counter_access_t access;
+          logic [31:0] data;
+          int k;
+          k = i % COUNTERS;
+          wait_cycles(timing_random.range(60, 300));
+          data = 32'(bus_random.next64());
+          clear_request = new(1'b1, COUNTER_ADDRESS[k], data);
+          read_request = new(1'b0, COUNTER_ADDRESS[k], 32'd0);
+          access.counter = k;
+          access.clear = 1'b1;
+          access.base = cleared[k];
+          apb_queue.push_back(clear_request);
+          if (i % 2 == 0) apb_queue.push_back(read_request);
+          while (!clear_request.done) @(posedge pclk);
+          access.setup_cycle = clear_request.setup_cycle;
+          access.end_cycle = cycle;
+          access.value = clear_request.rdata;
+          if (clear_request.error || clear_request.aborted) fail($sformatf("clear of %s during traffic ended with pslverr", counter_name(k)));
+          else cleared[k] += clear_request.rdata;
+          accesses.push_back(access);
+          if (i % 2 == 0) begin
+            while (!read_request.done) @(posedge pclk);
+            access.clear = 1'b0;
+            access.base = cleared[k];
+            access.setup_cycle = read_request.setup_cycle;
+            access.end_cycle = cycle;
+            access.value = read_request.rdata;
+            if (read_request.error) fail($sformatf("read of %s after its clear ended with pslverr", counter_name(k)));
+            accesses.push_back(access);
+          end
+        end
+      end
+    join
+    host_ready_mode = READY_ALWAYS;
+    cpl_ready_mode = READY_ALWAYS;
+    wait_idle(60000);
+    wait_cycles(20);
+    count_watch = 1'b0;
+    for (int s = 0; s < SLICES; s++) model.commands[tag_of(CLOSED_ROW, s)].close();
+    foreach (accesses[i]) begin
+      if (!counted_in_window(accesses[i])) begin
+        fail($sformatf("%s of %s returned %0d, which is no count of the bench from %0d cycles before its setup phase to its end",
+                       accesses[i].clear ? "clear" : "read", counter_name(accesses[i].counter), accesses[i].value, CLEAR_LAG));
+      end
+    end
+    for (int k = 0; k < COUNTERS; k++) begin
+      if (cleared[k] == 0) fail($sformatf("%s had counted nothing when it was cleared during traffic", counter_name(k)));
+    end
+    check_credits();
+    check_counters();
+  endtask
+
+  // Resets in the clear's wait. The first access after the reset is a clear of another counter,
+  // which ends with pslverr because READY is 0 and clears nothing.
+  task automatic clear_reset_pulse(bit core, bit apb, int k);
+    if (core) dummy_valid = 1'b1;
+    pulse_resets(core, apb);
+    fork
+      begin
+        if (core) begin
+          wait_cycles(20);
+          dummy_valid = 1'b0;
+        end
+      end
+      begin
+        apb_request first;
+        first = new(1'b1, COUNTER_ADDRESS[k], 32'hFFFF_FFFF);
+        apb_access(first);
+        if (!first.error || first.aborted) fail($sformatf("clear of %s in the first cycle after the reset did not end with pslverr", counter_name(k)));
+        else if (first.waits > (apb ? 2 : 0)) fail($sformatf("clear of %s refused after the reset took %0d wait states", counter_name(k), first.waits));
+      end
+    join
+    wait_ready();
+    if (core) wait_credits();
+  endtask
+
+  // Clears that ended without pslverr, with pslverr, or were cut by presetn, and the cut ones
+  // that had cleared their counter
+  int crossing_outcomes[4];
+
+  task automatic clear_crossing(bit core, bit apb, int step);
+    int k;
+    int unsigned prior;
+    bit failed;
+    apb_request request;
+    k = step % COUNTERS;
+    for (int j = 0; j < COUNTERS; j++) begin
+      if (expected_count(j) == 0) begin
+        seed_counts(step % SLICES);
+        break;
+      end
+    end
+    prior = expected_count(k);
+    request = new(1'b1, COUNTER_ADDRESS[k], 32'hFFFF_FFFF);
+    fork
+      apb_access(request);
+      begin
+        @(apb_setup_event);
+        repeat (step) @(posedge clk);
+        #(1.7);
+        clear_reset_pulse(core, apb, (k + 1) % COUNTERS);
+      end
+    join
+    check_reset_outcome(request, $sformatf("clear of %s", counter_name(k)));
+    failed = request.error || request.aborted;
+    if (!failed) crossing_outcomes[0]++;
+    else if (!request.aborted) crossing_outcomes[1]++;
+    else crossing_outcomes[2]++;
+    if (core && !apb) check_core_reset_wait(request, $sformatf("clear of %s", counter_name(k)));
+    if (!failed && request.rdata !== prior) fail($sformatf("clear of %s across a reset returned %0d, expected %0d", counter_name(k), request.rdata, prior));
+
+    // After presetn alone the chosen counter is either cleared or as it was
+    if (!core) begin
+      if (request.error && !request.aborted) begin
+        fail($sformatf("clear of %s ended with pslverr across presetn", counter_name(k)));
+      end else if (!failed) begin
+        cleared[k] += prior;
+      end else begin
+        logic [31:0] value;
+        bit error;
+        apb_read(COUNTER_ADDRESS[k], value, error);
+        if (!error && value == 0) begin
+          cleared[k] += prior;
+          crossing_outcomes[3]++;
+        end else if (error || value != prior) begin
+          fail($sformatf("%s reads %0d after a clear cut by presetn, expected %0d or 0", counter_name(k), value, prior));
+        end
+      end
+    end
+    wait_cycles(10);
+    check_counters();
+  endtask
+
+  task automatic run_clear();
+    logic [11:0] refused[$];
+    power_on();
+    host_ready_mode = READY_ALWAYS;
+    cpl_ready_mode = READY_ALWAYS;
+
+    // Idle clears, each with a read right behind it
+    for (int s = 0; s < 2; s++) seed_counts(s);
+    for (int k = 0; k < COUNTERS; k++) begin
+      clear_then_read(k, k % 2 == 0 ? 32'hFFFF_FFFF : 32'h0);
+      check_counters();
+    end
+    clear_then_read(0, 32'h1234_5678);
+
+    // Events of one to four slices in one cycle add up
+    for (int slices = 1; slices <= SLICES; slices++) simultaneous_events(slices);
+
+    // Writes elsewhere fail and clear nothing
+    seed_counts(2);
+    refused = '{REG_ID, REG_STATUS, 12'h00C, 12'h011, 12'h012, 12'h013, 12'h01E, 12'h021, 12'h022, 12'h024, 12'h030, 12'h410, 12'h81C, 12'hFFC};
+    foreach (refused[i]) expect_error(1'b1, refused[i], 32'hFFFF_FFFF, $sformatf("write to %h", refused[i]));
+    check_counters();
+
+    // Event at the clear's edge
+    for (int k = 0; k < COUNTERS; k++) clear_sweep(k);
+    $display("clear: events from sweep step %0d %0d %0d %0d %0d on count after the clear", sweep_boundary[0], sweep_boundary[1],
+             sweep_boundary[2], sweep_boundary[3], sweep_boundary[4]);
+    check_counters();
+
+    // Clears in traffic
+    clears_in_traffic();
+
+    // A reset asserted in each core cycle of the clear's wait
+    for (int kind = 0; kind < 3; kind++) begin
+      string name;
+      name = kind == 0 ? "presetn" : kind == 1 ? "rst_n" : "both resets";
+      foreach (crossing_outcomes[i]) crossing_outcomes[i] = 0;
+      for (int step = 0; step < CLEAR_WAIT_STEPS; step++) clear_crossing(kind != 0, kind != 1, step);
+      $display("clear: %s in the clear's wait: %0d clears ended without pslverr, %0d with pslverr, %0d were cut by presetn (%0d of them had cleared)",
+               name, crossing_outcomes[0], crossing_outcomes[1], crossing_outcomes[2], crossing_outcomes[3]);
+    end
+    check_credits();
+    check_counters();
   endtask
 
   // Byte n equal to n mod 256 gives guard 0x4F10, and "123456789" gives 0xD0DB
@@ -2304,7 +2778,7 @@
     model.verbose = verbose;
     $display("rob_tb: test %s seed %0d clock %0.3f ns, COMMANDS %0d", test_name, seed, period_ns, command_rows);
     check_own_crc();
-    if (!(test_name inside {"workload", "latency", "errors", "backpressure", "races", "reset_core", "reset_apb", "reset_both", "apb"})) begin
+    if (!(test_name inside {"workload", "latency", "errors", "backpressure", "races", "reset_core", "reset_apb", "reset_both", "apb", "clear"})) begin
       fail($sformatf("no test named %s", test_name));
       $finish(0);
     end
@@ -2378,5 +2852,13 @@
       end_run();
     end
   end
+
+  initial begin
+    wait (bench_ready);
+    if (test_name == "clear") begin
+      run_clear();
+      end_run();
+    end
+  end
 
 endmodule
