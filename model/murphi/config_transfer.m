-- register set transfer between pclk and clk, word by word through one held register

const
  HEADS: 2;
  WORDS: 3;
  HEAD_COMMITS: 2;
  COMMITS: 2;
  PRESET_PCLK_EDGES: 0;
  PRESET_CLK_EDGES: 4;
  RESET_PCLK_EDGES: 2;
  RESET_CLK_EDGES: 0;
  BUFFERED: 1;
  SHARED_PORT: 0;

type
  head_t: 0..HEADS-1;
  word_t: 0..WORDS-1;
  next_t: 0..WORDS;
  count_t: 0..HEAD_COMMITS;
  total_t: 0..COMMITS;

  -- 0 for a word never written, otherwise version n of head h as (n - 1) * HEADS + h + 1
  value_t: 0..(HEAD_COMMITS + 1) * HEADS;
  set_t: array[word_t] of value_t;

  stages_t: array[0..1] of boolean;
  state_t: enum { IDLE, LOAD, REQUEST, RELEASE };

  -- per-edge choices, one bit for each synchronizer of the edge's domain
  late_t: 0..3;

  -- a first stage that samples a change may resolve it one edge late
  sync_t: record
    stage: stages_t;
    late: boolean;
  end;

  word_record_t: record
    head: head_t;
    word: word_t;
    data: value_t;
  end;

var
  -- pclk domain
  preset_pin: boolean;
  preset_pclk_edges: 0..PRESET_PCLK_EDGES;
  preset_clk_edges: 0..PRESET_CLK_EDGES;
  preset_release: stages_t;
  apb_alive: boolean;
  core_alive_sync: sync_t;
  ack_sync: sync_t;
  state: state_t;
  request: boolean;
  sending: boolean;
  send_head: head_t;
  send_word: word_t;
  queued: array[head_t] of boolean;
  pending: array[head_t] of boolean;
  has_set: array[head_t] of boolean;
  staged: array[head_t] of set_t;
  committed: array[head_t] of set_t;
  held: word_record_t;

  -- an APB read that holds the shared read port for one pclk cycle (SHARED_PORT only)
  reading: boolean;
  read_head: head_t;
  read_word: word_t;

  -- clk domain
  reset_pin: boolean;
  reset_pclk_edges: 0..RESET_PCLK_EDGES;
  reset_clk_edges: 0..RESET_CLK_EDGES;
  reset_release: stages_t;
  core_alive: boolean;
  apb_alive_sync: sync_t;
  request_sync: sync_t;
  ack: boolean;
  received_valid: boolean;
  received: word_record_t;
  sequence_valid: boolean;
  sequence_head: head_t;
  sequence_next: next_t;
  buffer: set_t;
  buffer_full: boolean;
  copying: boolean;
  copy_word: word_t;
  copy: array[head_t] of set_t;
  holds: array[head_t] of boolean;

  -- frame sequencer's load of a core copy into an active set, one word an edge
  loading: boolean;
  load_head: head_t;
  load_word: word_t;
  active: set_t;

  -- checker state
  commits: array[head_t] of count_t;
  total_commits: total_t;
  held_changed: boolean;
  clk_edges_since_preset: 0..4;

function apb_in_reset(): boolean;
begin
  return preset_pin | !preset_release[1];
end;

function core_in_reset(): boolean;
begin
  return reset_pin | !reset_release[1];
end;

function bit(x: late_t; i: 0..1): boolean;
begin
  if i = 0 then
    return x % 2 = 1;
  else
    return x / 2 = 1;
  end;
end;

function value(h: head_t; version: 1..HEAD_COMMITS + 1): value_t;
begin
  return (version - 1) * HEADS + h + 1;
end;

function version_of(v: value_t): 0..HEAD_COMMITS + 1;
begin
  if v = 0 then
    return 0;
  end;
  return (v - 1) / HEADS + 1;
end;

-- one commit of head h, every word written for it
function whole(s: set_t; h: head_t): boolean;
begin
  return s[0] != 0 & (s[0] - 1) % HEADS = h & forall w: word_t do s[w] = s[0] end;
end;

function next_value(h: head_t): value_t;
begin
  return value(h, commits[h] + 1);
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
  clear_sync(ack_sync);
  state := IDLE;
  request := false;
  sending := false;
  send_head := 0;
  send_word := 0;
  for h: head_t do
    queued[h] := false;
    pending[h] := false;
    has_set[h] := false;
    undefine committed[h];
    for w: word_t do
      staged[h][w] := 0;
    end;
  end;
  reading := false;
  undefine read_head;
  undefine read_word;
end;

procedure clear_core();
begin
  core_alive := false;
  clear_sync(apb_alive_sync);
  clear_sync(request_sync);
  ack := false;
  received_valid := false;
  undefine received;
  sequence_valid := false;
  undefine sequence_head;
  undefine sequence_next;
  undefine buffer;
  buffer_full := false;
  copying := false;
  undefine copy_word;
  for h: head_t do
    holds[h] := false;
    if BUFFERED = 1 then
      undefine copy[h];
    else
      for w: word_t do
        copy[h][w] := 0;
      end;
    end;
  end;
  loading := false;
  undefine load_head;
  undefine load_word;
  undefine active;
