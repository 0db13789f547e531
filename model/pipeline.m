-- One slice, cycle by cycle: write port, arrival check, command table, scoreboard
-- with its write queue, scanner, pick and release engine

const
  COMMANDS: 2;
  LENGTH: 2;
  WORD: 2;
  POOL: 2;
  RELEASE_CYCLES: 2;
  QUEUE_LIMIT: 6;
  FAULTS: 1;
  STALL_LIMIT: 6;

  -- Checking switches. Each false value gives one of the counterexamples in the
  -- protocol models document.
  PICK_CHECKS_RUN: true;
  SCAN_CHECKS_END: true;
  SCAN_FORWARDS: true;
  FIRST_BEAT_IN_OPEN_CYCLE_IS_STALE: true;
  TIE_NEEDS_ACCEPTED_LANE0: true;

type
  lane_t: 0..1;
  slot_t: 0..POOL-1;
  credit_t: 0..POOL;
  command_t: 0..COMMANDS-1;
  offset_t: 0..LENGTH;
  sector_t: 0..LENGTH-1;
  word_t: 0..(LENGTH-1)/WORD;
  bit_t: 0..WORD-1;
  use_t: 0..1;
  use_count_t: 0..2;
  queue_index_t: 0..QUEUE_LIMIT-1;
  queue_count_t: 0..QUEUE_LIMIT;
  beat_count_t: 0..RELEASE_CYCLES-1;

  -- lane input this cycle: idle, last beat, or first beat of an original or a copy
  action_t: 0..1+2*COMMANDS*LENGTH;

  sector_id_t: record
    tag: command_t;
    offset: sector_t;
    use: use_t;
    copy: boolean;
  end;

  slot_state_t: enum { FREE, FILLING, HELD, RELEASING };

  slot_entry_t: record
    state: slot_state_t;
    id: sector_id_t;
    stale: boolean;
  end;

  row_t: record
    open: boolean;
    pick: offset_t;
    head: offset_t;
    run: offset_t;
    scan: boolean;
  end;

  check_stage_t: record
    valid: boolean;
    tag: command_t;
    offset: sector_t;
    lane: lane_t;
    slot: slot_t;
  end;

  release_t: record
    valid: boolean;
    lane: lane_t;
    slot: slot_t;
    beat: beat_count_t;
  end;

  mask_t: array [bit_t] of boolean;

  write_t: record
    tag: command_t;
    word: word_t;
    sets: mask_t;
    clears: mask_t;
  end;

  read_t: record
    valid: boolean;
    tag: command_t;
    word: word_t;
    end_at_read: offset_t;
    wait: 1..2;
    bits: mask_t;
  end;

var
  -- firmware and back-end
  uses: array [command_t] of use_count_t;
  outstanding: array [command_t] of boolean;
  active: array [command_t] of boolean;
  active_use: array [command_t] of use_t;
  sent: array [command_t] of array [sector_t] of boolean;
  credits: array [lane_t] of credit_t;
  sending: array [lane_t] of boolean;
  current: array [lane_t] of sector_id_t;
  faults_left: 0..FAULTS;
  delivered: array [command_t] of offset_t;

  -- credit return
  return_count: array [lane_t] of credit_t;
  free_pulse: array [lane_t] of boolean;

  -- write port and check
  slot: array [lane_t] of array [slot_t] of slot_entry_t;
  filling: array [lane_t] of slot_t;
  checked: array [lane_t] of check_stage_t;

  -- command table, scoreboard and scanner
  row: array [command_t] of row_t;
  macro: array [command_t] of array [sector_t] of boolean;
  queue_count: queue_count_t;
  queue: array [queue_index_t] of write_t;
  read: read_t;
  scan_last: command_t;

  -- pick and release
  candidate_valid: boolean;
  candidate: command_t;
  pick_last: command_t;
  release_next: release_t;
  release_now: release_t;

  -- cycles that a command's head sector has waited to be picked
  stall: array [command_t] of 0..STALL_LIMIT;

