-- Slot and credit protocol of one slice, message by message

const
  COMMANDS: 2;
  LENGTH: 2;
  POOL: 2;
  USES: 2;
  FAULTS: 1;
  CHANNEL_DEPTH: 1;
  HOST_DEPTH: 1;

  -- A copy whose first beat reaches the slice after its tag was reopened cannot be
  -- told from new data. Setting this false lets the open overtake such a copy.
  REOPEN_AFTER_FIRST_BEATS: true;

  -- True gives the plan's first rule, which dropped a sector with a framing error.
  FRAMING_ERROR_DROPS: false;

type
  lane_t: 0..1;
  slot_t: 0..POOL-1;
  credit_t: 0..POOL;
  command_t: 0..COMMANDS-1;
  tag_t: 0..COMMANDS;
  offset_t: 0..LENGTH;
  sector_t: 0..LENGTH-1;
  use_t: 0..USES-1;
  use_count_t: 0..USES;

  beat_t: enum { FIRST, LAST };

  -- Sectors come from fixed channels, so which pool a sector takes is set by its layout
  layout_t: enum { ANY_LANE, ONE_LANE, CROSSED };

  beat_message_t: record
    beat: beat_t;
    tag: tag_t;
    offset: offset_t;
    use: use_t;
    framing: boolean;
  end;

  channel_t: record
    count: 0..CHANNEL_DEPTH;
    entry: array [0..CHANNEL_DEPTH-1] of beat_message_t;
  end;

  slot_state_t: enum { FREE, FILLING, HELD, RELEASING };

  slot_entry_t: record
    state: slot_state_t;
    tag: tag_t;
    offset: offset_t;
    use: use_t;
    stale: boolean;
    framing: boolean;
  end;

  row_t: record
    open: boolean;
    pick: offset_t;
    head: offset_t;
    framing: boolean;
  end;

  host_message_t: record
    tag: command_t;
    offset: sector_t;
    use: use_t;
    final: boolean;
    flagged: boolean;
    framing_status: boolean;
  end;

  completion_t: record
    tag: command_t;
    framing_status: boolean;
  end;

var
  layout: layout_t;

  -- firmware
  uses: array [command_t] of use_count_t;
  outstanding: array [command_t] of boolean;
  open_pending: array [command_t] of boolean;

  -- back-end
  credits: array [lane_t] of credit_t;
  active: array [command_t] of boolean;
  active_use: array [command_t] of use_t;
  sent: array [command_t] of array [sector_t] of boolean;
  sending: array [lane_t] of boolean;
  current: array [lane_t] of beat_message_t;
  faults_left: 0..FAULTS;

  -- wires
  channel: array [lane_t] of channel_t;
  credit_return: array [lane_t] of credit_t;

  -- slice
  slot: array [lane_t] of array [slot_t] of slot_entry_t;
  filling: array [lane_t] of slot_t;
  row: array [command_t] of row_t;
  engine_busy: boolean;
  engine_lane: lane_t;
  engine_slot: slot_t;

  -- host
  host_count: 0..HOST_DEPTH;
  host_queue: array [0..HOST_DEPTH-1] of host_message_t;
  expected: array [command_t] of offset_t;
  framing_seen: array [command_t] of boolean;
  completion_count: 0..COMMANDS;
  completion_queue: array [0..COMMANDS-1] of completion_t;

-- Channel helpers

procedure push_beat(lane: lane_t; message: beat_message_t);
begin
  assert channel[lane].count < CHANNEL_DEPTH "channel overflow";
  channel[lane].entry[channel[lane].count] := message;
  channel[lane].count := channel[lane].count + 1;
end;

procedure pop_beat(lane: lane_t);
begin
  for i: 0..CHANNEL_DEPTH-1 do
    if i + 1 < channel[lane].count then
      channel[lane].entry[i] := channel[lane].entry[i + 1];
    end;
  end;
  channel[lane].count := channel[lane].count - 1;
  undefine channel[lane].entry[channel[lane].count];
end;

function first_beats_queued(lane: lane_t): credit_t;
var n: credit_t;
begin
  n := 0;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < channel[lane].count then
      if channel[lane].entry[i].beat = FIRST then
        n := n + 1;
      end;
    end;
  end;
  return n;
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

function older_copy_queued(tag: command_t): boolean;
begin
  return exists lane: lane_t do
    exists i: 0..CHANNEL_DEPTH-1 do
      i < channel[lane].count
      & channel[lane].entry[i].beat = FIRST
      & channel[lane].entry[i].tag = tag
    end
  end;
