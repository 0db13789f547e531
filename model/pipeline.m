-- One tracker slice, cycle by cycle

const
  COMMANDS: 2;
  LENGTH: 2;
  WORD: 2;
  POOL: 2;
  BEATS: 2;
  QUEUE_DEPTH: 8;
  FAULTS: 1;
  PICK_HOLD: 2;
  STALL_LIMIT: 29;

  -- Decisions. Any other value gives one of the counterexamples in the protocol
  -- models document.
  RESCAN_ON_WRITE: true;
  SCAN_DROPS_COLLISION: true;
  PORT_B_OTHER_WORD: true;
  TIE_SKIPS_STALE_LANE0: true;
  FIRST_BEAT_IN_OPEN_CYCLE_IS_STALE: false;
  BACKEND_COPY_IN_OPEN_CYCLE: false;

  WORDS: (LENGTH + WORD - 1) / WORD;
  RETIRE_AGE: BEATS + 3;
  FLIGHTS: (RETIRE_AGE + BEATS - 1) / BEATS;
  -- A read that meets a write to its word may return any value. The count of
  -- values holds for words of up to two bits.
  NOISE: SCAN_DROPS_COLLISION ? 0 : 2 * WORD - 1;

type
  lane_t: 0..1;
  slot_t: 0..POOL-1;
  credit_t: 0..POOL;
  command_t: 0..COMMANDS-1;
  offset_t: 0..LENGTH;
  sector_t: 0..LENGTH-1;
  bit_t: 0..WORD-1;
  use_t: 0..1;
  use_count_t: 0..2;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  age_t: 1..RETIRE_AGE;
  flight_index_t: 0..FLIGHTS-1;
  flight_count_t: 0..FLIGHTS;
  hold_t: 0..PICK_HOLD + 2;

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
    run_end: offset_t;
    rescan: boolean;
  end;

  -- registered result of the arrival check
  check_t: record
    valid: boolean;
    tag: command_t;
    offset: sector_t;
    slot: slot_t;
    fast: boolean;
    at_pick: boolean;
  end;

  write_t: record
    tag: command_t;
    offset: sector_t;
    set: boolean;
  end;

  stage_t: record
    valid: boolean;
    row: command_t;
    pick: offset_t;
  end;

  select_t: record
    first: stage_t;
    second: stage_t;
    hold: hold_t;
    pointer: command_t;
  end;

  scan_phase_t: enum { IDLE, READ, SAMPLE, DATA, RESULT };

  scan_t: record
    phase: scan_phase_t;
    row: command_t;
    read_end: offset_t;
    extend: boolean;
    new_end: offset_t;
    again: boolean;
  end;

  next_t: record
    valid: boolean;
    found: boolean;
    tag: command_t;
    offset: sector_t;
    lane: lane_t;
    slot: slot_t;
  end;

  flight_t: record
    lane: lane_t;
    slot: slot_t;
    age: age_t;
  end;

var
  -- firmware and back-end
  use_limit: array [command_t] of use_count_t;
  uses: array [command_t] of use_count_t;
  outstanding: array [command_t] of boolean;
  active: array [command_t] of boolean;
  active_use: array [command_t] of use_t;
  sent: array [command_t] of array [sector_t] of boolean;
  credits: array [lane_t] of credit_t;
  sending: array [lane_t] of boolean;
  faults_left: 0..FAULTS;
  delivered: array [command_t] of offset_t;

  -- credit return
  pending: array [lane_t] of credit_t;
  pulse: array [lane_t] of boolean;

  -- write ports, slot table and arrival check
  slot: array [lane_t] of array [slot_t] of slot_entry_t;
  filling: array [lane_t] of slot_t;
  checked: array [lane_t] of check_t;
  dropped: array [lane_t] of boolean;

  -- command table, scoreboard and scanner
  row: array [command_t] of row_t;
  macro: array [command_t] of array [sector_t] of boolean;
  queue_count: queue_count_t;
  queue: array [queue_index_t] of write_t;
  scan_select: select_t;
  scan: scan_t;

  -- pick and release
  pick_select: select_t;
  next: next_t;
  flight_count: flight_count_t;
  flight: array [flight_index_t] of flight_t;

  -- cycles that a present sector at a pick pointer has waited
  stall: array [command_t] of 0..STALL_LIMIT;

-- Environment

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

