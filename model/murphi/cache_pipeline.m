-- post fetch pipeline cycle by cycle: one directory set, the walk, the request queue,
-- the fill unit with its write buffer, stages 1 to 5 with the skid buffer; one rule
-- firing is one clk cycle

const
  WAYS: 2;
  TILES: 3;
  FRAMES: 3;
  GROUPS: 5;
  PASSES: 2;
  QUEUE: 1;
  OUTSTANDING: 2;
  BEATS: 2;
  AHEAD: 2;
  FAULTS: 0;
  WRITE_WAIT: 1;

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

  directory_t: array[way_t] of entry_t;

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

  -- a pass from stage 2 on; tile_lanes are the lanes that read this set's tile,
  -- other_lanes those that read only other sets
  pass_rec_t: record
    full: boolean;
    group: group_t;
    pass: pass_t;
    way: way_t;
    tile_lanes: boolean;
    other_lanes: boolean;
  end;

  -- a command at stage 4 or 5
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
  workload: array[group_t] of group_rec_t;

  -- walk: groups below walk_group have their credits, walk_cursor is the group whose
  -- passes the walk looks up
  walk_group: group_count_t;
  walk_cursor: group_count_t;
  walk_pass: pass_t;

  -- requests, oldest first
  queue: array[0..QUEUE-1] of request_t;
  queued: 0..QUEUE;
  outstanding: array[0..OUTSTANDING-1] of request_t;
  sent: 0..OUTSTANDING;

  -- fetch unit
  response_beat: beat_t;
  response_fault: fault_t;
  faults: 0..FAULTS;

  -- fill unit: beats taken for the head tile, one-word write buffer, tile ended
  fill_beat: beat_t;
  fill_discard: boolean;
  fill_bad: boolean;
  fill_ended: boolean;
  buffer_full: boolean;
  buffer_wait: 0..WRITE_WAIT;

  -- stage 1: group, next pass to issue, rebase cycle pending
  stage1_full: boolean;
  stage1_group: group_count_t;
  stage1_pass: pass_t;
  stage1_rebase: boolean;
  stage2: pass_rec_t;
  skid: pass_rec_t;
  stage3: pass_rec_t;
  stall_seen: boolean;
  stage4: command_t;
  stage5: command_t;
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

-- a way that a walked group, or a pass or command in flight, still has to read
function needed(w: way_t): boolean;
begin
  if (skid.full & skid.way = w) | (stage3.full & stage3.way = w & stage3.tile_lanes)
     | (stage4.full & stage4.reads & stage4.way = w)
     | (stage5.full & stage5.reads & stage5.way = w) then
    return true;
  end;
  if directory[w].state = FREE then
    return false;
  end;
  for g: group_t do
    if g >= spent_group & g <= walk_cursor then
      for p: pass_t do
        if p < workload[g].passes & (g < walk_cursor | p < walk_pass)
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
  undefine directory[w].bad;
  undefine directory[w].held;
  undefine directory[w].last;
end;

procedure clear_pass(var p: pass_rec_t);
begin
  undefine p;
  p.full := false;
end;

procedure clear_command(var c: command_t);
begin
  undefine c;
  c.full := false;
end;

procedure cycle(request_ready: boolean; beat_valid: boolean; fault: fault_t;
                write_now: boolean; other_ready: boolean; pick: way_t;
                hold: boolean);
var
  before: directory_t;
  w: 0..WAYS;
  g: group_t;
  t: tile_t;
  stall: boolean;
  tile_served: boolean;
  other_served: boolean;
  stage3_done: boolean;
  stage2_moves: boolean;
  stage2_match: 0..WAYS;
  stage1_issues: boolean;
  port_taken: boolean;
  write_done: boolean;
  take_beat: boolean;
  last: boolean;
  new_stage3: pass_rec_t;
  new_command: command_t;
  leaving: command_t;
  stall_before: boolean;
  rebase_before: boolean;
  spent_before: group_count_t;
  released_before: array[frame_t] of boolean;
  beat_ready: boolean;
  k: 0..QUEUE;