-- Helpers

function end_of(c: command_t): offset_t;
begin
  return row[c].pick + row[c].run;
end;

function use_limit(tag: command_t): use_count_t;
begin
  if tag = 0 then
    return 2;
  else
    return 1;
  end;
end;

function is_head(tag: command_t; offset: sector_t): boolean;
begin
  return forall o: sector_t do o < offset -> sent[tag][o] end;
end;

function is_start(a: action_t): boolean;
begin
  return a >= 2;
end;

function is_copy(a: action_t): boolean;
begin
  return a >= 2 + COMMANDS*LENGTH;
end;

function action_tag(a: action_t): command_t;
begin
  return ((a - 2) % (COMMANDS*LENGTH)) / LENGTH;
end;

function action_offset(a: action_t): sector_t;
begin
  return (a - 2) % LENGTH;
end;

function lane_action_ok(lane: lane_t; a: action_t): boolean;
var c: command_t; o: sector_t;
begin
  if a = 0 then
    return true;
  elsif a = 1 then
    return sending[lane];
  end;
  c := action_tag(a);
  o := action_offset(a);
  if sending[lane] | credits[lane] = 0 | !active[c] then
    return false;
  elsif is_copy(a) then
    return faults_left > 0 & credits[lane] > 1 & sent[c][o];
  else
    return !sent[c][o] & (credits[lane] > 1 | is_head(c, o));
  end;
end;

function occupied(lane: lane_t): credit_t;
var n: credit_t;
begin
  n := 0;
  for s: slot_t do
    if slot[lane][s].state != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function held(c: command_t; o: sector_t): boolean;
begin
  return exists l: lane_t do exists s: slot_t do
    (slot[l][s].state = HELD | slot[l][s].state = RELEASING)
    & slot[l][s].id.tag = c & slot[l][s].id.offset = o
  end end;
end;

function effective_bit(c: command_t; o: sector_t): boolean;
var bit: boolean;
begin
  bit := macro[c][o];
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].tag = c & queue[i].word = o / WORD then
        if queue[i].sets[o % WORD] then
          bit := true;
        elsif queue[i].clears[o % WORD] then
          bit := false;
        end;
      end;
    end;
  end;
  return bit;
end;

function in_check_stage(c: command_t; o: sector_t): boolean;
begin
  return exists l: lane_t do
    checked[l].valid & checked[l].tag = c & checked[l].offset = o
  end;
end;

function head_waits(c: command_t): boolean;
begin
  return exists l: lane_t do exists s: slot_t do
    slot[l][s].state = HELD & slot[l][s].id.tag = c & slot[l][s].id.offset = row[c].head
  end end;
end;

procedure free_slot(lane: lane_t; s: slot_t);
begin
  slot[lane][s].state := FREE;
  undefine slot[lane][s].id;
  undefine slot[lane][s].stale;
  return_count[lane] := return_count[lane] + 1;
end;

procedure set_release(var stage: release_t; lane: lane_t; s: slot_t);
begin
  stage.valid := true;
  stage.lane := lane;
  stage.slot := s;
  stage.beat := 0;
end;

procedure clear_release(var stage: release_t);
begin
  stage.valid := false;
  undefine stage.lane;
  undefine stage.slot;
  undefine stage.beat;
end;

procedure clear_check(var stage: check_stage_t);
begin
  stage.valid := false;
  undefine stage.tag;
  undefine stage.offset;
  undefine stage.lane;
  undefine stage.slot;
end;

