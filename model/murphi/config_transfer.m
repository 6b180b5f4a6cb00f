-- register set transfer between pclk and clk, one head channel and the enable channel

const
  COMMITS: 2;
  CTRL_WRITES: 1;
  CTRL_VALUES: 1;
  PRESET_PCLK_EDGES: 0;
  PRESET_CLK_EDGES: 4;
  RESET_PCLK_EDGES: 2;
  RESET_CLK_EDGES: 0;
  HEAD: 0;
  ENABLE: 1;
  COPY_HOLD: 1;

type
  channel_t: 0..1;
  value_t: 0..3;
  field_t: 0..1;
  data_t: array[field_t] of value_t;
  stages_t: array[0..1] of boolean;
  state_t: enum { IDLE, LOAD, REQUEST, RELEASE };
  op_t: enum { NONE, COMMIT, CTRL_WRITE };

  -- per-edge choices, one bit per synchronizer or held field
  late_t: 0..7;
  pick_t: 0..3;

  -- a first stage that samples a change may resolve it one edge late
  sync_t: record
    stage: stages_t;
    late: boolean;
  end;

  apb_channel_t: record
    state: state_t;
    resend: boolean;
    held: data_t;
    ack_sync: sync_t;
    from_resend: boolean;
  end;

  core_channel_t: record
    ack: boolean;
    request_sync: sync_t;
    copy: data_t;
  end;

var
  -- pclk domain
  preset_pin: boolean;
  preset_pclk_edges: 0..PRESET_PCLK_EDGES;
  preset_clk_edges: 0..PRESET_CLK_EDGES;
  preset_release: stages_t;
  apb_alive: boolean;
  core_alive_sync: sync_t;
  apb: array[channel_t] of apb_channel_t;
  has_set: boolean;
  dirty: boolean;
  ctrl: value_t;

  -- clk domain
  reset_pin: boolean;
  reset_pclk_edges: 0..RESET_PCLK_EDGES;
  reset_clk_edges: 0..RESET_CLK_EDGES;
  reset_release: stages_t;
  core_alive: boolean;
  apb_alive_sync: sync_t;
  core: array[channel_t] of core_channel_t;
  holds: boolean;

  -- frame sequencer's copy of the head's set into an active set, one field an edge
  copying: boolean;
  copy_field: field_t;
  active: data_t;

  -- checker state
  commits: 0..COMMITS;
  ctrl_writes: 0..CTRL_WRITES;
  held_at_clk: array[channel_t] of data_t;
  clk_edges_since_preset: 0..4;

function apb_in_reset(): boolean;
begin
  return preset_pin | !preset_release[1];
end;

function core_in_reset(): boolean;
begin
  return reset_pin | !reset_release[1];
end;

function request(c: channel_t): boolean;
begin
  return apb[c].state = REQUEST;
end;

function whole(d: data_t): boolean;
begin
  return d[0] = d[1];
end;

function bit(x: late_t; i: 0..2): boolean;
begin
  if i = 0 then
    return x % 2 = 1;
  elsif i = 1 then
    return (x / 2) % 2 = 1;
  else
    return (x / 4) % 2 = 1;
  end;
end;

function seen(s: sync_t): boolean;
begin
  return s.stage[1];
end;

function settled(s: sync_t; x: boolean): boolean;
begin
  return s.stage[0] = x & s.stage[1] = x & !s.late;
end;

procedure clear_sync(var s: sync_t);
begin
  s.stage[0] := false;
  s.stage[1] := false;
  s.late := false;
end;

procedure step_sync(var s: sync_t; x: boolean; late: boolean);
begin
  s.stage[1] := s.stage[0];
  if x != s.stage[0] & late & !s.late then
    s.late := true;
  else
    s.stage[0] := x;
    s.late := false;
  end;
end;

procedure clear_apb();
begin
  apb_alive := false;
  clear_sync(core_alive_sync);
  for c: channel_t do
    apb[c].state := IDLE;
    apb[c].resend := false;
    clear_sync(apb[c].ack_sync);
  end;
  has_set := false;
  dirty := true;
  ctrl := 0;
end;

procedure clear_core();
begin
  core_alive := false;
  clear_sync(apb_alive_sync);
  for c: channel_t do
    core[c].ack := false;
    clear_sync(core[c].request_sync);
    core[c].copy[0] := 0;
    core[c].copy[1] := 0;
  end;
  holds := false;
  copying := false;
  undefine copy_field;
  undefine active;
end;

procedure write_held(c: channel_t; v: value_t);
begin
  assert !core[c].request_sync.stage[0] & !core[c].request_sync.stage[1] & !request(c)
    "held data changed while the core could take them";
  apb[c].held[0] := v;
  apb[c].held[1] := v;
end;

procedure pclk_edge(op: op_t; v: value_t; late: late_t);
var
  seen_core_alive: boolean;
  seen_ack: array[channel_t] of boolean;
  resend_before: array[channel_t] of boolean;
  leave: array[channel_t] of boolean;
  commit_ok: boolean;