begin
  before := directory;
  leaving := stage5;
  stall_before := stall_seen;
  rebase_before := stage1_rebase;
  spent_before := spent_group;
  released_before := released;
  beat_ready := !buffer_full & !fill_ended;

  -- stage 5: the read
  if stage5.full & stage5.reads then
    w := stage5.way;
    g := stage5.group;
    assert before[w].state = VALID "read of an entry that is not valid";
    assert before[w].tile = workload[g].tile[stage5.pass] & before[w].index = index_of(g)
      "read of an entry that holds another tile";
    if !before[w].bad then
      assert content[w].tile = workload[g].tile[stage5.pass] & content[w].whole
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

  -- stage 3: lanes served this cycle
  tile_served := false;
  other_served := false;
  if stage3.full then
    tile_served := stage3.tile_lanes & before[stage3.way].state = VALID & !port_taken;
    other_served := stage3.other_lanes & other_ready;
  end;
  stage3_done := stage3.full
    & (!stage3.tile_lanes | tile_served) & (!stage3.other_lanes | other_served);
  stall := stage3.full & !stage3_done;

  clear_command(new_command);
  if tile_served | other_served then
    new_command.full := true;
    new_command.group := stage3.group;
    new_command.pass := stage3.pass;
    new_command.way := stage3.way;
    new_command.reads := tile_served;
    new_command.completes := stage3_done & stage3.pass + 1 = workload[stage3.group].passes;
  end;

  -- stage 2: compare and credit. It moves while the skid buffer is empty, and may
  -- also be held by the stall of the cycle before, so that both the registered
  -- stall and a ready taken from the skid buffer are covered
  stage2_moves := false;
  stage2_match := WAYS;
  if stage2.full then
    g := stage2.group;
    stage2_match := match(before, workload[g].tile[stage2.pass], index_of(g));
    stage2_moves := stage2_match < WAYS & g < walk_group & !skid.full & !(hold & stall_before);
  end;

  -- stage 1 issues a pass when stage 2 is free or moving
  stage1_issues := stage1_full & !rebase_before & (!stage2.full | stage2_moves);

  -- stage 3 and the skid buffer
  clear_pass(new_stage3);
  if stage2_moves then
    new_stage3 := stage2;
    new_stage3.way := stage2_match;
    new_stage3.tile_lanes := true;
    new_stage3.other_lanes := true;
    if stage2.pass + 1 = workload[stage2.group].passes then
      spent_group := spent_group + 1;
    end;
  end;
  if stall then
    if tile_served then
      stage3.tile_lanes := false;
    end;
    if other_served then
      stage3.other_lanes := false;
    end;
    if stage2_moves then
      assert !skid.full "skid buffer overflow";
      skid := new_stage3;
    end;
  elsif skid.full then
    assert !stage2_moves "skid buffer overflow";
    stage3 := skid;
    clear_pass(skid);
  else
    stage3 := new_stage3;
  end;
  stall_seen := stall;

  -- stage 2 and stage 1
  if stage1_issues then
    stage2.full := true;
    stage2.group := stage1_group;
    stage2.pass := stage1_pass;
    undefine stage2.way;
    undefine stage2.tile_lanes;
    undefine stage2.other_lanes;
    if stage1_pass + 1 < workload[stage1_group].passes then
      stage1_pass := stage1_pass + 1;
      stage1_rebase := true;
    else
      stage1_full := false;
      stage1_pass := 0;
    end;
  elsif stage2_moves then
    clear_pass(stage2);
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

  -- stages 4 and 5
  stage5 := stage4;
  stage4 := new_command;

  -- group leaves stage 5: release its entries, and the frame's entries at frame end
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
    assert g = read_group "groups leave stage 5 out of order";
    assert !(stage2.full & stage2.group = g) & !(skid.full & skid.group = g)
      & !(stage3.full & stage3.group = g) & !(stage4.full & stage4.group = g)
      & !(stage5.full & stage5.group = g) & !(stage1_full & stage1_group = g)
      "group leaves stage 5 with a pass still to read";
    undefine workload[g];
    read_group := read_group + 1;
  end;

  -- walk: one lane pass a cycle, a touch or an allocation names the unit's last group,
  -- and the unit's groups gain their credits together. A touch wins over the release,
  -- an allocation over the frame release, and touches go on while the request queue
  -- is full
  if walk_cursor < GROUPS & walk_group < spent_before + AHEAD
     & (frame_of(walk_cursor) < 2 | released_before[frame_of(walk_cursor) - 2]) then
    g := walk_cursor;
    t := workload[g].tile[walk_pass];
    w := match(before, t, index_of(g));
    if w < WAYS then
      assert directory[w].state != FREE "walk touches an entry freed by the frame release";
      directory[w].held := true;
      directory[w].last := unit_last(g);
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
      w := victim(before, pick);
      if w < WAYS then
        if before[w].state = VALID then
          assert !needed(w) "eviction of an entry still needed";
        end;
        directory[w].state := FILLING;
        directory[w].tile := t;
        directory[w].index := index_of(g);
        directory[w].held := true;
        directory[w].last := unit_last(g);
        undefine directory[w].bad;
        queue[queued].way := w;
        queue[queued].tile := t;
        queue[queued].frame := frame_of(g);
        queued := queued + 1;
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

  if fill_ended & !buffer_full then
    w := outstanding[0].way;
    assert directory[w].state = FILLING "tile end for an entry that is not filling";
    directory[w].state := VALID;
    directory[w].bad := fill_bad;
    if !fill_bad then
      assert content[w].whole & content[w].tile = directory[w].tile
        "good tile with foreign beats";
    end;
    for k: 0..OUTSTANDING-2 do
      outstanding[k] := outstanding[k + 1];
    end;
    undefine outstanding[OUTSTANDING-1];
    sent := sent - 1;
    fill_beat := 0;
    fill_discard := false;
    fill_bad := false;
    fill_ended := false;
  end;

  take_beat := beat_valid & sent > 0 & beat_ready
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