-- The back-end starts a tag's new use no earlier than the cycle of its open, and
-- copies of the previous use only before it. An original's two beats come back to
-- back, while a copy may wait between them.
function lane_action_ok(lane: lane_t; a: action_t; open: 0..COMMANDS): boolean;
var c: command_t; o: sector_t;
begin
  if sending[lane] then
    return a = 1 | (a = 0 & slot[lane][filling[lane]].id.copy);
  elsif a <= 1 then
    return a = 0;
  elsif credits[lane] = 0 then
    return false;
  end;
  c := action_tag(a);
  o := action_offset(a);
  if is_copy(a) then
    return active[c] & sent[c][o] & faults_left > 0 & credits[lane] > 1
      & (open != c | BACKEND_COPY_IN_OPEN_CYCLE);
  elsif open = c then
    return credits[lane] > 1 | o = 0;
  else
    return outstanding[c] & !sent[c][o] & (credits[lane] > 1 | is_head(c, o));
  end;
end;

-- Slice state

function busy_slots(lane: lane_t): credit_t;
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

function in_state(c: command_t; o: sector_t; state: slot_state_t): boolean;
begin
  return exists l: lane_t do exists s: slot_t do
    slot[l][s].state = state & slot[l][s].id.tag = c & slot[l][s].id.offset = o
  end end;
end;

function held(c: command_t; o: sector_t): boolean;
begin
  return in_state(c, o, HELD) | in_state(c, o, RELEASING);
end;

function in_check(c: command_t; o: sector_t): boolean;
begin
  return exists l: lane_t do
    checked[l].valid & checked[l].tag = c & checked[l].offset = o
  end;
end;

function queued_set(c: command_t; o: sector_t): boolean;
begin
  return exists i: queue_index_t do
    i < queue_count & queue[i].set & queue[i].tag = c & queue[i].offset = o
  end;
end;

-- Macro bit with the queued writes applied in order
function effective_bit(c: command_t; o: sector_t): boolean;
var bit: boolean;
begin
  bit := macro[c][o];
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].tag = c & queue[i].offset = o then
        bit := queue[i].set;
      end;
    end;
  end;
  return bit;
end;

function same_word(a: write_t; b: write_t): boolean;
begin
  return a.tag = b.tag & a.offset / WORD = b.offset / WORD;
end;

function current_valid(): boolean;
begin
  return exists i: flight_index_t do
    i < flight_count & flight[i].age <= BEATS - 1
  end;
end;

function requests_pick(r: row_t): boolean;
begin
  if r.open then
    return r.run_end != r.pick;
  end;
  return false;
end;

function requests_scan(r: row_t): boolean;
begin
  if r.open then
    return r.rescan & r.run_end < LENGTH;
  end;
  return false;
end;

procedure clear_stage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.row;
  undefine stage.pick;
end;

procedure clear_check(var stage: check_t);
begin
  stage.valid := false;
  undefine stage.tag;
  undefine stage.offset;
  undefine stage.slot;
  undefine stage.fast;
  undefine stage.at_pick;
end;

procedure clear_next(var stage: next_t);
begin
  stage.valid := false;
  undefine stage.found;
  undefine stage.tag;
  undefine stage.offset;
  undefine stage.lane;
  undefine stage.slot;
end;

procedure clear_scan(var stage: scan_t);
begin
  stage.phase := IDLE;
  undefine stage.row;
  undefine stage.read_end;
  undefine stage.extend;
  undefine stage.new_end;
  undefine stage.again;
end;

procedure close_row(var r: row_t);
begin
  r.open := false;
  undefine r.pick;
  undefine r.run_end;
  undefine r.rescan;
end;

procedure free_slot(lane: lane_t; s: slot_t);
begin
  slot[lane][s].state := FREE;
  undefine slot[lane][s].id;
  undefine slot[lane][s].stale;
end;

-- Two-level round-robin choice: the second stage holds the choice made two cycles
-- ago, and nothing is taken for the hold cycles after a take.
procedure step_select(var select: select_t; request: array [command_t] of boolean;
                      picks: array [command_t] of offset_t; take: boolean; hold: hold_t);
var c: command_t; found: boolean;
begin
  if take then
    select.pointer := (select.second.row + 1) % COMMANDS;
    select.hold := hold;
  elsif select.hold > 0 then
    select.hold := select.hold - 1;
  end;
  select.second := select.first;
  clear_stage(select.first);
  found := false;
  for i: 0..COMMANDS-1 do
    c := (select.pointer + i) % COMMANDS;
    if !found & request[c] then
      found := true;
      select.first.valid := true;
      select.first.row := c;
      if !isundefined(picks[c]) then
        select.first.pick := picks[c];
      end;
    end;
  end;
