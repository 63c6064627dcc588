-- One rule firing is one clock edge. Data is tracked for byte 0 of half 0
-- of line 0 only. The gather buffer and the write-through queue are one
-- FIFO of OUTBOUND places here, because the message model checks their
-- order and merging.

const
  SETS: 2;
  LINES: 2;
  WAYS: 2;
  STORE_QUEUE: 2;
  OUTBOUND: 1;
  HELD_LIMIT: 1;
  RESET_EVENTS: true;
  MASK_EVENTS: true;
  RESET_POISONS_NEXT_FILL: true;
  MASK_AT_WALK: true;
  GUARD_FILL_SET_ONLY: true;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  line_t: 0..LINES-1;
  half_t: 0..1;
  value_t: 0..1;
  data_t: 0..2;
  held_t: 0..HELD_LIMIT;
  walk_t: 0..SETS;

  store_t: record
    line: line_t;
    half: half_t;
    covers: boolean;
    value: value_t;
  end;

  tag_t: record
    valid: boolean;
    line: line_t;
  end;

  row_t: array [way_t] of tag_t;

  beat_t: record
    line: line_t;
    half: half_t;
    last: boolean;
    value: value_t;
    poison: boolean;
  end;

  kind_t: enum { OP_NONE, OP_LOAD, OP_STORE, OP_FIRST, OP_LAST, OP_CLEAR };

  op_t: record
    kind: kind_t;
    set: set_t;
    line: line_t;
    half: half_t;
    covers: boolean;
    value: value_t;
    way: way_t;
    guarded: boolean;
    poison: boolean;
  end;

  phase_t: enum { RL_IDLE, RL_FIRST, RL_GAP, RL_LAST };

  progress_t: record
    store_valid: boolean;
    queue_count: 0..STORE_QUEUE;
    outbound_count: 0..OUTBOUND;
    beat_valid: boolean;
    fill_open: boolean;
    walk: walk_t;
    walk_pending: boolean;
    rl_phase: phase_t;
    stage2: kind_t;
    stage3: kind_t;
    st_ready: boolean;
    rl_ready: boolean;
    poison: boolean;
  end;

const
  FOREIGN: 2;
  OBSERVED_SET: 0;

var
  tag: array [set_t] of row_t;
  location: array [way_t] of data_t;
  held_row: row_t;
  pointer: array [set_t] of way_t;

  mask: boolean;
  disabled: array [way_t] of boolean;
  walk: walk_t;
  walk_pending: boolean;

  load_valid: boolean;
  load_expected: value_t;
  store_valid: boolean;
  store: store_t;
  queue: array [0..STORE_QUEUE-1] of store_t;
  queue_count: 0..STORE_QUEUE;
  beat_valid: boolean;
  beat: beat_t;
  stage2: op_t;
  stage3: op_t;

  fill_open: boolean;
  fill_set: set_t;
  fill_line: line_t;
  fill_way: way_t;
  poison: boolean;

  outbound: array [0..OUTBOUND-1] of store_t;
  outbound_count: 0..OUTBOUND;
  held: held_t;

  st_ready: boolean;
  rl_ready: boolean;

  memory: value_t;
  rl_phase: phase_t;
  rl_line: line_t;
  rl_half: half_t;
  rl_snapshot: value_t;

  newest: value_t;
  lone_allowed: boolean;

-- address helpers

function set_of(line: line_t): set_t;
begin
  return line % SETS;
end;

function is_observed(s: store_t): boolean;
begin
  return s.covers & s.line = 0 & s.half = 0;
end;

function line_held(line: line_t): boolean;
begin
  if store_valid & store.line = line then
    return true;
  end;
  for i := 0 to STORE_QUEUE-1 do
    if i < queue_count & queue[i].line = line then
      return true;
    end;
  end;
  for i := 0 to OUTBOUND-1 do
    if i < outbound_count & outbound[i].line = line then
      return true;
    end;
  end;
  return false;
end;

-- replay rules 2, 3 and 5 for a load of the observed half
function load_replayed(): boolean;
begin
  if walk > 0 then
    return true;
  end;
  if fill_open & fill_set = OBSERVED_SET then
    return true;
  end;
  if store_valid & set_of(store.line) = OBSERVED_SET & store.half = 0 then
    return true;
  end;
  for i := 0 to STORE_QUEUE-1 do
    if i < queue_count & set_of(queue[i].line) = OBSERVED_SET & queue[i].half = 0 then
      return true;
    end;
  end;
  return false;
end;

function drained(): boolean;
begin
  return held = 0 & !fill_open & walk = 0 & !walk_pending & !beat_valid
       & (stage2.kind = OP_NONE | stage2.kind = OP_LOAD) & stage3.kind = OP_NONE & rl_phase = RL_IDLE;
