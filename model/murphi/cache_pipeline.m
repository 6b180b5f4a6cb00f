-- post fetch pipeline cycle by cycle: one directory set and its compare port, the walk with
-- its lead limit and credit group, the request queue, the fill unit, the slot state table and
-- stages 1 to 7; one rule firing is one clk cycle

const
  WAYS: 2;
  TILES: 3;
  FRAMES: 3;
  GROUPS: 5;
  PASSES: 2;
  QUEUE: 1;
  OUTSTANDING: 2;
  BEATS: 2;
  LEAD: 4;
  FAULTS: 0;
  WRITE_WAIT: 1;
  RESULTS: 3;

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
  slot_state_t: enum { SLOT_FILLING, SLOT_VALID, SLOT_BAD };
  fault_t: enum { GOOD, EARLY, LATE };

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
    whole: boolean;
  end;

  -- need: the pass touches the tile of the modeled set; the key of a pass is its tile and
  -- set index, so passes with one key read one tile
  group_rec_t: record
    passes: 1..PASSES;
    tile: array[pass_t] of tile_t;
    need: array[pass_t] of boolean;
  end;

  request_t: record
    way: way_t;
    tile: tile_t;
    frame: frame_t;
  end;

  -- a pass from stage 2 on; port: it took the compare port at stage 1; tile_lanes are the
  -- lanes that read this set's tile, other_lanes those that read only other sets
  pass_rec_t: record
    full: boolean;
    group: group_t;
    pass: pass_t;
    port: boolean;
    way: way_t;
    tile_lanes: boolean;
    other_lanes: boolean;
  end;

  -- a lane key in the directory, and its result
  lookup_t: record
    full: boolean;
    group: group_t;
    pass: pass_t;
    hit: boolean;
    way: way_t;
  end;

  command_t: record
    full: boolean;
    group: group_t;
    pass: pass_t;
    way: way_t;
    reads: boolean;
    completes: boolean;
  end;

var
  directory: directory_t;
  content: array[way_t] of content_t;
  slot_state: array[way_t] of slot_state_t;
  workload: array[group_t] of group_rec_t;

  -- walk: groups below walk_group have their credits (the credit group), walk_cursor is
  -- the group whose passes the walk looks up; walk_waiting: the pass compared, missed and
  -- waits to allocate; lead_full: the groups that the walk has reached lead those that
  -- left stage 7 by LEAD
  walk_group: group_count_t;
  walk_cursor: group_count_t;
  walk_pass: pass_t;
  walk_waiting: boolean;
  lead_full: boolean;

  -- the walk's kept result: key and need of the last pass that compared, way of its tile
  walk_kept_valid: boolean;
  walk_kept_tile: tile_t;
  walk_kept_index: index_t;
  walk_kept_need: boolean;
  walk_kept_way: way_t;

  -- tile end on its way to the directory, a cycle behind the slot state
  end_pending: boolean;
  end_way: way_t;

  queue: array[0..QUEUE-1] of request_t;
  queued: 0..QUEUE;
  outstanding: array[0..OUTSTANDING-1] of request_t;
  sent: 0..OUTSTANDING;

  response_beat: beat_t;
  response_fault: fault_t;
  faults: 0..FAULTS;

  fill_beat: beat_t;
  fill_discard: boolean;
  fill_bad: boolean;
  fill_ended: boolean;
  buffer_full: boolean;
  buffer_wait: 0..WRITE_WAIT;

  -- the credit group as the lane zone sees it, stage 1 and the lane's kept key
  credit_lane: group_count_t;
  stage1_full: boolean;
  stage1_group: group_count_t;
  stage1_pass: pass_t;
  stage1_rebase: boolean;
  kept_valid: boolean;
  kept_tile: tile_t;
  kept_index: index_t;
  kept_need: boolean;

  -- stages 2 to 4 in the lane zone, the kept ways at stage 4
  stage2: pass_rec_t;
  stage3: pass_rec_t;
  stage4: pass_rec_t;
  kept_way: way_t;

  -- key register, directory input and result registers, result queue in the lane zone
  key: lookup_t;
  input: lookup_t;
  result: lookup_t;
  results: array[0..RESULTS-1] of lookup_t;
  waiting: 0..RESULTS;

  skid: pass_rec_t;
  stage5: pass_rec_t;
  stall_seen: boolean;
  stage6: command_t;
  stage7: command_t;
  next_group: group_count_t;
  spent_group: group_count_t;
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