end;

-- One clock cycle

ruleset action0: action_t; action1: action_t; open: 0..COMMANDS; noise: 0..NOISE do
rule "cycle"
  lane_action_ok(0, action0, open) & lane_action_ok(1, action1, open)
  & (open = COMMANDS | (!outstanding[open] & uses[open] < use_limit[open]))
  & (!is_copy(action0) | !is_copy(action1))
  & (!is_start(action0) | action0 != action1)
  & (noise = 0 | scan.phase = READ)
==>
var
  action: array [lane_t] of action_t;
  rows: array [command_t] of row_t;
  slots: array [lane_t] of array [slot_t] of slot_entry_t;
  checks: array [lane_t] of check_t;
  drops: array [lane_t] of boolean;
  pulses: array [lane_t] of boolean;
  sampled: array [command_t] of array [sector_t] of boolean;
  scanning: scan_t;
  fills: array [lane_t] of slot_t;

  -- pick and release
  picking: boolean;
  pick_row: command_t;
  pick_offset: offset_t;
  starting_next: boolean;
  bypass_ready: boolean;
  start: boolean;
  start_lane: lane_t;
  start_slot: slot_t;
  retiring: boolean;
  retire_lane: lane_t;
  retire_slot: slot_t;
  retire_tag: command_t;
  retire_offset: sector_t;
  found: boolean;

  -- fast path and bypass
  fast: array [lane_t] of boolean;
  follows: array [lane_t] of boolean;
  extend: array [lane_t] of boolean;
  extend_end: array [lane_t] of offset_t;
  bypass: array [lane_t] of boolean;

  -- scanner
  issuing: boolean;
  issue_row: command_t;
  result: boolean;
  applied: boolean;
  collided: boolean;
  bits: array [bit_t] of boolean;
  word: 0..WORDS;
  first_zero: offset_t;
  zero_found: boolean;
  offset_at: 0..LENGTH+WORD;

  -- write queue
  drain0: boolean;
  drain1: boolean;
  writes: array [0..2] of write_t;
  write_count: 0..3;
  pops: 0..2;

  -- arrival check
  arrive: array [lane_t] of boolean;
  accept: array [lane_t] of boolean;
  stale: array [lane_t] of boolean;
  duplicate: array [lane_t] of boolean;
  touched: boolean;
  tag: command_t;
  offset: sector_t;
  s: slot_t;

  -- rows
  opened: boolean;
  extended0: boolean;
  extended1: boolean;
  picked: boolean;
  retired: boolean;
  issued: boolean;
  written: boolean;
  again: boolean;
  quiet: boolean;
  request: array [command_t] of boolean;
  picks: array [command_t] of offset_t;
  use: use_t;
  total: 0..POOL+2;
