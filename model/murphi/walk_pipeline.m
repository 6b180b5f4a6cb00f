-- prefetch walk cycle by cycle: row descriptors in order, the pass split, the walk
-- register with the lead limit, the compare port shared with the lane key in the
-- directory's input register, the directory's compare, skid, allocate and write registers
-- of one directory set, the request queue, the fill link, the slot state table and the lane
-- lookup with its key and result registers; one rule firing is one clk cycle

const
  WAYS: 2;
  TILES: 3;
  UNITS: 4;
  GROUPS: 5;
  FRAMES: 3;
  PASSES: 2;
  QUEUE: 2;
  OUTSTANDING: 1;
  LEAD: 3;
  IN_FLIGHT: 3;
  RESULTS: 3;

type
  way_t: 0..WAYS-1;
  tile_t: scalarset(TILES);
  unit_t: 0..UNITS-1;
  unit_count_t: 0..UNITS;
  group_t: 0..GROUPS-1;
  group_count_t: 0..GROUPS;
  frame_t: 0..FRAMES-1;
  index_t: 0..1;
  pass_t: 0..PASSES-1;
  flight_count_t: 0..IN_FLIGHT+1;
  state_t: enum { FREE, FILLING, VALID };
  slot_state_t: enum { SLOT_FILLING, SLOT_VALID };

  entry_t: record
    state: state_t;
    tile: tile_t;
    index: index_t;
    held: boolean;
    last: group_t;
  end;

  directory_t: array[way_t] of entry_t;

  content_t: record
    tile: tile_t;
    frame: frame_t;
  end;

  unit_rec_t: record
    passes: 1..PASSES;
    tile: array[pass_t] of tile_t;
  end;

  -- a walk pass; hit and way are the compare result for the modeled set, reuse marks a
  -- pass that takes the kept ways instead of a compare
  walk_pass_t: record
    full: boolean;
    unit: unit_t;
    pass: pass_t;
    reuse: boolean;
    hit: boolean;
    way: way_t;
  end;

  label_t: record
    unit: unit_t;
    pass: pass_t;
  end;

  -- other marks a request of another directory set
  request_t: record
    other: boolean;
    way: way_t;
    tile: tile_t;
    frame: frame_t;
  end;

  -- a lane pass, and a lane key or result; port: the pass took the compare port
  lane_pass_t: record
    full: boolean;
    group: group_t;
    pass: pass_t;
    port: boolean;
    way: way_t;
  end;

var
  directory: directory_t;
  content: array[way_t] of content_t;
  slot_state: array[way_t] of slot_state_t;
  workload: array[unit_t] of unit_rec_t;

  -- prefetcher: pass split, the walk register with its kept key, numbered groups, the
  -- lead limit and the credit group
  rows_taken: unit_count_t;
  split: walk_pass_t;
  split_rebase: boolean;
  present: walk_pass_t;
  walk_kept_valid: boolean;
  walk_kept_tile: tile_t;
  walk_kept_index: index_t;
  group_count: group_count_t;
  lead_full: boolean;
  credit_group: group_count_t;

  -- directory walk registers, passes in flight, and the hit and way of the last pass that
  -- compared
  in_flight: flight_count_t;
  kept_hit: boolean;
  kept_ways: way_t;
  compare: walk_pass_t;
  skid: walk_pass_t;
  allocate: walk_pass_t;
  write_allocate: boolean;
  write_other: boolean;
  write_touch: boolean;
  write_done: boolean;
  write_way: way_t;
  write_touch_way: way_t;
  write_label: label_t;

  -- walk passes written, in order
  done_unit: unit_count_t;
  done_pass: pass_t;

  -- requests, oldest first
  queue: array[0..QUEUE-1] of request_t;
  queued: 0..QUEUE;
  outstanding: array[0..OUTSTANDING-1] of request_t;
  sent: 0..OUTSTANDING;

  -- lanes: the credit group as seen by the lane zone, stage 1 with the kept key, stages 2 to 4,
  -- the key register, the directory's input and result registers, the result queue, the
  -- kept way and the pass granted to the banks (stages 5 to 7 as one)
  credit_lane: group_count_t;
  lookup: lane_pass_t;
  lane_kept_valid: boolean;
  lane_kept_tile: tile_t;
  lane_kept_index: index_t;
  lane2: lane_pass_t;
  lane3: lane_pass_t;
  lane4: lane_pass_t;
  lane_key: lane_pass_t;
  lane_input: lane_pass_t;
  lane_result: lane_pass_t;
  results: array[0..RESULTS-1] of lane_pass_t;
  waiting: 0..RESULTS;
  lane_kept_way: way_t;
  reading: lane_pass_t;
  next_group: group_count_t;
  read_group: group_count_t;
  released: array[frame_t] of boolean;