end;

-- the word that the set channel sends: the committed file, never the staged one
function source(h: head_t; w: word_t): value_t;
begin
  return committed[h][w];
end;

procedure load_held(h: head_t; w: word_t);
begin
  assert !request & !request_sync.stage[0] & !request_sync.stage[1]
    "held register changed while the core could take it";
  held.head := h;
  held.word := w;
  held.data := source(h, w);
  held_changed := true;
end;

-- first queued head in round-robin order after the one sent last
function pick(after: head_t): head_t;
var
  candidate: head_t;
begin
  for step: 1..HEADS do
    candidate := (after + step) % HEADS;
    if queued[candidate] then
      return candidate;
    end;
  end;
  return after;
end;

procedure pclk_edge(do_write: boolean; do_commit: boolean; do_read: boolean; h: head_t; w: word_t; late: late_t);
var
  seen_core_alive: boolean;
  seen_ack: boolean;
  advance: boolean;
  next_head: head_t;
  next_word: word_t;
  found: boolean;
  fresh: boolean;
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
  seen_core_alive := core_alive_sync.stage[1];
  seen_ack := ack_sync.stage[1];

  -- synchronizers
  step_sync(core_alive_sync, core_alive, bit(late, 0));
  step_sync(ack_sync, ack, bit(late, 1));
  apb_alive := true;

  -- the read port returns to the set channel
  if reading then
    reading := false;
    undefine read_head;
    undefine read_word;
    held_changed := true;
  end;

  -- set channel
  advance := false;
  switch state
  case IDLE:
    advance := true;
  case LOAD:
    request := true;
    state := REQUEST;
  case REQUEST:
    if seen_ack then
      request := false;
      state := RELEASE;
    end;
  case RELEASE:
    if !seen_ack then
      advance := true;
      state := IDLE;
      if send_word = WORDS - 1 & !queued[send_head] then
        sending := false;
        pending[send_head] := false;
      end;
    end;
  end;

  -- next word: the rest of the sequence, or word 0 of a queued head
  if advance then
    found := false;
    fresh := false;
    if sending & !queued[send_head] & send_word < WORDS - 1 then
      found := true;
      next_head := send_head;
      next_word := send_word + 1;
    elsif exists q: head_t do queued[q] end then
      found := true;
      fresh := true;
      next_head := pick(send_head);
      next_word := 0;
    end;
    if found & seen_core_alive then
      load_held(next_head, next_word);
      send_head := next_head;
      send_word := next_word;
      if fresh then
        sending := true;
        queued[next_head] := false;
      end;
      state := LOAD;
    end;
  end;

  -- register access at the end of the access phase
  if do_write then
    staged[h][w] := next_value(h);
  end;
  if do_commit then
    committed[h] := staged[h];
    commits[h] := commits[h] + 1;
    total_commits := total_commits + 1;
    has_set[h] := true;
    pending[h] := true;
    queued[h] := true;
  end;
  if do_read & SHARED_PORT = 1 then
    reading := true;
    read_head := h;
    read_word := w;
    held_changed := true;
  end;

  -- a core reset seen here sends every set again; the set wins over the clear
  for q: head_t do
    if !seen_core_alive & has_set[q] then
      queued[q] := true;
    end;
  end;
end;

-- what the core samples: the held register, or the shared read port (SHARED_PORT)
procedure take();
var
  data: value_t;
begin
  assert !held_changed "core took the held register while it changed";
  assert !apb_in_reset() | clk_edges_since_preset <= 3
    "core took a word long after the APB reset";
  data := held.data;
  if SHARED_PORT = 1 & reading then
    assert read_head = held.head & read_word = held.word "core took a word from another address";
    data := committed[read_head][read_word];
  end;
  received_valid := true;
  received.head := held.head;
  received.word := held.word;
  received.data := data;
end;

procedure complete_sequence();
begin
  assert whole(buffer, sequence_head) "core received a set that is not one commit, whole";
  if holds[sequence_head] & BUFFERED = 1 then
    assert version_of(buffer[0]) >= version_of(copy[sequence_head][0])
      "core received a set older than the one it holds";
  end;
  buffer_full := true;
  sequence_valid := false;
  undefine sequence_next;
end;

procedure receive(full: boolean);
begin
  if BUFFERED = 0 then
    -- words go straight into the head's copy
    copy[received.head][received.word] := received.data;
    if received.word = WORDS - 1 then
      holds[received.head] := true;
    end;
  elsif received.word = 0
        | (sequence_valid & received.head = sequence_head & received.word = sequence_next) then
    assert !full "receive buffer written while it is copied";
    if received.word = 0 then
      undefine buffer;
      sequence_head := received.head;
    end;
    buffer[received.word] := received.data;
    if received.word = WORDS - 1 then
      complete_sequence();
    else
      sequence_valid := true;
      sequence_next := received.word + 1;
    end;
  else
    sequence_valid := false;
    undefine sequence_next;
    undefine buffer;
  end;
