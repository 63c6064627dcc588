-- Data is tracked for byte 0 of half 0 of line 0 only. Both lines share
-- the one set, so that byte stands for any byte.

const
  LINES: 2;
  WAYS: 2;
  GATHER_ENTRIES: 1;
  -- store input register and store queue as one FIFO
  STORE_QUEUE: 3;
  WT_QUEUE: 2;
  HELD_LIMIT: 3;
  RESET_POISONS_NEXT_FILL: true;

type
  line_t: 0..LINES-1;
  half_t: 0..1;
  way_t: 0..WAYS-1;
  value_t: 0..1;
  data_t: 0..2;
  rank_t: 0..HELD_LIMIT-1;
  held_t: 0..HELD_LIMIT;

  store_t: record
    line: line_t;
    half: half_t;
    covers: boolean;
    value: value_t;
    first: rank_t;
    last: rank_t;
  end;

  entry_t: record
    store: store_t;
    closed: boolean;
  end;

  tag_t: record
    valid: boolean;
    line: line_t;
  end;

  phase_t: enum { RL_IDLE, RL_FIRST, RL_LAST };

const
  FOREIGN: 2;

var
  tag: array [way_t] of tag_t;
  location: array [way_t] of data_t;
  pointer: way_t;

  fill_open: boolean;
  fill_line: line_t;
  fill_way: way_t;
  poison: boolean;
  walk: boolean;
  walk_pending: boolean;

  queue: array [0..STORE_QUEUE-1] of store_t;
  queue_count: 0..STORE_QUEUE;
  gather: array [0..GATHER_ENTRIES-1] of entry_t;
  gather_count: 0..GATHER_ENTRIES;
  write_through: array [0..WT_QUEUE-1] of store_t;
  write_through_count: 0..WT_QUEUE;
  held: held_t;

  memory: value_t;
  rl_phase: phase_t;
  rl_line: line_t;
  rl_half: half_t;
  rl_snapshot: value_t;

  newest: value_t;
  reset_since_first: boolean;

-- helpers

function observed(s: store_t): boolean;
begin
  return s.covers & s.line = 0 & s.half = 0;
end;

function beat_data(line: line_t): data_t;
begin
  if line = 0 then
    return rl_snapshot;
  end;
  return FOREIGN;
end;

function store_to_line(line: line_t): boolean;
begin
  for i := 0 to STORE_QUEUE-1 do
    if i < queue_count & queue[i].line = line then
      return true;
    end;
  end;
  for i := 0 to GATHER_ENTRIES-1 do
    if i < gather_count & gather[i].store.line = line then
      return true;
    end;
  end;
  for i := 0 to WT_QUEUE-1 do
    if i < write_through_count & write_through[i].line = line then
      return true;
    end;
  end;
  return false;
end;

function observed_store_held(): boolean;
begin
  for i := 0 to STORE_QUEUE-1 do
    if i < queue_count & observed(queue[i]) then
      return true;
    end;
  end;
  for i := 0 to GATHER_ENTRIES-1 do
    if i < gather_count & observed(gather[i].store) then
      return true;
    end;
  end;
  for i := 0 to WT_QUEUE-1 do
    if i < write_through_count & observed(write_through[i]) then
      return true;
    end;
  end;
  return false;
end;

function load_replayed(): boolean;
begin
  if walk | fill_open then
    return true;
  end;
  for i := 0 to STORE_QUEUE-1 do
    if i < queue_count & queue[i].half = 0 then
      return true;
    end;
  end;
  return false;
end;

procedure lower_ranks(amount: held_t);
begin
  for i := 0 to STORE_QUEUE-1 do
    if i < queue_count then
      queue[i].first := queue[i].first - amount;
      queue[i].last := queue[i].last - amount;
    end;
  end;
  for i := 0 to GATHER_ENTRIES-1 do
    if i < gather_count then
      gather[i].store.first := gather[i].store.first - amount;
      gather[i].store.last := gather[i].store.last - amount;
    end;
  end;
  for i := 0 to WT_QUEUE-1 do
    if i < write_through_count then
      write_through[i].first := write_through[i].first - amount;
      write_through[i].last := write_through[i].last - amount;
    end;
  end;
end;

procedure clear_tags();
begin
  for w: way_t do
    tag[w].valid := false;
    undefine tag[w].line;
    undefine location[w];
  end;
