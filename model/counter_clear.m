-- Counter read and clear handshake between pclk and clk

const
  COUNTERS: 2;
  WRAP: 4;
  WAIT_LIMIT: 10;
  LATE_RESET_EDGES: 3;
  RESET_CLK_EDGES: 11;
  RESET_PCLK_EDGES: 5;

  -- RTL choices. The first two set the other way fail. The third set to false gives
  -- the release 1.0 drain, which needs LATE_RESET_EDGES of 3.
  SELECT_RESET_BY_PRESETN: false;
  CLEAR_KEEPS_SAME_EDGE_EVENTS: true;
  DRAIN_CHECKS_CORE_READY: true;

type
  counter_t: 0..COUNTERS-1;
  value_t: 0..WRAP-1;
  stage_t: 1..2;
  events_t: 0..(1 << COUNTERS) - 1;
  choice_t: 0..2 * COUNTERS;
  phase_t: enum { IDLE, SETUP, ACCESS };

  -- REFUSED: decoded with READY 0; ABANDONED: a request cut off by presetn
  access_t: enum { NONE, REFUSED, WAITING, ABANDONED };

var
  -- clocks and reset pins
  -- A pclk period holds two or three clk edges, in any pattern, which covers clk
  -- periods from 6.7 to 10 ns against pclk at 20 ns, at every phase.
  clk_edges: 0..3;
  rst_n: boolean;
  presetn: boolean;
  rst_n_clk_edges: 0..RESET_CLK_EDGES;
  rst_n_pclk_edges: 0..RESET_PCLK_EDGES;
  presetn_clk_edges: 0..RESET_CLK_EDGES;
  presetn_pclk_edges: 0..RESET_PCLK_EDGES;

  -- reset synchronizers and the command FIFO's write side
  core_reset_sync: array [stage_t] of boolean;
  apb_reset_sync: array [stage_t] of boolean;
  fifo_reset_sync: array [stage_t] of boolean;
  open_ready: boolean;
  apb_release_late: boolean;
  fifo_release_late: boolean;

  -- APB master
  phase: phase_t;
  pwrite: boolean;
  paddr: counter_t;

  -- register file
  prdata: value_t;
  pready: boolean;
  pslverr: boolean;
  request: boolean;
  busy: boolean;
  draining: boolean;
  select: counter_t;
  clear_flag: boolean; -- clear in the RTL, a keyword here
  acknowledge_sync: array [stage_t] of boolean;
  ready_sync: array [stage_t] of boolean;

  -- core side
  slice_reset_q: boolean;
  slices_ready: boolean;
  core_ready: boolean;
  request_sync: array [stage_t] of boolean;
  acknowledge_q: boolean;
  counter: array [counter_t] of value_t;
  holding: value_t;

  -- checker state
  access: access_t;
  access_write: boolean;
  access_select: counter_t;
  decoded_in_setup: boolean;
  taken: boolean;
  returned: value_t;
  core_reset_hit: boolean;
  reset_age: 0..LATE_RESET_EDGES + 1;
  presetn_rose: boolean;
  wait_cycles: 0..WAIT_LIMIT;
  -- events since the core reset, less the values that clears took
  expected: array [counter_t] of value_t;
  loaded_select: counter_t;
  loaded_clear: boolean;

-- Combinational signals

function core_rst_n(): boolean;
begin
  return core_reset_sync[2];
end;

function apb_rst_n(): boolean;
begin
  return apb_reset_sync[2];
end;

function ready_bit(): boolean;
begin
  return ready_sync[2] & open_ready & !acknowledge_sync[2];
end;

function decode(): boolean;
begin
  return phase != IDLE & !busy;
end;

function counter_start(): boolean;
begin
  return decode() & !request & !draining & ready_bit();
end;

-- The core takes select and clear at the edge that sees the synchronized request
-- while acknowledge_q is low.
function sampling(): boolean;
begin
  return request | request_sync[1] | (request_sync[2] & !acknowledge_q);
end;

function event_of(events: events_t; c: counter_t): value_t;
begin
  return (events >> c) & 1;
end;

-- Asynchronous resets

procedure reset_core();
begin
  core_reset_sync[1] := false;
  core_reset_sync[2] := false;
  slice_reset_q := false;
  slices_ready := false;
  core_ready := false;
  request_sync[1] := false;
  request_sync[2] := false;
  acknowledge_q := false;
  for c: counter_t do
    counter[c] := 0;
    expected[c] := 0;
  end;
end;

procedure reset_apb();
begin
  apb_reset_sync[1] := false;
  apb_reset_sync[2] := false;
  prdata := 0;
  pready := false;
  pslverr := false;
  request := false;
  busy := false;
  draining := false;
  acknowledge_sync[1] := false;
  acknowledge_sync[2] := false;
  ready_sync[1] := false;
  ready_sync[2] := false;
  if SELECT_RESET_BY_PRESETN then
    select := 0;
  end;
end;

