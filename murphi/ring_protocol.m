-- Ring protocol of the wheel shards: migrations, forwarded cancels, tombstones, markers and tick closing

const
  SHARDS: 2;
  SLOTS: 2;
  WINDOW: 2;
  TICKS: 8;
  NUMBERS: 2;
  TIMERS: 2;
  CONTEXTS: 1;
  QUEUE: 2;
  OWED_MAX: 1;
  AGE_MAX: 2;

  -- Set to 1 to let a scan discard every tombstone of its slot, whatever its lap
  DISCARD_ANY_LAP: 0;

type
  shard_t: 0..SHARDS-1;
  slot_t: 0..SLOTS-1;
  tick_t: 0..TICKS-1;
  delay_t: 1..WINDOW;
  number_t: 0..NUMBERS-1;
  count_t: 0..NUMBERS;
  context_t: 0..CONTEXTS-1;
  timer_t: scalarset(TIMERS);
  queue_index_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;

  flit_kind_t: enum { MIGRATE, CANCEL, MARKER };

  flit_t: record
    valid: boolean;
    kind: flit_kind_t;
    deadline: tick_t;
    number: number_t;
    context: context_t;
    timer: timer_t;
  end;

  way_t: record
    valid: boolean;
    migrated_in: boolean;
    deadline: tick_t;
    number: number_t;
    context: context_t;
    timer: timer_t;
  end;

  tombstone_t: record
    valid: boolean;
    deadline: tick_t;
    number: number_t;
    context: context_t;
    timer: timer_t;
  end;

  shard_state_t: record
    copy: tick_t;
    way: array [slot_t] of way_t;
    tombstone: array [slot_t] of tombstone_t;
    next_number: array [slot_t] of count_t;
    cancel_out: flit_t;
    queue: array [queue_index_t] of flit_t;
    queued: queue_count_t;
    marker_in: boolean;
  end;

  phase_t: enum { FREE, ARMED, DELIVERED, CANCELLED, DROPPED };
  cancel_t: enum { NOT_SENT, IN_FLIGHT, RESOLVED };

  -- Checker's view of one timer, from the arm until it can no longer be cancelled
  timer_state_t: record
    phase: phase_t;
    home: shard_t;
    deadline: tick_t;
    context: context_t;
    migrated: boolean;
    number: number_t;
    cancel: cancel_t;
    must_cancel: boolean;
    due: boolean;
  end;

var
  tick: tick_t;
  now: tick_t;
  tick_open: boolean;
  shard: array [shard_t] of shard_state_t;
  link: array [shard_t] of flit_t;
  timer: array [timer_t] of timer_state_t;

-- Helpers

function successor(s: shard_t): shard_t;
begin
  return (s + 1) % SHARDS;
end;

function slot_of(d: tick_t): slot_t;
begin
  return d % SLOTS;
end;

function ahead(d: tick_t; c: tick_t): tick_t;
begin
  return (d + TICKS - c) % TICKS;
end;

-- A station's tick copy lags the opened tick by at most one, so every live
-- deadline lies 1 to WINDOW + 1 ticks ahead of it.
function scanned(d: tick_t; c: tick_t): boolean;
begin
  return ahead(d, c) = 0 | ahead(d, c) > WINDOW + 1;
end;

procedure clear_flit(var f: flit_t);
begin
  undefine f;
  f.valid := false;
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

procedure enqueue(s: shard_t; f: flit_t);
begin
  assert shard[s].queued < QUEUE "ring output queue overflow";
  shard[s].queue[shard[s].queued] := f;
  shard[s].queued := shard[s].queued + 1;
end;

procedure retire(t: timer_t);
begin
  undefine timer[t];
  timer[t].phase := FREE;
end;

procedure deliver(t: timer_t);
begin
  assert tick_open & timer[t].deadline = tick "event outside the tick of its deadline";
  assert timer[t].phase = ARMED "timer delivered twice or after its cancel";
  assert !timer[t].must_cancel "timer delivered although cancelled in time";
  timer[t].phase := DELIVERED;
  if timer[t].cancel = RESOLVED then
    retire(t);
  endif;
end;