end;

function progress(): progress_t;
var
  p: progress_t;
begin
  p.store_valid := store_valid;
  p.queue_count := queue_count;
  p.outbound_count := outbound_count;
  p.beat_valid := beat_valid;
  p.fill_open := fill_open;
  p.walk := walk;
  p.walk_pending := walk_pending;
  p.rl_phase := rl_phase;
  p.stage2 := stage2.kind;
  p.stage3 := stage3.kind;
  p.st_ready := st_ready;
  p.rl_ready := rl_ready;
  p.poison := poison;
  return p;
end;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.kind := OP_NONE;
end;

procedure clear_row(set: set_t);
begin
  for w: way_t do
    tag[set][w].valid := false;
    undefine tag[set][w].line;
    if set = OBSERVED_SET then
      undefine location[w];
    end;
  end;
end;

procedure apply_mask();
begin
  disabled[1] := mask;
end;

-- core domain in reset

procedure core_reset();
begin
  load_valid := false;
  undefine load_expected;
  store_valid := false;
  undefine store;
  undefine queue;
  queue_count := 0;
  beat_valid := false;
  undefine beat;
  clear_op(stage2);
  clear_op(stage3);
  fill_open := false;
  undefine fill_set;
  undefine fill_line;
  undefine fill_way;
  undefine held_row;
  poison := RESET_POISONS_NEXT_FILL;
  undefine outbound;
  outbound_count := 0;
  held := 0;
  for s: set_t do
    pointer[s] := 0;
  end;
  walk := SETS;
  walk_pending := false;
  apply_mask();
  st_ready := false;
  rl_ready := false;
  lone_allowed := true;

  -- held stores are lost, so the load-store unit starts again from the L2
  newest := memory;
end;

-- data array write at E3

procedure write_data(op: op_t);
begin
  if op.set = OBSERVED_SET & op.half = 0 & (op.kind != OP_STORE | op.covers) then
    if op.line = 0 then
      location[op.way] := op.value;
    else
      location[op.way] := FOREIGN;
    end;
  end;
end;

-- tag array read and write, data read, all at E2

procedure array_edge(op: op_t; var next: op_t);
var
  hits: 0..WAYS;
begin
  clear_op(next);

  switch op.kind
  case OP_LOAD:
    hits := 0;
    for w: way_t do
      if tag[op.set][w].valid & tag[op.set][w].line = 0 & !disabled[w] then
        hits := hits + 1;
        assert location[w] = op.value "load hit returns a stale byte";
      end;
    end;
    assert hits <= 1 "load hits two ways";

  case OP_STORE:
    for w: way_t do
      if tag[op.set][w].valid & tag[op.set][w].line = op.line & !disabled[w] then
        if !op.guarded then
          next := op;
          next.way := w;
        elsif op.way != w then
          next := op;
          next.way := w;
        end;
      end;
    end;

  case OP_FIRST:
    held_row := tag[op.set];
    next := op;

  case OP_LAST:
    for w: way_t do
      if w != op.way & held_row[w].valid & held_row[w].line = op.line then
        held_row[w].valid := false;
        undefine held_row[w].line;
        if op.set = OBSERVED_SET then
          undefine location[w];
        end;
      end;
    end;
    held_row[op.way].valid := !op.poison;
    if op.poison then
      undefine held_row[op.way].line;
    else
      held_row[op.way].line := op.line;
    end;
    tag[op.set] := held_row;
    undefine held_row;
    next := op;

  case OP_CLEAR:
    clear_row(op.set);

  else
  end;
end;

-- one clock cycle

procedure clock(store_kind: 0..4; l2_choice: 0..3; wt_ready: 0..1; event: 0..2);
var
  presenting: boolean;
  accepted: boolean;
  poison_hit: boolean;
  slot: op_t;
  next3: op_t;
  from_queue: boolean;
  candidate: store_t;
  has_candidate: boolean;
  store_slots: boolean;
  way: way_t;
  found: boolean;
  new_store: store_t;
  new_beat: beat_t;
  expecting_last: boolean;
  walk_starts_next: boolean;
  starts: boolean;