function frame_of_unit(u: unit_t): frame_t;
begin
  if u < 2 then
    return 0;
  end;
  return u - 1;
end;

function index_of_unit(u: unit_t): index_t;
begin
  return frame_of_unit(u) % 2;
end;

-- unit 0 is a unit of two groups, every other unit one group
function unit_of(g: group_t): unit_t;
begin
  if g < 2 then
    return 0;
  end;
  return g - 1;
end;

function unit_last(u: unit_t): group_t;
begin
  return u + 1;
end;

function unit_groups(u: unit_t): 1..2;
begin
  if u = 0 then
    return 2;
  end;
  return 1;
end;

function frame_of(g: group_t): frame_t;
begin
  return frame_of_unit(unit_of(g));
end;

function index_of(g: group_t): index_t;
begin
  return frame_of(g) % 2;
end;

function frame_end(g: group_t): boolean;
begin
  return g >= 2;
end;

-- the lanes of group 0 touch the tile of the unit's first walk pass, those of group 1 the
-- tile of its last; group 2 reads a tile in each pass of its unit
function lane_passes(g: group_t): 1..PASSES;
begin
  if g = 2 then
    return workload[1].passes;
  end;
  return 1;
end;

function walk_pass_of(g: group_t; p: pass_t): pass_t;
begin
  if g = 1 then
    return workload[0].passes - 1;
  elsif g = 2 then
    return p;
  end;
  return 0;
end;

function lane_tile(g: group_t; p: pass_t): tile_t;
begin
  return workload[unit_of(g)].tile[walk_pass_of(g, p)];
end;

function pass_tile(p: walk_pass_t): tile_t;
begin
  return workload[p.unit].tile[p.pass];
end;

function match(d: directory_t; t: tile_t; i: index_t): 0..WAYS;
begin
  for w: way_t do
    if d[w].state != FREE & d[w].tile = t & d[w].index = i then
      return w;
    end;
  end;
  return WAYS;
end;

function walk_done_before(u: unit_t; p: pass_t): boolean;
begin
  return u < done_unit | (u = done_unit & p < done_pass);
end;

function lane_reads(p: lane_pass_t; w: way_t): boolean;
begin
  return p.full & lane_tile(p.group, p.pass) = directory[w].tile
    & index_of(p.group) = directory[w].index;
end;

-- an entry that the lanes still read: the granted pass, a lane pass in stages 2 to 4, or a
-- later lane pass whose walk pass has been written
function needed(w: way_t): boolean;
var
  cursor_group: group_count_t;
  cursor_pass: pass_t;
begin
  if reading.full & reading.way = w then
    return true;
  end;
  if directory[w].state = FREE then
    return false;
  end;
  if lane_reads(lane2, w) | lane_reads(lane3, w) | lane_reads(lane4, w) then
    return true;
  end;
  if lookup.full then
    cursor_group := lookup.group;
    cursor_pass := lookup.pass;
  else
    cursor_group := next_group;
    cursor_pass := 0;
  end;
  for g: group_t do
    for p: pass_t do
      if p < lane_passes(g) & (g > cursor_group | (g = cursor_group & p >= cursor_pass))
         & walk_done_before(unit_of(g), walk_pass_of(g, p))
         & lane_tile(g, p) = directory[w].tile & index_of(g) = directory[w].index then
        return true;
      end;
    end;
  end;
  return false;
end;

-- the allocation in the write register turns a miss of the same tile into a hit, and a
-- hit on the entry that it takes over into a miss
procedure fold(var p: walk_pass_t; way: way_t; t: tile_t; i: index_t);
begin
  if p.full & !p.reuse then
    if pass_tile(p) = t & index_of_unit(p.unit) = i then
      p.hit := true;
      p.way := way;
    elsif p.hit & p.way = way then
      p.hit := false;
      undefine p.way;
    end;
  end;
end;

procedure clear_pass(var p: walk_pass_t);
begin
  undefine p;
  p.full := false;
end;

