-- Status gather pipeline, cycle by cycle

-- Every rule firing is one core_clk edge. Stage k of the pipe holds the
-- frame granted k edges ago. A window or a frame stays open at most
-- WINDOW_MAX cycles here, which is enough for frames to meet at the arbiter.
const
  LINK_COUNT: 2;
  GRANT_GAP: 4;
  DEPTH: 7;
  WINDOW_MAX: 2;
  LATENCY_LIMIT: 12;
  COPY_READS: 2;

  -- bank write slots, in edges after the grant
  RAW0_AGE: 3;
  RAW1_AGE: 4;
  PROC1_AGE: 5;
  PROC0_AGE: 6;
  LIMIT_AGE: 5;

  -- rule variants, each true in the design
  DONE_WITH_READY: true;
  PASS_WAITS_FOR_DRAIN: true;
  WINDOW_GUARDS_FRAME: true;
  FREEZE_AFTER_PASS: true;
  CYCLE_ENDS_AFTER_COPY: true;
  BANKS_ALTERNATE: true;

type
  link_t: 0..LINK_COUNT-1;
  stage_t: 0..DEPTH-1;
  timer_t: 0..WINDOW_MAX;
  latency_t: 0..15;
  gap_t: 0..GRANT_GAP;
  read_t: 0..COPY_READS;

  event_t: enum { QUIET, SYNC, END_GOOD, END_FAULT, END_BAD, TIMEOUT, STRAY };
  link_state_t: enum { OFF, WAIT, RECV, VERDICT, DONE };
  content_t: enum { FRAME, GARBAGE };
  sched_t: enum { IDLE, ATTEMPT0, ATTEMPT1, NOREPLY };
  gather_t: enum { COLLECT, DRAIN, PASS, SUMMARY, COPY };
  word_t: enum { FRAME_WORDS, NOREPLY_WORDS };
  entry_t: enum { OLD, CURRENT_FRAME, PATTERN };
  flags_t: array [link_t] of boolean;

  stage_rec: record
    link: link_t;
    fault: boolean;
    bank: 0..1;
    latency: latency_t;
    contended: boolean;
  end;

var
  -- links
  lstate: array [link_t] of link_state_t;
  timer: array [link_t] of timer_t;
  ready: array [link_t] of boolean;
  content: array [link_t] of content_t;
  fault: array [link_t] of boolean;
  good: array [link_t] of boolean;
  ready_age: array [link_t] of latency_t;

  -- scheduler
  sched: sched_t;
  bank: 0..1;

  -- gather
  gather: gather_t;
  pointer: link_t;
  since_grant: gap_t;
  pipe: array [stage_t] of stage_rec;
  gathered: array [link_t] of boolean;
  pass_link: link_t;
  pass_word: 0..1;
  any_fault: boolean;
  reads_left: read_t;
  reader_bank: 0..1;

  -- status bank and recorder entries of this cycle
  word: array [link_t] of word_t;
  entry: array [link_t] of entry_t;
  frozen: boolean;

function is_done(l: link_t): boolean;
begin
  return lstate[l] = OFF | lstate[l] = DONE | (lstate[l] = VERDICT & !DONE_WITH_READY);
end;

function all_done(): boolean;
begin
  return forall l: link_t do is_done(l) endforall;
end;

function event_allowed(l: link_t; e: event_t): boolean;
begin
  switch e
  case QUIET:
    return !((lstate[l] = WAIT | lstate[l] = RECV) & timer[l] = WINDOW_MAX);
  case SYNC, TIMEOUT:
    return lstate[l] = WAIT;
  case END_GOOD, END_FAULT, END_BAD:
    return lstate[l] = RECV;
  case STRAY:
    return lstate[l] = OFF | lstate[l] = DONE;
  end;
  return false;
end;

function pipe_empty(): boolean;
begin
  return forall k: stage_t do isundefined(pipe[k].bank) endforall;
end;

procedure freeze();
begin
  assert pipe_empty() "freeze before the trip cycle's last recorder write";
  for l: link_t do
    assert entry[l] != OLD "recorder shows an old frame as current";
  end;
  frozen := true;
end;

-- launch an attempt on links without a good reply
procedure launch(good_before: flags_t);
begin
  for l: link_t do
    if !good_before[l] then
      lstate[l] := WAIT;
      timer[l] := 0;
    else
      lstate[l] := OFF;
    end;
  end;
end;

-- start a control cycle
procedure start_cycle();
var
  none: flags_t;
begin
  if BANKS_ALTERNATE then
    bank := 1 - bank;
  end;
  for l: link_t do
    assert !ready[l] "frame left in a link at the cycle start";
    good[l] := false;
    none[l] := false;
    gathered[l] := false;
    if !frozen then
      entry[l] := OLD;
    end;
  end;
  undefine word;
  any_fault := false;
  launch(none);
  sched := ATTEMPT0;
end;