begin
  action[0] := action0;
  action[1] := action1;
  rows := row;
  slots := slot;
  checks := checked;
  drops := dropped;
  pulses := pulse;
  sampled := macro;
  scanning := scan;
  fills := filling;

  -- release engine
  retiring := false;
  if flight_count > 0 then
    if flight[0].age = RETIRE_AGE then
      retiring := true;
      retire_lane := flight[0].lane;
      retire_slot := flight[0].slot;
      retire_tag := slot[retire_lane][retire_slot].id.tag;
      retire_offset := slot[retire_lane][retire_slot].id.offset;
    end;
  end;

  picking := pick_select.second.valid & pick_select.hold = 0 & !next.valid;
  if picking then
    pick_row := pick_select.second.row;
    pick_offset := pick_select.second.pick;
    assert rows[pick_row].open "pick of a closed row";
    assert pick_offset < LENGTH "pick beyond the length";
    assert !in_state(pick_row, pick_offset, RELEASING)
      & !(next.valid & next.tag = pick_row & next.offset = pick_offset)
      "a sector is picked twice";
  end;

  starting_next := false;
  if next.valid then
    starting_next := next.found & !current_valid();
  end;
  bypass_ready := !current_valid() & !next.valid;

  -- fast path and idle bypass of last cycle's arrivals
  for l: lane_t do
    fast[l] := false;
    follows[l] := false;
    if checks[l].valid then
      fast[l] := checks[l].fast;
      if checks[1-l].valid then
        follows[l] := checks[1-l].tag = checks[l].tag & checks[1-l].offset = checks[l].offset + 1;
      end;
      extend_end[l] := checks[l].offset + (follows[l] ? 2 : 1);
    end;
  end;
  extend[0] := fast[0];
  extend[1] := fast[1] & !(fast[0] & follows[0]);
  bypass[0] := extend[0] & bypass_ready;
  if bypass[0] then
    bypass[0] := checks[0].at_pick;
  end;
  bypass[1] := extend[1] & bypass_ready & !bypass[0];
  if bypass[1] then
    bypass[1] := checks[1].at_pick;
  end;

  start := starting_next | bypass[0] | bypass[1];
  if starting_next then
    start_lane := next.lane;
    start_slot := next.slot;
  elsif bypass[0] then
    start_lane := 0;
    start_slot := checks[0].slot;
  elsif bypass[1] then
    start_lane := 1;
    start_slot := checks[1].slot;
  end;
  if picking then
    for l: lane_t do
      if bypass[l] then
        assert checks[l].tag != pick_row "pick and bypass on one row";
      end;
    end;
  end;

  -- scanner issue and result
  issuing := scan_select.second.valid & scan_select.hold = 0 & scan.phase = IDLE;
  if issuing then
    issue_row := scan_select.second.row;
    assert rows[issue_row].open "scan of a closed row";
  end;
  result := scan.phase = RESULT;

  -- write queue drain, port A every cycle and port B when the scanner leaves it
  drain0 := queue_count > 0;
  drain1 := false;
  if drain0 & queue_count > 1 & scan.phase != READ then
    drain1 := !PORT_B_OTHER_WORD | !same_word(queue[0], queue[1]);
    if drain1 then
      assert !same_word(queue[0], queue[1]) "both ports write one scoreboard word";
    end;
  end;

  -- scanner read, with a write on port A to the same word spoiling the data
  if scan.phase = READ then
    word := (scan.read_end % LENGTH) / WORD;
    collided := false;
    if drain0 then
      collided := queue[0].tag = scan.row & queue[0].offset / WORD = word;
    end;
    for b: bit_t do
      bits[b] := false;
      if word * WORD + b < LENGTH then
        bits[b] := sampled[scan.row][word * WORD + b];
      end;
      if collided & !SCAN_DROPS_COLLISION then
        bits[b] := (noise / (b = 0 ? 1 : 2)) % 2 = 1;
      end;
    end;
    if !SCAN_DROPS_COLLISION then
      collided := false;
    end;
    zero_found := false;
    first_zero := (word + 1) * WORD > LENGTH ? LENGTH : (word + 1) * WORD;
    for b: bit_t do
      offset_at := word * WORD + b;
      if !zero_found & offset_at >= scan.read_end % LENGTH & !bits[b] then
        zero_found := true;
        first_zero := offset_at > LENGTH ? LENGTH : offset_at;
      end;
    end;
  end;

  -- arrival check
  for l: lane_t do
    arrive[l] := action[l] = 1;
    accept[l] := false;
    stale[l] := false;
    duplicate[l] := false;
  end;
  for l: lane_t do
    if arrive[l] then
      s := filling[l];
      tag := slots[l][s].id.tag;
      offset := slots[l][s].id.offset;
      stale[l] := slots[l][s].stale | open = tag;
      duplicate[l] := held(tag, offset);
      if l = 1 & arrive[0] then
        if slots[0][filling[0]].id.tag = tag & slots[0][filling[0]].id.offset = offset then
          duplicate[l] := duplicate[l] | !TIE_SKIPS_STALE_LANE0 | !stale[0];
        end;
      end;
      if !stale[l] & rows[tag].open & !duplicate[l] then
        accept[l] := offset >= rows[tag].pick;
      end;
    end;
  end;

  -- command table
  for r: command_t do
    opened := open = r;
    extended0 := false;
    extended1 := false;
    if extend[0] then
      extended0 := checks[0].tag = r;
    end;
    if extend[1] then
      extended1 := checks[1].tag = r;
    end;
    picked := false;
    if picking then
      picked := pick_row = r;
    end;
    retired := false;
    if retiring then
      retired := retire_tag = r;
    end;
    issued := false;
    if issuing then
      issued := issue_row = r;
    end;
    written := false;
    if drain0 then
      written := queue[0].set & queue[0].tag = r;
    end;
    if drain1 then
      written := written | (queue[1].set & queue[1].tag = r);
    end;
    written := written & RESCAN_ON_WRITE;
    again := false;
    applied := false;
    if result then
      if scan.row = r then
        again := scan.again;
        quiet := rows[r].open & !extended0 & !extended1 & !opened;
        if quiet then
          quiet := !rows[r].rescan;
        end;
        applied := scan.extend & quiet;
      end;
    end;

    if (extended0 | extended1 | picked | issued) & !opened then
      assert rows[r].open "event on a closed row";
    end;

    if opened then
      row[r].open := true;
      row[r].pick := 0;
      row[r].run_end := 0;
      row[r].rescan := true;
    elsif rows[r].open then
      row[r].rescan := extended0 | extended1 | again | written | (rows[r].rescan & !issued);
      if extended0 then
        row[r].run_end := extend_end[0];
      elsif extended1 then
        row[r].run_end := extend_end[1];
      elsif applied then
        assert scan.new_end > rows[r].run_end "scan result moves the end back";
        row[r].run_end := scan.new_end;
      end;
      if picked then
        row[r].pick := pick_offset + 1;
      elsif extended0 & bypass[0] then
        row[r].pick := checks[0].offset + 1;
      elsif extended1 & bypass[1] then
        row[r].pick := checks[1].offset + 1;
      end;
      if retired & retire_offset = LENGTH - 1 then
        close_row(row[r]);
      end;
    end;
  end;

  -- selects take this cycle's requests
  for r: command_t do
    request[r] := requests_pick(rows[r]);
    if rows[r].open then
      picks[r] := rows[r].pick;
    else
      undefine picks[r];
    end;
  end;
  step_select(pick_select, request, picks, picking, PICK_HOLD);
  for r: command_t do
    request[r] := requests_scan(rows[r]);
    undefine picks[r];
  end;
  step_select(scan_select, request, picks, issuing, 2);

  -- scanner stages
  if issuing then
    scan.phase := READ;
    scan.row := issue_row;
    scan.read_end := rows[issue_row].run_end;
  elsif scan.phase = READ then
    scan.phase := SAMPLE;
    if scan.read_end = LENGTH then
      scan.extend := false;
      scan.again := collided;
    else
      scan.extend := !collided & bits[scan.read_end % WORD];
      scan.again := collided
        | (!zero_found & word + 1 < WORDS);
    end;
    if scan.extend then
      scan.new_end := first_zero;
    end;
    undefine scan.read_end;
  elsif scan.phase = SAMPLE then
    scan.phase := DATA;
  elsif scan.phase = DATA then
    scan.phase := RESULT;
  elsif scan.phase = RESULT then
    clear_scan(scan);
  end;

  -- next register
  if picking then
    next.valid := true;
    next.found := false;
    next.tag := pick_row;
    next.offset := pick_offset;
  elsif starting_next then
    clear_next(next);
  elsif next.valid & !next.found then
    found := false;
    for l: lane_t do
      for t: slot_t do
        if !found & slots[l][t].state = HELD then
          if slots[l][t].id.tag = next.tag & slots[l][t].id.offset = next.offset then
            found := true;
            next.found := true;
            next.lane := l;
            next.slot := t;
            slot[l][t].state := RELEASING;
          end;
        end;
      end;
    end;
    assert found "picked sector has no slot";
  end;

  -- sector start
  if start then
    tag := slots[start_lane][start_slot].id.tag;
    offset := slots[start_lane][start_slot].id.offset;
    assert slots[start_lane][start_slot].id.use = uses[tag] - 1 "released data of an earlier use";
    assert outstanding[tag] & delivered[tag] = offset "sector released out of order or twice";
    delivered[tag] := delivered[tag] + 1;
    slot[start_lane][start_slot].state := RELEASING;
  end;

  -- sectors in the read pipeline age, and the oldest retires
  if retiring then
    for i: flight_index_t do
      if i + 1 < flight_count then
        flight[i] := flight[i + 1];
      end;
    end;
    flight_count := flight_count - 1;
    undefine flight[flight_count];
  end;
  for i: flight_index_t do
    if i < flight_count then
      flight[i].age := flight[i].age + 1;
    end;
  end;
  if start then
    assert flight_count < FLIGHTS "read pipeline overflow";
    flight[flight_count].lane := start_lane;
    flight[flight_count].slot := start_slot;
    flight[flight_count].age := 1;
    flight_count := flight_count + 1;
  end;

  if retiring then
    free_slot(retire_lane, retire_slot);
    if retire_offset = LENGTH - 1 then
      assert delivered[retire_tag] = LENGTH
        & forall l: lane_t do forall t: slot_t do
            (slot[l][t].state = HELD | slot[l][t].state = RELEASING) -> slot[l][t].id.tag != retire_tag
          end end
        & !exists l: lane_t do checks[l].valid & checks[l].tag = retire_tag end
        "command closes with work left";
      outstanding[retire_tag] := false;
    end;
  end;

  -- write queue: drained entries land in the macro, then this cycle's sets and clear join
  pops := 0;
  if drain0 then
    macro[queue[0].tag][queue[0].offset] := queue[0].set;
    pops := 1;
  end;
  if drain1 then
    macro[queue[1].tag][queue[1].offset] := queue[1].set;
    pops := 2;
  end;
  write_count := 0;
  for l: lane_t do
    if checks[l].valid then
      writes[write_count].tag := checks[l].tag;
      writes[write_count].offset := checks[l].offset;
      writes[write_count].set := true;
      write_count := write_count + 1;
    end;
  end;
  if retiring then
    writes[write_count].tag := retire_tag;
    writes[write_count].offset := retire_offset;
    writes[write_count].set := false;
    write_count := write_count + 1;
  end;
  assert queue_count + write_count <= QUEUE_DEPTH + pops "write queue overflow";
  for i: queue_index_t do
    if i + pops < queue_count then
      queue[i] := queue[i + pops];
    end;
  end;
  queue_count := queue_count - pops;
  for i: queue_index_t do
    if i >= queue_count then
      undefine queue[i];
    end;
  end;
  for i: 0..2 do
    if i < write_count then
      queue[queue_count] := writes[i];
      queue_count := queue_count + 1;
    end;
  end;

  -- arrivals: accepted slots are held, the rest freed
  for l: lane_t do
    clear_check(checked[l]);
    dropped[l] := false;
    if arrive[l] then
      s := filling[l];
      if accept[l] then
        assert slots[l][s].id.use = uses[slots[l][s].id.tag] - 1 "a copy of an earlier use is accepted";
        slot[l][s].state := HELD;
        checked[l].valid := true;
        checked[l].tag := slots[l][s].id.tag;
        checked[l].offset := slots[l][s].id.offset;
        checked[l].slot := s;
        tag := slots[l][s].id.tag;
        touched := open = tag;
        if result then
          touched := touched | scanning.row = tag;
        end;
        for k: lane_t do
          if checks[k].valid then
            touched := touched | checks[k].tag = tag;
          end;
        end;
        checked[l].fast := slots[l][s].id.offset = rows[tag].run_end & !touched;
        if checked[l].fast then
          checked[l].at_pick := slots[l][s].id.offset = rows[slots[l][s].id.tag].pick;
        end;
      else
        dropped[l] := true;
      end;
    end;
  end;
  for l: lane_t do
    if arrive[l] & !accept[l] then
      s := filling[l];
      tag := slots[l][s].id.tag;
      offset := slots[l][s].id.offset;
      assert slots[l][s].id.copy | held(tag, offset) | delivered[tag] > offset
        | !outstanding[tag] | slots[l][s].id.use != uses[tag] - 1
        "an original sector is dropped and no copy stands in for it";
      free_slot(l, s);
    end;
    if arrive[l] then
      undefine filling[l];
      sending[l] := false;
    end;
  end;

  -- an open marks the slots being filled for its command
  if open != COMMANDS then
    for l: lane_t do
      for t: slot_t do
        if slots[l][t].state = FILLING & !(arrive[l] & fills[l] = t) then
          if slots[l][t].id.tag = open then
            slot[l][t].stale := true;
          end;
        end;
      end;
    end;
  end;

  -- first beats take the lowest free slot of the pool
  for l: lane_t do
    if is_start(action[l]) then
      tag := action_tag(action[l]);
      offset := action_offset(action[l]);
      if open = tag & !is_copy(action[l]) then
        use := uses[tag];
      else
        use := active_use[tag];
      end;
      found := false;
      for t: slot_t do
        if !found & slots[l][t].state = FREE then
          found := true;
          slot[l][t].state := FILLING;
          slot[l][t].id.tag := tag;
          slot[l][t].id.offset := offset;
          slot[l][t].id.use := use;
          slot[l][t].id.copy := is_copy(action[l]);
          slot[l][t].stale := FIRST_BEAT_IN_OPEN_CYCLE_IS_STALE & open = tag;
          filling[l] := t;
        end;
      end;
      assert found "first beat finds no free slot";
    end;
  end;

  -- credits: the back-end counts a pulse, and the pools' counters send one a cycle
  for l: lane_t do
    if pulses[l] then
      credits[l] := credits[l] + 1;
    end;
    total := pending[l] + (drops[l] ? 1 : 0);
    if retiring then
      if retire_lane = l then
        total := total + 1;
      end;
    end;
    pulse[l] := total > 0;
    pending[l] := total - (total > 0 ? 1 : 0);
  end;

  -- back-end and firmware
  if open != COMMANDS then
    uses[open] := uses[open] + 1;
    outstanding[open] := true;
    active[open] := true;
    active_use[open] := uses[open] - 1;
    delivered[open] := 0;
    for o: sector_t do
      sent[open][o] := false;
    end;
  end;
  for l: lane_t do
    if is_start(action[l]) then
      credits[l] := credits[l] - 1;
      sending[l] := true;
      if is_copy(action[l]) then
        faults_left := faults_left - 1;
      else
        sent[action_tag(action[l])][action_offset(action[l])] := true;
      end;
    end;
  end;

  -- bounded wait of a present sector at the pick pointer
  for c: command_t do
    found := false;
    if row[c].open then
      if row[c].pick < LENGTH then
        found := in_state(c, row[c].pick, HELD);
      end;
    end;
    if rows[c].open & found then
      found := row[c].pick = rows[c].pick;
    end;
    if found then
      assert stall[c] < STALL_LIMIT "a present sector is left behind";
      stall[c] := stall[c] + 1;
    else
      stall[c] := 0;
    end;
  end;