-- Queued writes merge per word, and a later write to a bit overrides an earlier one
procedure enqueue(c: command_t; o: sector_t; value: boolean);
var found: boolean; b: bit_t; w: word_t;
begin
  b := o % WORD;
  w := o / WORD;
  found := false;
  for i: queue_index_t do
    if !found & i < queue_count then
      if queue[i].tag = c & queue[i].word = w then
        found := true;
        queue[i].sets[b] := value;
        queue[i].clears[b] := !value;
      end;
    end;
  end;
  if !found then
    assert queue_count < QUEUE_LIMIT "write queue overflow";
    queue[queue_count].tag := c;
    queue[queue_count].word := w;
    for i: bit_t do
      queue[queue_count].sets[i] := false;
      queue[queue_count].clears[i] := false;
    end;
    queue[queue_count].sets[b] := value;
    queue[queue_count].clears[b] := !value;
    queue_count := queue_count + 1;
  end;

  -- forward to a read in flight
  if SCAN_FORWARDS & read.valid then
    if read.tag = c & read.word = w then
      read.bits[b] := value;
    end;
  end;
end;

procedure drain_one();
begin
  if queue_count > 0 then
    for i: bit_t do
      if queue[0].word * WORD + i < LENGTH then
        if queue[0].sets[i] then
          macro[queue[0].tag][queue[0].word * WORD + i] := true;
        elsif queue[0].clears[i] then
          macro[queue[0].tag][queue[0].word * WORD + i] := false;
        end;
      end;
    end;
    for i: queue_index_t do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;
end;

procedure pick_sector(c: command_t; var stage: release_t);
var found: boolean;
begin
  found := false;
  for l: lane_t do
    for s: slot_t do
      if !found & slot[l][s].state = HELD then
        if slot[l][s].id.tag = c & slot[l][s].id.offset = row[c].pick then
          found := true;
          slot[l][s].state := RELEASING;
          set_release(stage, l, s);
        end;
      end;
    end;
  end;
  assert found "a pick finds no slot";
end;

-- One clock cycle

ruleset action0: action_t; action1: action_t; open: 0..COMMANDS; latency: 1..2 do
rule "cycle"
  lane_action_ok(0, action0) & lane_action_ok(1, action1)
  & (open = COMMANDS | (!outstanding[open] & uses[open] < use_limit(open)))
  & (!is_copy(action0) | !is_copy(action1))
  & (!is_start(action0) | action0 != action1)
==>
var
  action: array [lane_t] of action_t;
  before: array [command_t] of row_t;
  check_before: array [lane_t] of check_stage_t;
  moved: array [command_t] of boolean;
  ready_before: boolean;
  engine_idle: boolean;
  bypassed: boolean;
  pulse: array [lane_t] of boolean;
  read_issued: boolean;
  accept: array [lane_t] of boolean;
  tag: command_t;
  offset: sector_t;
  s: slot_t;
  found: boolean;
  count: offset_t;
  stop: boolean;
  c: command_t;
  clear_valid: boolean;
  clear_tag: command_t;
  clear_offset: sector_t;