-- A handle is cancelled at most once, so the checker forgets a timer once its cancel is resolved.
procedure resolve_cancel(t: timer_t);
begin
  if timer[t].phase = ARMED then
    timer[t].cancel := RESOLVED;
  else
    retire(t);
  endif;
end;

-- Every tick value is kept relative to the last opened tick, which stays at
-- zero, so that states differing only in absolute time are stored once.
function earlier(d: tick_t): tick_t;
begin
  return (d + TICKS - 1) % TICKS;
end;

procedure rebase_flit(var f: flit_t);
begin
  if f.valid then
    f.deadline := earlier(f.deadline);
  endif;
end;

procedure rebase();
var way: way_t;
    tombstone: tombstone_t;
    number: count_t;
begin
  now := earlier(now);
  for s: shard_t do
    shard[s].copy := earlier(shard[s].copy);

    -- Slot i now holds what was slot i + 1
    way := shard[s].way[0];
    tombstone := shard[s].tombstone[0];
    number := shard[s].next_number[0];
    for i: slot_t do
      if i < SLOTS - 1 then
        shard[s].way[i] := shard[s].way[i + 1];
        shard[s].tombstone[i] := shard[s].tombstone[i + 1];
        shard[s].next_number[i] := shard[s].next_number[i + 1];
      endif;
    endfor;
    shard[s].way[SLOTS - 1] := way;
    shard[s].tombstone[SLOTS - 1] := tombstone;
    shard[s].next_number[SLOTS - 1] := number;

    for i: slot_t do
      if shard[s].way[i].valid then
        shard[s].way[i].deadline := earlier(shard[s].way[i].deadline);
      endif;
      if shard[s].tombstone[i].valid then
        shard[s].tombstone[i].deadline := earlier(shard[s].tombstone[i].deadline);
      endif;
    endfor;
    rebase_flit(shard[s].cancel_out);
    for i: queue_index_t do
      rebase_flit(shard[s].queue[i]);
    endfor;
    rebase_flit(link[s]);
  endfor;
  for t: timer_t do
    if timer[t].phase != FREE then
      timer[t].deadline := earlier(timer[t].deadline);
    endif;
  endfor;
end;

-- Sequencer

rule "tick falls due"
  ahead(now, tick) < OWED_MAX
==>
begin
  now := (now + 1) % TICKS;
end;

rule "open tick"
  !tick_open & now != tick
==>
begin
  rebase();
  tick_open := true;
  for s: shard_t do
    shard[s].marker_in := false;
  endfor;

  -- Late cancels are issued up to AGE_MAX - 1 ticks after the deadline
  for t: timer_t do
    if timer[t].phase != FREE & timer[t].due & ahead(tick, timer[t].deadline) >= AGE_MAX then
      assert timer[t].phase != ARMED "timer outlived its deadline";
      assert ahead(tick, timer[t].deadline) = AGE_MAX | timer[t].cancel != IN_FLIGHT "late cancel still in flight";
      if timer[t].cancel != IN_FLIGHT then
        retire(t);
      endif;
    elsif timer[t].phase != FREE & timer[t].deadline = tick then
      timer[t].due := true;
    endif;
  endfor;
end;

rule "close tick"
  tick_open &
  forall s: shard_t do shard[s].copy = tick & shard[s].marker_in endforall
==>
begin
  for t: timer_t do
    if timer[t].phase = ARMED & timer[t].deadline = tick then
      error "tick closed before its timer was delivered";
    endif;
  endfor;
  tick_open := false;
end;

-- Shard: scan of the opened tick