procedure clear_lane(var p: lane_pass_t);
begin
  undefine p;
  p.full := false;
end;

procedure clear_entry(w: way_t);
begin
  directory[w].state := FREE;
  undefine directory[w].tile;
  undefine directory[w].index;
  undefine directory[w].held;
  undefine directory[w].last;
  undefine content[w];
end;

procedure cycle(row_valid: boolean; other: 0..2; request_ready: boolean;
                fill_end: boolean; serve: boolean; pick: way_t);
var
  before: directory_t;
  credit_before: group_count_t;
  count_before: group_count_t;
  read_before: group_count_t;
  flight_before: flight_count_t;
  w: 0..WAYS;
  g: group_t;
  t: tile_t;
  i: index_t;
  folded: walk_pass_t;
  arriving: walk_pass_t;
  answer: lane_pass_t;
  allocating: boolean;
  other_allocating: boolean;
  touching: boolean;
  done_before: boolean;
  allocate_way: way_t;
  touch_way: way_t;
  write_tile: tile_t;
  write_index: index_t;
  write_group: group_t;
  write_unit: unit_t;
  write_pass: pass_t;
  lane_at_port: boolean;
  walk_valid: boolean;
  take: boolean;
  miss: boolean;
  spare: 0..WAYS;
  free_way: array[way_t] of boolean;
  released_way: array[way_t] of boolean;
  can_allocate: boolean;
  allocate_now: boolean;
  complete: boolean;
  compare_move: boolean;
  compare_open: boolean;
  issue: boolean;
  split_last: boolean;
  split_free: boolean;
  covered: boolean;
  release: boolean;
  release_group: group_t;
  lane_read: boolean;
  lane_advance: boolean;
  lane_issue: boolean;
  lane_reuse: boolean;
  lane_port: boolean;
  bus_taken: boolean;
  filled: boolean;
  filled_way: way_t;
  k: 0..RESULTS;
  j: 0..OUTSTANDING;