function match(d: directory_t; t: tile_t; i: index_t): 0..WAYS;
begin
  for w: way_t do
    if d[w].state != FREE & d[w].tile = t & d[w].index = i then
      return w;
    end;
  end;
  return WAYS;
end;

-- the lowest free entry, else a valid entry that is not held, pick if it is one
function victim(d: directory_t; pick: way_t): 0..WAYS;
begin
  for w: way_t do
    if d[w].state = FREE then
      return w;
    end;
  end;
  if d[pick].state = VALID & !d[pick].held then
    return pick;
  end;
  for w: way_t do
    if d[w].state = VALID & !d[w].held then
      return w;
    end;
  end;
  return WAYS;
end;

function lane_needs(p: pass_rec_t; w: way_t): boolean;
begin
  return p.full & workload[p.group].need[p.pass]
    & directory[w].tile = workload[p.group].tile[p.pass]
    & directory[w].index = index_of(p.group);
end;

-- a way that a walked group, or a pass or command in flight, still has to read
function needed(w: way_t): boolean;
begin
  if (skid.full & skid.tile_lanes & skid.way = w)
     | (stage5.full & stage5.tile_lanes & stage5.way = w)
     | (stage6.full & stage6.reads & stage6.way = w)
     | (stage7.full & stage7.reads & stage7.way = w) then
    return true;
  end;
  if directory[w].state = FREE then
    return false;
  end;
  if lane_needs(stage2, w) | lane_needs(stage3, w) | lane_needs(stage4, w) then
    return true;
  end;
  for g: group_t do
    if g >= spent_group & g <= walk_cursor then
      for p: pass_t do
        if p < workload[g].passes & (g < walk_cursor | p < walk_pass) & workload[g].need[p]
           & workload[g].tile[p] = directory[w].tile & index_of(g) = directory[w].index then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure clear_entry(w: way_t);
begin
  directory[w].state := FREE;
  undefine directory[w].tile;
  undefine directory[w].index;
  undefine directory[w].held;
  undefine directory[w].last;
end;

procedure clear_pass(var p: pass_rec_t);
begin
  undefine p;
  p.full := false;
end;

procedure clear_lookup(var l: lookup_t);
begin
  undefine l;
  l.full := false;
end;

procedure clear_command(var c: command_t);
begin
  undefine c;
  c.full := false;
end;

procedure cycle(request_ready: boolean; beat_valid: boolean; fault: fault_t;
                write_now: boolean; other_ready: boolean; pick: way_t);
var
  before: directory_t;
  w: 0..WAYS;
  g: group_t;
  t: tile_t;
  i: index_t;
  need: boolean;
  stall: boolean;
  tile_served: boolean;
  other_served: boolean;
  stage5_done: boolean;
  advance: boolean;
  stage1_issues: boolean;
  reuse: boolean;
  lane_port: boolean;
  port_busy: boolean;
  walk_port: boolean;
  walk_steps: boolean;
  port_taken: boolean;
  write_done: boolean;
  take_beat: boolean;
  last: boolean;
  answer: lookup_t;
  compared: lookup_t;
  bus_taken: boolean;
  new_stage5: pass_rec_t;
  new_command: command_t;
  new_key: lookup_t;
  leaving: command_t;
  stall_before: boolean;
  rebase_before: boolean;
  read_before: group_count_t;
  released_before: array[frame_t] of boolean;
  k: 0..RESULTS;
  j: 0..OUTSTANDING;