begin
  action[0] := action0;
  clear_valid := false;
  action[1] := action1;

  -- open takes effect first
  if open != COMMANDS then
    assert !row[open].open "open of an open command";
    row[open].open := true;
    row[open].pick := 0;
    row[open].head := 0;
    row[open].run := 0;
    row[open].scan := false;
    for l: lane_t do
      for t: slot_t do
        if slot[l][t].state = FILLING then
          if slot[l][t].id.tag = open then
            slot[l][t].stale := true;
          end;
        end;
      end;
    end;
  end;

  before := row;
  check_before := checked;
  ready_before := exists k: command_t do row[k].open & row[k].run > 0 end;
  engine_idle := !release_now.valid & !release_next.valid;
  for k: command_t do
    moved[k] := false;
  end;

  -- credit return
  for l: lane_t do
    if free_pulse[l] then
      credits[l] := credits[l] + 1;
    end;
    pulse[l] := return_count[l] > 0;
    if pulse[l] then
      return_count[l] := return_count[l] - 1;
    end;
  end;

  -- release engine
  if release_now.valid then
    if release_now.beat = RELEASE_CYCLES - 1 then
      s := release_now.slot;
      tag := slot[release_now.lane][s].id.tag;
      offset := slot[release_now.lane][s].id.offset;
      assert slot[release_now.lane][s].id.use = uses[tag] - 1 "released data of an earlier use";
      assert outstanding[tag] & delivered[tag] = offset "sector released out of order or twice";
      assert row[tag].open & row[tag].head = offset "head does not match the release";
      delivered[tag] := delivered[tag] + 1;
      free_slot(release_now.lane, s);
      clear_valid := true;
      clear_tag := tag;
      clear_offset := offset;
      row[tag].head := row[tag].head + 1;
      if row[tag].head = LENGTH then
        assert row[tag].run = 0 & !in_check_stage(tag, offset) "command closes with work left";
        row[tag].open := false;
        undefine row[tag].pick;
        undefine row[tag].head;
        undefine row[tag].run;
        undefine row[tag].scan;
        outstanding[tag] := false;
        delivered[tag] := 0;
      end;
      clear_release(release_now);
    else
      release_now.beat := release_now.beat + 1;
    end;
  end;
  if !release_now.valid & release_next.valid then
    release_now := release_next;
    clear_release(release_next);
  end;

  -- check stage: scoreboard set, fast path, idle bypass
  bypassed := false;
  for l: lane_t do
    if check_before[l].valid then
      tag := check_before[l].tag;
      offset := check_before[l].offset;

      -- both lanes compare with the end as it stood at the start of the cycle
      if offset = before[tag].pick + before[tag].run then
        moved[tag] := true;
        row[tag].scan := true;
        if engine_idle & !ready_before & !bypassed & row[tag].run = 0 then
          bypassed := true;
          slot[check_before[l].lane][check_before[l].slot].state := RELEASING;
          set_release(release_next, check_before[l].lane, check_before[l].slot);
          row[tag].pick := row[tag].pick + 1;
        else
          row[tag].run := row[tag].run + 1;
        end;
      end;
      clear_check(checked[l]);
    end;
  end;

  -- pick, second level
  if candidate_valid then
    c := candidate;
    if !release_next.valid & row[c].open & (!PICK_CHECKS_RUN | before[c].run > 0) then
      assert !bypassed "pick and bypass in one cycle";
      assert row[c].run > 0 "pick of a sector the run does not count";
      pick_sector(c, release_next);
      row[c].pick := row[c].pick + 1;
      row[c].run := row[c].run - 1;
      pick_last := c;
    end;
  end;

  -- pick, first level
  candidate_valid := false;
  undefine candidate;
  for i: 1..COMMANDS do
    c := (pick_last + i) % COMMANDS;
    if !candidate_valid & before[c].open then
      if before[c].run > 0 then
        candidate_valid := true;
        candidate := c;
      end;
    end;
  end;

  -- scanner result
  read_issued := false;
  if read.valid then
    if read.wait = 2 then
      read.wait := 1;
    else
      c := read.tag;
      if SCAN_FORWARDS then
        for l: lane_t do
          if check_before[l].valid then
            if check_before[l].tag = c & check_before[l].offset / WORD = read.word then
              read.bits[check_before[l].offset % WORD] := true;
            end;
          end;
        end;
      end;
      if row[c].open & (!SCAN_CHECKS_END | (!moved[c] & end_of(c) = read.end_at_read)) then
        count := 0;
        stop := false;
        for b: bit_t do
          if !stop & read.word * WORD + b >= read.end_at_read & read.word * WORD + b < LENGTH then
            if read.bits[b] then
              count := count + 1;
            else
              stop := true;
            end;
          end;
        end;
        row[c].run := row[c].run + count;
        if count = 0 | end_of(c) = LENGTH then
          row[c].scan := false;
        end;
      end;
      read.valid := false;
      undefine read.tag;
      undefine read.word;
      undefine read.end_at_read;
      undefine read.wait;
      undefine read.bits;
    end;
  else
    -- scanner read of the word at the end of a run
    for i: 1..COMMANDS do
      c := (scan_last + i) % COMMANDS;
      if !read_issued & row[c].open then
        if before[c].scan & end_of(c) < LENGTH & !moved[c] then
          read_issued := true;
          scan_last := c;
          read.valid := true;
          read.tag := c;
          read.word := end_of(c) / WORD;
          read.end_at_read := end_of(c);
          read.wait := latency;
          for b: bit_t do
            if read.word * WORD + b < LENGTH then
              read.bits[b] := macro[c][read.word * WORD + b];
              if SCAN_FORWARDS then
                read.bits[b] := effective_bit(c, read.word * WORD + b);
              end;
            else
              read.bits[b] := false;
            end;
          end;
        end;
      end;
    end;
  end;

  -- write queue drains on port A, and on port B when the scanner is not reading
  drain_one();
  if !read_issued then
    drain_one();
  end;

  -- this cycle's writes join the queue
  for l: lane_t do
    if check_before[l].valid then
      enqueue(check_before[l].tag, check_before[l].offset, true);
    end;
  end;
  if clear_valid then
    enqueue(clear_tag, clear_offset, false);
  end;

  -- write port and arrival check
  for l: lane_t do
    accept[l] := false;
    if action[l] = 1 then
      s := filling[l];
      tag := slot[l][s].id.tag;
      offset := slot[l][s].id.offset;
      if slot[l][s].stale then
        accept[l] := false;
      elsif !row[tag].open then
        accept[l] := false;
      elsif offset < before[tag].pick then
        accept[l] := false;
      elsif held(tag, offset) then
        accept[l] := false;
      elsif l = 1 & accept[0] & slot[0][filling[0]].id.tag = tag & slot[0][filling[0]].id.offset = offset then
        accept[l] := false;
      elsif !TIE_NEEDS_ACCEPTED_LANE0 & l = 1 & action[0] = 1 then
        if slot[0][filling[0]].state = FILLING then
          accept[l] := !(slot[0][filling[0]].id.tag = tag & slot[0][filling[0]].id.offset = offset);
        else
          accept[l] := true;
        end;
      else
        accept[l] := true;
      end;

      if accept[l] then
        assert slot[l][s].id.use = uses[tag] - 1 "a copy of an earlier use is accepted";
        slot[l][s].state := HELD;
        checked[l].valid := true;
        checked[l].tag := tag;
        checked[l].offset := offset;
        checked[l].lane := l;
        checked[l].slot := s;
      end;
    end;
  end;
  for l: lane_t do
    if action[l] = 1 then
      if !accept[l] then
        assert slot[l][filling[l]].id.copy
          | held(slot[l][filling[l]].id.tag, slot[l][filling[l]].id.offset)
          | delivered[slot[l][filling[l]].id.tag] > slot[l][filling[l]].id.offset
          | !outstanding[slot[l][filling[l]].id.tag]
          | slot[l][filling[l]].id.use != uses[slot[l][filling[l]].id.tag] - 1
          "an original sector is dropped and no copy stands in for it";
        free_slot(l, filling[l]);
      end;
      undefine filling[l];
      sending[l] := false;
      undefine current[l];
    end;
  end;

  -- first beats take a slot
  for l: lane_t do
    if is_start(action[l]) then
      tag := action_tag(action[l]);
      offset := action_offset(action[l]);
      credits[l] := credits[l] - 1;
      sending[l] := true;
      current[l].tag := tag;
      current[l].offset := offset;
      current[l].use := active_use[tag];
      current[l].copy := is_copy(action[l]);
      if is_copy(action[l]) then
        faults_left := faults_left - 1;
      else
        sent[tag][offset] := true;
      end;
      found := false;
      for t: slot_t do
        if !found & slot[l][t].state = FREE then
          found := true;
          slot[l][t].state := FILLING;
          slot[l][t].id := current[l];
          slot[l][t].stale := FIRST_BEAT_IN_OPEN_CYCLE_IS_STALE & open = tag;
          filling[l] := t;
        end;
      end;
      assert found "first beat finds no free slot";
    end;
  end;

  -- firmware and back-end see the open from the next cycle
  if open != COMMANDS then
    uses[open] := uses[open] + 1;
    outstanding[open] := true;
    delivered[open] := 0;
    active[open] := true;
    active_use[open] := uses[open] - 1;
    for o: sector_t do
      sent[open][o] := false;
    end;
  end;

  free_pulse := pulse;

  -- bounded wait of a present head sector
  for k: command_t do
    if row[k].open & head_waits(k) then
      assert stall[k] < STALL_LIMIT "a present sector is left behind";
      stall[k] := stall[k] + 1;
    else
      stall[k] := 0;
    end;
  end;