ruleset s: shard_t do
  rule "scan"
    tick_open & shard[s].copy != tick
  ==>
  var slot: slot_t;
      marker: flit_t;
  begin
    slot := slot_of(tick);

    alias w: shard[s].way[slot]; b: shard[s].tombstone[slot] do
      if w.valid & w.deadline = tick then
        if w.migrated_in & b.valid & b.deadline = w.deadline & b.number = w.number & b.context = w.context then
          assert b.timer = w.timer "tombstone dropped another timer";
          timer[w.timer].phase := CANCELLED;
          resolve_cancel(b.timer);
          clear_tombstone(b);
        else
          deliver(w.timer);
        endif;
        clear_way(w);
      elsif w.valid then
        assert ahead(w.deadline, tick) >= 1 & ahead(w.deadline, tick) <= WINDOW + 1 "stale timer left in its way";
      endif;

      if b.valid & (b.deadline = tick | DISCARD_ANY_LAP = 1) then
        resolve_cancel(b.timer);
        clear_tombstone(b);
      endif;
    endalias;

    shard[s].copy := tick;
    shard[s].next_number[slot] := 0;

    clear_flit(marker);
    marker.valid := true;
    marker.kind := MARKER;
    marker.deadline := tick;
    enqueue(s, marker);
  endrule;
endruleset;

-- Shard: requests

-- The home slot is taken to be full of timers that the model does not follow
-- whenever an arm chooses to migrate, so two timers reach every ring case.
ruleset s: shard_t; d: delay_t; c: context_t; t: timer_t; migrate: boolean do
  rule "arm"
    timer[t].phase = FREE &
    ahead(now, shard[s].copy) + d <= WINDOW &
    (migrate -> (shard[s].next_number[slot_of((now + d) % TICKS)] < NUMBERS & shard[s].queued < QUEUE - 1)) &
    (!migrate -> !shard[s].way[slot_of((now + d) % TICKS)].valid)
  ==>
  var deadline: tick_t;
      slot: slot_t;
      f: flit_t;
  begin
    deadline := (now + d) % TICKS;
    slot := slot_of(deadline);

    undefine timer[t];
    timer[t].phase := ARMED;
    timer[t].home := s;
    timer[t].deadline := deadline;
    timer[t].context := c;
    timer[t].migrated := migrate;
    timer[t].cancel := NOT_SENT;
    timer[t].must_cancel := false;
    timer[t].due := false;

    if !migrate then
      alias w: shard[s].way[slot] do
        w.valid := true;
        w.migrated_in := false;
        w.deadline := deadline;
        w.context := c;
        w.timer := t;
      endalias;
    else
      timer[t].number := shard[s].next_number[slot];
      shard[s].next_number[slot] := shard[s].next_number[slot] + 1;
      clear_flit(f);
      f.valid := true;
      f.kind := MIGRATE;
      f.deadline := deadline;
      f.number := timer[t].number;
      f.context := c;
      f.timer := t;
      enqueue(s, f);
    endif;
  endrule;
endruleset;

-- A handle is cancelled at most once, with the arm's own context.
ruleset t: timer_t do
  rule "cancel"
    timer[t].phase != FREE &
    timer[t].cancel = NOT_SENT &
    (!timer[t].migrated | !shard[timer[t].home].cancel_out.valid)
  ==>
  var slot: slot_t;
  begin
    slot := slot_of(timer[t].deadline);
    timer[t].must_cancel := timer[t].phase = ARMED & ahead(timer[t].deadline, tick) >= 2 & ahead(timer[t].deadline, tick) <= WINDOW + 1;

    if !timer[t].migrated then
      alias w: shard[timer[t].home].way[slot] do
        if w.valid & !w.migrated_in & w.deadline = timer[t].deadline & w.context = timer[t].context then
          assert w.timer = t "direct cancel cleared another timer";
          timer[t].phase := CANCELLED;
          timer[t].must_cancel := false;
          clear_way(w);
        endif;
      endalias;
      resolve_cancel(t);
    else
      alias f: shard[timer[t].home].cancel_out do
        f.valid := true;
        f.kind := CANCEL;
        f.deadline := timer[t].deadline;
        f.number := timer[t].number;
        f.context := timer[t].context;
        f.timer := t;
      endalias;
      timer[t].cancel := IN_FLIGHT;
    endif;
  endrule;
endruleset;

-- Shard: ring output, forwarded cancels first