begin
  -- values before the edge
  before := directory;
  credit_before := credit_group;
  count_before := group_count;
  read_before := read_group;
  flight_before := in_flight;
  allocating := write_allocate;
  other_allocating := write_other;
  touching := write_touch;
  done_before := write_done;
  if allocating then
    allocate_way := write_way;
  end;
  if touching then
    touch_way := write_touch_way;
  end;
  if allocating | touching | done_before then
    write_unit := write_label.unit;
    write_pass := write_label.pass;
    write_tile := workload[write_unit].tile[write_pass];
    write_index := index_of_unit(write_unit);
    write_group := unit_last(write_unit);
  end;
  lane_at_port := lane_input.full;

  -- lanes: the granted pass reads when its slot state is valid
  lane_read := false;
  release := false;
  if reading.full & serve then
    w := reading.way;
    g := reading.group;
    assert slot_state[w] = SLOT_VALID "grant on a slot whose state is not valid";
    assert before[w].state = VALID "read of an entry that is not valid";
    assert before[w].tile = lane_tile(g, reading.pass) & before[w].index = index_of(g)
      "read of an entry that holds another tile";
    assert content[w].tile = lane_tile(g, reading.pass) & content[w].frame = frame_of(g)
      "read returns another tile";
    lane_read := true;
    if reading.pass + 1 = lane_passes(g) then
      release := true;
      release_group := g;
    end;
  end;

  -- lane stages 1 to 4 move together when the granted pass moves on. Stage 1 waits until
  -- its group number differs from the credit group, then reuses the kept result or sends
  -- its key
  lane_advance := !reading.full | lane_read;
  lane_issue := false;
  lane_reuse := false;
  if lookup.full & lane_advance & lookup.group != credit_lane then
    g := lookup.group;
    t := lane_tile(g, lookup.pass);
    i := index_of(g);
    lane_issue := true;
    lane_reuse := lane_kept_valid & lane_kept_tile = t & lane_kept_index = i;
  end;
  lane_port := lane_issue & !lane_reuse;

  -- allocate stage: kept ways of a pass that reuses, spare entry, allocation, completion
  folded := allocate;
  if allocating then
    fold(folded, allocate_way, write_tile, write_index);
  end;
  if folded.full & folded.reuse then
    folded.hit := kept_hit;
    if kept_hit then
      folded.way := kept_ways;
    end;
  end;
  miss := folded.full & !folded.hit;
  for v: way_t do
    free_way[v] := before[v].state = FREE & !(allocating & allocate_way = v);
    released_way[v] := before[v].state = VALID & !before[v].held
      & !(allocating & allocate_way = v) & !(touching & touch_way = v);
  end;
  spare := WAYS;
  for v: way_t do
    if spare = WAYS & free_way[v] then
      spare := v;
    end;
  end;
  if spare = WAYS & released_way[pick] then
    spare := pick;
  end;
  for v: way_t do
    if spare = WAYS & released_way[v] then
      spare := v;
    end;
  end;
  can_allocate := queued + (allocating | other_allocating ? 1 : 0) < QUEUE;
  -- other = 1: another set takes the allocation this cycle; other = 2: another set of
  -- the pass still misses
  allocate_now := miss & spare < WAYS & can_allocate & other != 1;
  complete := folded.full & (!miss | allocate_now) & other = 0;
  if complete & !folded.reuse then
    kept_hit := true;
    if allocate_now then
      kept_ways := spare;
    else
      kept_ways := folded.way;
    end;
  end;

  -- take from the walk register. A pass that compares needs a cycle in which no lane key is
  -- in the directory's input register, and compares at once; the port multiplexer gives
  -- the lane key the port
  walk_valid := present.full & !lead_full;
  take := walk_valid & (flight_before != IN_FLIGHT | done_before) & !(!present.reuse & lane_at_port);
  clear_pass(arriving);
  if take then
    arriving := present;
    if !arriving.reuse then
      if lane_input.full then
        w := match(before, lane_tile(lane_input.group, lane_input.pass), index_of(lane_input.group));
      else
        w := match(before, pass_tile(arriving), index_of_unit(arriving.unit));
      end;
      arriving.hit := w < WAYS;
      if w < WAYS then
        arriving.way := w;
      else
        undefine arriving.way;
      end;
      if allocating then
        fold(arriving, allocate_way, write_tile, write_index);
      end;
    else
      undefine arriving.hit;
      undefine arriving.way;
    end;
  end;
  in_flight := flight_before + (take ? 1 : 0) - (done_before ? 1 : 0);

  -- compare, skid and allocate registers
  compare_move := compare.full & (!allocate.full | complete);
  compare_open := !compare.full | compare_move;
  if allocating then
    fold(compare, allocate_way, write_tile, write_index);
    fold(skid, allocate_way, write_tile, write_index);
  end;

  -- write register
  write_done := complete;
  write_allocate := allocate_now;
  write_other := other = 1;
  write_touch := complete & folded.hit;
  if allocate_now then
    write_way := spare;
  else
    undefine write_way;
  end;
  if write_touch then
    write_touch_way := folded.way;
  else
    undefine write_touch_way;
  end;
  if allocate_now | complete then
    write_label.unit := folded.unit;
    write_label.pass := folded.pass;
  else
    undefine write_label;
  end;

  if compare_move then
    allocate := compare;
  elsif complete then
    clear_pass(allocate);
  else
    allocate := folded;
  end;

  if compare_open then
    if skid.full then
      compare := skid;
      if arriving.full then
        skid := arriving;
      else
        clear_pass(skid);
      end;
    elsif arriving.full then
      compare := arriving;
    else
      clear_pass(compare);
    end;
  elsif arriving.full then
    assert !skid.full "walk pass lost in the skid register";
    skid := arriving;
  end;

  -- the write register's completion: the credit group moves past the unit's groups after
  -- its last pass
  if done_before then
    assert write_unit = done_unit & write_pass = done_pass "walk passes done out of order";
    if write_pass + 1 = workload[write_unit].passes then
      credit_group := write_group + 1;
      done_unit := done_unit + 1;
      done_pass := 0;
    else
      done_pass := done_pass + 1;
    end;
  end;
  credit_lane := credit_before;

  -- request queue, written from the write register with its tag
  if other_allocating then
    assert queued < QUEUE "request queue overflow";
    undefine queue[queued];
    queue[queued].other := true;
    queued := queued + 1;
  end;
  if allocating then
    assert queued < QUEUE "request queue overflow";
    queue[queued].other := false;
    queue[queued].way := allocate_way;
    queue[queued].tile := write_tile;
    queue[queued].frame := frame_of_unit(write_unit);
    queued := queued + 1;
  end;

  -- walk register and pass split. The walk register compares the pass with the kept key as
  -- it loads, and numbers the unit's groups with its last pass. A row descriptor is taken
  -- when the pass split is free, and a frame's rows come only after the frame before on its
  -- set index has left the lanes
  lead_full := count_before - read_before >= LEAD;
  issue := split.full & !split_rebase & (!present.full | take);
  split_last := split.full & split.pass + 1 = workload[split.unit].passes;
  split_free := !split.full | (issue & split_last);
  if issue then
    covered := walk_kept_valid & walk_kept_tile = pass_tile(split)
      & walk_kept_index = index_of_unit(split.unit);
    present := split;
    present.reuse := covered;
    undefine present.hit;
    undefine present.way;
    if !covered then
      walk_kept_valid := true;
      walk_kept_tile := pass_tile(split);
      walk_kept_index := index_of_unit(split.unit);
    end;
    if split_last then
      group_count := count_before + unit_groups(split.unit);
    end;
  elsif take then
    clear_pass(present);
  end;
  if split_rebase then
    split_rebase := false;
  elsif issue & !split_last then
    split.pass := split.pass + 1;
    split_rebase := true;
  end;
  if split_free then
    if row_valid then
      split.full := true;
      split.unit := rows_taken;
      split.pass := 0;
      undefine split.reuse;
      undefine split.hit;
      undefine split.way;
      rows_taken := rows_taken + 1;
    else
      clear_pass(split);
    end;
  end;

  -- lane stage 4: the result from the queue or the bus, or the kept way
  bus_taken := false;
  if lane_read then
    clear_lane(reading);
  end;
  if lane_advance & lane4.full then
    reading := lane4;
    if lane4.port then
      if waiting > 0 then
        answer := results[0];
        k := 0;
        while k + 1 < RESULTS do
          results[k] := results[k + 1];
          k := k + 1;
        end;
        undefine results[RESULTS - 1];
        waiting := waiting - 1;
      else
        answer := lane_result;
        bus_taken := true;
      end;
      assert answer.full & answer.group = lane4.group & answer.pass = lane4.pass
        "lane result out of order";
      lane_kept_way := answer.way;
    end;
    reading.way := lane_kept_way;
  end;
  if lane_result.full & !bus_taken then
    assert waiting < RESULTS "result queue overflow";
    results[waiting] := lane_result;
    waiting := waiting + 1;
  end;

  -- directory: compare of the lane key in the input register, which never holds
  clear_lane(lane_result);
  if lane_input.full then
    g := lane_input.group;
    w := match(before, lane_tile(g, lane_input.pass), index_of(g));
    assert w < WAYS "lane lookup misses a needed tile";
    assert before[w].held & before[w].last >= g
      "lane lookup relies on an entry that the walk has not held";
    lane_result := lane_input;
    lane_result.way := w;
  end;
  lane_input := lane_key;
  clear_lane(lane_key);
  if lane_port then
    lane_key := lookup;
    lane_key.port := true;
    undefine lane_key.way;
  end;

  -- lane stages 1 to 3
  if lane_advance then
    lane4 := lane3;
    lane3 := lane2;
    clear_lane(lane2);
    if lane_issue then
      lane2 := lookup;
      lane2.port := lane_port;
      undefine lane2.way;
      if lane_port then
        lane_kept_valid := true;
        lane_kept_tile := lane_tile(lookup.group, lookup.pass);
        lane_kept_index := index_of(lookup.group);
      end;
      if lookup.pass + 1 < lane_passes(lookup.group) then
        lookup.pass := lookup.pass + 1;
      else
        clear_lane(lookup);
      end;
    end;
  end;
  if !lookup.full & next_group < GROUPS then
    lookup.full := true;
    lookup.group := next_group;
    lookup.pass := 0;
    undefine lookup.port;
    undefine lookup.way;
    next_group := next_group + 1;
  end;

  -- the write register's allocation writes filling into the slot state table at the same
  -- edge as the entry
  if allocating then
    slot_state[allocate_way] := SLOT_FILLING;
  end;

  -- fill: the oldest outstanding tile ends
  filled := false;
  if fill_end & !outstanding[0].other then
    filled := true;
    filled_way := outstanding[0].way;
    assert before[filled_way].state = FILLING "tile end for an entry that is not filling";
    assert before[filled_way].tile = outstanding[0].tile
      & before[filled_way].index = outstanding[0].frame % 2
      "request names another tile than its entry";
    assert slot_state[filled_way] = SLOT_FILLING "tile end before the slot's filling write";
    slot_state[filled_way] := SLOT_VALID;
  end;

  -- entry updates: allocate, then fill end, touch, frame release, release
  if release & frame_end(release_group) then
    assert !exists u: unit_t do
        index_of_unit(u) = index_of(release_group) & !walk_done_before(u, workload[u].passes - 1)
        & u < rows_taken end
      "frame release while a walk pass of its set index is under way";
    for v: way_t do
      if before[v].state != FREE & before[v].index = index_of(release_group) then
        assert before[v].state = VALID "frame release of a filling entry";
        assert !(touching & touch_way = v) "walk touches an entry that a frame release frees";
      end;
    end;
  end;
  for v: way_t do
    if allocating & allocate_way = v then
      assert before[v].state = FREE | (before[v].state = VALID & !before[v].held)
        "allocation of an entry that is filling or held";
      if before[v].state = VALID then
        assert !needed(v) "eviction of an entry still needed";
      end;
      directory[v].state := FILLING;
      directory[v].tile := write_tile;
      directory[v].index := write_index;
      directory[v].held := true;
      directory[v].last := write_group;
      undefine content[v];
    elsif filled & filled_way = v then
      directory[v].state := VALID;
      content[v].tile := outstanding[0].tile;
      content[v].frame := outstanding[0].frame;
      if touching & touch_way = v then
        directory[v].last := write_group;
      end;
    elsif touching & touch_way = v then
      assert before[v].state != FREE & before[v].tile = write_tile & before[v].index = write_index
        "touch of an entry that holds another tile";
      directory[v].held := true;
      directory[v].last := write_group;
    elsif release & frame_end(release_group) & before[v].state != FREE
          & before[v].index = index_of(release_group) then
      assert before[v].state = VALID "frame release of a filling entry";
      assert !needed(v) "frame release of an entry still needed";
      clear_entry(v);
    elsif release & before[v].state = VALID & before[v].held & before[v].last = release_group then
      directory[v].held := false;
      undefine directory[v].last;
    end;
  end;

  -- group leaves stage 7
  if release then
    assert release_group = read_group "groups leave stage 7 out of order";
    if frame_end(release_group) then
      released[frame_of(release_group)] := true;
    end;
    read_group := read_group + 1;
  end;

  if fill_end then
    j := 0;
    while j + 1 < OUTSTANDING do
      outstanding[j] := outstanding[j + 1];
      j := j + 1;
    end;
    undefine outstanding[OUTSTANDING-1];
    sent := sent - 1;
  end;

  -- request taken by the fetch unit
  if request_ready then
    outstanding[sent] := queue[0];
    sent := sent + 1;
    k := 0;
    while k + 1 < QUEUE do
      queue[k] := queue[k + 1];
      k := k + 1;
    end;
    undefine queue[QUEUE-1];
    queued := queued - 1;
  end;