begin
  before := directory;
  leaving := stage7;
  stall_before := stall_seen;
  rebase_before := stage1_rebase;
  read_before := read_group;
  released_before := released;

  -- stage 7: the read
  if stage7.full & stage7.reads then
    w := stage7.way;
    g := stage7.group;
    assert before[w].state = VALID "read of an entry that is not valid";
    assert before[w].tile = workload[g].tile[stage7.pass] & before[w].index = index_of(g)
      "read of an entry that holds another tile";
    if slot_state[w] != SLOT_BAD then
      assert content[w].tile = workload[g].tile[stage7.pass] & content[w].whole
        "read returns another tile";
      assert content[w].frame = frame_of(g) "read returns a tile of another frame";
    end;
  end;

  -- fill write buffer: port 0 goes to the write when the arbiter leaves it, or after the wait
  write_done := false;
  port_taken := false;
  if buffer_full then
    if write_now then
      write_done := true;
    elsif buffer_wait = WRITE_WAIT then
      write_done := true;
      port_taken := true;
    end;
  end;

  -- stage 5: lanes served by the slot states
  tile_served := false;
  other_served := false;
  if stage5.full then
    tile_served := stage5.tile_lanes & slot_state[stage5.way] != SLOT_FILLING & !port_taken;
    other_served := stage5.other_lanes & other_ready;
  end;
  stage5_done := stage5.full
    & (!stage5.tile_lanes | tile_served) & (!stage5.other_lanes | other_served);
  stall := stage5.full & !stage5_done;

  clear_command(new_command);
  if tile_served | other_served then
    new_command.full := true;
    new_command.group := stage5.group;
    new_command.pass := stage5.pass;
    if tile_served then
      new_command.way := stage5.way;
    end;
    new_command.reads := tile_served;
    new_command.completes := stage5_done & stage5.pass + 1 = workload[stage5.group].passes;
  end;

  -- stages 1 to 4 see the stall a cycle late, and move together
  advance := !stall_before;

  -- stage 4: the result from the queue or the bus, or the kept ways
  clear_pass(new_stage5);
  clear_lookup(answer);
  bus_taken := false;
  if stage4.full & advance then
    g := stage4.group;
    new_stage5 := stage4;
    new_stage5.tile_lanes := workload[g].need[stage4.pass];
    new_stage5.other_lanes := true;
    if stage4.port then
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
        answer := result;
        bus_taken := true;
      end;
      assert answer.full & answer.group = g & answer.pass = stage4.pass
        "lane result out of order";
      if workload[g].need[stage4.pass] then
        assert answer.hit "lane lookup misses a needed tile";
      end;
      kept_way := answer.way;
    end;
    if workload[g].need[stage4.pass] then
      new_stage5.way := kept_way;
    else
      undefine new_stage5.way;
    end;
  end;

  -- result queue: a result on the bus that stage 4 does not take waits in order
  if result.full & !bus_taken then
    assert waiting < RESULTS "result queue overflow";
    results[waiting] := result;
    waiting := waiting + 1;
  end;

  -- stage 5 and the skid buffer
  if stall then
    if tile_served then
      stage5.tile_lanes := false;
    end;
    if other_served then
      stage5.other_lanes := false;
    end;
    if new_stage5.full then
      assert !skid.full "skid buffer overflow";
      skid := new_stage5;
    end;
  elsif skid.full then
    assert !new_stage5.full "skid buffer overflow";
    stage5 := skid;
    clear_pass(skid);
  else
    stage5 := new_stage5;
  end;
  stall_seen := stall;

  -- stage 1: credit, then the kept key compare; a pass that does not reuse sends its key
  stage1_issues := stage1_full & !rebase_before & advance & stage1_group != credit_lane;
  reuse := false;
  if stage1_issues then
    g := stage1_group;
    t := workload[g].tile[stage1_pass];
    i := index_of(g);
    need := workload[g].need[stage1_pass];
    reuse := kept_valid & kept_tile = t & kept_index = i & (!need | kept_need);
  end;
  lane_port := stage1_issues & !reuse;

  -- the lane key in the directory's input register has the compare port
  port_busy := input.full;

  -- directory: compare of the input register, the key register's flight
  clear_lookup(compared);
  if input.full then
    g := input.group;
    w := match(before, workload[g].tile[input.pass], index_of(g));
    compared := input;
    compared.hit := w < WAYS;
    if w < WAYS then
      compared.way := w;
    else
      compared.way := 0;
    end;
  end;
  result := compared;
  input := key;

  clear_lookup(new_key);
  if lane_port then
    new_key.full := true;
    new_key.group := stage1_group;
    new_key.pass := stage1_pass;
    undefine new_key.hit;
    undefine new_key.way;
    kept_valid := true;
    kept_tile := t;
    kept_index := i;
    kept_need := need;
  end;
  key := new_key;

  -- stages 2 to 4 and stage 1
  if advance then
    stage4 := stage3;
    stage3 := stage2;
    clear_pass(stage2);
    if stage1_issues then
      stage2.full := true;
      stage2.group := stage1_group;
      stage2.pass := stage1_pass;
      stage2.port := lane_port;
      undefine stage2.way;
      undefine stage2.tile_lanes;
      undefine stage2.other_lanes;
      if stage1_pass + 1 = workload[stage1_group].passes then
        spent_group := spent_group + 1;
      end;
    end;
  end;
  if stage1_issues then
    if stage1_pass + 1 < workload[stage1_group].passes then
      stage1_pass := stage1_pass + 1;
      stage1_rebase := true;
    else
      stage1_full := false;
      stage1_pass := 0;
    end;
  end;
  if rebase_before then
    stage1_rebase := false;
  end;
  if !stage1_full & next_group < GROUPS then
    stage1_full := true;
    stage1_group := next_group;
    stage1_pass := 0;
    stage1_rebase := false;
    next_group := next_group + 1;
  end;

  -- stages 6 and 7
  stage7 := stage6;
  stage6 := new_command;

  -- group leaves stage 7: release its entries, and the frame's entries at frame end
  if leaving.full & leaving.completes then
    g := leaving.group;
    for v: way_t do
      if before[v].state != FREE & before[v].held & before[v].last = g then
        assert before[v].state = VALID "release of a filling entry";
        directory[v].held := false;
      end;
    end;
    if frame_end(g) then
      for v: way_t do
        if before[v].state != FREE & before[v].index = index_of(g) then
          assert before[v].state = VALID "frame release of a filling entry";
          clear_entry(v);
        end;
      end;
      released[frame_of(g)] := true;
    end;
    assert g = read_group "groups leave stage 7 out of order";
    assert !(stage2.full & stage2.group = g) & !(stage3.full & stage3.group = g)
      & !(stage4.full & stage4.group = g) & !(skid.full & skid.group = g)
      & !(stage5.full & stage5.group = g) & !(stage6.full & stage6.group = g)
      & !(stage7.full & stage7.group = g) & !(stage1_full & stage1_group = g)
      "group leaves stage 7 with a pass still to read";
    undefine workload[g];
    read_group := read_group + 1;
  end;

  -- walk: one lane pass a cycle. It compares only when its key changes or its need is not
  -- in the kept result, and then only in a cycle in which no lane key is at the port. A pass
  -- that missed waits on the allocation without comparing again
  credit_lane := walk_group;
  walk_steps := walk_cursor < GROUPS & !lead_full
    & (frame_of(walk_cursor) < 2 | released_before[frame_of(walk_cursor) - 2]);
  if walk_cursor < GROUPS then
    lead_full := unit_last(walk_cursor) + 1 - read_before >= LEAD;
  else
    lead_full := false;
  end;
  if walk_steps then
    g := walk_cursor;
    t := workload[g].tile[walk_pass];
    i := index_of(g);
    need := workload[g].need[walk_pass];
    walk_port := !walk_waiting
      & !(walk_kept_valid & walk_kept_tile = t & walk_kept_index = i & (!need | walk_kept_need));
    if walk_port & port_busy then
      walk_steps := false;
    end;
  end;
  if walk_steps & walk_port then
    walk_kept_valid := true;
    walk_kept_tile := t;
    walk_kept_index := i;
    walk_kept_need := need;
    undefine walk_kept_way;
    if need then
      w := match(before, t, i);
      if w < WAYS then
        walk_kept_way := w;
      else
        walk_waiting := true;
      end;
    end;
  elsif walk_steps & !walk_waiting & need then
    w := walk_kept_way;
    assert before[w].state != FREE & before[w].tile = t & before[w].index = i
      "walk reuses a way that holds another tile";
  end;
  if walk_steps & walk_waiting then
    if queued < QUEUE then
      w := victim(before, pick);
      if w < WAYS then
        if before[w].state = VALID then
          assert !needed(w) "eviction of an entry still needed";
        end;
        directory[w].state := FILLING;
        directory[w].tile := t;
        directory[w].index := i;
        undefine directory[w].held;
        undefine directory[w].last;
        slot_state[w] := SLOT_FILLING;
        queue[queued].way := w;
        queue[queued].tile := t;
        queue[queued].frame := frame_of(g);
        queued := queued + 1;
        walk_kept_way := w;
        walk_waiting := false;
      end;
    end;
  end;

  -- a touch wins over the release, an allocation over the frame release
  if walk_steps & !walk_waiting then
    if need then
      w := walk_kept_way;
      assert directory[w].state != FREE "walk touches an entry freed by the frame release";
      directory[w].held := true;
      directory[w].last := unit_last(g);
    end;
    if walk_pass + 1 < workload[g].passes then
      walk_pass := walk_pass + 1;
    else
      walk_pass := 0;
      walk_cursor := walk_cursor + 1;
      if unit_last(g) = g then
        walk_group := g + 1;
      end;
    end;
  end;

  -- fill unit: write buffer, beats, tile end
  if write_done then
    buffer_full := false;
    buffer_wait := 0;
  elsif buffer_full then
    buffer_wait := buffer_wait + 1;
  end;

  if end_pending then
    directory[end_way].state := VALID;
    end_pending := false;
    undefine end_way;
  end;

  if fill_ended & !buffer_full then
    w := outstanding[0].way;
    assert directory[w].state = FILLING "tile end for an entry that is not filling";
    assert slot_state[w] = SLOT_FILLING "tile end before the slot's filling write";
    end_pending := true;
    end_way := w;
    if fill_bad then
      slot_state[w] := SLOT_BAD;
    else
      slot_state[w] := SLOT_VALID;
      assert content[w].whole & content[w].tile = directory[w].tile
        "good tile with foreign beats";
    end;
    j := 0;
    while j + 1 < OUTSTANDING do
      outstanding[j] := outstanding[j + 1];
      j := j + 1;
    end;
    undefine outstanding[OUTSTANDING-1];
    sent := sent - 1;
    fill_beat := 0;
    fill_discard := false;
    fill_bad := false;
    fill_ended := false;
  end;

  take_beat := beat_valid & sent > 0 & !buffer_full & !fill_ended
    & (response_beat < BEATS | response_fault = LATE);
  if take_beat then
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

    w := outstanding[0].way;
    if !fill_discard then
      assert directory[w].state = FILLING "beat for an entry that is not filling";
      if fill_beat = 0 then
        content[w].tile := outstanding[0].tile;
        content[w].frame := outstanding[0].frame;
        content[w].whole := true;
      elsif content[w].tile != outstanding[0].tile then
        content[w].whole := false;
      end;
      fill_beat := fill_beat + 1;
      buffer_full := true;
      buffer_wait := 0;
    end;
    if !last & fill_beat = BEATS then
      fill_discard := true;
      fill_bad := true;
    end;
    if last & fill_beat < BEATS & !fill_discard then
      fill_bad := true;
    end;
    if last then
      fill_ended := true;
      response_beat := 0;
      response_fault := GOOD;
    else
      response_beat := response_beat + 1;
    end;
  end;

  -- request taken by the fetch unit
  if request_ready & queued > 0 & sent < OUTSTANDING then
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

