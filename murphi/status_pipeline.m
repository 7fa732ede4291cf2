-- Status pipeline of one wheel shard, one rule firing per clock cycle

const
  SLOTS: 2;
  WAYS: 2;
  WINDOW: 2;
  TICKS: 8;
  NUMBERS: 2;
  TIMERS: 2;
  OWED_MAX: 2;
  TICK_GAP: 3;
  WAIT_MAX: 2;

  -- Set to 1 to switch the write bypass off
  NO_BYPASS: 0;
  -- Set to 1 to take an arm's deadline when it enters the input register
  DEADLINE_AT_INPUT: 0;

type
  slot_t: 0..SLOTS-1;
  way_index_t: 0..WAYS-1;
  tick_t: 0..TICKS-1;
  delay_t: 1..WINDOW;
  number_t: 0..NUMBERS-1;
  count_t: 0..NUMBERS;
  timer_t: scalarset(TIMERS);

  way_t: record
    valid: boolean;
    migrated_in: boolean;
    deadline: tick_t;
    number: number_t;
    timer: timer_t;
  end;

  tombstone_t: record
    valid: boolean;
    deadline: tick_t;
    number: number_t;
    timer: timer_t;
  end;

  -- Status word with its way entries and tombstone, as one access sees them
  slot_word_t: record
    way: array [way_index_t] of way_t;
    tombstone: tombstone_t;
    next_number: count_t;
  end;

  write_t: record
    valid: boolean;
    slot: slot_t;
    word: slot_word_t;
  end;

  request_kind_t: enum { ARM, CANCEL };

  request_t: record
    valid: boolean;
    kind: request_kind_t;
    delay: delay_t;
    deadline: tick_t;
    retry: boolean;
    timer: timer_t;
  end;

  flit_kind_t: enum { MIGRATE, FORWARD };

  flit_t: record
    valid: boolean;
    kind: flit_kind_t;
    deadline: tick_t;
    number: number_t;
    timer: timer_t;
  end;

  phase_t: enum { FREE, ISSUED, HELD, IN_FLIGHT, STORED, EXPIRED };

  -- Checker's view of one timer
  timer_state_t: record
    phase: phase_t;
    deadline: tick_t;
    migrated_in: boolean;
    way: way_index_t;
    number: number_t;
    cancel_issued: boolean;
    cancel_pending: boolean;
    must_cancel: boolean;
  end;

var
  now: tick_t;
  tick: tick_t;
  scan_due: boolean;
  copy: tick_t;
  sram: array [slot_t] of slot_word_t;
  pending: write_t;
  written: write_t;
  request: request_t;
  ring: flit_t;
  ring_gap: boolean;
  since_open: 0..TICK_GAP;
  request_wait: 0..WAIT_MAX;
  timer: array [timer_t] of timer_state_t;

-- Helpers

function slot_of(d: tick_t): slot_t;
begin
  return d % SLOTS;
end;

function ahead(d: tick_t; c: tick_t): tick_t;
begin
  return (d + TICKS - c) % TICKS;
end;

function scanned(d: tick_t; c: tick_t): boolean;
begin
  return ahead(d, c) = 0 | ahead(d, c) > WINDOW + 1;
end;

