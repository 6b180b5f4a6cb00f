-- tile cache messages: one directory set, the walk, the fill link, the fill unit and the
-- reads at stage 5, each step an atomic message

const
  WAYS: 2;
  TILES: 3;
  FRAMES: 3;
  GROUPS: 5;
  PASSES: 2;
  QUEUE: 2;
  OUTSTANDING: 2;
  BEATS: 2;
  INFLIGHT: 2;
  FAULTS: 1;

type
  way_t: 0..WAYS-1;
  tile_t: scalarset(TILES);
  frame_t: 0..FRAMES-1;
  index_t: 0..1;
  group_t: 0..GROUPS-1;
  group_count_t: 0..GROUPS;
  pass_t: 0..PASSES-1;
  beat_t: 0..BEATS;
  state_t: enum { FREE, FILLING, VALID };
  fault_t: enum { GOOD, EARLY, LATE };

  entry_t: record
    state: state_t;
    tile: tile_t;
    index: index_t;
    bad: boolean;
    held: boolean;
    last: group_t;
  end;

  -- what the slot's memory holds
  content_t: record
    tile: tile_t;
    frame: frame_t;
    whole: boolean;
  end;

  group_rec_t: record
    passes: 1..PASSES;
    tile: array[pass_t] of tile_t;
  end;

  request_t: record
    way: way_t;
    tile: tile_t;
    frame: frame_t;
  end;

  read_t: record
    group: group_t;
    pass: pass_t;
    way: way_t;
  end;

var
  entry: array[way_t] of entry_t;
  content: array[way_t] of content_t;
  workload: array[group_t] of group_rec_t;

  -- walk: groups below walk_group have their credits, walk_cursor is the group whose
  -- passes the walk looks up
  walk_group: group_count_t;
  walk_cursor: group_count_t;
  walk_pass: pass_t;

  -- request queue, then requests outstanding at the fetch unit, both oldest first
  queue: array[0..QUEUE-1] of request_t;
  queued: 0..QUEUE;
  outstanding: array[0..OUTSTANDING-1] of request_t;
  sent: 0..OUTSTANDING;

  -- fetch unit's response in progress
  response_beat: beat_t;
  response_fault: fault_t;
  faults: 0..FAULTS;
  stray_sent: boolean;

  -- fill unit
  fill_beat: beat_t;
  fill_discard: boolean;
  fill_bad: boolean;

  -- pipeline: next pass at stage 2, passes between stage 3 and stage 5, groups done
  stage2_group: group_count_t;
  stage2_pass: pass_t;
  flight: array[0..INFLIGHT-1] of read_t;
  flying: 0..INFLIGHT;
  read_group: group_count_t;
  released: array[frame_t] of boolean;

function frame_of(g: group_t): frame_t;
begin
  -- the last two frames have one group each
  if g < GROUPS - 2 then
    return 0;
  elsif g = GROUPS - 2 then
    return 1;
  else
    return 2;
  end;
end;

function frame_end(g: group_t): boolean;
begin
  if g = GROUPS - 1 then
    return true;
  end;
  return frame_of(g) != frame_of(g + 1);
end;

function index_of(g: group_t): index_t;
begin
  return frame_of(g) % 2;
end;

-- the walk takes the groups of a frame in units of two from the frame's first group
function unit_last(g: group_t): group_t;
begin
  if frame_of(g) = 0 & g % 2 = 0 & g + 1 < GROUPS - 2 then
    return g + 1;
  end;
  return g;
end;

function second_of_unit(g: group_t): boolean;
begin
  return frame_of(g) = 0 & g % 2 = 1;
end;

-- a unit must not need more tiles of the set than the set has entries
function unit_fits(g: group_t; t0: tile_t; t1: tile_t; wide: boolean): boolean;
var
  f0: tile_t;
  f1: tile_t;
  count: 0..4;
begin
  if !second_of_unit(g) then
    return true;
  end;
  f0 := workload[g - 1].tile[0];
  f1 := f0;
  if workload[g - 1].passes = 2 then
    f1 := workload[g - 1].tile[1];
  end;
  count := 1;
  if f1 != f0 then
    count := 2;
  end;
  if t0 != f0 & t0 != f1 then
    count := count + 1;
  end;
  if wide & t1 != f0 & t1 != f1 & t1 != t0 then
    count := count + 1;
  end;
  return count <= WAYS;
end;

function match(t: tile_t; i: index_t): 0..WAYS;
begin
  for w: way_t do
    if entry[w].state != FREE & entry[w].tile = t & entry[w].index = i then
      return w;
    end;
  end;
  return WAYS;
end;

-- the lowest free entry, else a valid entry that is not held, pick if it is one
function victim(pick: way_t): 0..WAYS;
begin
  for w: way_t do
    if entry[w].state = FREE then
      return w;
    end;
  end;
  if entry[pick].state = VALID & !entry[pick].held then
    return pick;
  end;
  for w: way_t do
    if entry[w].state = VALID & !entry[w].held then
      return w;
    end;
  end;
  return WAYS;
end;