ruleset t0: tile_t; t1: tile_t; t2: tile_t; t3: tile_t; t4: tile_t; wide: 0..GROUPS;
        sparse: 0..GROUPS - 1 do
  startstate "cold start"
  begin
    -- group g reads tile tg; group wide, if any, reads t1 in a second pass. Group sparse,
    -- if the next group has its key, touches no tile of this set, so that the next group's
    -- need is not in the kept result
    undefine workload;
    workload[0].tile[0] := t0;
    workload[1].tile[0] := t1;
    workload[2].tile[0] := t2;
    workload[3].tile[0] := t3;
    workload[4].tile[0] := t4;
    for g: group_t do
      workload[g].need[0] := !(g = sparse & g + 1 < GROUPS
                               & workload[g].tile[0] = workload[g + 1].tile[0]);
      if g = wide then
        workload[g].passes := 2;
        workload[g].tile[1] := t1;
        workload[g].need[1] := true;
      else
        workload[g].passes := 1;
      end;
    end;

    for w: way_t do
      clear_entry(w);
      undefine content[w];
      undefine slot_state[w];
    end;
    walk_group := 0;
    walk_cursor := 0;
    walk_pass := 0;
    walk_waiting := false;
    walk_kept_valid := false;
    undefine walk_kept_tile;
    undefine walk_kept_index;
    undefine walk_kept_need;
    undefine walk_kept_way;
    lead_full := false;
    credit_lane := 0;
    end_pending := false;
    undefine end_way;
    undefine queue;
    queued := 0;
    undefine outstanding;
    sent := 0;
    response_beat := 0;
    response_fault := GOOD;
    faults := 0;
    fill_beat := 0;
    fill_discard := false;
    fill_bad := false;
    fill_ended := false;
    buffer_full := false;
    buffer_wait := 0;
    stage1_full := false;
    stage1_group := 0;
    stage1_pass := 0;
    stage1_rebase := false;
    kept_valid := false;
    undefine kept_tile;
    undefine kept_index;
    undefine kept_need;
    clear_pass(stage2);
    clear_pass(stage3);
    clear_pass(stage4);
    undefine kept_way;
    clear_lookup(key);
    clear_lookup(input);
    clear_lookup(result);
    undefine results;
    waiting := 0;
    clear_pass(skid);
    clear_pass(stage5);
    stall_seen := false;
    clear_command(stage6);
    clear_command(stage7);
    next_group := 0;
    spent_group := 0;
    read_group := 0;
    for f: frame_t do
      released[f] := false;
    end;
  end;