end;

-- Only tag 0 is reopened, which is enough for a stale copy and keeps the states down
function use_limit(tag: command_t): use_count_t;
begin
  if tag = 0 then
    return USES;
  else
    return 1;
  end;
end;

function lane_allowed(lane: lane_t; tag: command_t; offset: sector_t): boolean;
begin
  switch layout
  case ONE_LANE:
    return lane = 0;
  case CROSSED:
    return lane = (tag + offset) % 2;
  else
    return true;
  end;
end;

function is_head(tag: command_t; offset: sector_t): boolean;
begin
  return forall o: sector_t do o < offset -> sent[tag][o] end;
end;

procedure free_slot(lane: lane_t; s: slot_t);
begin
  slot[lane][s].state := FREE;
  undefine slot[lane][s].tag;
  undefine slot[lane][s].offset;
  undefine slot[lane][s].use;
  undefine slot[lane][s].stale;
  undefine slot[lane][s].framing;
  credit_return[lane] := credit_return[lane] + 1;
end;

procedure start_sector(lane: lane_t; tag: tag_t; offset: offset_t; use: use_t);
var message: beat_message_t;
begin
  credits[lane] := credits[lane] - 1;
  message.beat := FIRST;
  message.tag := tag;
  message.offset := offset;
  message.use := use;
  message.framing := false;
  push_beat(lane, message);
  sending[lane] := true;
  current[lane] := message;
end;

-- Firmware

ruleset c: command_t do
  rule "firmware opens a tag"
    !outstanding[c] & !open_pending[c] & uses[c] < use_limit(c)
  ==>
  begin
    uses[c] := uses[c] + 1;
    outstanding[c] := true;
    open_pending[c] := true;
  end;
end;

ruleset c: command_t do
  rule "firmware takes a completion"
    completion_count > 0 & completion_queue[0].tag = c
  ==>
  begin
    assert outstanding[c] "completion of a command that is not outstanding";
    assert expected[c] = LENGTH "completion before all of its sectors";
    assert completion_queue[0].framing_status = framing_seen[c] "completion status wrong";
    outstanding[c] := false;
    expected[c] := 0;
    framing_seen[c] := false;
    for i: 0..COMMANDS-1 do
      if i + 1 < completion_count then
        completion_queue[i] := completion_queue[i + 1];
      end;
    end;
    completion_count := completion_count - 1;
    undefine completion_queue[completion_count];
  end;
end;

-- Slice takes the open

ruleset c: command_t do
  rule "slice opens a command"
    open_pending[c] & (!REOPEN_AFTER_FIRST_BEATS | !older_copy_queued(c))
  ==>
  begin
    assert !row[c].open "open of a command that is still open";
    row[c].open := true;
    row[c].pick := 0;
    row[c].head := 0;
    row[c].framing := false;
    for lane: lane_t do
      for s: slot_t do
        if slot[lane][s].state = FILLING then
          if slot[lane][s].tag = c then
            slot[lane][s].stale := true;
          end;
        end;
      end;
    end;
    open_pending[c] := false;

    -- back-end learns of the read
    active[c] := true;
    active_use[c] := uses[c] - 1;
    for o: sector_t do
      sent[c][o] := false;
    end;
  end;
end;

-- Back-end

ruleset lane: lane_t; c: command_t; o: sector_t do
  rule "back-end starts a sector"
    !sending[lane] & credits[lane] > 0 & channel[lane].count < CHANNEL_DEPTH
    & active[c] & !sent[c][o] & lane_allowed(lane, c, o)
    & (credits[lane] > 1 | is_head(c, o))
  ==>
  begin
    sent[c][o] := true;
    start_sector(lane, c, o, active_use[c]);
  end;
end;

ruleset lane: lane_t; c: command_t; o: sector_t do
  rule "back-end starts a duplicate"
    faults_left > 0
    & !sending[lane] & credits[lane] > 1 & channel[lane].count < CHANNEL_DEPTH
    & active[c] & sent[c][o]
  ==>
  begin
    faults_left := faults_left - 1;
    start_sector(lane, c, o, active_use[c]);
  end;
end;

ruleset lane: lane_t; c: command_t do
  rule "back-end starts a sector beyond the length"
    faults_left > 0
    & !sending[lane] & credits[lane] > 1 & channel[lane].count < CHANNEL_DEPTH
    & active[c]
  ==>
  begin
    faults_left := faults_left - 1;
    start_sector(lane, c, LENGTH, active_use[c]);
  end;
end;

