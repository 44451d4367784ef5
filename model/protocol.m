-- Command, reply and reissue messages

-- One tick stands for a fraction of the 50 us control period. The block
-- period of the arm controller is fixed for a run and may differ from the
-- flywheel length by DRIFT ticks, which stands for the 100 ppm offset.
const
  LINK_COUNT: 2;
  FLY_LEN: 6;
  FLY_MARGIN: 2;
  DRIFT: 1;
  CYCLE_MOD: 2;
  MAX_AGE: 1;
  REPLY_SLOTS: 2;

  -- rule variants, each true in the design
  BUSY_FROM_START: true;
  COPY_NEWEST_SLOT: true;
  NOREPLY_ALL_MODULES: true;

type
  link_t: 0..LINK_COUNT-1;
  slot_t: 0..REPLY_SLOTS-1;
  echo_t: 0..CYCLE_MOD-1;
  attempt_t: 0..1;
  age_t: 0..MAX_AGE;
  tick_t: 0..2*FLY_LEN+2*DRIFT;
  count_t: 0..3;

  phase_t: enum { IDLE, START, ATTEMPT0, ATTEMPT1, FINISH };
  window_t: enum { SHUT, OPEN, CLOSED };
  controller_t: enum { REGULAR, STOPPED };
  fate_t: enum { NONE, ACCEPTED, DROPPED, MISSED };
  word_kind_t: enum { FRAME, NOREPLY };

  command_t: record
    echo: echo_t;
    attempt: attempt_t;
    age: age_t;
  end;

  reply_t: record
    echo: echo_t;
    attempt: attempt_t;
    age: age_t;
  end;

var
  -- arm controller
  controller: controller_t;
  period: tick_t;
  since_slot: tick_t;
  last_fate: fate_t;

  -- upstream receive buffer
  rx_slot: array [0..1] of boolean;
  good_count: count_t;

  -- scheduler
  phase: phase_t;
  armed: boolean;
  fly_count: tick_t;
  cycle: echo_t;
  attempt: attempt_t;
  queue_good: boolean;
  link_en: array [link_t] of boolean;
  cycle_en: array [link_t] of boolean;

  -- links and fibers
  window: array [link_t] of window_t;
  good: array [link_t] of boolean;
  down: array [link_t] of command_t;
  up: array [link_t] of array [slot_t] of reply_t;

  -- status bank words of this cycle
  word: array [link_t] of word_kind_t;

function busy(): boolean;
begin
  if BUSY_FROM_START then
    return phase != IDLE;
  end;
  return phase != IDLE & phase != START;
end;

function flywheel_due(): boolean;
begin
  return armed & !busy() & fly_count >= FLY_LEN + FLY_MARGIN;
end;

function slot_due(): boolean;
begin
  return controller = REGULAR & since_slot = period;
end;

-- start a control cycle
procedure start_cycle();
begin
  assert phase = IDLE "cycle start while a cycle runs";
  cycle := (cycle + 1) % CYCLE_MOD;
  phase := START;
  fly_count := 0;
  undefine attempt;
  for l: link_t do
    cycle_en[l] := link_en[l];
    good[l] := false;
    window[l] := SHUT;
  end;
  undefine word;

  -- age frames still on the fibers
  for l: link_t do
    if !isundefined(down[l].age) then
      if down[l].age = MAX_AGE then
        undefine down[l];
      else
        down[l].age := down[l].age + 1;
      end;
    end;
    for s: slot_t do
      if !isundefined(up[l][s].age) then
        if up[l][s].age = MAX_AGE then
          undefine up[l][s];
        else
          up[l][s].age := up[l][s].age + 1;
        end;
      end;
    end;
  end;
end;

-- launch one attempt on the links that need it
procedure launch(next: attempt_t);
begin
  attempt := next;
  for l: link_t do
    if cycle_en[l] & !good[l] then
      assert queue_good "command from a corrupted block";
      window[l] := OPEN;
      down[l].echo := cycle;
      down[l].attempt := next;
      down[l].age := 0;
    else
      window[l] := SHUT;
    end;
  end;
end;

procedure close_windows();
begin
  for l: link_t do
    if window[l] = OPEN then
      window[l] := CLOSED;
    end;
  end;
end;

-- write no-reply words
procedure noreply_pass();
begin
  for l: link_t do
    if !good[l] & (NOREPLY_ALL_MODULES | cycle_en[l]) then
      word[l] := NOREPLY;
    end;
  end;
  phase := FINISH;
end;

-- copy the record and end the cycle
procedure finish_cycle();
begin
  for l: link_t do
    assert !isundefined(word[l]) "stale word in the status record";
    assert (word[l] = FRAME) = good[l] "record word disagrees with the gathered state";
    window[l] := SHUT;
    good[l] := false;
  end;
  undefine word;
  undefine cycle_en;
  undefine attempt;
  phase := IDLE;
end;

-- scheduler sees a good block
procedure block_arrives();
var
  newest: 0..1;
begin
  if busy() then
    fly_count := 0;
    if last_fate = DROPPED & controller = REGULAR then
      error "two blocks dropped in a row";
    end;
    if last_fate = ACCEPTED & controller = REGULAR then
      error "block dropped in steady operation";
    end;
    last_fate := DROPPED;
  else
    if COPY_NEWEST_SLOT then
      newest := ((good_count + 3) % 4) % 2;
    else
      newest := good_count % 2;
    end;
    queue_good := rx_slot[newest];
    armed := true;
    last_fate := ACCEPTED;
    start_cycle();
  end;