end;

ruleset request_ready: boolean; beat_valid: boolean; fault: fault_t;
        write_now: boolean; other_ready: boolean; pick: way_t do
  rule "clk cycle"
    read_group < GROUPS
    & (!request_ready | (queued > 0 & sent < OUTSTANDING))
    & (!beat_valid | sent > 0)
    & (fault = GOOD | (beat_valid & response_beat = 0 & faults < FAULTS))
    & (!write_now | buffer_full)
    & (!other_ready | (stage5.full & stage5.other_lanes))
    & (pick = 0 | forall w: way_t do directory[w].state != FREE end)
  ==>
  begin
    cycle(request_ready, beat_valid, fault, write_now, other_ready, pick);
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
      (exists k: 0..QUEUE-1 do k < queued & queue[k].way = w end
       | exists k: 0..OUTSTANDING-1 do k < sent & outstanding[k].way = w end
       | (end_pending & end_way = w))
  end;

invariant "a pass in stage 5 reads the entry of its tile"
  stage5.full & stage5.tile_lanes ->
    (directory[stage5.way].state != FREE
     & directory[stage5.way].tile = workload[stage5.group].tile[stage5.pass]
     & directory[stage5.way].index = index_of(stage5.group));

invariant "the slot state agrees with the directory"
  forall w: way_t do
    (directory[w].state = VALID -> slot_state[w] != SLOT_FILLING)
  end;

invariant "groups leave stage 7 in order"
  read_group <= spent_group & spent_group <= walk_group;

liveness "every group is served"
  read_group = GROUPS;