ruleset s: shard_t do
  rule "ring send"
    !link[s].valid & (shard[s].cancel_out.valid | shard[s].queued > 0)
  ==>
  begin
    if shard[s].cancel_out.valid then
      link[s] := shard[s].cancel_out;
      clear_flit(shard[s].cancel_out);
    else
      link[s] := shard[s].queue[0];
      for i: queue_index_t do
        if i < QUEUE - 1 then
          shard[s].queue[i] := shard[s].queue[i + 1];
        endif;
      endfor;
      clear_flit(shard[s].queue[QUEUE - 1]);
      shard[s].queued := shard[s].queued - 1;
    endif;
  endrule;
endruleset;

-- Shard: ring station, which takes every flit offered

ruleset p: shard_t do
  rule "ring receive"
    link[p].valid
  ==>
  var r: shard_t;
      slot: slot_t;
      t: timer_t;
  begin
    r := successor(p);

    alias f: link[p]; st: shard[r] do
      switch f.kind

      case MIGRATE:
        slot := slot_of(f.deadline);
        t := f.timer;
        alias w: st.way[slot]; b: st.tombstone[slot] do
          if scanned(f.deadline, st.copy) then
            assert f.deadline = st.copy "migration outside the window";
            deliver(t);
          elsif b.valid & b.deadline = f.deadline & b.number = f.number & b.context = f.context then
            assert b.timer = t "tombstone dropped another timer";
            timer[t].phase := CANCELLED;
            timer[t].must_cancel := false;
            resolve_cancel(t);
            clear_tombstone(b);
          elsif !w.valid then
            w.valid := true;
            w.migrated_in := true;
            w.deadline := f.deadline;
            w.number := f.number;
            w.context := f.context;
            w.timer := t;
          else
            timer[t].phase := DROPPED;
            timer[t].must_cancel := false;
            if timer[t].cancel = RESOLVED then
              retire(t);
            endif;
          endif;
        endalias;

      case CANCEL:
        slot := slot_of(f.deadline);
        t := f.timer;
        alias w: st.way[slot]; b: st.tombstone[slot] do
          if w.valid & w.migrated_in & w.deadline = f.deadline & w.number = f.number & w.context = f.context then
            assert w.timer = t "forwarded cancel cleared another timer";
            timer[t].phase := CANCELLED;
            timer[t].must_cancel := false;
            resolve_cancel(t);
            clear_way(w);
          elsif scanned(f.deadline, st.copy) then
            resolve_cancel(t);
          elsif !b.valid then
            b.valid := true;
            b.deadline := f.deadline;
            b.number := f.number;
            b.context := f.context;
            b.timer := t;
          else
            timer[t].must_cancel := false;
            resolve_cancel(t);
          endif;
        endalias;

      case MARKER:
        assert tick_open & f.deadline = tick & !st.marker_in "unexpected marker";
        st.marker_in := true;

      endswitch;

      clear_flit(f);
    endalias;
  endrule;
endruleset;

startstate
begin
  tick := 0;
  now := 0;
  tick_open := false;

  for s: shard_t do
    undefine shard[s];
    shard[s].copy := 0;
    for i: slot_t do
      clear_way(shard[s].way[i]);
      clear_tombstone(shard[s].tombstone[i]);
      shard[s].next_number[i] := 0;
    endfor;
    clear_flit(shard[s].cancel_out);
    for i: queue_index_t do
      clear_flit(shard[s].queue[i]);
    endfor;
    shard[s].queued := 0;
    shard[s].marker_in := false;
    clear_flit(link[s]);
  endfor;

  for t: timer_t do
    undefine timer[t];
    timer[t].phase := FREE;
  endfor;
endstartstate;

-- Properties

invariant "tombstone belongs to a timer in flight"
  forall s: shard_t do forall i: slot_t do
    shard[s].tombstone[i].valid -> timer[shard[s].tombstone[i].timer].cancel = IN_FLIGHT
  endforall endforall;

invariant "stored way belongs to an armed timer"
  forall s: shard_t do forall i: slot_t do
    shard[s].way[i].valid -> timer[shard[s].way[i].timer].phase = ARMED
  endforall endforall;

liveness "wheel can drain"
  !tick_open &
  forall s: shard_t do
    !link[s].valid & !shard[s].cancel_out.valid & shard[s].queued = 0
  endforall &
  forall t: timer_t do timer[t].phase = FREE endforall;