end;

-- receive buffer takes a block
procedure deliver(block_ok: boolean);
begin
  rx_slot[good_count % 2] := block_ok;
  if block_ok then
    good_count := (good_count + 1) % 4;
    block_arrives();
  else
    last_fate := MISSED;
  end;
end;

-- status frame reaches a link
procedure receive(l: link_t; reply: reply_t; corrupt: boolean);
begin
  switch window[l]
  case OPEN:
    window[l] := CLOSED;
    if !corrupt & reply.echo = cycle & reply.attempt = attempt then
      assert reply.age = 0 "frame of another cycle gathered";
      assert cycle_en[l] "frame gathered for a disabled module";
      assert !good[l] "module gathered twice";
      good[l] := true;
      word[l] := FRAME;
    end;
  case SHUT, CLOSED:
  else
    error "frame in an unexpected window state";
  end;
end;

ruleset fast: boolean do
  startstate "reset"
  begin
    controller := REGULAR;
    period := (fast ? FLY_LEN + DRIFT : FLY_LEN - DRIFT);
    since_slot := 0;
    last_fate := NONE;
    rx_slot[0] := false;
    rx_slot[1] := false;
    good_count := 0;
    phase := IDLE;
    armed := false;
    fly_count := 0;
      cycle := 0;
    undefine attempt;
    queue_good := true;
    for l: link_t do
      link_en[l] := true;
      window[l] := SHUT;
      good[l] := false;
      undefine down[l];
      undefine up[l];
    end;
    undefine word;
    undefine cycle_en;
  end;
end;

-- arm controller
ruleset block_ok: boolean do
  rule "block at its slot"
    slot_due()
  ==>
  begin
    since_slot := 0;
    deliver(block_ok);
  end;

  rule "block after a stop"
    controller = STOPPED
  ==>
  begin
    controller := REGULAR;
    since_slot := 0;
    last_fate := NONE;
    deliver(block_ok);
  end;
end;

rule "block missing at its slot"
  slot_due()
==>
begin
  since_slot := 0;
  last_fate := MISSED;
end;

rule "controller stops"
  slot_due()
==>
begin
  controller := STOPPED;
  since_slot := 0;
  last_fate := NONE;
end;

-- software
rule "LINK_EN of link 1 toggles"
  phase = IDLE
==>
begin
  link_en[LINK_COUNT-1] := !link_en[LINK_COUNT-1];
end;

-- flywheel
rule "flywheel expires"
  flywheel_due()
==>
begin
  start_cycle();
end;

-- submodules and fibers
ruleset l: link_t do
  rule "command frame lost"
    !isundefined(down[l].age)
  ==>
  begin
    undefine down[l];
  end;

  ruleset copies: 1..REPLY_SLOTS do
    rule "submodule replies"
      !isundefined(down[l].age)
    ==>
    var
      left: 0..REPLY_SLOTS;
    begin
      left := copies;
      for s: slot_t do
        if left > 0 & isundefined(up[l][s].age) then
          up[l][s].echo := down[l].echo;
          up[l][s].attempt := down[l].attempt;
          up[l][s].age := down[l].age;
          left := left - 1;
        end;
      end;
      undefine down[l];
    end;
  end;

  ruleset s: slot_t do
    rule "status frame lost"
      !isundefined(up[l][s].age)
    ==>
    begin
      undefine up[l][s];
    end;

    ruleset corrupt: boolean do
      rule "status frame arrives"
        !isundefined(up[l][s].age)
      ==>
      var
        reply: reply_t;
      begin
        reply := up[l][s];
        undefine up[l][s];
        receive(l, reply, corrupt);
      end;
    end;
  end;
end;

-- time
rule "tick"
  !slot_due() & !flywheel_due()
==>
begin
  if controller = REGULAR then
    since_slot := since_slot + 1;
  end;
  if fly_count < FLY_LEN + FLY_MARGIN then
    fly_count := fly_count + 1;
  end;

  switch phase
  case START:
    phase := ATTEMPT0;
    launch(0);
  case ATTEMPT0:
    close_windows();
    if exists l: link_t do cycle_en[l] & !good[l] endexists then
      phase := ATTEMPT1;
      launch(1);
    else
      noreply_pass();
    end;
  case ATTEMPT1:
    close_windows();
    noreply_pass();
  case FINISH:
    finish_cycle();
  case IDLE:
  end;
end;

invariant "window open only in an attempt"
  forall l: link_t do
    window[l] = OPEN -> (phase = ATTEMPT0 | phase = ATTEMPT1)
  endforall;

invariant "flywheel never expires during a cycle"
  !(armed & phase != IDLE & fly_count >= FLY_LEN + FLY_MARGIN);

cover "block dropped after blocks return"
  last_fate = DROPPED;

cover "retry gathers a module"
  phase = ATTEMPT1 & exists l: link_t do good[l] endexists;

cover "disabled module in a cycle"
  phase = FINISH & exists l: link_t do !cycle_en[l] endexists;