begin
  presenting := rl_phase = RL_FIRST | rl_phase = RL_LAST;

  if event = 1 then
    core_reset();
    accepted := false;
  else
    accepted := presenting & rl_ready;

    -- poison window, from the first beat presented to the last beat accepted
    poison_hit := false;
    if rl_phase = RL_FIRST & line_held(rl_line) then
      poison_hit := true;
    end;
    if beat_valid & !beat.last & line_held(beat.line) then
      poison_hit := true;
    end;
    if fill_open & !(beat_valid & beat.last) & line_held(fill_line) then
      poison_hit := true;
    end;

    -- E3 before E2, so a load takes the bytes written at its own read edge
    if stage3.kind != OP_NONE then
      write_data(stage3);
    end;
    array_edge(stage2, next3);
    stage3 := next3;

    -- slot: reload beat, walk, store, load
    clear_op(slot);
    from_queue := queue_count > 0;
    has_candidate := from_queue | store_valid;
    if from_queue then
      candidate := queue[0];
    elsif store_valid then
      candidate := store;
    end;
    store_slots := false;

    if beat_valid then
      slot.set := set_of(beat.line);
      slot.line := beat.line;
      slot.half := beat.half;
      if beat.line = 0 & beat.half = 0 then
        slot.value := beat.value;
      end;
      if !beat.last then
        if fill_open then
          error "first beat while a fill is open";
        end;
        found := false;
        for i: way_t do
          way := (pointer[slot.set] + i) % WAYS;
          if !found & !disabled[way] then
            found := true;
            slot.way := way;
          end;
        end;
        if found then
          slot.kind := OP_FIRST;
          fill_open := true;
          fill_set := slot.set;
          fill_line := beat.line;
          fill_way := slot.way;
        else
          lone_allowed := true;
        end;
      elsif fill_open then
        if beat.line != fill_line then
          error "last beat of another line";
        end;
        slot.kind := OP_LAST;
        slot.poison := beat.poison;
        slot.way := fill_way;
        pointer[fill_set] := (fill_way + 1) % WAYS;
        fill_open := false;
        undefine fill_set;
        undefine fill_line;
        undefine fill_way;
      elsif !lone_allowed then
        error "last beat without an open fill";
      end;
      if slot.kind = OP_NONE then
        clear_op(slot);
      end;
      beat_valid := false;
      undefine beat;

    elsif walk > 0 then
      slot.kind := OP_CLEAR;
      slot.set := SETS - walk;
      walk := walk - 1;

    elsif walk_pending & !fill_open then
      walk_pending := false;
      apply_mask();
      slot.kind := OP_CLEAR;
      slot.set := 0;
      walk := SETS - 1;

    elsif has_candidate & outbound_count < OUTBOUND then
      store_slots := true;
      slot.kind := OP_STORE;
      slot.set := set_of(candidate.line);
      slot.line := candidate.line;
      slot.half := candidate.half;
      slot.covers := candidate.covers;
      if is_observed(candidate) then
        slot.value := candidate.value;
      end;
      slot.guarded := fill_open & (fill_set = slot.set | !GUARD_FILL_SET_ONLY);
      if slot.guarded then
        slot.way := fill_way;
      end;

    elsif load_valid & !load_replayed() then
      slot.kind := OP_LOAD;
      slot.set := OBSERVED_SET;
      slot.value := load_expected;
    end;
    stage2 := slot;

    -- write-through beat leaves, the slot sees the registered occupancy
    if wt_ready = 1 & outbound_count > 0 then
      if is_observed(outbound[0]) then
        memory := outbound[0].value;
      end;
      for i := 0 to OUTBOUND-1 do
        if i + 1 < OUTBOUND then
          outbound[i] := outbound[i+1];
        end;
      end;
      undefine outbound[OUTBOUND-1];
      outbound_count := outbound_count - 1;
      held := held - 1;
    end;

    -- store queue
    if store_slots then
      outbound[outbound_count] := candidate;
      outbound_count := outbound_count + 1;
      if from_queue then
        for i := 0 to STORE_QUEUE-1 do
          if i + 1 < STORE_QUEUE then
            queue[i] := queue[i+1];
          end;
        end;
        undefine queue[STORE_QUEUE-1];
        queue_count := queue_count - 1;
      else
        store_valid := false;
        undefine store;
      end;
    end;
    if store_valid then
      assert queue_count < STORE_QUEUE "store queue overflow";
      queue[queue_count] := store;
      queue_count := queue_count + 1;
      store_valid := false;
      undefine store;
    end;

    -- input registers at E0
    if store_kind > 0 then
      new_store.line := (store_kind = 4) ? 1 : 0;
      new_store.half := (store_kind = 3) ? 1 : 0;
      new_store.covers := store_kind != 3;
      if store_kind <= 2 then
        new_store.value := store_kind - 1;
        newest := store_kind - 1;
      else
        undefine new_store.value;
      end;
      held := held + 1;
      store_valid := true;
      store := new_store;
    end;

    load_valid := true;
    load_expected := newest;

    if accepted then
      new_beat.line := rl_line;
      new_beat.last := rl_phase = RL_LAST;
      new_beat.half := new_beat.last ? 1 - rl_half : rl_half;
      if rl_line = 0 & new_beat.half = 0 then
        new_beat.value := rl_snapshot;
      else
        undefine new_beat.value;
      end;
      if new_beat.last then
        new_beat.poison := poison | poison_hit;
        poison := false;
      else
        undefine new_beat.poison;
        poison := poison | poison_hit;
        lone_allowed := false;
      end;
      beat_valid := true;
      beat := new_beat;
    else
      poison := poison | poison_hit;
    end;

    -- way-disable change of way 1
    if event = 2 then
      mask := !mask;
      if !MASK_AT_WALK then
        disabled[1] := mask;
      end;
      if walk > 0 then
        walk := SETS;
        apply_mask();
      else
        walk_pending := true;
      end;
    end;

    -- ready registers
    expecting_last := (fill_open & !(beat_valid & beat.last)) | (beat_valid & !beat.last);
    walk_starts_next := walk_pending & !expecting_last & !(beat_valid & beat.last);
    rl_ready := walk = 0 & !(walk_pending & !expecting_last);
    st_ready := walk = 0 & !walk_starts_next
                & queue_count + (store_valid ? 1 : 0) < STORE_QUEUE;
  end;

  -- L2, a new reload includes every beat accepted up to this edge
  starts := false;
  switch rl_phase
  case RL_IDLE:
    starts := l2_choice > 0;
  case RL_FIRST:
    if accepted then
      rl_phase := (l2_choice > 0) ? RL_LAST : RL_GAP;
    end;
  case RL_GAP:
    if l2_choice > 0 then
      rl_phase := RL_LAST;
    end;
  case RL_LAST:
    if accepted then
      starts := l2_choice > 0;
      rl_phase := RL_IDLE;
      undefine rl_line;
      undefine rl_half;
      undefine rl_snapshot;
    end;
  end;
  if starts then
    rl_phase := RL_FIRST;
    rl_line := (l2_choice = 3) ? 1 : 0;
    rl_half := (l2_choice = 2) ? 1 : 0;
    if rl_line = 0 then
      rl_snapshot := memory;
    end;
  end;