end;
end;

startstate
begin
  for c: command_t do
    uses[c] := 0;
    outstanding[c] := false;
    active[c] := false;
    undefine active_use[c];
    delivered[c] := 0;
    stall[c] := 0;
    for o: sector_t do
      sent[c][o] := false;
      macro[c][o] := false;
    end;
    row[c].open := false;
    undefine row[c].pick;
    undefine row[c].head;
    undefine row[c].run;
    undefine row[c].scan;
  end;
  for l: lane_t do
    credits[l] := POOL;
    sending[l] := false;
    undefine current[l];
    return_count[l] := 0;
    free_pulse[l] := false;
    undefine filling[l];
    clear_check(checked[l]);
    for s: slot_t do
      slot[l][s].state := FREE;
      undefine slot[l][s].id;
      undefine slot[l][s].stale;
    end;
  end;
  faults_left := FAULTS;
  queue_count := 0;
  undefine queue;
  read.valid := false;
  undefine read.tag;
  undefine read.word;
  undefine read.end_at_read;
  undefine read.wait;
  undefine read.bits;
  scan_last := COMMANDS - 1;
  candidate_valid := false;
  undefine candidate;
  pick_last := COMMANDS - 1;
  clear_release(release_next);
  clear_release(release_now);
end;

-- Properties