function any_free(): boolean;
begin
  return exists w: way_t do entry[w].state = FREE end;
end;

-- a way that a walked group, or a pass between stage 3 and stage 5, still has to read
function needed(w: way_t): boolean;
begin
  for k: 0..INFLIGHT-1 do
    if k < flying & flight[k].way = w then
      return true;
    end;
  end;
  if entry[w].state = FREE then
    return false;
  end;
  for g: group_t do
    if g >= stage2_group & g <= walk_cursor & !isundefined(workload[g].passes) then
      for p: pass_t do
        if p < workload[g].passes & (g > stage2_group | p >= stage2_pass)
           & (g < walk_cursor | p < walk_pass)
           & workload[g].tile[p] = entry[w].tile & index_of(g) = entry[w].index then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure clear_entry(w: way_t);
begin
  entry[w].state := FREE;
  undefine entry[w].tile;
  undefine entry[w].index;
  undefine entry[w].bad;
  undefine entry[w].held;
  undefine entry[w].last;
end;

procedure leave_stage5(g: group_t);
begin
  for w: way_t do
    if entry[w].state != FREE & entry[w].held & entry[w].last = g then
      assert entry[w].state = VALID "release of a filling entry";
      entry[w].held := false;
    end;
  end;

  if frame_end(g) then
    for w: way_t do
      if entry[w].state != FREE & entry[w].index = index_of(g) then
        assert entry[w].state = VALID "frame release of a filling entry";
        assert !needed(w) "frame release of an entry still needed";
        clear_entry(w);
      end;
    end;
    released[frame_of(g)] := true;
  end;

  assert g = read_group "groups leave stage 5 out of order";
  assert stage2_group > g & !(exists k: 0..INFLIGHT-1 do k < flying & flight[k].group = g end)
    "group leaves stage 5 with a pass still to read";
  undefine workload[g];
  read_group := read_group + 1;
end;

procedure end_tile();
var
  w: way_t;
begin
  w := outstanding[0].way;
  assert entry[w].state = FILLING "tile end for an entry that is not filling";
  entry[w].state := VALID;
  entry[w].bad := fill_bad;
  if !fill_bad then
    assert content[w].whole & content[w].tile = entry[w].tile "good tile with foreign beats";
  end;

  for k: 0..OUTSTANDING-2 do
    outstanding[k] := outstanding[k + 1];
  end;
  undefine outstanding[OUTSTANDING-1];
  sent := sent - 1;
  fill_beat := 0;
  fill_discard := false;
  fill_bad := false;
end;

startstate "cold start"
begin
  for w: way_t do
    clear_entry(w);
    undefine content[w];
  end;
  undefine workload;
  walk_group := 0;
  walk_cursor := 0;
  walk_pass := 0;
  undefine queue;
  queued := 0;
  undefine outstanding;
  sent := 0;
  response_beat := 0;
  response_fault := GOOD;
  faults := 0;
  stray_sent := false;
  fill_beat := 0;
  fill_discard := false;
  fill_bad := false;
  stage2_group := 0;
  stage2_pass := 0;
  undefine flight;
  flying := 0;
  read_group := 0;
  for f: frame_t do
    released[f] := false;
  end;
end;

-- row mapper: the groups of the workload, one or two passes, each pass one tile of the set
ruleset t0: tile_t; t1: tile_t; wide: boolean do
  rule "row mapper gives a group"
    walk_cursor < GROUPS & isundefined(workload[walk_cursor].passes)
    & (wide | t0 = t1) & unit_fits(walk_cursor, t0, t1, wide)
  ==>
  begin
    if wide then
      workload[walk_cursor].passes := 2;
      workload[walk_cursor].tile[1] := t1;
    else
      workload[walk_cursor].passes := 1;
    end;
    workload[walk_cursor].tile[0] := t0;
  end;
end;

-- prefetch walk: a touch or an allocation names the unit's last group, and the unit's
-- groups gain their credits together. A frame does not start on a set index before the
-- previous frame on it has released its entries, and touches go on while the request
-- queue is full
ruleset pick: way_t do
rule "walk looks up a pass"
  walk_cursor < GROUPS & !isundefined(workload[walk_cursor].passes)
  & (frame_of(walk_cursor) < 2 | released[frame_of(walk_cursor) - 2])
  & (pick = 0 | !any_free())
==>
var
  g: group_t;
  t: tile_t;
  w: 0..WAYS;
begin
  g := walk_cursor;
  t := workload[g].tile[walk_pass];
  w := match(t, index_of(g));
  if w < WAYS then
    entry[w].held := true;
    entry[w].last := unit_last(g);
    if walk_pass + 1 < workload[g].passes then
      walk_pass := walk_pass + 1;
    else
      walk_pass := 0;
      walk_cursor := walk_cursor + 1;
      if unit_last(g) = g then
        walk_group := g + 1;
      end;
    end;
  elsif queued < QUEUE then
    w := victim(pick);
    if w < WAYS then
      if entry[w].state = VALID then
        assert !needed(w) "eviction of an entry still needed";
      end;
      entry[w].state := FILLING;
      entry[w].tile := t;
      entry[w].index := index_of(g);
      entry[w].held := true;
      entry[w].last := unit_last(g);
      undefine entry[w].bad;
      queue[queued].way := w;
      queue[queued].tile := t;
      queue[queued].frame := frame_of(g);
      queued := queued + 1;
    end;
  end;