begin
  if reset_pin then
    if reset_pclk_edges < RESET_PCLK_EDGES then
      reset_pclk_edges := reset_pclk_edges + 1;
    end;
  end;

  if preset_pin then
    if preset_pclk_edges < PRESET_PCLK_EDGES then
      preset_pclk_edges := preset_pclk_edges + 1;
    end;
    return;
  end;

  if !preset_release[1] then
    preset_release[1] := preset_release[0];
    preset_release[0] := true;
    return;
  end;

  -- values before the edge
  seen_core_alive := seen(core_alive_sync);
  for c: channel_t do
    seen_ack[c] := seen(apb[c].ack_sync);
    resend_before[c] := apb[c].resend;
    leave[c] := false;
  end;

  -- synchronizers
  step_sync(core_alive_sync, core_alive, bit(late, 0));
  for c: channel_t do
    step_sync(apb[c].ack_sync, core[c].ack, bit(late, c + 1));
  end;
  apb_alive := true;

  -- register access
  commit_ok := false;
  if op = COMMIT & apb[HEAD].state = IDLE then
    commit_ok := true;
    commits := commits + 1;
  end;
  if op = CTRL_WRITE then
    ctrl := v;
    ctrl_writes := ctrl_writes + 1;
  end;

  -- head channel
  switch apb[HEAD].state
  case IDLE:
    if commit_ok then
      write_held(HEAD, commits);
      has_set := true;
      leave[HEAD] := true;
      apb[HEAD].from_resend := false;
    elsif resend_before[HEAD] & seen_core_alive then
      leave[HEAD] := true;
      apb[HEAD].from_resend := true;
    end;
    if leave[HEAD] then
      apb[HEAD].state := LOAD;
    end;
  case LOAD:
    apb[HEAD].state := REQUEST;
  case REQUEST:
    if seen_ack[HEAD] then
      apb[HEAD].state := RELEASE;
    end;
  case RELEASE:
    if !seen_ack[HEAD] then
      apb[HEAD].state := IDLE;
    end;
  end;

  -- enable channel
  switch apb[ENABLE].state
  case IDLE:
    if op = CTRL_WRITE | dirty | (resend_before[ENABLE] & seen_core_alive) then
      apb[ENABLE].from_resend := op != CTRL_WRITE & !dirty;
      write_held(ENABLE, ctrl);
      dirty := false;
      leave[ENABLE] := true;
      apb[ENABLE].state := LOAD;
    end;
  case LOAD:
    apb[ENABLE].state := REQUEST;
  case REQUEST:
    if seen_ack[ENABLE] then
      apb[ENABLE].state := RELEASE;
    end;
  case RELEASE:
    if !seen_ack[ENABLE] then
      apb[ENABLE].state := IDLE;
    end;
  end;
  if op = CTRL_WRITE & !leave[ENABLE] then
    dirty := true;
  end;

  -- a set of resend has priority over its clear on leaving idle
  apb[HEAD].resend := (!seen_core_alive & has_set) | (resend_before[HEAD] & !leave[HEAD]);
  apb[ENABLE].resend := !seen_core_alive | (resend_before[ENABLE] & !leave[ENABLE]);
end;

procedure take(c: channel_t; pick: pick_t);
var
  captured: data_t;
begin
  -- a held field that changed since the last clk edge may be caught old or new
  captured := apb[c].held;
  for f: field_t do
    if apb[c].held[f] != held_at_clk[c][f] & bit(pick, f) then
      captured[f] := held_at_clk[c][f];
    end;
  end;

  assert whole(captured) "core took a mixture of two sets";
  assert !apb_in_reset() | clk_edges_since_preset <= 3
    "core took a request long after the APB reset";

  if c = HEAD then
    assert captured[0] > 0 "core took a head that was never committed";
    assert !holds | captured[0] >= core[c].copy[0] "core took an older set";
    if holds & captured[0] = core[c].copy[0] then
      -- a repeat is allowed only from a resend, which copies the same whole set
      assert apb[c].from_resend "core took a set twice as new";
    end;
    holds := true;
  end;
  core[c].copy := captured;
end;

procedure clk_edge(pick: pick_t; late: late_t; start_copy: boolean);
var
  seen_alive: boolean;
  seen_request: array[channel_t] of boolean;
  busy: boolean;