end;
end;

-- Two commands of one use each, or tag 0 used twice alone with a copy
ruleset reuse: boolean do
startstate
begin
  for c: command_t do
    if reuse then
      use_limit[c] := (c = 0 ? 2 : 0);
    else
      use_limit[c] := 1;
    end;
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
    close_row(row[c]);
  end;
  for l: lane_t do
    credits[l] := POOL;
    sending[l] := false;
    pending[l] := 0;
    pulse[l] := false;
    undefine filling[l];
    clear_check(checked[l]);
    dropped[l] := false;
    for s: slot_t do
      slot[l][s].state := FREE;
      undefine slot[l][s].id;
      undefine slot[l][s].stale;
    end;
  end;
  faults_left := (reuse ? FAULTS : 0);
  queue_count := 0;
  undefine queue;
  clear_scan(scan);
  clear_stage(scan_select.first);
  clear_stage(scan_select.second);
  scan_select.hold := 0;
  scan_select.pointer := 0;
  clear_stage(pick_select.first);
  clear_stage(pick_select.second);
  pick_select.hold := 0;
  pick_select.pointer := 0;
  clear_next(next);
  flight_count := 0;
  undefine flight;
end;
end;

-- Properties

invariant "credits and slots add up to the pool"
  forall l: lane_t do
    credits[l] + (pulse[l] ? 1 : 0) + pending[l] + (dropped[l] ? 1 : 0) + busy_slots(l) = POOL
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
    row[c].open -> (row[c].pick <= row[c].run_end
      & forall o: sector_t do
          (o >= row[c].pick & o < row[c].run_end) -> in_state(c, o, HELD)
        end)
  end;

invariant "held sectors lie ahead of the pick pointer"
  forall l: lane_t do forall s: slot_t do
    slot[l][s].state = HELD
    -> (row[slot[l][s].id.tag].open
        & (slot[l][s].id.offset >= row[slot[l][s].id.tag].pick
           | (next.valid & !next.found & next.tag = slot[l][s].id.tag & next.offset = slot[l][s].id.offset)))
  end end;

invariant "scoreboard matches the held slots"
  forall c: command_t do forall o: sector_t do
    effective_bit(c, o) = (held(c, o) & !in_check(c, o))
  end end;

invariant "a sector at the end of a run is counted or looked for"
  forall c: command_t do
    row[c].open -> (row[c].run_end < LENGTH ->
      (in_state(c, row[c].run_end, HELD) ->
        (in_check(c, row[c].run_end) | queued_set(c, row[c].run_end) | row[c].rescan
         | (scan.phase != IDLE & scan.row = c))))
  end;