procedure reset_fifo();
begin
  fifo_reset_sync[1] := false;
  fifo_reset_sync[2] := false;
  open_ready := false;
end;

procedure end_access();
begin
  access := NONE;
  undefine access_write;
  undefine access_select;
  undefine returned;
  decoded_in_setup := false;
  taken := false;
  core_reset_hit := false;
  presetn_rose := false;
  reset_age := LATE_RESET_EDGES + 1;
end;

rule "rst_n falls"
  rst_n
==>
begin
  rst_n := false;
  reset_core();
  reset_fifo();
  if access = WAITING | access = ABANDONED then
    core_reset_hit := true;
  end;
  if access = WAITING then
    reset_age := 0;
  end;
end;

-- A release close to a pclk edge can leave the first stage of a synchronizer low for
-- one more edge while other flops already see the reset released.

ruleset fifo_late: boolean do
rule "rst_n rises"
  !rst_n & rst_n_clk_edges = RESET_CLK_EDGES & rst_n_pclk_edges = RESET_PCLK_EDGES
==>
begin
  rst_n := true;
  rst_n_clk_edges := 0;
  rst_n_pclk_edges := 0;
  fifo_release_late := fifo_late & presetn;
end;
end;

rule "presetn falls"
  presetn
==>
begin
  presetn := false;
  reset_apb();
  reset_fifo();
  phase := IDLE;
  pwrite := false;
  paddr := 0;
  wait_cycles := 0;
  if access = WAITING then
    access := ABANDONED;
    reset_age := LATE_RESET_EDGES + 1;
  elsif access = REFUSED then
    end_access();
  end;
end;

ruleset apb_late: boolean; fifo_late: boolean do
rule "presetn rises"
  !presetn & presetn_clk_edges = RESET_CLK_EDGES & presetn_pclk_edges = RESET_PCLK_EDGES
==>
begin
  presetn := true;
  presetn_clk_edges := 0;
  presetn_pclk_edges := 0;
  apb_release_late := apb_late;
  fifo_release_late := fifo_late & rst_n;
  if access = ABANDONED then
    presetn_rose := true;
  end;
end;
end;

-- One clk edge, with the events of each counter at that edge. The slices may
-- report ready at any edge after their reset, which covers the real 256 cycles.

ruleset events: events_t; ready_now: boolean do
rule "clk edge"
  clk_edges < 3
==>
var
  capture: boolean;
  before: value_t;
begin
  if core_rst_n() then
    capture := request_sync[2] & !acknowledge_q;
    before := counter[select];

    -- counters
    for c: counter_t do
      if capture & clear_flag & select = c then
        if CLEAR_KEEPS_SAME_EDGE_EVENTS then
          counter[c] := event_of(events, c);
        else
          counter[c] := 0;
        end;
      else
        counter[c] := (counter[c] + event_of(events, c)) % WRAP;
      end;
      expected[c] := (expected[c] + event_of(events, c)) % WRAP;
    end;

    -- request taken
    if capture then
      assert access = WAITING | access = ABANDONED "the core takes a request that no access made";
      assert !core_reset_hit "the core answers a request from before its reset";
      assert !(access = ABANDONED & presetn_rose) "the core takes a request after presetn has risen";
      assert !taken "the core takes one request twice";
      if access = WAITING then
        assert select = access_select & clear_flag = access_write "the core takes other flags than the access gave";
      else
        assert !clear_flag | (access_write & select = access_select) "a clear cut off by presetn reaches another counter";
      end;
      holding := before;
      taken := true;
      returned := before;
      if clear_flag then
        expected[select] := (expected[select] + WRAP - before) % WRAP;
      end;
    end;

    acknowledge_q := request_sync[2];
    request_sync[2] := request_sync[1];
    request_sync[1] := request;
    core_ready := slices_ready;
    if slice_reset_q & ready_now then
      slices_ready := true;
    end;
    slice_reset_q := true;
  end;

  if rst_n then
    core_reset_sync[2] := core_reset_sync[1];
    core_reset_sync[1] := true;
  end;

  if !rst_n & rst_n_clk_edges < RESET_CLK_EDGES then
    rst_n_clk_edges := rst_n_clk_edges + 1;
  end;
  if !presetn & presetn_clk_edges < RESET_CLK_EDGES then
    presetn_clk_edges := presetn_clk_edges + 1;
  end;
  clk_edges := clk_edges + 1;
end;
end;

-- One pclk edge, with the master's next access (0 for none)

ruleset next_access: choice_t do
rule "pclk edge"
  clk_edges >= 2
==>
var
  completing: boolean;
  decoding: boolean;
  starting: boolean;
  core_may_take: boolean;
  next_pready: boolean;
  next_pslverr: boolean;
