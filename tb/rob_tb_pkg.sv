// Models and stimulus of the Quickstep-ROB testbench
package rob_tb_pkg;

  localparam int CHANNELS = 8;
  localparam int SLICES = 4;
  localparam int POOLS = 8;
  localparam int POOL_SLOTS = 8;
  localparam int BEATS = 64;
  localparam int MAX_LENGTH = 128;
  localparam int TAGS = 256;
  localparam int LATENCY_LIMIT = 14;
  localparam int MERGE_WAIT_LIMIT = 3;
  localparam int SCOREBOARD_CLEAR_CYCLES = 256;
  localparam int COMPLETION_DEPTH = 8;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CMD_OPEN = 12'h008;
  localparam logic [11:0] REG_DROP_COUNT = 12'h010;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h014;
  localparam logic [11:0] REG_CRC_COUNT = 12'h018;
  localparam logic [11:0] REG_SECTOR_COUNT = 12'h01C;
  localparam logic [11:0] REG_COMPLETION_COUNT = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h524F_4201;

  // Arrival orders of a command
  typedef enum int {
    ORDER_IN,
    ORDER_SCATTER,
    ORDER_HEAD_LAST,
    ORDER_TWO_CHANNEL,
    ORDER_STRIPED
  } order_t;

  function automatic int slice_of(int tag);
    return tag % SLICES;
  endfunction

  function automatic int pool_of(int tag, int channel);
    return 2 * slice_of(tag) + channel % 2;
  endfunction

  // Sector contents and guard. These are static methods so that the simulator builds each once,
  // instead of copying and unrolling them wherever they are called.
  class sector_math;
    static function logic [63:0] mix64(logic [63:0] value);
      value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
      return value ^ (value >> 31);
    endfunction

    static function logic [63:0] beat_data(int tag, int offset, int generation, int copy, int beat);
      logic [63:0] key;
      key = {8'(tag), 7'(offset), 17'(generation), 8'(copy), 6'(beat), 18'h2_B1F5};
      return mix64(key);
    endfunction

    // CRC-16/T10-DIF
    static function logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] data);
      crc = crc ^ {data, 8'h00};
      for (int i = 0; i < 8; i++) begin
        crc = crc[15] ? ((crc << 1) ^ 16'h8BB7) : (crc << 1);
      end
      return crc;
    endfunction

    // Bytes of a beat go from bits 7:0 upwards
    static function logic [15:0] crc16_beat(logic [15:0] crc, logic [63:0] beat);
      logic [63:0] rest;
      rest = beat;
      repeat (8) begin
        crc = crc16_byte(crc, rest[7:0]);
        rest = rest >> 8;
      end
      return crc;
    endfunction

    static function logic [15:0] sector_guard(int tag, int offset, int generation, int copy);
      logic [15:0] crc;
      int beat;
      crc = 16'h0000;
      beat = 0;
      while (beat < BEATS) begin
        crc = crc16_beat(crc, beat_data(tag, offset, generation, copy, beat));
        beat++;
      end
      return crc;
    endfunction
  endclass

  function automatic logic [63:0] beat_data(int tag, int offset, int generation, int copy, int beat);
    return sector_math::beat_data(tag, offset, generation, copy, beat);
  endfunction

  // Our own generator (xorshift64*), so every simulator draws the same traffic
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'hD1B5_4A32_D192_ED03;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    // Values at or above the largest multiple of the bound are drawn again, so each result is exactly as likely
    function int below(int bound);
      longint unsigned limit;
      longint unsigned value;
      if (bound <= 1) return 0;
      limit = 64'hFFFF_FFFF_FFFF_FFFF - (64'hFFFF_FFFF_FFFF_FFFF % longint'(bound));
      do begin
        value = next64();
      end while (value >= limit);
      return int'(value % longint'(bound));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // Index drawn with probability weight / sum of weights
    function int weighted(int weights[$]);
      int total;
      int draw;
      total = 0;
      foreach (weights[i]) total += weights[i];
      if (total == 0) return -1;
      draw = below(total);
      foreach (weights[i]) begin
        if (draw < weights[i]) return i;
        draw -= weights[i];
      end
      return -1;
    endfunction
  endclass

  // One copy of a sector as a channel sends it
  class sector_copy;
    int tag;
    int offset;
    int generation;
    int copy;
    int channel;
    longint start_cycle;
    bit bad_guard;
    int last_beat;
    int gap_percent;
    int pause_beat;
    int pause_cycles;
    longint resume_cycle;
    bit expect_drop;

    longint first_cycle;
    longint arrival_cycle;

    function new(int tag, int offset, int generation, int copy);
      this.tag = tag;
      this.offset = offset;
      this.generation = generation;
      this.copy = copy;
      channel = -1;
      start_cycle = 0;
      bad_guard = 0;
      last_beat = BEATS - 1;
      gap_percent = 0;
      pause_beat = -1;
      pause_cycles = 0;
      resume_cycle = -1;
      expect_drop = 0;
      first_cycle = -1;
      arrival_cycle = -1;
    endfunction

    function bit framing_error();
      return last_beat != BEATS - 1;
    endfunction

    function logic [15:0] guard();
      logic [15:0] value;
      value = sector_math::sector_guard(tag, offset, generation, copy);
      return bad_guard ? value ^ 16'h0421 : value;
    endfunction
  endclass

  // Sectors of one workload command still to be sent
  class command_plan;
    int tag;
    int length;
    int generation;
    order_t order;
    int pair_base;
    int gap_percent;
    longint settle_cycle;
    bit sent[MAX_LENGTH];
    int lowest_unsent;
    int unsent;

    function new(int tag, int length, int generation, order_t order, int pair_base, longint settle_cycle);
      this.tag = tag;
      this.length = length;
      this.generation = generation;
      this.order = order;
      this.pair_base = pair_base;
      this.settle_cycle = settle_cycle;
      gap_percent = 0;
      foreach (sent[i]) sent[i] = 0;
      lowest_unsent = 0;
      unsent = length;
    endfunction

    function void mark_sent(int offset);
      sent[offset] = 1;
      unsent--;
      while (lowest_unsent < length && sent[lowest_unsent]) lowest_unsent++;
    endfunction

    function bit window_sent_but_head();
      int window_end;
      window_end = lowest_unsent + 14 < length ? lowest_unsent + 14 : length;
      for (int offset = lowest_unsent + 1; offset < window_end; offset++) begin
        if (!sent[offset]) return 0;
      end
      return 1;
    endfunction

    // Bias of each legal choice; zero where the order forbids it. A head-last command lets its head
    // go early when only the pool's reserved credit is left, or two of them could hold the pool forever.
    function int weight(int offset, int channel, int credits);
      bit is_head;
      is_head = offset == lowest_unsent;
      case (order)
        ORDER_IN: return is_head ? 8 : 0;
        ORDER_SCATTER: return is_head ? 6 : (offset < lowest_unsent + 4 ? 3 : 1);
        ORDER_HEAD_LAST: begin
          if (offset >= lowest_unsent + 14) return 0;
          if (!is_head) return 2;
          if (window_sent_but_head()) return 6;
          return credits == 1 ? 1 : 0;
        end
        ORDER_TWO_CHANNEL: return (is_head && channel == pair_base + offset % 2) ? 8 : 0;
        ORDER_STRIPED: return (is_head && channel == offset % CHANNELS) ? 8 : 0;
        default: return 0;
      endcase
    endfunction
  endclass

  // Flash back-end: credits for each pool and the choice of the next sector of a channel
  class flash_backend;
    int credits[POOLS];
    sector_copy directed[$];
    command_plan plans[$];
    random_source random;
    int credit_errors;

    function new(random_source random);
      this.random = random;
      clear();
    endfunction

    function void clear();
      foreach (credits[p]) credits[p] = 0;
      directed.delete();
      plans.delete();
      credit_errors = 0;
    endfunction

    function void return_credit(int pool);
      credits[pool]++;
      if (credits[pool] > POOL_SLOTS) credit_errors++;
    endfunction

    function bit busy();
      return directed.size() != 0 || plans.size() != 0;
    endfunction

    // Directed copies leave in the order they were queued on each channel
    function sector_copy pick_directed(int channel, longint now);
      foreach (directed[i]) begin
        sector_copy copy;
        copy = directed[i];
        if (copy.channel != channel && copy.channel != -1) continue;
        if (copy.start_cycle > now) return null;
        if (credits[pool_of(copy.tag, channel)] == 0) return null;
        directed.delete(i);
        credits[pool_of(copy.tag, channel)]--;
        return copy;
      end
      return null;
    endfunction

    // Every legal (sector, channel) choice of this state is weighted by its bias and one is drawn
    // exactly in proportion, which is the weighted walk with the state above the inputs.
    function sector_copy pick_workload(int channel, longint now);
      int weights[$];
      command_plan owners[$];
      int offsets[$];
      int choice;
      sector_copy copy;
      command_plan plan;
      int offset;

      foreach (plans[i]) begin
        int pool;
        command_plan candidate;
        candidate = plans[i];
        if (candidate.settle_cycle > now || candidate.unsent == 0) continue;
        pool = pool_of(candidate.tag, channel);
        if (credits[pool] == 0) continue;
        for (int o = candidate.lowest_unsent; o < candidate.length && o < candidate.lowest_unsent + 16; o++) begin
          int bias;
          if (candidate.sent[o]) continue;

          // The last credit of a pool is kept for a head sector
          if (credits[pool] == 1 && o != candidate.lowest_unsent) continue;
          bias = candidate.weight(o, channel, credits[pool]);
          if (bias == 0) continue;
          weights.push_back(bias);
          owners.push_back(candidate);
          offsets.push_back(o);
        end
      end

      choice = random.weighted(weights);
      if (choice < 0) return null;
      plan = owners[choice];
      offset = offsets[choice];
      copy = new(plan.tag, offset, plan.generation, 0);
      copy.gap_percent = plan.gap_percent;
      plan.mark_sent(offset);
      credits[pool_of(plan.tag, channel)]--;
      if (plan.unsent == 0) begin
        foreach (plans[i]) begin
          if (plans[i] == plan) begin
            plans.delete(i);
            break;
          end
        end
      end
      return copy;
    endfunction

    function sector_copy pick(int channel, longint now);
      sector_copy copy;
      copy = pick_directed(channel, now);
      if (copy == null) copy = pick_workload(channel, now);
      return copy;
    endfunction
  endclass

  // What the bench expects of one tag in its current use
  class command_record;
    int tag;
    int length;
    int generation;
    bit open;
    bit uncertain;
    bit final_seen;
    int next_offset;
    int winner[MAX_LENGTH];
    bit winner_crc[MAX_LENGTH];
    bit winner_frame[MAX_LENGTH];
    longint arrival[MAX_LENGTH];
    longint first_beat[MAX_LENGTH];
    bit crc_failed;
    bit frame_failed;

    function new(int tag);
      this.tag = tag;
      generation = 0;
      close();
    endfunction

    function void close();
      open = 0;
      uncertain = 0;
      final_seen = 0;
      length = 0;
    endfunction

    function void start(int length, int generation);
      this.length = length;
      this.generation = generation;
      open = 1;
      uncertain = 0;
      final_seen = 0;
      next_offset = 0;
      crc_failed = 0;
      frame_failed = 0;
      for (int o = 0; o < MAX_LENGTH; o++) begin
        winner[o] = 0;
        winner_crc[o] = 0;
        winner_frame[o] = 0;
        arrival[o] = -1;
        first_beat[o] = -1;
      end
    endfunction

    // Cycle from which the next sector could leave, -1 while it cannot
    function longint ready_cycle();
      if (!open || final_seen || next_offset >= length) return -1;
      return arrival[next_offset];
    endfunction
  endclass

  // One APB access as the bench asks for it
  class apb_request;
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit done;
    int waits;
    longint setup_cycle;
    real setup_ns;
    real end_ns;

    function new(bit write, logic [11:0] address, logic [31:0] wdata);
      this.write = write;
      this.address = address;
      this.wdata = wdata;
      rdata = '0;
      error = 0;
      aborted = 0;
      done = 0;
      waits = 0;
      setup_cycle = -1;
      setup_ns = -1.0;
      end_ns = -1.0;
    endfunction
  endclass

  // Scoreboard: the expected state of every tag, the host-port checks and the figures
  class bench_model;
    int command_rows;
    int failures;
    bit verbose;
    longint now;
    random_source random;
    flash_backend backend;
    command_record commands[TAGS];
    int generation_count;
    logic [15:0] completion_queue[$];

    int unsigned expected_drops;
    int unsigned expected_frames;
    int unsigned expected_crcs;
    int unsigned sectors_seen;
    int unsigned completions_pushed;

    int host_beat;
    command_record host_record;
    int host_tag;
    int host_offset;
    bit host_data_bad;

    longint slice_last_end[SLICES];
    int merge_waits[SLICES];
    int merge_wait_max;
    bit merge_wait_reported;

    bit window_armed;
    bit window_open;
    int unsigned window_first;
    longint window_cycles;
    longint window_bubbles;

    function new(random_source random, int command_rows);
      this.random = random;
      this.command_rows = command_rows;
      backend = new(random);
      for (int tag = 0; tag < TAGS; tag++) commands[tag] = new(tag);
      failures = 0;
      verbose = 0;
      now = 0;
      generation_count = 0;
      host_beat = 0;
      host_record = null;
      host_tag = 0;
      host_offset = 0;
      host_data_bad = 0;
      merge_wait_max = 0;
      merge_wait_reported = 0;
      window_armed = 0;
      window_open = 0;
      window_first = 0;
      window_cycles = 0;
      window_bubbles = 0;
      for (int s = 0; s < SLICES; s++) begin
        slice_last_end[s] = 0;
        merge_waits[s] = 0;
      end
      core_reset();
    endfunction

    function void report(string message);
      failures++;
      $display("BENCH FAIL cycle %0d: %s", now, message);
      if (failures >= 25) begin
        $display("BENCH FAIL stopping after %0d errors", failures);
        $finish(0);
      end
    endfunction

    // What a core reset leaves
    function void core_reset();
      backend.clear();
      for (int tag = 0; tag < TAGS; tag++) commands[tag].close();
      completion_queue.delete();
      expected_drops = 0;
      expected_frames = 0;
      expected_crcs = 0;
      sectors_seen = 0;
      completions_pushed = 0;
      host_reset();
    endfunction

    function void host_reset();
      host_beat = 0;
      host_record = null;
      for (int s = 0; s < SLICES; s++) merge_waits[s] = 0;
    endfunction

    function int tag_of(int index, int slice);
      return (index % command_rows) * SLICES + slice;
    endfunction

    function void start_command(int tag, int length);
      generation_count++;
      commands[tag].start(length, generation_count);
    endfunction

    function sector_copy make_copy(int tag, int offset, int copy = 0, int channel = -1, longint start = 0);
      sector_copy result;
      result = new(tag, offset, commands[tag].generation, copy);
      result.channel = channel;
      result.start_cycle = start;
      return result;
    endfunction

    // A delivered copy becomes the one the host port must show; any other is counted as a drop
    function void send(sector_copy copy, bit deliver = 1);
      command_record record;
      record = commands[copy.tag];
      if (deliver) begin
        record.winner[copy.offset] = copy.copy;
        record.winner_crc[copy.offset] = copy.bad_guard;
        record.winner_frame[copy.offset] = copy.framing_error();
      end else begin
        copy.expect_drop = 1;
      end
      backend.directed.push_back(copy);
    endfunction

    function void note_arrival(sector_copy copy, longint now);
      command_record record;
      record = commands[copy.tag];
      copy.arrival_cycle = now;
      if (copy.framing_error()) expected_frames++;
      if (copy.expect_drop) expected_drops++;
      if (record.open && copy.generation == record.generation && copy.offset < record.length &&
          record.winner[copy.offset] == copy.copy && !copy.expect_drop && record.arrival[copy.offset] < 0) begin
        record.arrival[copy.offset] = now;
      end
    endfunction

    function int open_commands();
      int count;
      count = 0;
      for (int tag = 0; tag < TAGS; tag++) begin
        if (commands[tag].open && !commands[tag].uncertain) count++;
      end
      return count;
    endfunction

    function bit credits_full();
      for (int p = 0; p < POOLS; p++) begin
        if (backend.credits[p] != POOL_SLOTS) return 0;
      end
      return 1;
    endfunction

    function bit idle(bit channels_busy, bit host_valid);
      return !backend.busy() && !channels_busy && open_commands() == 0 && completion_queue.size() == 0 &&
             !host_valid && host_beat == 0;
    endfunction

    function string pending_summary(int channels_busy);
      string text;
      int shown;
      text = $sformatf("directed %0d, plans %0d, channels busy %0d, completions queued %0d, host beat %0d;",
                       backend.directed.size(), backend.plans.size(), channels_busy, completion_queue.size(), host_beat);
      shown = 0;
      for (int tag = 0; tag < TAGS && shown < 6; tag++) begin
        if (commands[tag].open) begin
          text = {text, $sformatf(" tag %h next %0d of %0d%s", tag, commands[tag].next_offset, commands[tag].length,
                                  commands[tag].final_seen ? " (completion due)" : "")};
          shown++;
        end
      end
      return text;
    endfunction

    // Workload choices
    function int pick_free_tag();
      int tag;
      for (int attempt = 0; attempt < 64; attempt++) begin
        tag = tag_of(random.below(command_rows), random.below(SLICES));
        if (!commands[tag].open) return tag;
      end
      return -1;
    endfunction

    function int draw_length(int left);
      int length;
      int weights[$];
      weights = {3, 3, 3, 1};
      case (random.weighted(weights))
        0: length = 1;
        1: length = random.range(2, 4);
        2: length = random.range(5, 16);
        default: length = random.range(17, 64);
      endcase
      return length < left ? length : left;
    endfunction

    function order_t draw_order();
      int weights[$];
      weights = {3, 4, 2, 1, 1};
      return order_t'(random.weighted(weights));
    endfunction

    function void add_plan(int tag, order_t order, int gap_percent, longint settle_cycle);
      command_plan plan;
      plan = new(tag, commands[tag].length, commands[tag].generation, order, 2 * random.below(4), settle_cycle);
      plan.gap_percent = gap_percent;
      backend.plans.push_back(plan);
    endfunction

    // Host port. A slice has a sector waiting when one was ready LATENCY_LIMIT cycles before the end
    // of the slice's own last sector, so it should follow without a gap, or when one has been ready
    // for a whole sector time. A sector whose run completed while other sectors poured into its
    // slice may take longer than LATENCY_LIMIT to start, which the specification leaves open.
    function bit slice_waiting(int slice, longint now);
      for (int index = 0; index < TAGS / SLICES; index++) begin
        longint ready;
        ready = commands[index * SLICES + slice].ready_cycle();
        if (ready < 0) continue;
        if (ready + LATENCY_LIMIT <= slice_last_end[slice] + 1 || ready + BEATS <= now) return 1;
      end
      return 0;
    endfunction

    // A tag whose next sector could leave since the given cycle, else -1
    function int ready_since(longint since);
      for (int tag = 0; tag < TAGS; tag++) begin
        longint ready;
        ready = commands[tag].ready_cycle();
        if (ready >= 0 && ready <= since && !commands[tag].uncertain) return tag;
      end
      return -1;
    endfunction

    function bit any_waiting(longint now);
      for (int s = 0; s < SLICES; s++) begin
        if (slice_waiting(s, now)) return 1;
      end
      return 0;
    endfunction

    // Every first beat of another slice while a slice waits is one grant that it waited through
    function void count_grant(int slice, longint now);
      for (int s = 0; s < SLICES; s++) begin
        if (s == slice) continue;
        if (slice_waiting(s, now - 1)) begin
          merge_waits[s]++;
          if (merge_waits[s] > MERGE_WAIT_LIMIT && !merge_wait_reported) begin
            merge_wait_reported = 1;
            report($sformatf("slice %0d waited through %0d grants to other slices", s, merge_waits[s]));
          end
        end else begin
          merge_waits[s] = 0;
        end
      end
      if (merge_waits[slice] > merge_wait_max) merge_wait_max = merge_waits[slice];
      merge_waits[slice] = 0;
    endfunction

    function void take_completion(logic [15:0] data);
      logic [15:0] expected;
      if (completion_queue.size() == 0) begin
        report($sformatf("completion %h with no final sector before it", data));
        return;
      end
      expected = completion_queue.pop_front();
      if (data !== expected) report($sformatf("completion %h, expected %h", data, expected));
      commands[expected[7:0]].close();
    endfunction

    // Cycles in which no slice had a sector waiting do not count, so the figure measures the block
    // and not the gaps in our own traffic.
    function void count_cycle(bit valid, bit ready, longint now);
      if (!window_open || !ready) return;
      if (valid) begin
        window_cycles++;
      end else if (host_beat != 0 || any_waiting(now)) begin
        window_cycles++;
        window_bubbles++;
        if (verbose) $display("cycle %0d: host port idle with a sector ready (beat %0d)", now, host_beat);
      end
    endfunction

    function void take_host_beat(logic [63:0] data, logic last, logic [7:0] id, logic [8:0] user, longint now);
      logic [63:0] expected;
      bit final_sector;
      if (host_beat == 0) begin
        host_tag = id;
        host_offset = user[6:0];
        host_record = commands[host_tag];
        host_data_bad = 0;
        if (!host_record.open || host_record.final_seen) begin
          report($sformatf("sector %0d of tag %h on the host port, but the tag has no open command", host_offset, host_tag));
          host_record = null;
        end else if (host_offset != host_record.next_offset) begin
          report($sformatf("tag %h sent offset %0d, expected offset %0d", host_tag, host_offset, host_record.next_offset));
          host_record = null;
        end else begin
          host_record.uncertain = 0;
          host_record.first_beat[host_offset] = now;
          host_record.next_offset++;
          count_grant(host_tag % SLICES, now);
        end
      end

      if (host_record != null) begin
        final_sector = host_offset == host_record.length - 1;
        expected = beat_data(host_tag, host_offset, host_record.generation, host_record.winner[host_offset], host_beat);
        if (data !== expected && !host_data_bad) begin
          host_data_bad = 1;
          report($sformatf("tag %h offset %0d beat %0d data %h, expected %h (copy %0d)", host_tag, host_offset, host_beat,
                           data, expected, host_record.winner[host_offset]));
        end
        if (id !== 8'(host_tag) || user[6:0] !== 7'(host_offset) || user[8] !== final_sector) begin
          report($sformatf("tag %h offset %0d beat %0d: host_tid %h, host_tuser %b", host_tag, host_offset, host_beat, id, user));
        end
      end
      if (last !== (host_beat == BEATS - 1)) report($sformatf("host_tlast %b on beat %0d", last, host_beat));
      if (host_beat != BEATS - 1 && user[7] !== 1'b0) report($sformatf("error bit on beat %0d of tag %h", host_beat, host_tag));

      if (host_beat == BEATS - 1) begin
        sectors_seen++;
        slice_last_end[host_tag % SLICES] = now;
        if (host_record != null) begin
          bit crc_error;
          bit frame_error;
          crc_error = host_record.winner_crc[host_offset];
          frame_error = host_record.winner_frame[host_offset];
          if (user[7] !== (crc_error | frame_error)) begin
            report($sformatf("tag %h offset %0d error bit %b, expected %b", host_tag, host_offset, user[7], crc_error | frame_error));
          end
          if (crc_error) expected_crcs++;
          host_record.crc_failed |= crc_error;
          host_record.frame_failed |= frame_error;
          if (host_offset == host_record.length - 1) begin
            host_record.final_seen = 1;
            completion_queue.push_back({6'd0, host_record.frame_failed, host_record.crc_failed, 8'(host_tag)});
            completions_pushed++;
          end
        end
        host_record = null;
      end
      host_beat = (host_beat + 1) % BEATS;

      if (window_armed && !window_open && host_beat == 0 && sectors_seen >= 64) begin
        window_open = 1;
        window_first = sectors_seen;
      end
    endfunction
  endclass

endpackage