procedure clear_way(var w: way_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_tombstone(var b: tombstone_t);
begin
  undefine b;
  b.valid := false;
end;

procedure retire(t: timer_t);
begin
  undefine timer[t];
  timer[t].phase := FREE;
end;

-- Read phase: SRAM contents, overlaid by the write still pending from the previous access
function read_slot(s: slot_t): slot_word_t;
begin
  if pending.valid & pending.slot = s & NO_BYPASS = 0 then
    return pending.word;
  else
    return sram[s];
  endif;
end;

procedure expire(t: timer_t);
begin
  assert timer[t].phase = STORED | timer[t].phase = IN_FLIGHT "timer expired twice or after its cancel";
  assert timer[t].deadline = tick "timer expired outside its tick";
  assert !timer[t].must_cancel "timer expired although cancelled in time";
  timer[t].phase := EXPIRED;
  if timer[t].cancel_issued & !timer[t].cancel_pending then
    retire(t);
  endif;
end;

procedure cancelled(t: timer_t);
begin
  retire(t);
end;

procedure missed(t: timer_t);
begin
  timer[t].cancel_pending := false;
  if timer[t].phase = EXPIRED then
    retire(t);
  endif;
end;

-- Accesses, each computing the word that its write phase will store

procedure scan_access();
var word: slot_word_t;
    s: slot_t;
begin
  s := slot_of(tick);
  word := read_slot(s);

  for t: timer_t do
    if timer[t].phase = STORED & timer[t].deadline = tick then
      assert word.way[timer[t].way].valid & word.way[timer[t].way].timer = t "timer lost before its scan";
    endif;
  endfor;

  for i: way_index_t do
    alias w: word.way[i]; b: word.tombstone do
      if w.valid & w.deadline = tick then
        if w.migrated_in & b.valid & b.deadline = w.deadline & b.number = w.number then
          assert b.timer = w.timer "tombstone dropped another timer";
          cancelled(w.timer);
          clear_tombstone(b);
        else
          expire(w.timer);
        endif;
        clear_way(w);
      elsif w.valid then
        assert ahead(w.deadline, tick) >= 1 & ahead(w.deadline, tick) <= WINDOW + 1 "stale timer left in its way";
      endif;
    endalias;
  endfor;

  if word.tombstone.valid & word.tombstone.deadline = tick then
    missed(word.tombstone.timer);
    clear_tombstone(word.tombstone);
  endif;

  word.next_number := 0;
  copy := tick;
  scan_due := false;

  written.valid := true;
  written.slot := s;
  written.word := word;
end;

procedure ring_access();
var word: slot_word_t;
    s: slot_t;
    free: count_t;
    matched: boolean;
    t: timer_t;
begin
  s := slot_of(ring.deadline);
  word := read_slot(s);
  t := ring.timer;

  switch ring.kind
  case MIGRATE:
    free := WAYS;
    for i: way_index_t do
      if !word.way[i].valid & free = WAYS then
        free := i;
      endif;
    endfor;
    if scanned(ring.deadline, copy) then
      assert ring.deadline = copy "migration outside the window";
      expire(t);
    elsif word.tombstone.valid & word.tombstone.deadline = ring.deadline & word.tombstone.number = ring.number then
      assert word.tombstone.timer = t "tombstone dropped another timer";
      cancelled(t);
      clear_tombstone(word.tombstone);
    elsif free < WAYS then
      word.way[free].valid := true;
      word.way[free].migrated_in := true;
      word.way[free].deadline := ring.deadline;
      word.way[free].number := ring.number;
      word.way[free].timer := t;
      timer[t].phase := STORED;
      timer[t].way := free;
    else
      retire(t);
    endif;

  case FORWARD:
    matched := false;
    for i: way_index_t do
      alias w: word.way[i] do
        if w.valid & w.migrated_in & w.deadline = ring.deadline & w.number = ring.number then
          assert w.timer = t "forwarded cancel cleared another timer";
          cancelled(t);
          clear_way(w);
          matched := true;
        endif;
      endalias;
    endfor;
    if matched then
    elsif timer[t].phase = STORED then
      error "forwarded cancel missed its stored timer";
    elsif !scanned(ring.deadline, copy) & !word.tombstone.valid then
      word.tombstone.valid := true;
      word.tombstone.deadline := ring.deadline;
      word.tombstone.number := ring.number;
      word.tombstone.timer := t;
    elsif !scanned(ring.deadline, copy) then
      timer[t].must_cancel := false;
      missed(t);
    else
      missed(t);
    endif;
  endswitch;

  undefine ring;
  ring.valid := false;

  written.valid := true;
  written.slot := s;
  written.word := word;
end;

procedure request_access();
var word: slot_word_t;
    s: slot_t;
    deadline: tick_t;
    free: count_t;
    t: timer_t;
begin
  t := request.timer;

  switch request.kind
  case ARM:
    if DEADLINE_AT_INPUT = 1 then
      deadline := request.deadline;
    else
      deadline := (now + request.delay) % TICKS;
    endif;
    s := slot_of(deadline);
    word := read_slot(s);

    if (DEADLINE_AT_INPUT = 0 & ahead(now, copy) + request.delay > WINDOW) |
       (DEADLINE_AT_INPUT = 1 & request.retry) then
      retire(t);
    else
      assert !scanned(deadline, copy) "arm landed in a slot already scanned for its deadline";
      free := WAYS;
      for i: way_index_t do
        if !word.way[i].valid & free = WAYS then
          free := i;
        endif;
      endfor;
      timer[t].deadline := deadline;
      if free < WAYS then
        word.way[free].valid := true;
        word.way[free].migrated_in := false;
        word.way[free].deadline := deadline;
        word.way[free].timer := t;
        timer[t].phase := STORED;
        timer[t].way := free;
      elsif word.next_number < NUMBERS then
        word.next_number := word.next_number + 1;
        retire(t);
      else
        retire(t);
      endif;
    endif;

  case CANCEL:
    s := slot_of(timer[t].deadline);
    word := read_slot(s);
    alias w: word.way[timer[t].way] do
      if w.valid & !w.migrated_in & w.deadline = timer[t].deadline then
        assert w.timer = t "direct cancel cleared another timer";
        cancelled(t);
        clear_way(w);
      else
        assert timer[t].phase != STORED "direct cancel missed its stored timer";
        missed(t);
      endif;
    endalias;
  endswitch;

  undefine request;
  request.valid := false;

  written.valid := true;
  written.slot := s;
  written.word := word;
end;

-- Inputs, presented between clock edges

rule "tick falls due"
  ahead(now, tick) < OWED_MAX
==>
begin
  now := (now + 1) % TICKS;
end;

-- The tick of a migration's deadline closes only after the migration has arrived,
-- and the tick before it only after a cancel sent in time has overtaken it.
rule "open tick"
  !scan_due & now != tick & since_open = TICK_GAP &
  forall x: timer_t do
    (timer[x].phase = HELD | timer[x].phase = IN_FLIGHT) ->
      (timer[x].deadline != tick & (timer[x].deadline != (tick + 1) % TICKS | !timer[x].must_cancel))
  endforall
==>
begin
  tick := (tick + 1) % TICKS;
  scan_due := true;
  since_open := 0;
end;

-- Migration numbers are unique among the live migrated timers of one deadline.
ruleset d: delay_t; n: number_t; t: timer_t; held: boolean do
  rule "migration from the predecessor"
    !ring.valid & !ring_gap &
    timer[t].phase = FREE & ahead(now, copy) + d <= WINDOW + 1 &
    forall x: timer_t do
      (timer[x].phase != FREE & timer[x].migrated_in) -> (timer[x].deadline != (copy + d) % TICKS | timer[x].number != n)
    endforall
  ==>
  begin
    undefine timer[t];
    timer[t].phase := IN_FLIGHT;
    timer[t].migrated_in := true;
    timer[t].deadline := (copy + d) % TICKS;
    timer[t].number := n;
    timer[t].cancel_issued := false;
    timer[t].cancel_pending := false;
    timer[t].must_cancel := false;
    ring.valid := true;
    ring.timer := t;
    ring.deadline := timer[t].deadline;
    ring.number := n;
    if held then
      -- its cancel overtakes it, and the migration itself follows later
      timer[t].phase := HELD;
      timer[t].cancel_issued := true;
      timer[t].cancel_pending := true;
      timer[t].must_cancel := ahead(timer[t].deadline, tick) >= 2 & ahead(timer[t].deadline, tick) <= WINDOW + 1;
      ring.kind := FORWARD;
    else
      ring.kind := MIGRATE;
    endif;
  endrule;
endruleset;

ruleset t: timer_t do
  rule "held migration from the predecessor"
    !ring.valid & !ring_gap & timer[t].phase = HELD
  ==>
  begin
    timer[t].phase := IN_FLIGHT;
    ring.valid := true;
    ring.kind := MIGRATE;
    ring.deadline := timer[t].deadline;
    ring.number := timer[t].number;
    ring.timer := t;
  endrule;

  rule "forwarded cancel from the predecessor"
    !ring.valid & !ring_gap &
    (timer[t].phase = STORED | timer[t].phase = EXPIRED) & timer[t].migrated_in & !timer[t].cancel_issued
  ==>
  begin
    timer[t].cancel_issued := true;
    timer[t].cancel_pending := true;
    timer[t].must_cancel := false;
    ring.valid := true;
    ring.kind := FORWARD;
    ring.deadline := timer[t].deadline;
    ring.number := timer[t].number;
    ring.timer := t;
  endrule;

  rule "cancel request"
    !request.valid &
    (timer[t].phase = STORED | timer[t].phase = EXPIRED) & !timer[t].migrated_in & !timer[t].cancel_issued
  ==>
  begin
    timer[t].cancel_issued := true;
    timer[t].cancel_pending := true;
    timer[t].must_cancel := false;
    request.valid := true;
    request.kind := CANCEL;
    request.timer := t;
  endrule;
endruleset;

ruleset d: delay_t; t: timer_t do
  rule "arm request"
    !request.valid & timer[t].phase = FREE
  ==>
  begin
    undefine timer[t];
    timer[t].phase := ISSUED;
    timer[t].migrated_in := false;
    timer[t].cancel_issued := false;
    timer[t].cancel_pending := false;
    timer[t].must_cancel := false;
    request.valid := true;
    request.kind := ARM;
    request.delay := d;
    request.deadline := (now + d) % TICKS;
    request.retry := ahead(now, copy) + d > WINDOW;
    request.timer := t;
  endrule;
endruleset;

-- Clock cycle: at most one read phase in priority order (scan, ring, request),
-- while the previous access writes its word. The SRAM returns the old word when
-- it is read and written in one cycle, so the read phase takes the pending word
-- through the bypass.
rule "clock"
  true
==>
begin
  undefine written;
  written.valid := false;

  if since_open < TICK_GAP then
    since_open := since_open + 1;
  endif;

  if request.valid & (scan_due | ring.valid) then
    assert request_wait < WAIT_MAX "request waited too long for the status port";
    request_wait := request_wait + 1;
  else
    request_wait := 0;
  endif;

  if scan_due then
    scan_access();
  elsif ring.valid then
    ring_access();
    ring_gap := true;
  elsif request.valid then
    request_access();
    ring_gap := false;
  else
    ring_gap := false;
  endif;

  if pending.valid then
    sram[pending.slot] := pending.word;
  endif;
  pending := written;
  undefine written;
  written.valid := false;

  -- checker forgets timers that can no longer be cancelled
  for x: timer_t do
    if timer[x].phase = EXPIRED & timer[x].deadline != copy & !timer[x].cancel_pending then
      retire(x);
    endif;
  endfor;
end;

startstate
begin
  now := 0;
  tick := 0;
  copy := 0;
  scan_due := false;
  for s: slot_t do
    undefine sram[s];
    for i: way_index_t do
      clear_way(sram[s].way[i]);
    endfor;
    clear_tombstone(sram[s].tombstone);
    sram[s].next_number := 0;
  endfor;
  undefine pending;
  pending.valid := false;
  undefine written;
  written.valid := false;
  undefine request;
  request.valid := false;
  undefine ring;
  ring.valid := false;
  ring_gap := false;
  since_open := TICK_GAP;
  request_wait := 0;
  for t: timer_t do
    retire(t);
  endfor;
endstartstate;

invariant "stored timer is in its way"
  forall t: timer_t do
    timer[t].phase = STORED ->
      ((pending.valid & pending.slot = slot_of(timer[t].deadline)) ->
         (pending.word.way[timer[t].way].valid & pending.word.way[timer[t].way].timer = t)) &
      (!(pending.valid & pending.slot = slot_of(timer[t].deadline)) ->
         (sram[slot_of(timer[t].deadline)].way[timer[t].way].valid & sram[slot_of(timer[t].deadline)].way[timer[t].way].timer = t))
  endforall;

liveness "pipeline can drain"
  !scan_due & !pending.valid & !request.valid & !ring.valid &
  forall t: timer_t do timer[t].phase = FREE endforall;