ruleset lane: lane_t do
  rule "back-end starts a sector beyond the table"
    faults_left > 0
    & !sending[lane] & credits[lane] > 1 & channel[lane].count < CHANNEL_DEPTH
  ==>
  begin
    faults_left := faults_left - 1;
    start_sector(lane, COMMANDS, 0, 0);
  end;
end;

-- Only a tag that will never open again can take a sector that is not open, or
-- the copy would count as that tag's later data.
ruleset lane: lane_t; c: command_t do
  rule "back-end starts a sector of a closed tag"
    faults_left > 0
    & !sending[lane] & credits[lane] > 1 & channel[lane].count < CHANNEL_DEPTH
    & uses[c] = use_limit(c) & !outstanding[c]
  ==>
  begin
    faults_left := faults_left - 1;
    start_sector(lane, c, 0, uses[c] - 1);
  end;
end;

ruleset lane: lane_t; framing: boolean do
  rule "back-end ends a sector"
    sending[lane] & channel[lane].count < CHANNEL_DEPTH
    & (!framing | faults_left > 0)
  ==>
  var message: beat_message_t;
  begin
    if framing then
      faults_left := faults_left - 1;
    end;
    message := current[lane];
    message.beat := LAST;
    message.framing := framing;
    push_beat(lane, message);
    sending[lane] := false;
    undefine current[lane];
  end;
end;

ruleset lane: lane_t do
  rule "back-end takes a credit"
    credit_return[lane] > 0
  ==>
  begin
    credit_return[lane] := credit_return[lane] - 1;
    credits[lane] := credits[lane] + 1;
  end;
end;

-- Slice write port

ruleset lane: lane_t do
  rule "slice takes a first beat"
    channel[lane].count > 0 & channel[lane].entry[0].beat = FIRST
  ==>
  var found: boolean;
  begin
    assert isundefined(filling[lane]) "first beat while a sector is being filled";
    found := false;
    for s: slot_t do
      if !found & slot[lane][s].state = FREE then
        found := true;
        slot[lane][s].state := FILLING;
        slot[lane][s].tag := channel[lane].entry[0].tag;
        slot[lane][s].offset := channel[lane].entry[0].offset;
        slot[lane][s].use := channel[lane].entry[0].use;
        slot[lane][s].stale := false;
        slot[lane][s].framing := false;
        filling[lane] := s;
      end;
    end;
    assert found "first beat finds no free slot";
    pop_beat(lane);
  end;
end;

ruleset lane: lane_t do
  rule "slice takes a last beat"
    channel[lane].count > 0 & channel[lane].entry[0].beat = LAST
  ==>
  var s: slot_t; tag: tag_t; offset: offset_t; drop: boolean;
  begin
    assert !isundefined(filling[lane]) "last beat without a first beat";
    s := filling[lane];
    tag := slot[lane][s].tag;
    offset := slot[lane][s].offset;
    assert tag = channel[lane].entry[0].tag & offset = channel[lane].entry[0].offset
      "last beat of another sector";
    slot[lane][s].framing := channel[lane].entry[0].framing;

    -- arrival check in order of precedence
    if slot[lane][s].stale then
      drop := true;
    elsif tag = COMMANDS then
      drop := true;
    elsif !row[tag].open then
      drop := true;
    elsif offset < row[tag].pick | offset >= LENGTH then
      drop := true;
    elsif exists l: lane_t do exists t: slot_t do
            (slot[l][t].state = HELD | slot[l][t].state = RELEASING)
            & slot[l][t].tag = tag & slot[l][t].offset = offset end end then
      drop := true;
    elsif FRAMING_ERROR_DROPS & slot[lane][s].framing then
      drop := true;
    else
      drop := false;
    end;

    if drop then
      free_slot(lane, s);
    else
      assert slot[lane][s].use = uses[tag] - 1 "a copy of an earlier use is accepted";
      slot[lane][s].state := HELD;
    end;
    undefine filling[lane];
    pop_beat(lane);
  end;
end;

-- Release engine

ruleset c: command_t; lane: lane_t; s: slot_t do
  rule "slice picks a sector"
    !engine_busy & row[c].open
    & slot[lane][s].state = HELD & slot[lane][s].tag = c & slot[lane][s].offset = row[c].pick
  ==>
  begin
    slot[lane][s].state := RELEASING;
    row[c].pick := row[c].pick + 1;
    engine_busy := true;
    engine_lane := lane;
    engine_slot := s;
  end;
end;

rule "slice ends a release"
  engine_busy & host_count < HOST_DEPTH