ruleset t0: tile_t; t1: tile_t; t2: tile_t; t3: tile_t; t4: tile_t; wide: 0..GROUPS do
  startstate "cold start"
  begin
    -- group g reads tile tg; group wide, if any, reads t1 in a second pass
    undefine workload;
    workload[0].tile[0] := t0;
    workload[1].tile[0] := t1;
    workload[2].tile[0] := t2;
    workload[3].tile[0] := t3;
    workload[4].tile[0] := t4;
    for g: group_t do
      if g = wide then
        workload[g].passes := 2;
        workload[g].tile[1] := t1;
      else
        workload[g].passes := 1;
      end;
    end;

    for w: way_t do
      clear_entry(w);
      undefine content[w];
    end;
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
    clear_pass(stage2);
    clear_pass(skid);
    clear_pass(stage3);
    stall_seen := false;
    clear_command(stage4);
    clear_command(stage5);
    next_group := 0;
    spent_group := 0;
    read_group := 0;
    for f: frame_t do
      released[f] := false;
    end;
  end;
end;

ruleset request_ready: boolean; beat_valid: boolean; fault: fault_t;
        write_now: boolean; other_ready: boolean; pick: way_t; hold: boolean do
  rule "clk cycle"
    read_group < GROUPS
    & (!request_ready | (queued > 0 & sent < OUTSTANDING))
    & (!beat_valid | sent > 0)
    & (fault = GOOD | (beat_valid & response_beat = 0 & faults < FAULTS))
    & (!write_now | buffer_full)
    & (!other_ready | (stage3.full & stage3.other_lanes))
    & (pick = 0 | forall w: way_t do directory[w].state != FREE end)
    & (!hold | (stall_seen & stage2.full & !skid.full))
  ==>
  begin
    cycle(request_ready, beat_valid, fault, write_now, other_ready, pick, hold);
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
       | exists k: 0..OUTSTANDING-1 do k < sent & outstanding[k].way = w end)
  end;

invariant "a pass in stage 3 reads the entry it compared"
  stage3.full & stage3.tile_lanes ->
    (directory[stage3.way].state != FREE
     & directory[stage3.way].tile = workload[stage3.group].tile[stage3.pass]
     & directory[stage3.way].index = index_of(stage3.group));

invariant "groups leave stage 5 in order"
  read_group <= spent_group & spent_group <= walk_group;

liveness "every group is served"
  read_group = GROUPS;