end;

-- start after the first walk

startstate "after reset"
begin
  for s: set_t do
    clear_row(s);
    pointer[s] := 0;
  end;
  undefine held_row;
  mask := false;
  for w: way_t do
    disabled[w] := false;
  end;
  walk := 0;
  walk_pending := false;
  load_valid := false;
  undefine load_expected;
  store_valid := false;
  undefine store;
  undefine queue;
  queue_count := 0;
  beat_valid := false;
  undefine beat;
  clear_op(stage2);
  clear_op(stage3);
  fill_open := false;
  undefine fill_set;
  undefine fill_line;
  undefine fill_way;
  poison := RESET_POISONS_NEXT_FILL;
  undefine outbound;
  outbound_count := 0;
  held := 0;
  st_ready := true;
  rl_ready := true;
  memory := 0;
  rl_phase := RL_IDLE;
  undefine rl_line;
  undefine rl_half;
  undefine rl_snapshot;
  newest := 0;
  lone_allowed := true;
end;

-- environment for one cycle, a load of the observed byte is presented in
-- every cycle since loads change no state

function l2_acts(event: 0..2): boolean;
begin
  if rl_phase = RL_IDLE | rl_phase = RL_GAP then
    return true;
  end;
  return rl_ready & event != 1;
end;

function l2_starts(event: 0..2): boolean;
begin
  return rl_phase = RL_IDLE | (rl_phase = RL_LAST & rl_ready & event != 1);
end;

ruleset store_kind: 0..4; l2_choice: 0..3; wt_ready: 0..1; event: 0..2 do
  rule "clock"
    (store_kind = 0 | (st_ready & held < HELD_LIMIT & event != 1))
    & (l2_choice = 0 | l2_acts(event))
    & (l2_choice <= 1 | l2_starts(event))
    & (wt_ready = 0 | (outbound_count > 0 & event != 1))
    & (event != 1 | RESET_EVENTS)
    & (event != 2 | MASK_EVENTS)
  ==>
  var
    before: progress_t;
    quiet: boolean;
  begin
    -- a quiet cycle adds no work, so it must change the state unless drained
    quiet := store_kind = 0 & event = 0 & (wt_ready = 1 | outbound_count = 0)
             & (l2_choice = 1 | rl_phase != RL_GAP) & (l2_choice = 0 | rl_phase = RL_GAP);
    before := progress();
    clock(store_kind, l2_choice, wt_ready, event);
    if quiet & !drained() & progress() = before then
      error "no progress with the requests stopped";
    end;
  end;
end;

-- properties

invariant "line present once"
  forall s: set_t do
    forall a: way_t do
      forall b: way_t do
        (a != b & tag[s][a].valid & tag[s][b].valid) -> tag[s][a].line != tag[s][b].line
      endforall
    endforall
  endforall;