==>
var tag: command_t; offset: sector_t; message: host_message_t;
begin
  alias entry: slot[engine_lane][engine_slot] do
    tag := entry.tag;
    offset := entry.offset;
    assert row[tag].open & row[tag].head = offset "release out of order";
    row[tag].framing := row[tag].framing | entry.framing;
    message.tag := tag;
    message.offset := offset;
    message.use := entry.use;
    message.final := offset = LENGTH - 1;
    message.flagged := entry.framing;
    message.framing_status := row[tag].framing;
  end;
  host_queue[host_count] := message;
  host_count := host_count + 1;

  free_slot(engine_lane, engine_slot);
  engine_busy := false;
  undefine engine_lane;
  undefine engine_slot;

  row[tag].head := row[tag].head + 1;
  if row[tag].head = LENGTH then
    row[tag].open := false;
    undefine row[tag].pick;
    undefine row[tag].head;
    undefine row[tag].framing;
  end;
end;

-- Host port

rule "host takes a sector"
  host_count > 0 & completion_count < COMMANDS
==>
begin
  alias message: host_queue[0] do
    assert outstanding[message.tag] & message.use = uses[message.tag] - 1
      "sector of an earlier use delivered";
    assert message.offset = expected[message.tag] "sector out of order or twice";
    assert message.final = (message.offset = LENGTH - 1) "final flag wrong";
    expected[message.tag] := expected[message.tag] + 1;
    framing_seen[message.tag] := framing_seen[message.tag] | message.flagged;
    if message.final then
      completion_queue[completion_count].tag := message.tag;
      completion_queue[completion_count].framing_status := message.framing_status;
      completion_count := completion_count + 1;
    end;
  end;
  for i: 0..HOST_DEPTH-1 do
    if i + 1 < host_count then
      host_queue[i] := host_queue[i + 1];
    end;
  end;
  host_count := host_count - 1;
  undefine host_queue[host_count];
end;

-- Every tag used up and the wires empty
rule "finished"
  forall c: command_t do uses[c] = use_limit(c) & !outstanding[c] end
  & forall lane: lane_t do channel[lane].count = 0 & !sending[lane] & credit_return[lane] = 0 end
==>
begin
  assert forall lane: lane_t do credits[lane] = POOL end "credits lost";
end;

ruleset start_layout: layout_t do
startstate
begin
  layout := start_layout;
  for c: command_t do
    uses[c] := 0;
    outstanding[c] := false;
    open_pending[c] := false;
    active[c] := false;
    undefine active_use[c];
    for o: sector_t do
      sent[c][o] := false;
    end;
    row[c].open := false;
    undefine row[c].pick;
    undefine row[c].head;
    undefine row[c].framing;
    expected[c] := 0;
    framing_seen[c] := false;
  end;

  for lane: lane_t do
    credits[lane] := POOL;
    sending[lane] := false;
    undefine current[lane];
    channel[lane].count := 0;
    undefine channel[lane].entry;
    credit_return[lane] := 0;
    undefine filling[lane];
    for s: slot_t do
      slot[lane][s].state := FREE;
      undefine slot[lane][s].tag;
      undefine slot[lane][s].offset;
      undefine slot[lane][s].use;
      undefine slot[lane][s].stale;
      undefine slot[lane][s].framing;
    end;
  end;

  faults_left := FAULTS;
  engine_busy := false;
  undefine engine_lane;
  undefine engine_slot;
  host_count := 0;
  undefine host_queue;
  completion_count := 0;
  undefine completion_queue;
end;
end;

-- Properties

invariant "credits and slots add up to the pool"
  forall lane: lane_t do
    credits[lane] + credit_return[lane] + first_beats_queued(lane) + occupied(lane) = POOL
  end;

invariant "one holder for each sector"
  forall l: lane_t do forall s: slot_t do forall m: lane_t do forall t: slot_t do
    (l != m | s != t)
    & (slot[l][s].state = HELD | slot[l][s].state = RELEASING)
    & (slot[m][t].state = HELD | slot[m][t].state = RELEASING)
    -> !(slot[l][s].tag = slot[m][t].tag & slot[l][s].offset = slot[m][t].offset)
  end end end end;

invariant "held sectors lie ahead of the head"
  forall l: lane_t do forall s: slot_t do
    slot[l][s].state = HELD
    -> (slot[l][s].tag < COMMANDS & row[slot[l][s].tag].open
        & slot[l][s].offset >= row[slot[l][s].tag].pick)
  end end;

liveness "every command completes"
  forall c: command_t do uses[c] = use_limit(c) & !outstanding[c] end;