end;

ruleset n0: 1..PASSES; n1: 1..PASSES; t00: tile_t; t01: tile_t; t10: tile_t; t11: tile_t;
        t2: tile_t do
  startstate "cold start"
  begin
    -- the walk passes of each unit and their tiles in the modeled set. The third frame
    -- reads the second frame's tile, so that its first key differs from the last one only
    -- in the set index
    undefine workload;
    workload[0].passes := n0;
    workload[0].tile[0] := t00;
    if n0 = 2 then
      workload[0].tile[1] := t01;
    end;
    workload[1].passes := n1;
    workload[1].tile[0] := t10;
    if n1 = 2 then
      workload[1].tile[1] := t11;
    end;
    workload[2].passes := 1;
    workload[2].tile[0] := t2;
    workload[3].passes := 1;
    workload[3].tile[0] := t2;

    for w: way_t do
      clear_entry(w);
      undefine slot_state[w];
    end;
    walk_kept_valid := false;
    undefine walk_kept_tile;
    undefine walk_kept_index;
    group_count := 0;
    lead_full := false;
    credit_group := 0;
    in_flight := 0;
    undefine kept_hit;
    undefine kept_ways;
    lane_kept_valid := false;
    undefine lane_kept_tile;
    undefine lane_kept_index;
    credit_lane := 0;
    clear_lane(lane2);
    clear_lane(lane3);
    clear_lane(lane4);
    clear_lane(lane_key);
    clear_lane(lane_input);
    clear_lane(lane_result);
    undefine results;
    waiting := 0;
    undefine lane_kept_way;
    rows_taken := 0;
    clear_pass(split);
    split_rebase := false;
    clear_pass(present);
    clear_pass(compare);
    clear_pass(skid);
    clear_pass(allocate);
    write_allocate := false;
    write_other := false;
    write_touch := false;
    write_done := false;
    undefine write_way;
    undefine write_touch_way;
    undefine write_label;
    done_unit := 0;
    done_pass := 0;
    undefine queue;
    queued := 0;
    undefine outstanding;
    sent := 0;
    clear_lane(lookup);
    clear_lane(reading);
    next_group := 0;
    read_group := 0;
    for f: frame_t do
      released[f] := false;
    end;
  end;