end;

procedure clk_edge(late: late_t; start: 0..HEADS; copy_stall: boolean; load_stall: boolean);
var
  seen_alive: boolean;
  seen_request: boolean;
  was_loading: boolean;
  was_load_head: head_t;
  was_copying: boolean;
  was_full: boolean;
  was_received: boolean;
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
    seen_alive := apb_alive_sync.stage[1];
    seen_request := request_sync.stage[1];
    was_loading := loading;
    if loading then
      was_load_head := load_head;
    end;
    was_copying := copying;
    was_full := buffer_full;
    was_received := received_valid;

    step_sync(apb_alive_sync, apb_alive, bit(late, 0));
    step_sync(request_sync, request, bit(late, 1));
    core_alive := true;

    -- frame sequencer, reading the core copy as it was before the edge
    if loading & load_stall then
    elsif loading then
      active[load_word] := copy[load_head][load_word];
      if load_word = WORDS - 1 then
        assert whole(active, load_head) "frame sequencer loaded a mixture of two sets";
        loading := false;
        undefine load_head;
        undefine load_word;
        undefine active;
      else
        load_word := load_word + 1;
      end;
    elsif start < HEADS then
      loading := true;
      load_head := start;
      load_word := 0;
    end;

    -- copy of the receive buffer, held off while the frame sequencer loads or starts to load that head
    if was_copying & copy_stall then
    elsif was_copying then
      copy[sequence_head][copy_word] := buffer[copy_word];
      if copy_word = WORDS - 1 then
        copying := false;
        buffer_full := false;
        holds[sequence_head] := true;
        undefine copy_word;
        undefine buffer;
      else
        copy_word := copy_word + 1;
      end;
    elsif was_full then
      busy := start = sequence_head;
      if was_loading then
        if was_load_head = sequence_head then
          busy := true;
        end;
      end;
      if !busy then
        copying := true;
        copy_word := 0;
      end;
    end;

    -- the word taken at the edge before
    if was_received then
      receive(was_full);
    end;

    -- take and acknowledge
    if seen_request & seen_alive & !ack & !was_full then
      take();
      ack := true;
    else
      received_valid := false;
      undefine received;
      if !seen_request then
        ack := false;
      end;
    end;
  end;

  held_changed := false;
end;

function quiet(): boolean;
begin
  return !apb_in_reset() & !core_in_reset() & apb_alive & core_alive
    & settled(core_alive_sync, true) & settled(apb_alive_sync, true)
    & settled(ack_sync, false) & settled(request_sync, false)
    & state = IDLE & !ack & !received_valid & !buffer_full & !copying & !loading
    & forall h: head_t do !queued[h] & !pending[h] end;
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
  undefine held;
  for h: head_t do
    commits[h] := 0;
  end;
  total_commits := 0;
  held_changed := false;
  clk_edges_since_preset := 4;
end;

-- clocks, with the register accesses on pclk
ruleset late: late_t do
  rule "pclk edge"
    true
  ==>
  begin
    pclk_edge(false, false, false, 0, 0, late);
  end;
end;

ruleset h: head_t; w: word_t; late: late_t do
  rule "pclk edge, write"
    !apb_in_reset() & staged[h][w] != next_value(h)
  ==>
  begin
    pclk_edge(true, false, false, h, w, late);
  end;

  rule "pclk edge, read"
    SHARED_PORT = 1 & !apb_in_reset() & !reading
  ==>
  begin
    pclk_edge(false, false, true, h, w, late);
  end;
end;

-- software commits a head only once every word of it has been written since the last commit
ruleset h: head_t; late: late_t do
  rule "pclk edge, commit"
    !apb_in_reset() & !pending[h] & commits[h] < HEAD_COMMITS & total_commits < COMMITS
    & forall w: word_t do staged[h][w] = next_value(h) end
  ==>
  begin
    pclk_edge(false, true, false, h, 0, late);
  end;
end;

function may_load(h: head_t): boolean;
begin
  if core_in_reset() | loading | !holds[h] then
    return false;
  end;
  if copying then
    return sequence_head != h;
  end;
  return true;
end;

-- a copy or a load may take longer than its words, as one of twelve words does against one of three
ruleset late: late_t; copy_stall: boolean; load_stall: boolean do
  rule "clk edge"
    (!copy_stall | copying) & (!load_stall | loading)
  ==>
  begin
    clk_edge(late, HEADS, copy_stall, load_stall);
  end;
end;

ruleset late: late_t; h: head_t; copy_stall: boolean do
  rule "clk edge, frame sequencer starts a load"
    may_load(h) & (!copy_stall | copying)
  ==>
  begin
    clk_edge(late, h, copy_stall, false);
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

-- once traffic and resets stop, the core holds what the APB side committed
invariant "core holds the committed set"
  quiet() -> forall h: head_t do has_set[h] -> (holds[h] & copy[h] = committed[h]) end;

liveness "transfers settle"
  quiet();