end;
end;

-- fill link
rule "request taken"
  queued > 0 & sent < OUTSTANDING
==>
begin
  outstanding[sent] := queue[0];
  sent := sent + 1;
  for k: 0..QUEUE-2 do
    queue[k] := queue[k + 1];
  end;
  undefine queue[QUEUE-1];
  queued := queued - 1;
end;

ruleset fault: fault_t do
  rule "fetch unit sends a beat"
    sent > 0 & (response_beat > 0 | fault = GOOD | faults < FAULTS)
    & (response_beat = 0 | fault = response_fault)
    & (response_beat < BEATS | response_fault = LATE)
  ==>
  var
    w: way_t;
    last: boolean;
  begin
    if response_beat = 0 then
      response_fault := fault;
      if fault != GOOD then
        faults := faults + 1;
      end;
    end;
    switch response_fault
    case GOOD:
      last := response_beat = BEATS - 1;
    case EARLY:
      last := response_beat = BEATS - 2;
    case LATE:
      last := response_beat = BEATS;
    end;

    -- fill unit
    w := outstanding[0].way;
    if fill_discard then
      fill_beat := fill_beat;
    else
      assert entry[w].state = FILLING "beat for an entry that is not filling";
      if fill_beat = 0 then
        content[w].tile := outstanding[0].tile;
        content[w].frame := outstanding[0].frame;
        content[w].whole := true;
      elsif content[w].tile != outstanding[0].tile then
        content[w].whole := false;
      end;
      fill_beat := fill_beat + 1;
    end;
    if !last & fill_beat = BEATS then
      fill_discard := true;
      fill_bad := true;
    end;
    if last & fill_beat < BEATS & !fill_discard then
      fill_bad := true;
    end;

    if last then
      response_beat := 0;
      response_fault := GOOD;
      end_tile();
    else
      response_beat := response_beat + 1;
    end;
  end;
end;

rule "fetch unit sends a beat that no request expects"
  sent = 0 & !stray_sent
==>
begin
  stray_sent := true;
end;

-- pipeline
rule "pass moves from stage 2 to stage 3"
  stage2_group < walk_group & flying < INFLIGHT
  & match(workload[stage2_group].tile[stage2_pass], index_of(stage2_group)) < WAYS
==>
var
  g: group_t;
begin
  g := stage2_group;
  flight[flying].group := g;
  flight[flying].pass := stage2_pass;
  flight[flying].way := match(workload[g].tile[stage2_pass], index_of(g));
  flying := flying + 1;
  if stage2_pass + 1 < workload[g].passes then
    stage2_pass := stage2_pass + 1;
  else
    stage2_pass := 0;
    stage2_group := stage2_group + 1;
  end;
end;

rule "pass granted at stage 3 and read at stage 5"
  flying > 0 & entry[flight[0].way].state = VALID
==>
var
  r: read_t;
  w: way_t;
begin
  r := flight[0];
  w := r.way;
  assert entry[w].tile = workload[r.group].tile[r.pass] & entry[w].index = index_of(r.group)
    "read of an entry that holds another tile";
  if !entry[w].bad then
    assert content[w].tile = workload[r.group].tile[r.pass] & content[w].whole
      "read returns another tile";
    assert content[w].frame = frame_of(r.group) "read returns a tile of another frame";
  end;

  for k: 0..INFLIGHT-2 do
    flight[k] := flight[k + 1];
  end;
  undefine flight[INFLIGHT-1];
  flying := flying - 1;

  if r.pass + 1 = workload[r.group].passes then
    leave_stage5(r.group);
  end;
end;

rule "all groups read"
  read_group = GROUPS
==>
begin
end;

invariant "one entry per tile and set index"
  forall v: way_t do forall w: way_t do
    (v != w & entry[v].state != FREE & entry[w].state != FREE)
      -> !(entry[v].tile = entry[w].tile & entry[v].index = entry[w].index)
  end end;

invariant "every filling entry has exactly one request"
  forall w: way_t do
    entry[w].state = FILLING ->
      (exists k: 0..QUEUE-1 do k < queued & queue[k].way = w end
       | exists k: 0..OUTSTANDING-1 do k < sent & outstanding[k].way = w end)
  end;

invariant "requests are for filling entries, each once"
  (forall k: 0..QUEUE-1 do k < queued -> entry[queue[k].way].state = FILLING end)
  & (forall k: 0..OUTSTANDING-1 do k < sent -> entry[outstanding[k].way].state = FILLING end)
  & (forall j: 0..OUTSTANDING-1 do forall k: 0..OUTSTANDING-1 do
       (j < k & k < sent) -> outstanding[j].way != outstanding[k].way end end);

liveness "every group is served"
  read_group = GROUPS;