end;

ruleset row_valid: boolean; other: 0..2; request_ready: boolean; fill_end: boolean;
        serve: boolean; pick: way_t do
  rule "clk cycle"
    read_group < GROUPS
    & (!row_valid | (rows_taken < UNITS
                     & (frame_of_unit(rows_taken) < 2 | released[frame_of_unit(rows_taken) - 2])))
    & (other = 0 | (allocate.full & !allocate.reuse))
    & (other != 1 | queued + (write_allocate | write_other ? 1 : 0) < QUEUE)
    & (!request_ready | (queued > 0 & sent < OUTSTANDING))
    & (!fill_end | sent > 0)
    & (!serve | (reading.full & slot_state[reading.way] = SLOT_VALID))
    & (pick = 0 | forall w: way_t do directory[w].state != FREE end)
  ==>
  begin
    cycle(row_valid, other, request_ready, fill_end, serve, pick);
  end;
end;

rule "all groups read"
  read_group = GROUPS
==>
begin
end;

invariant "one entry per tile and set index"
  forall v: way_t do forall w: way_t do
    (v != w & directory[v].state != FREE & directory[w].state != FREE)
      -> !(directory[v].tile = directory[w].tile & directory[v].index = directory[w].index)
  end end;

invariant "every filling entry has exactly one request"
  forall w: way_t do
    directory[w].state = FILLING ->
      ((exists k: 0..QUEUE-1 do k < queued & !queue[k].other & queue[k].way = w end)
       != (exists k: 0..OUTSTANDING-1 do k < sent & !outstanding[k].other
                                          & outstanding[k].way = w end))
  end;