invariant "credits and slots add up to the pool"
  forall l: lane_t do
    credits[l] + (free_pulse[l] ? 1 : 0) + return_count[l] + occupied(l) = POOL
  end;

invariant "one holder for each sector"
  forall l: lane_t do forall s: slot_t do forall m: lane_t do forall t: slot_t do
    (l != m | s != t)
    & (slot[l][s].state = HELD | slot[l][s].state = RELEASING)
    & (slot[m][t].state = HELD | slot[m][t].state = RELEASING)
    -> !(slot[l][s].id.tag = slot[m][t].id.tag & slot[l][s].id.offset = slot[m][t].id.offset)
  end end end end;

invariant "a run counts only accepted sectors"
  forall c: command_t do
    row[c].open -> forall o: sector_t do
      (o >= row[c].pick & o < end_of(c)) -> held(c, o)
    end
  end;

invariant "held sectors lie ahead of the pick pointer"
  forall l: lane_t do forall s: slot_t do
    slot[l][s].state = HELD
    -> (row[slot[l][s].id.tag].open & slot[l][s].id.offset >= row[slot[l][s].id.tag].pick)
  end end;

invariant "scoreboard matches the held slots"
  forall c: command_t do forall o: sector_t do
    effective_bit(c, o) = (held(c, o) & !in_check_stage(c, o))
  end end;

invariant "a sector at the end of a run is counted or looked for"
  forall c: command_t do
    (row[c].open & end_of(c) < LENGTH) ->
      (held(c, end_of(c)) -> (row[c].scan | in_check_stage(c, end_of(c))))
  end;

invariant "write queue within its bound"
  queue_count <= 2*POOL + 2;