end;

-- start after the first walk

startstate "after reset"
begin
  clear_tags();
  pointer := 0;
  fill_open := false;
  undefine fill_line;
  undefine fill_way;
  poison := RESET_POISONS_NEXT_FILL;
  walk := false;
  walk_pending := false;
  undefine queue;
  queue_count := 0;
  undefine gather;
  gather_count := 0;
  undefine write_through;
  write_through_count := 0;
  held := 0;
  memory := 0;
  rl_phase := RL_IDLE;
  undefine rl_line;
  undefine rl_half;
  undefine rl_snapshot;
  newest := 0;
  reset_since_first := true;
end;

-- load-store unit presents a store

function can_slot(): boolean;
begin
  if walk | queue_count = 0 then
    return false;
  end;
  if gather_count < GATHER_ENTRIES then
    return true;
  end;
  return gather[gather_count - 1].store.line = queue[0].line
       & gather[gather_count - 1].store.half = queue[0].half;
end;

-- kinds: 0 line 0 half 0 without the observed byte, 1 and 2 line 0 half 0
-- with value 0 or 1, 3 line 0 half 1, 4 line 1 half 0
ruleset kind: 0..4 do
  rule "store accepted"
    !walk & queue_count < STORE_QUEUE & held < HELD_LIMIT
  ==>
  var
    store: store_t;
  begin
    store.line := (kind = 4) ? 1 : 0;
    store.half := (kind = 3) ? 1 : 0;
    store.covers := kind = 1 | kind = 2 | kind = 4;
    if kind = 1 | kind = 2 then
      store.value := kind - 1;
      newest := kind - 1;
    else
      undefine store.value;
    end;
    store.first := held;
    store.last := held;
    held := held + 1;
    queue[queue_count] := store;
    queue_count := queue_count + 1;

    if (rl_phase = RL_FIRST & rl_line = store.line) | (fill_open & fill_line = store.line) then
      poison := true;
    end;
  end;
end;

-- store takes the slot

rule "store slot"
  can_slot()
==>
var
  store: store_t;
  merge: boolean;
  young: 0..GATHER_ENTRIES;
begin
  store := queue[0];
  for i := 0 to STORE_QUEUE-1 do
    if i + 1 < STORE_QUEUE then
      queue[i] := queue[i+1];
    end;
  end;
  undefine queue[STORE_QUEUE-1];
  queue_count := queue_count - 1;

  merge := false;
  if gather_count > 0 then
    young := gather_count - 1;
    merge := gather[young].store.line = store.line & gather[young].store.half = store.half;
  end;

  -- array write, never into the way being filled
  for w: way_t do
    if tag[w].valid & tag[w].line = store.line & !(fill_open & fill_way = w) then
      if observed(store) then
        location[w] := store.value;
      elsif store.covers & store.half = 0 then
        location[w] := FOREIGN;
      end;
    end;
  end;

  if merge then
    assert store.first = gather[young].store.last + 1 "merge out of store order";
    gather[young].store.last := store.last;
    if observed(store) then
      gather[young].store.value := store.value;
    end;
    if store.covers then
      gather[young].store.covers := true;
    end;
  else
    if gather_count > 0 then
      gather[gather_count - 1].closed := true;
    end;
    gather[gather_count].store := store;
    gather[gather_count].closed := false;
    gather_count := gather_count + 1;
  end;
end;

-- gather buffer

rule "gather entry closes"
  gather_count > 0 & !gather[gather_count - 1].closed
==>
begin
  gather[gather_count - 1].closed := true;
end;

rule "gather entry drains"
  gather_count > 0 & gather[0].closed & write_through_count < WT_QUEUE
==>
begin
  write_through[write_through_count] := gather[0].store;
  write_through_count := write_through_count + 1;
  for i := 0 to GATHER_ENTRIES-1 do
    if i + 1 < GATHER_ENTRIES then
      gather[i] := gather[i+1];
    end;
  end;
  undefine gather[GATHER_ENTRIES-1];
  gather_count := gather_count - 1;
end;

-- L2 accepts a write-through beat

rule "write-through beat accepted"
  write_through_count > 0
==>
var
  beat: store_t;