begin
  completing := phase = ACCESS & pready;
  decoding := apb_rst_n() & decode();
  starting := counter_start();
  core_may_take := sampling();

  -- end of the transfer, as the master sees it
  if completing then
    assert access = REFUSED | access = WAITING "an access ends that was never decoded";
    assert access = REFUSED
           | (!request & !draining & !request_sync[1] & !request_sync[2] & !acknowledge_q
              & !acknowledge_sync[1] & !acknowledge_sync[2])
      "an access ends while the crossing is still busy";
    if access = REFUSED then
      assert pslverr "an access refused with READY 0 ends without pslverr";
      assert !decoded_in_setup | wait_cycles = 0 "an access refused with READY 0 waits";
    elsif pslverr then
      assert core_reset_hit "an access ends with pslverr although the core stayed out of reset";
    else
      assert taken "an access ends without pslverr before the core took it";
      assert prdata = returned "an access returns another value than the core took";
      assert !core_reset_hit | reset_age <= LATE_RESET_EDGES
        "an access ends without pslverr although the core reset early in its wait";
    end;
    end_access();
  end;
  if phase = ACCESS & !pready then
    assert wait_cycles < WAIT_LIMIT "an access waits too long";
    wait_cycles := wait_cycles + 1;
  end;
  if access = WAITING & reset_age <= LATE_RESET_EDGES then
    reset_age := reset_age + 1;
  end;

  -- decode
  if decoding then
    assert !request & !draining "a transfer is decoded while the crossing is busy";
    end_access();
    decoded_in_setup := phase = SETUP;
    if starting then
      access := WAITING;
      access_write := pwrite;
      access_select := paddr;
    else
      access := REFUSED;
    end;
  end;

  -- register file
  if apb_rst_n() then
    next_pready := false;
    next_pslverr := false;
    if pready & phase = ACCESS then
      busy := false;
    elsif decoding then
      busy := true;
    end;
    if request then
      if acknowledge_sync[2] then
        request := false;
        draining := true;
        prdata := holding;
      elsif !ready_sync[2] then
        request := false;
        next_pready := true;
        next_pslverr := true;
        prdata := 0;
      end;
    elsif draining then
      if !acknowledge_sync[2] then
        draining := false;
        next_pready := true;
        next_pslverr := DRAIN_CHECKS_CORE_READY & !ready_sync[2];
      end;
    elsif decoding then
      prdata := 0;
      if starting then
        request := true;
      else
        next_pready := true;
        next_pslverr := true;
      end;
    end;
    pready := next_pready;
    pslverr := next_pslverr;
    acknowledge_sync[2] := acknowledge_sync[1];
    acknowledge_sync[1] := acknowledge_q;
    ready_sync[2] := ready_sync[1];
    ready_sync[1] := core_ready;
  end;

  -- select and clear have no reset
  if starting then
    assert !core_may_take "select and clear are loaded while the core may take them";
    select := paddr;
    clear_flag := pwrite;
    loaded_select := paddr;
    loaded_clear := pwrite;
  end;

  if fifo_reset_sync[2] then
    open_ready := true;
  end;
  if rst_n & presetn then
    fifo_reset_sync[2] := fifo_reset_sync[1];
    fifo_reset_sync[1] := !fifo_release_late;
  end;
  if presetn then
    apb_reset_sync[2] := apb_reset_sync[1];
    apb_reset_sync[1] := !apb_release_late;
  end;
  apb_release_late := false;
  fifo_release_late := false;

  -- APB master
  if phase = SETUP then
    phase := ACCESS;
  elsif phase = IDLE | completing then
    if presetn & next_access > 0 then
      phase := SETUP;
      pwrite := (next_access - 1) / COUNTERS = 1;
      paddr := (next_access - 1) % COUNTERS;
    else
      phase := IDLE;
      pwrite := false;
      paddr := 0;
    end;
    wait_cycles := 0;
  end;

  if !rst_n & rst_n_pclk_edges < RESET_PCLK_EDGES then
    rst_n_pclk_edges := rst_n_pclk_edges + 1;
  end;
  if !presetn & presetn_pclk_edges < RESET_PCLK_EDGES then
    presetn_pclk_edges := presetn_pclk_edges + 1;
  end;
  clk_edges := 0;
end;
end;

-- Power-up with both resets asserted. select, clear and holding have no reset.

ruleset first_select: counter_t; first_clear: boolean; first_holding: value_t do
startstate
begin
  clk_edges := 0;
  rst_n := false;
  presetn := false;
  rst_n_clk_edges := 0;
  rst_n_pclk_edges := 0;
  presetn_clk_edges := 0;
  presetn_pclk_edges := 0;
  reset_core();
  reset_apb();
  reset_fifo();
  apb_release_late := false;
  fifo_release_late := false;
  phase := IDLE;
  pwrite := false;
  paddr := 0;
  select := first_select;
  clear_flag := first_clear;
  holding := first_holding;
  loaded_select := first_select;
  loaded_clear := first_clear;
  end_access();
  wait_cycles := 0;
end;
end;

-- Properties

invariant "every event is counted once across clears"
  forall c: counter_t do
    counter[c] = expected[c]
  end;

invariant "select and clear hold while the core may take them"
  sampling() -> (select = loaded_select & clear_flag = loaded_clear);