begin
  if preset_pin | !preset_release[1] then
    if clk_edges_since_preset < 4 then
      clk_edges_since_preset := clk_edges_since_preset + 1;
    end;
  end;
  if preset_pin then
    if preset_clk_edges < PRESET_CLK_EDGES then
      preset_clk_edges := preset_clk_edges + 1;
    end;
  end;

  if reset_pin then
    if reset_clk_edges < RESET_CLK_EDGES then
      reset_clk_edges := reset_clk_edges + 1;
    end;
  elsif !reset_release[1] then
    reset_release[1] := reset_release[0];
    reset_release[0] := true;
  else
    seen_alive := seen(apb_alive_sync);
    for c: channel_t do
      seen_request[c] := seen(core[c].request_sync);
    end;

    step_sync(apb_alive_sync, apb_alive, bit(late, 0));
    for c: channel_t do
      step_sync(core[c].request_sync, request(c), bit(late, c + 1));
    end;
    core_alive := true;

    -- frame copy reads the core's set as it was before the edge
    busy := copying;
    if copying then
      active[copy_field] := core[HEAD].copy[copy_field];
      if copy_field = 1 then
        assert whole(active) "frame copy took a mixture of two sets";
        assert active[0] > 0 "frame copy of a head that was never committed";
        copying := false;
        undefine copy_field;
        undefine active;
      else
        copy_field := copy_field + 1;
      end;
    elsif start_copy then
      copying := true;
      copy_field := 0;
    end;

    -- a take of the head waits while its set is being copied
    for c: channel_t do
      if seen_request[c] & seen_alive & !core[c].ack then
        if c = ENABLE | COPY_HOLD = 0 | !busy then
          take(c, pick);
          core[c].ack := true;
        end;
      elsif !seen_request[c] then
        core[c].ack := false;
      end;
    end;
  end;

  for c: channel_t do
    held_at_clk[c] := apb[c].held;
  end;
end;

function quiet(): boolean;
begin
  return !apb_in_reset() & !core_in_reset() & apb_alive & core_alive
    & settled(core_alive_sync, true) & settled(apb_alive_sync, true)
    & !dirty
    & forall c: channel_t do
        apb[c].state = IDLE & !apb[c].resend & !core[c].ack
        & settled(apb[c].ack_sync, false) & settled(core[c].request_sync, false)
      end;
end;

function held_changing(): boolean;
begin
  return exists c: channel_t do apb[c].held != held_at_clk[c] end;
end;

startstate "power on, both resets asserted"
begin
  preset_pin := true;
  preset_pclk_edges := 0;
  preset_clk_edges := 0;
  preset_release[0] := false;
  preset_release[1] := false;
  clear_apb();
  reset_pin := true;
  reset_pclk_edges := 0;
  reset_clk_edges := 0;
  reset_release[0] := false;
  reset_release[1] := false;
  clear_core();
  for c: channel_t do
    apb[c].held[0] := 0;
    apb[c].held[1] := 0;
    apb[c].from_resend := false;
    held_at_clk[c] := apb[c].held;
  end;
  commits := 0;
  ctrl_writes := 0;
  clk_edges_since_preset := 4;
end;

-- clocks, with the register accesses on pclk
ruleset late: late_t do
  rule "pclk edge"
    true
  ==>
  begin
    pclk_edge(NONE, 0, late);
  end;

  rule "pclk edge, commit"
    !apb_in_reset() & commits < COMMITS
  ==>
  begin
    pclk_edge(COMMIT, 0, late);
  end;
end;

ruleset v: 0..CTRL_VALUES; late: late_t do
  rule "pclk edge, CTRL write"
    !apb_in_reset() & ctrl_writes < CTRL_WRITES
  ==>
  begin
    pclk_edge(CTRL_WRITE, v, late);
  end;
end;

ruleset pick: pick_t; late: late_t; start_copy: boolean do
  rule "clk edge"
    (pick = 0 | held_changing())
    & (!start_copy | (holds & !copying & !core_in_reset()))
  ==>
  begin
    clk_edge(pick, late, start_copy);
  end;
end;

-- resets, asserted at any moment and held for the minimum length
rule "presetn asserted"
  !preset_pin
==>
begin
  preset_pin := true;
  preset_pclk_edges := 0;
  preset_clk_edges := 0;
  preset_release[0] := false;
  preset_release[1] := false;
  clear_apb();
  clk_edges_since_preset := 0;
end;

rule "presetn released"
  preset_pin & preset_pclk_edges = PRESET_PCLK_EDGES & preset_clk_edges = PRESET_CLK_EDGES
==>
begin
  preset_pin := false;
end;

rule "rst_n asserted"
  !reset_pin
==>
begin
  reset_pin := true;
  reset_pclk_edges := 0;
  reset_clk_edges := 0;
  reset_release[0] := false;
  reset_release[1] := false;
  clear_core();
end;

rule "rst_n released"
  reset_pin & reset_pclk_edges = RESET_PCLK_EDGES & reset_clk_edges = RESET_CLK_EDGES
==>
begin
  reset_pin := false;
end;

-- once traffic and resets stop, the core holds what the APB side holds
invariant "core holds the committed set"
  quiet() ->
    ((has_set -> (holds & core[HEAD].copy = apb[HEAD].held))
     & core[ENABLE].copy[0] = ctrl & core[ENABLE].copy[1] = ctrl);

invariant "held data whole"
  whole(apb[HEAD].held) & whole(apb[ENABLE].held);

liveness "transfers settle"
  quiet();