begin
  beat := write_through[0];
  assert beat.first = 0 "write-through beat is not the oldest store";

  for i := 0 to WT_QUEUE-1 do
    if i + 1 < WT_QUEUE then
      write_through[i] := write_through[i+1];
    end;
  end;
  undefine write_through[WT_QUEUE-1];
  write_through_count := write_through_count - 1;

  for i := 0 to STORE_QUEUE-1 do
    if i < queue_count then
      assert queue[i].first > beat.last "younger store overtaken";
    end;
  end;
  for i := 0 to GATHER_ENTRIES-1 do
    if i < gather_count then
      assert gather[i].store.first > beat.last "younger store overtaken";
    end;
  end;
  for i := 0 to WT_QUEUE-1 do
    if i < write_through_count then
      assert write_through[i].first > beat.last "younger store overtaken";
    end;
  end;

  if observed(beat) then
    memory := beat.value;
  end;
  lower_ranks(beat.last + 1);
  held := held - (beat.last + 1);
end;

-- L2 presents a reload

ruleset line: line_t; half: half_t do
  rule "first beat presented"
    rl_phase = RL_IDLE & (line = 0 | half = 0)
  ==>
  begin
    rl_phase := RL_FIRST;
    rl_line := line;
    rl_half := half;
    if line = 0 then
      rl_snapshot := memory;
    end;
    if store_to_line(line) then
      poison := true;
    end;
  end;
end;

rule "first beat accepted"
  rl_phase = RL_FIRST & !walk & !walk_pending
==>
begin
  if fill_open then
    error "first beat while a fill is open";
  end;
  rl_phase := RL_LAST;
  reset_since_first := false;

  fill_open := true;
  fill_line := rl_line;
  fill_way := pointer;
  if rl_half = 0 then
    location[fill_way] := beat_data(rl_line);
  end;
end;

rule "last beat accepted"
  rl_phase = RL_LAST & !walk
==>
begin
  rl_phase := RL_IDLE;

  if !fill_open then
    if !reset_since_first then
      error "last beat without an open fill";
    end;
  else
    if rl_line != fill_line then
      error "last beat of another line";
    end;
    if rl_half = 1 then
      location[fill_way] := beat_data(rl_line);
    end;

    -- duplicate removal and install
    for w: way_t do
      if w != fill_way & tag[w].valid & tag[w].line = fill_line then
        tag[w].valid := false;
        undefine tag[w].line;
        undefine location[w];
      end;
    end;
    tag[fill_way].valid := !poison;
    tag[fill_way].line := fill_line;
    if !poison & fill_line = 0 then
      assert location[fill_way] = newest "stale fill installed valid";
    end;
    if poison then
      undefine tag[fill_way].line;
      undefine location[fill_way];
    end;

    pointer := (fill_way + 1) % WAYS;
    fill_open := false;
    undefine fill_line;
    undefine fill_way;
  end;

  if walk_pending then
    walk_pending := false;
    walk := true;
  end;

  poison := false;
  undefine rl_line;
  undefine rl_half;
  undefine rl_snapshot;
end;

-- core reset alone, at any point

rule "core reset"
  true
==>
begin
  undefine queue;
  queue_count := 0;
  undefine gather;
  gather_count := 0;
  undefine write_through;
  write_through_count := 0;
  held := 0;
  fill_open := false;
  undefine fill_line;
  undefine fill_way;
  poison := RESET_POISONS_NEXT_FILL;
  walk := true;
  walk_pending := false;
  reset_since_first := true;

  -- held stores are lost, so the load-store unit starts again from the L2
  newest := memory;
end;

-- way-disable change, the walk waits for an open fill

rule "way-disable change"
  true
==>
begin
  if fill_open & !walk then
    walk_pending := true;
  else
    walk := true;
  end;
end;

rule "tag clear walk ends"
  walk
==>
begin
  clear_tags();
  walk := false;
end;

-- properties

invariant "load hit returns the newest store"
  !load_replayed() ->
    forall w: way_t do
      (tag[w].valid & tag[w].line = 0) -> location[w] = newest
    endforall;

invariant "line present once"
  forall a: way_t do
    forall b: way_t do
      (a != b & tag[a].valid & tag[b].valid) -> tag[a].line != tag[b].line
    endforall
  endforall;

invariant "L2 holds every store"
  !observed_store_held() -> memory = newest;

liveness "cache drains"
  held = 0 & !fill_open & !walk & !walk_pending & rl_phase = RL_IDLE;