-- end the cycle after the record copy
procedure end_cycle();
begin
  for l: link_t do
    assert !ready[l] "frame lost at the cycle end";
    assert !isundefined(word[l]) "module without a word at the cycle end";
    assert (word[l] = FRAME_WORDS) = gathered[l] "status word disagrees with the gathered state";
    lstate[l] := OFF;
    undefine timer[l];
  end;
  assert pipe_empty() "frame in the pipe at the cycle end";
  undefine pass_link;
  undefine pass_word;
  sched := IDLE;
  gather := COLLECT;
end;

startstate "reset"
begin
  for l: link_t do
    lstate[l] := OFF;
    undefine timer[l];
    ready[l] := false;
    undefine content[l];
    undefine fault[l];
    good[l] := false;
    undefine ready_age[l];
    gathered[l] := false;
    entry[l] := OLD;
  end;
  sched := IDLE;
  bank := 0;
  gather := COLLECT;
  pointer := 0;
  since_grant := GRANT_GAP;
  undefine pipe;
  undefine pass_link;
  undefine pass_word;
  any_fault := false;
  undefine reads_left;
  undefine reader_bank;
  undefine word;
  frozen := false;
end;

ruleset e0: event_t do
ruleset e1: event_t do
ruleset start: boolean do
ruleset pace: boolean do
rule "core_clk edge"
  event_allowed(0, e0) & event_allowed(1, e1) & (start -> sched = IDLE)
  & (!pace -> !isundefined(reader_bank))
==>
var
  event: array [link_t] of event_t;
  grant: boolean;
  granted: link_t;
  port_users: array [0..1] of 0..4;
  stage: stage_rec;
  pass_stalls: boolean;
  done_before: boolean;
  drain_before: boolean;
  good_before: flags_t;
  gathered_before: flags_t;