invariant "every request names a filling entry with its tile"
  (forall k: 0..QUEUE-1 do (k < queued & !queue[k].other) ->
     (directory[queue[k].way].state = FILLING & directory[queue[k].way].tile = queue[k].tile
      & directory[queue[k].way].index = queue[k].frame % 2) end)
  & (forall k: 0..OUTSTANDING-1 do (k < sent & !outstanding[k].other) ->
     (directory[outstanding[k].way].state = FILLING
      & directory[outstanding[k].way].tile = outstanding[k].tile
      & directory[outstanding[k].way].index = outstanding[k].frame % 2) end);

invariant "no two requests for one entry"
  forall j: 0..QUEUE-1 do forall k: 0..QUEUE-1 do
    (j != k & j < queued & k < queued & !queue[j].other & !queue[k].other)
      -> queue[j].way != queue[k].way end end
  & forall j: 0..OUTSTANDING-1 do forall k: 0..OUTSTANDING-1 do
    (j != k & j < sent & k < sent & !outstanding[j].other & !outstanding[k].other)
      -> outstanding[j].way != outstanding[k].way end end;

invariant "passes in flight agree with the directory's registers"
  in_flight = (compare.full ? 1 : 0) + (skid.full ? 1 : 0) + (allocate.full ? 1 : 0)
              + (write_done ? 1 : 0);

invariant "at most three passes in flight"
  in_flight <= IN_FLIGHT;

invariant "a pass in the skid register has one ahead of it"
  skid.full -> compare.full;

invariant "the granted pass reads the entry it compared"
  reading.full ->
    (directory[reading.way].state != FREE
     & directory[reading.way].tile = lane_tile(reading.group, reading.pass)
     & directory[reading.way].index = index_of(reading.group)
     & directory[reading.way].held);

invariant "groups are numbered, walked, presented and read in order"
  read_group <= next_group & credit_group <= group_count & credit_lane <= credit_group;

liveness "every group is read"
  read_group = GROUPS;