begin
  event[0] := e0;
  event[1] := e1;
  port_users[0] := 0;
  port_users[1] := 0;

  -- sample the state before the edge
  done_before := all_done();
  drain_before := (forall l: link_t do !ready[l] endforall) & pipe_empty();
  for l: link_t do
    good_before[l] := good[l];
    gathered_before[l] := gathered[l];
  end;

  -- pick a grant from the state before the edge
  grant := false;
  if since_grant >= GRANT_GAP - 1 then
    for i: link_t do
      if !grant & ready[(pointer + i) % LINK_COUNT] then
        grant := true;
        granted := (pointer + i) % LINK_COUNT;
      end;
    end;
  end;

  -- capture at the 8:1 stage and release the frame register
  if !isundefined(pipe[0].bank) then
    assert content[pipe[0].link] = FRAME "frame register changed before capture";
    ready[pipe[0].link] := false;
    undefine content[pipe[0].link];
    undefine fault[pipe[0].link];
    undefine ready_age[pipe[0].link];
  end;

  -- write raw words to bank and recorder
  if !isundefined(pipe[RAW0_AGE].bank) then
    stage := pipe[RAW0_AGE];
    port_users[stage.bank] := port_users[stage.bank] + 1;
    assert stage.bank = bank "frame written into the other cycle's bank";
    assert isundefined(word[stage.link]) | word[stage.link] != NOREPLY_WORDS "frame overwrites a no-reply word";
    assert isundefined(word[stage.link]) "frame written twice";
    word[stage.link] := FRAME_WORDS;
    if !frozen then
      entry[stage.link] := CURRENT_FRAME;
    end;
  end;
  if !isundefined(pipe[RAW1_AGE].bank) then
    port_users[pipe[RAW1_AGE].bank] := port_users[pipe[RAW1_AGE].bank] + 1;
  end;

  -- check limits and write processed words
  if !isundefined(pipe[LIMIT_AGE].bank) then
    if pipe[LIMIT_AGE].fault then
      any_fault := true;
      if !FREEZE_AFTER_PASS & !frozen then
        frozen := true;
        for l: link_t do
          assert entry[l] != OLD "recorder shows an old frame as current";
        end;
      end;
    end;
  end;
  if !isundefined(pipe[PROC1_AGE].bank) then
    port_users[pipe[PROC1_AGE].bank] := port_users[pipe[PROC1_AGE].bank] + 1;
  end;
  if !isundefined(pipe[PROC0_AGE].bank) then
    stage := pipe[PROC0_AGE];
    port_users[stage.bank] := port_users[stage.bank] + 1;
    assert word[stage.link] = FRAME_WORDS "processed word without its raw words";
    assert stage.contended | stage.latency + PROC0_AGE + 1 <= LATENCY_LIMIT "status latency over the limit";
  end;

  -- shift the pipe
  for k := DEPTH-1 to 1 by -1 do
    pipe[k] := pipe[k-1];
  end;
  undefine pipe[0];
  if grant then
    pipe[0].link := granted;
    pipe[0].fault := fault[granted];
    pipe[0].bank := bank;
    pipe[0].latency := ready_age[granted] + 1;
    pipe[0].contended := ready_age[granted] >= GRANT_GAP;
    gathered[granted] := true;
    pointer := (granted + 1) % LINK_COUNT;
    since_grant := 0;
  elsif since_grant < GRANT_GAP then
    since_grant := since_grant + 1;
  end;
  for l: link_t do
    if ready[l] & !(grant & granted = l) & ready_age[l] < 15 then
      ready_age[l] := ready_age[l] + 1;
    end;
  end;

  -- pass, summary and record reader, each behind the pipe's own writes
  if !isundefined(reader_bank) then
    assert port_users[reader_bank] = 0 "write to the bank being read out";
  end;
  pass_stalls := port_users[bank] > 0;
  switch gather
  case COLLECT:
  case DRAIN:
    if drain_before then
      gather := PASS;
      pass_link := 0;
      pass_word := 0;
    end;
  case PASS:
    if !pass_stalls then
      if gathered_before[pass_link] then
        pass_word := 1;
      else
        port_users[bank] := port_users[bank] + 1;
        assert isundefined(word[pass_link]) | word[pass_link] != FRAME_WORDS "no-reply word overwrites a gathered frame";
        word[pass_link] := NOREPLY_WORDS;
        if !frozen then
          entry[pass_link] := PATTERN;
        end;
      end;
      if pass_word = 1 then
        pass_word := 0;
        if pass_link = LINK_COUNT - 1 then
          gather := SUMMARY;
          undefine pass_link;
          undefine pass_word;
        else
          pass_link := pass_link + 1;
        end;
      else
        pass_word := 1;
      end;
    end;
  case SUMMARY:
    if !pass_stalls then
      port_users[bank] := port_users[bank] + 1;
      if any_fault & FREEZE_AFTER_PASS & !frozen then
        freeze();
      end;
      assert isundefined(reader_bank) "record copy started while the previous one runs";
      reader_bank := bank;
      reads_left := COPY_READS;
      if CYCLE_ENDS_AFTER_COPY then
        gather := COPY;
      else
        end_cycle();
      end;
    end;
  case COPY:
    if isundefined(reader_bank) then
      end_cycle();
    end;
  end;

  -- record reader, at the uplink's pace and when the pipe leaves its bank free
  if !isundefined(reader_bank) then
    if pace & port_users[reader_bank] = 0 then
      port_users[reader_bank] := 1;
      if reads_left = 1 then
        undefine reads_left;
        undefine reader_bank;
      else
        reads_left := reads_left - 1;
      end;
    end;
  end;
  assert port_users[0] <= 1 & port_users[1] <= 1 "two users on a status-bank port in one cycle";

  -- links
  for l: link_t do
    switch lstate[l]
    case WAIT:
      switch event[l]
      case SYNC:
        lstate[l] := RECV;
        timer[l] := 0;
      case TIMEOUT:
        lstate[l] := DONE;
        undefine timer[l];
      case QUIET:
        timer[l] := timer[l] + 1;
      end;
    case RECV:
      switch event[l]
      case END_GOOD, END_FAULT:
        fault[l] := event[l] = END_FAULT;
        undefine timer[l];
        if DONE_WITH_READY then
          lstate[l] := DONE;
          assert !ready[l] "good frame while the frame register is full";
          ready[l] := true;
          content[l] := FRAME;
          ready_age[l] := 0;
          good[l] := true;
        else
          lstate[l] := VERDICT;
        end;
      case END_BAD:
        lstate[l] := DONE;
        undefine timer[l];
      case QUIET:
        timer[l] := timer[l] + 1;
      end;
    case VERDICT:
      lstate[l] := DONE;
      assert !ready[l] "good frame while the frame register is full";
      ready[l] := true;
      content[l] := FRAME;
      ready_age[l] := 0;
      good[l] := true;
    case OFF, DONE:
      if event[l] = STRAY & !WINDOW_GUARDS_FRAME & ready[l] then
        content[l] := GARBAGE;
      end;
    end;
  end;

  -- scheduler
  switch sched
  case IDLE:
    if start then
      start_cycle();
    end;
  case ATTEMPT0:
    if done_before then
      if exists l: link_t do !good_before[l] endexists then
        launch(good_before);
        sched := ATTEMPT1;
      else
        sched := NOREPLY;
        gather := (PASS_WAITS_FOR_DRAIN ? DRAIN : PASS);
        if gather = PASS then
          pass_link := 0;
          pass_word := 0;
        end;
      end;
    end;
  case ATTEMPT1:
    if done_before then
      sched := NOREPLY;
      gather := (PASS_WAITS_FOR_DRAIN ? DRAIN : PASS);
      if gather = PASS then
        pass_link := 0;
        pass_word := 0;
      end;
    end;
  case NOREPLY:
  end;
end;
end;
end;
end;
end;

cover "frame waits for another at the arbiter"
  exists l: link_t do ready[l] & ready_age[l] > 0 endexists;

cover "no-reply pass writes while a frame was gathered"
  gather = PASS & exists l: link_t do gathered[l] endexists
  & exists l: link_t do !isundefined(word[l]) & word[l] = NOREPLY_WORDS endexists;

cover "retry launched after a good reply"
  sched = ATTEMPT1 & exists l: link_t do good[l] endexists;

cover "recorder frozen"
  frozen;
