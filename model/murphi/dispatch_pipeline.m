-- ============================================================================
-- dispatch_pipeline.m
-- Dispatch and in-order retirement, cycle by cycle
-- ============================================================================

const
  -- Rule 2 applies the ECO distance test to every lane and deadlocks. It is
  -- kept to show that the checks fail.
  DISPATCH_RULE : 1;
  LANES         : 2;
  GROUPS        : 2;
  SEQS          : 8;
  LIMIT         : 4;
  LIMIT_ECO     : 3;
  DISTANCE      : 2;
  QUEUE_DEPTH   : 2;
  TOKEN_DEPTH   : 2;
  KINDS         : 5;

type
  lane_t      : 0..LANES-1;
  group_t     : 0..GROUPS-1;
  seq_t       : 0..SEQS-1;
  half_t      : 0..1;
  kind_t      : 0..KINDS-1;
  choice_t    : 0..KINDS;
  field_t     : 0..1;
  pointer_t   : 0..2;
  held_t      : 0..2;
  length_t    : 0..2;
  load_t      : 0..4;
  emitted_t   : 0..3;
  queue_t     : 0..QUEUE_DEPTH;
  queue_idx_t : 0..QUEUE_DEPTH-1;
  token_t     : 0..TOKEN_DEPTH;
  token_idx_t : 0..TOKEN_DEPTH-1;
  slot_kind_t : enum { SLOT_TUPLE, SLOT_NULL, SLOT_ERROR };

  entry_t : record
    seq   : seq_t;
    field : field_t;
  end;

  token_entry_t : record
    seq     : seq_t;
    failed  : boolean;
    present : boolean;
  end;

  -- Dispatch registers of one lane
  occupancy_t : record
    held           : held_t;
    write_half     : half_t;
    oldest         : seq_t;
    younger        : seq_t;
    oldest_length  : length_t;
    younger_length : length_t;
    outstanding    : load_t;
  end;

  lane_state_t : record
    tile_write      : boolean;
    tile_write_half : half_t;
    tile_desc       : boolean;
    tile_half       : half_t;
    tile_seq        : seq_t;
    tile_kind       : kind_t;
    loaded          : array [half_t] of boolean;
    half_seq        : array [half_t] of seq_t;
    half_kind       : array [half_t] of kind_t;
    decode_half     : half_t;
    pointer         : pointer_t;
    tuple_valid     : boolean;
    tuple_seq       : seq_t;
    tuple_field     : field_t;
    tuple_group     : group_t;
    token_valid     : boolean;
    token_seq       : seq_t;
    token_error     : boolean;
    token_present   : array [group_t] of boolean;
    release         : boolean;
  end;

  hold_t : record
    valid : boolean;
    seq   : seq_t;
    field : field_t;
  end;

  queue_state_t : record
    count : queue_t;
    entry : array [queue_idx_t] of entry_t;
  end;

  token_fifo_t : record
    count : token_t;
    entry : array [token_idx_t] of token_entry_t;
  end;

  group_state_t : record
    queue        : array [lane_t] of queue_state_t;
    tokens       : array [lane_t] of token_fifo_t;
    head         : seq_t;
    last_valid   : boolean;
    last_kind    : slot_kind_t;
    last_seq     : seq_t;
    last_field   : field_t;
    slot_valid   : boolean;
    column_valid : boolean;
    emitted      : emitted_t;
  end;

  state_t : record
    input_valid : boolean;
    next_seq    : seq_t;
    busy        : boolean;
    busy_lane   : lane_t;
    busy_half   : half_t;
    busy_rows   : length_t;
    busy_seq    : seq_t;
    busy_kind   : kind_t;
    merge_head  : seq_t;
    occupancy   : array [lane_t] of occupancy_t;
    lane        : array [lane_t] of lane_state_t;
    hold        : array [group_t] of array [lane_t] of hold_t;
    token_full  : array [lane_t] of boolean;
    group       : array [group_t] of group_state_t;
    window      : boolean;
    kind_of     : array [seq_t] of kind_t;
  end;

  -- Signals computed within one cycle
  wires_t : record
    out_ready  : boolean;
    tuple_sent : array [lane_t] of boolean;
    token_sent : array [lane_t] of boolean;
    reading    : array [lane_t] of boolean;
    read_half  : array [lane_t] of half_t;
    bypassed   : array [group_t] of array [lane_t] of boolean;
    banked     : array [group_t] of array [lane_t] of boolean;
    popped     : array [group_t] of array [lane_t] of boolean;
    retired    : array [group_t] of array [lane_t] of boolean;
    dispatched : array [lane_t] of boolean;
    new_seq    : seq_t;
    new_kind   : kind_t;
    in_flight  : seq_t;
  end;

var
  st : state_t;

-- ----------------------------------------------------------------------------
-- Record kinds
-- ----------------------------------------------------------------------------

-- Kinds in the order they are offered
-- Kind  Fields
--   0   none, length 0
--   1   group 0, then group 1
--   2   group 0, then group 0
--   3   group 0, then a decoding error
--   4   group 0
--   5   group 1
--   6   group 1, then group 0
--   7   none, framer error

function field_count(k : kind_t) : pointer_t;
begin
  if k = 0 | k = 7 then return 0; end;
  if k = 3 | k = 4 | k = 5 then return 1; end;
  return 2;
end;

function field_group(k : kind_t; f : field_t) : group_t;
begin
  if k = 5 then return 1; end;
  if k = 1 then return f; end;
  if k = 6 then return 1 - f; end;
  return 0;
end;

function kind_error(k : kind_t) : boolean;
begin
  return k = 3 | k = 7;
end;

function kind_length(k : kind_t) : length_t;
begin
  return field_count(k);
end;

function tuple_count(k : kind_t; g : group_t) : emitted_t;
var n : emitted_t;
begin
  n := 0;
  for f : field_t do
    if f < field_count(k) then
      if field_group(k, f) = g then n := n + 1; end;
    end;
  end;
  return n;
end;

-- Field index of the j-th tuple of kind k at group g
function tuple_field(k : kind_t; g : group_t; j : emitted_t) : field_t;
var n : emitted_t;
begin
  n := 0;
  for f : field_t do
    if f < field_count(k) then
      if field_group(k, f) = g then
        if n = j then return f; end;
        n := n + 1;
      end;
    end;
  end;
  error "tuple index past the record";
  return 0;
end;

function slot_count(k : kind_t; g : group_t; column_valid : boolean) : emitted_t;
begin
  if kind_error(k) then return tuple_count(k, g) + 1; end;
  if tuple_count(k, g) = 0 & column_valid then return 1; end;
  return tuple_count(k, g);
end;

function distance(a : seq_t; b : seq_t) : seq_t;
begin
  return (a + SEQS - b) % SEQS;
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------

-- Slot leaving group g's merger, compared with the record's expected stream
procedure check_slot(var gr : group_state_t; g : group_t; k : kind_t;
                     slot : slot_kind_t; seq : seq_t; f : field_t; last : boolean;
                     head : seq_t; column_valid : boolean);
var count : emitted_t;
begin
  assert seq = head "slot of a record other than the group head";
  count := slot_count(k, g, column_valid);
  assert gr.emitted < count "more slots than the record has";
  if gr.emitted < tuple_count(k, g) then
    assert slot = SLOT_TUPLE "tuple expected";
    assert f = tuple_field(k, g, gr.emitted) "tuple out of field order";
  elsif kind_error(k) then
    assert slot = SLOT_ERROR "error slot expected";
  else
    assert slot = SLOT_NULL "null expected";
  end;
  assert last = (gr.emitted = count - 1) "last flag wrong";
  gr.emitted := gr.emitted + 1;
end;

function tuple_pending(s : state_t; g : group_t; h : seq_t) : boolean;
begin
  for l : lane_t do
    if s.lane[l].tuple_valid then
      if s.lane[l].tuple_seq = h & s.lane[l].tuple_group = g then return true; end;
    end;
    if s.hold[g][l].valid then
      if s.hold[g][l].seq = h then return true; end;
    end;
    for i : queue_idx_t do
      if i < s.group[g].queue[l].count then
        if s.group[g].queue[l].entry[i].seq = h then return true; end;
      end;
    end;
  end;
  return false;
end;

-- Records dispatched and not yet retired by every group
function true_in_flight(s : state_t) : seq_t;
var n : seq_t;
begin
  n := 0;
  for g : group_t do
    if distance(s.next_seq, s.group[g].head) > n then
      n := distance(s.next_seq, s.group[g].head);
    end;
  end;
  return n;
end;

function block_empty(s : state_t) : boolean;
begin
  if s.busy then return false; end;
  if true_in_flight(s) != 0 then return false; end;
  for l : lane_t do
    if s.occupancy[l].held != 0 | s.lane[l].tile_desc | s.lane[l].tile_write
       | s.lane[l].loaded[0] | s.lane[l].loaded[1]
       | s.lane[l].tuple_valid | s.lane[l].token_valid then
      return false;
    end;
  end;
  for g : group_t do
    if s.group[g].last_valid then return false; end;
    for l : lane_t do
      if s.hold[g][l].valid | s.group[g].queue[l].count != 0
         | s.group[g].tokens[l].count != 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine st;
  st.input_valid := false;
  st.next_seq := 0;
  st.busy := false;
  st.merge_head := 0;
  for l : lane_t do
    st.occupancy[l].held := 0;
    st.occupancy[l].write_half := 0;
    st.occupancy[l].oldest := 0;
    st.occupancy[l].outstanding := 0;
    st.lane[l].tile_write := false;
    st.lane[l].tile_desc := false;
    st.lane[l].loaded[0] := false;
    st.lane[l].loaded[1] := false;
    st.lane[l].decode_half := 0;
    st.lane[l].pointer := 0;
    st.lane[l].tuple_valid := false;
    st.lane[l].token_valid := false;
    st.lane[l].release := false;
    st.token_full[l] := false;
  end;
  for g : group_t do
    for l : lane_t do
      st.hold[g][l].valid := false;
      st.group[g].queue[l].count := 0;
      st.group[g].tokens[l].count := 0;
    end;
    st.group[g].head := 0;
    st.group[g].last_valid := false;
    st.group[g].slot_valid := false;
    st.group[g].column_valid := g = 0;
    st.group[g].emitted := 0;
  end;
  st.window := false;
end;


-- ----------------------------------------------------------------------------
-- Lane to group handshakes
-- ----------------------------------------------------------------------------

procedure handshakes(var nx : state_t; var w : wires_t);
begin
  for l : lane_t do
    w.tuple_sent[l] := false;
    w.token_sent[l] := false;
    if st.lane[l].tuple_valid then
      w.tuple_sent[l] := !st.hold[st.lane[l].tuple_group][l].valid;
    end;

    -- The token waits while the record's own last tuple is still in the lane
    if st.lane[l].token_valid & !st.token_full[l] then
      w.token_sent[l] := true;
      if st.lane[l].tuple_valid & !w.tuple_sent[l] then
        if st.lane[l].tuple_seq = st.lane[l].token_seq then
          w.token_sent[l] := false;
        end;
      end;
    end;

    -- The flag is set one token early because the lane sees it a cycle late
    nx.token_full[l] := false;
    for g : group_t do
      if st.group[g].tokens[l].count >= TOKEN_DEPTH - 1 then
        nx.token_full[l] := true;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Group merger
-- ----------------------------------------------------------------------------

function queue_match(g : group_t; l : lane_t; h : seq_t) : boolean;
begin
  if st.group[g].queue[l].count = 0 then return false; end;
  return st.group[g].queue[l].entry[0].seq = h;
end;

function hold_match(g : group_t; l : lane_t; h : seq_t) : boolean;
begin
  if !st.hold[g][l].valid then return false; end;
  return st.hold[g][l].seq = h;
end;

function token_match(g : group_t; l : lane_t; h : seq_t) : boolean;
begin
  if st.group[g].tokens[l].count = 0 then return false; end;
  return st.group[g].tokens[l].entry[0].seq = h;
end;

procedure emit(var nx : state_t; g : group_t; slot : slot_kind_t;
               seq : seq_t; f : field_t; last : boolean);
var h : seq_t;
begin
  h := st.group[g].head;
  check_slot(nx.group[g], g, st.kind_of[h], slot, seq, f, last, h, st.group[g].column_valid);
  nx.group[g].slot_valid := true;
end;

procedure merger(var nx : state_t; var w : wires_t; g : group_t);
var
  out_free   : boolean;
  found      : boolean;
  owner      : lane_t;
  h          : seq_t;
  in_queue   : boolean;
  in_hold    : boolean;
  has_source : boolean;
  closable   : boolean;
  source     : entry_t;
  token      : token_entry_t;
  retire     : boolean;
begin
  for l : lane_t do
    w.bypassed[g][l] := false;
    w.popped[g][l] := false;
    w.retired[g][l] := false;
  end;
  nx.group[g].slot_valid := st.group[g].slot_valid & !w.out_ready;
  out_free := !st.group[g].slot_valid | w.out_ready;
  h := st.group[g].head;

  -- Lane that holds the head record
  found := false;
  for l : lane_t do
    if queue_match(g, l, h) | hold_match(g, l, h) | token_match(g, l, h) then
      assert !found "two lanes match the group head";
      found := true;
      owner := l;
    end;
  end;
  if !found then return; end;

  in_queue := queue_match(g, owner, h);
  in_hold := hold_match(g, owner, h);
  if in_hold & st.group[g].queue[owner].count > 0 then
    assert in_queue "holding entry ahead of its queue";
  end;
  has_source := in_queue | (in_hold & st.group[g].queue[owner].count = 0);
  if in_queue then
    source := st.group[g].queue[owner].entry[0];
  elsif has_source then
    source.seq := st.hold[g][owner].seq;
    source.field := st.hold[g][owner].field;
  end;
  closable := token_match(g, owner, h) & !in_queue & !in_hold;
  if closable then
    token := st.group[g].tokens[owner].entry[0];
  end;
  retire := false;

  if !st.group[g].last_valid then
    -- First tuple waits in the last-tuple register
    if has_source then
      nx.group[g].last_valid := true;
      nx.group[g].last_kind := SLOT_TUPLE;
      nx.group[g].last_seq := source.seq;
      nx.group[g].last_field := source.field;
      if in_queue then w.popped[g][owner] := true; else w.bypassed[g][owner] := true; end;
    elsif closable then
      assert !token.present | token.failed "present column without a tuple";
      if token.failed then
        if out_free then
          emit(nx, g, SLOT_ERROR, h, 0, true);
          retire := true;
        end;
      elsif st.group[g].column_valid then
        if out_free then
          emit(nx, g, SLOT_NULL, h, 0, true);
          retire := true;
        end;
      else
        retire := true;
      end;
    end;
  elsif st.group[g].last_kind = SLOT_TUPLE then
    if has_source & out_free then
      emit(nx, g, SLOT_TUPLE, st.group[g].last_seq, st.group[g].last_field, false);
      nx.group[g].last_seq := source.seq;
      nx.group[g].last_field := source.field;
      if in_queue then w.popped[g][owner] := true; else w.bypassed[g][owner] := true; end;
    elsif closable & out_free then
      if token.failed then
        emit(nx, g, SLOT_TUPLE, st.group[g].last_seq, st.group[g].last_field, false);
        nx.group[g].last_kind := SLOT_ERROR;
        undefine nx.group[g].last_field;
      else
        emit(nx, g, SLOT_TUPLE, st.group[g].last_seq, st.group[g].last_field, true);
        retire := true;
      end;
    end;
  else
    -- Error slot after the tuples
    assert closable "error slot without its token";
    if out_free then
      emit(nx, g, SLOT_ERROR, h, 0, true);
      retire := true;
    end;
  end;

  if retire then
    assert !tuple_pending(st, g, h) "token closes a record before its last tuple";
    assert nx.group[g].emitted = slot_count(st.kind_of[h], g, st.group[g].column_valid)
      "record retired with slots missing";
    w.retired[g][owner] := true;
    nx.group[g].emitted := 0;
    nx.group[g].head := (h + 1) % SEQS;
    nx.group[g].last_valid := false;
    undefine nx.group[g].last_kind;
    undefine nx.group[g].last_seq;
    undefine nx.group[g].last_field;
  end;
end;

-- Bank write port, queues, token FIFOs and holding entries of group g
procedure group_storage(var nx : state_t; var w : wires_t; g : group_t);
var
  written : boolean;
  count   : 0..QUEUE_DEPTH+1;
  tokens  : 0..TOKEN_DEPTH+1;
begin
  written := false;
  for l : lane_t do
    w.banked[g][l] := false;
    if !written & st.hold[g][l].valid & !w.bypassed[g][l] then
      if st.group[g].queue[l].count - (w.popped[g][l] ? 1 : 0) < QUEUE_DEPTH then
        written := true;
        w.banked[g][l] := true;
      end;
    end;
  end;

  for l : lane_t do
    -- Queue
    count := st.group[g].queue[l].count;
    if w.popped[g][l] then
      for i : queue_idx_t do
        if i + 1 < count then
          nx.group[g].queue[l].entry[i] := st.group[g].queue[l].entry[i + 1];
        end;
      end;
      count := count - 1;
    end;
    if w.banked[g][l] then
      nx.group[g].queue[l].entry[count].seq := st.hold[g][l].seq;
      nx.group[g].queue[l].entry[count].field := st.hold[g][l].field;
      count := count + 1;
    end;
    for i : queue_idx_t do
      if i >= count then undefine nx.group[g].queue[l].entry[i]; end;
    end;
    nx.group[g].queue[l].count := count;

    -- Token FIFO
    tokens := st.group[g].tokens[l].count;
    if w.retired[g][l] then
      for i : token_idx_t do
        if i + 1 < tokens then
          nx.group[g].tokens[l].entry[i] := st.group[g].tokens[l].entry[i + 1];
        end;
      end;
      tokens := tokens - 1;
    end;
    if w.token_sent[l] then
      assert st.group[g].tokens[l].count < TOKEN_DEPTH "token FIFO written while full";
      nx.group[g].tokens[l].entry[tokens].seq := st.lane[l].token_seq;
      nx.group[g].tokens[l].entry[tokens].failed := st.lane[l].token_error;
      nx.group[g].tokens[l].entry[tokens].present := st.lane[l].token_present[g];
      tokens := tokens + 1;
    end;
    for i : token_idx_t do
      if i >= tokens then undefine nx.group[g].tokens[l].entry[i]; end;
    end;
    nx.group[g].tokens[l].count := tokens;

    -- Holding entry
    nx.hold[g][l].valid := st.hold[g][l].valid & !w.bypassed[g][l] & !w.banked[g][l];
    if w.tuple_sent[l] then
      if st.lane[l].tuple_group = g then
        assert !nx.hold[g][l].valid "holding entry overwritten";
        nx.hold[g][l].valid := true;
        nx.hold[g][l].seq := st.lane[l].tuple_seq;
        nx.hold[g][l].field := st.lane[l].tuple_field;
      end;
    end;
    if !nx.hold[g][l].valid then
      undefine nx.hold[g][l].seq;
      undefine nx.hold[g][l].field;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Field lane
-- ----------------------------------------------------------------------------

procedure lane_step(var nx : state_t; var w : wires_t; l : lane_t);
var
  cur : half_t;
  k   : kind_t;
  p   : pointer_t;
begin
  w.reading[l] := false;
  nx.lane[l].release := false;
  if w.tuple_sent[l] then
    nx.lane[l].tuple_valid := false;
    undefine nx.lane[l].tuple_seq;
    undefine nx.lane[l].tuple_field;
    undefine nx.lane[l].tuple_group;
  end;
  if w.token_sent[l] then
    nx.lane[l].token_valid := false;
    undefine nx.lane[l].token_seq;
    undefine nx.lane[l].token_error;
    undefine nx.lane[l].token_present;
  end;

  -- Decode one field, or close the record with its token
  cur := st.lane[l].decode_half;
  if st.lane[l].loaded[cur] then
    k := st.lane[l].half_kind[cur];
    p := st.lane[l].pointer;
    if p < field_count(k) then
      if !st.lane[l].tuple_valid | w.tuple_sent[l] then
        nx.lane[l].tuple_valid := true;
        nx.lane[l].tuple_seq := st.lane[l].half_seq[cur];
        nx.lane[l].tuple_field := p;
        nx.lane[l].tuple_group := field_group(k, p);
        nx.lane[l].pointer := p + 1;
        w.reading[l] := true;
        w.read_half[l] := cur;
      end;
    elsif !st.lane[l].token_valid | w.token_sent[l] then
      nx.lane[l].token_valid := true;
      nx.lane[l].token_seq := st.lane[l].half_seq[cur];
      nx.lane[l].token_error := kind_error(k);
      for g : group_t do
        nx.lane[l].token_present[g] := tuple_count(k, g) > 0;
      end;
      nx.lane[l].release := true;
      nx.lane[l].loaded[cur] := false;
      undefine nx.lane[l].half_seq[cur];
      undefine nx.lane[l].half_kind[cur];
      nx.lane[l].decode_half := 1 - cur;
      nx.lane[l].pointer := 0;
    end;
  end;

  -- Buffer ownership at the macro
  if st.lane[l].tile_write then
    assert !st.lane[l].loaded[st.lane[l].tile_write_half] "write into a half the lane holds";
    if w.reading[l] then
      assert w.read_half[l] != st.lane[l].tile_write_half "read and write of one half in a cycle";
    end;
  end;

  -- Descriptor from the tile stage
  if st.lane[l].tile_desc then
    assert !st.lane[l].loaded[st.lane[l].tile_half] "descriptor for a half the lane holds";
    nx.lane[l].loaded[st.lane[l].tile_half] := true;
    nx.lane[l].half_seq[st.lane[l].tile_half] := st.lane[l].tile_seq;
    nx.lane[l].half_kind[st.lane[l].tile_half] := st.lane[l].tile_kind;
  end;
end;

-- ----------------------------------------------------------------------------
-- Framer and dispatch
-- ----------------------------------------------------------------------------

function distance_ok(l : lane_t) : boolean;
begin
  if DISPATCH_RULE = 0 then return true; end;
  if DISPATCH_RULE = 1 & st.occupancy[l].held = 0 then return true; end;
  return distance(st.occupancy[l].oldest, st.merge_head) < DISTANCE;
end;

function limit() : seq_t;
begin
  return (DISPATCH_RULE = 0 ? LIMIT : LIMIT_ECO);
end;

function eligible(l : lane_t) : boolean;
begin
  return st.occupancy[l].held < 2 & !st.window & distance_ok(l);
end;

function can_start() : boolean;
begin
  return !st.busy | st.busy_rows <= 1;
end;

function will_dispatch() : boolean;
begin
  return st.input_valid & can_start()
         & distance(st.next_seq, st.merge_head) < limit()
         & exists l : lane_t do eligible(l) end;
end;

-- Least-loaded eligible lane, lowest index on a tie
function dispatch_lane() : lane_t;
var
  seen   : boolean;
  choice : lane_t;
begin
  seen := false;
  for l : lane_t do
    if eligible(l) then
      if !seen then
        seen := true;
        choice := l;
      elsif st.occupancy[l].outstanding < st.occupancy[choice].outstanding then
        choice := l;
      end;
    end;
  end;
  return choice;
end;

procedure framer(var nx : state_t; var w : wires_t; kind : choice_t);
var
  last   : boolean;
  choice : lane_t;
begin
  -- Write bus and descriptor of the record being written
  last := st.busy & st.busy_rows <= 1;
  for l : lane_t do
    nx.lane[l].tile_write := false;
    nx.lane[l].tile_desc := false;
    undefine nx.lane[l].tile_write_half;
    undefine nx.lane[l].tile_half;
    undefine nx.lane[l].tile_seq;
    undefine nx.lane[l].tile_kind;
  end;
  if st.busy then
    if st.busy_rows > 0 then
      nx.lane[st.busy_lane].tile_write := true;
      nx.lane[st.busy_lane].tile_write_half := st.busy_half;
    end;
    if last then
      nx.lane[st.busy_lane].tile_desc := true;
      nx.lane[st.busy_lane].tile_half := st.busy_half;
      nx.lane[st.busy_lane].tile_seq := st.busy_seq;
      nx.lane[st.busy_lane].tile_kind := st.busy_kind;
      nx.busy := false;
      undefine nx.busy_lane;
      undefine nx.busy_half;
      undefine nx.busy_rows;
      undefine nx.busy_seq;
      undefine nx.busy_kind;
    else
      nx.busy_rows := st.busy_rows - 1;
    end;
  end;

  -- Dispatch and the record's kind
  w.in_flight := distance(st.next_seq, st.merge_head);
  for l : lane_t do
    w.dispatched[l] := false;
  end;
  if kind > 0 then
    choice := dispatch_lane();
    w.dispatched[choice] := true;
    w.new_seq := st.next_seq;
    w.new_kind := kind - 1;
    assert isundefined(st.kind_of[st.next_seq]) "sequence number reused while in flight";
    nx.kind_of[st.next_seq] := w.new_kind;
    nx.next_seq := (st.next_seq + 1) % SEQS;
    nx.busy := true;
    nx.busy_lane := choice;
    nx.busy_half := st.occupancy[choice].write_half;
    nx.busy_rows := kind_length(w.new_kind);
    nx.busy_seq := st.next_seq;
    nx.busy_kind := w.new_kind;
    nx.input_valid := false;
  end;

  -- Occupancy, oldest sequence number and outstanding bytes
  for l : lane_t do
    alias d : st.occupancy[l]; n : nx.occupancy[l] do
      if st.lane[l].release then
        assert d.held > 0 "release from a lane that holds nothing";
        n.outstanding := d.outstanding - d.oldest_length;
        if d.held = 2 then
          n.oldest := d.younger;
          n.oldest_length := d.younger_length;
        else
          undefine n.oldest_length;
        end;
        undefine n.younger;
        undefine n.younger_length;
        n.held := d.held - 1;
      end;
      if w.dispatched[l] then
        if n.held = 0 then
          n.oldest := w.new_seq;
          n.oldest_length := kind_length(w.new_kind);
        else
          n.younger := w.new_seq;
          n.younger_length := kind_length(w.new_kind);
        end;
        n.held := n.held + 1;
        n.outstanding := n.outstanding + kind_length(w.new_kind);
        n.write_half := 1 - d.write_half;
      end;
    end;
  end;

  -- Merge head copy, the group head furthest behind
  nx.merge_head := st.group[0].head;
  for g : group_t do
    if distance(st.next_seq, st.group[g].head) > distance(st.next_seq, nx.merge_head) then
      nx.merge_head := st.group[g].head;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Schema load window
-- ----------------------------------------------------------------------------

-- The table write itself is not modelled, only the point where it lands.

procedure configuration(var nx : state_t; var w : wires_t; window : boolean);
begin
  if st.window & !st.busy & w.in_flight = 0 then
    assert block_empty(st) "table write while a record is in flight";
    nx.window := false;
  elsif window then
    nx.window := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Rotation of sequence numbers
-- ----------------------------------------------------------------------------

-- Every rule compares sequence numbers only for equality or by distance, so
-- a state and its copy with all numbers shifted by one constant behave alike.
-- Each state is stored shifted so that the oldest group head is 0.

procedure shift(var x : seq_t; c : seq_t);
begin
  if !isundefined(x) then x := (x + SEQS - c) % SEQS; end;
end;

procedure rotate(var s : state_t; c : seq_t);
var kinds : array [seq_t] of kind_t;
begin
  shift(s.next_seq, c);
  shift(s.busy_seq, c);
  shift(s.merge_head, c);
  for l : lane_t do
    shift(s.occupancy[l].oldest, c);
    shift(s.occupancy[l].younger, c);
    shift(s.lane[l].tile_seq, c);
    shift(s.lane[l].half_seq[0], c);
    shift(s.lane[l].half_seq[1], c);
    shift(s.lane[l].tuple_seq, c);
    shift(s.lane[l].token_seq, c);
  end;
  for g : group_t do
    shift(s.group[g].head, c);
    shift(s.group[g].last_seq, c);
    for l : lane_t do
      shift(s.hold[g][l].seq, c);
      for i : queue_idx_t do
        shift(s.group[g].queue[l].entry[i].seq, c);
      end;
      for i : token_idx_t do
        shift(s.group[g].tokens[l].entry[i].seq, c);
      end;
    end;
  end;
  kinds := s.kind_of;
  for r : seq_t do
    if isundefined(kinds[r]) then
      undefine s.kind_of[(r + SEQS - c) % SEQS];
    else
      s.kind_of[(r + SEQS - c) % SEQS] := kinds[r];
    end;
  end;
end;

-- The two halves of a lane are used alike, so each lane is stored with the
-- half it decodes next named half 0.

procedure flip(var x : half_t);
begin
  if !isundefined(x) then x := 1 - x; end;
end;

procedure swap_halves(var s : state_t; l : lane_t);
var
  loaded : boolean;
  seq    : seq_t;
  kind   : kind_t;
begin
  flip(s.lane[l].decode_half);
  flip(s.occupancy[l].write_half);
  flip(s.lane[l].tile_write_half);
  flip(s.lane[l].tile_half);
  if s.busy then
    if s.busy_lane = l then flip(s.busy_half); end;
  end;
  loaded := s.lane[l].loaded[0];
  s.lane[l].loaded[0] := s.lane[l].loaded[1];
  s.lane[l].loaded[1] := loaded;
  if s.lane[l].loaded[0] | s.lane[l].loaded[1] then
    if isundefined(s.lane[l].half_seq[0]) then undefine seq; else seq := s.lane[l].half_seq[0]; end;
    if isundefined(s.lane[l].half_kind[0]) then undefine kind; else kind := s.lane[l].half_kind[0]; end;
    if isundefined(s.lane[l].half_seq[1]) then
      undefine s.lane[l].half_seq[0];
      undefine s.lane[l].half_kind[0];
    else
      s.lane[l].half_seq[0] := s.lane[l].half_seq[1];
      s.lane[l].half_kind[0] := s.lane[l].half_kind[1];
    end;
    if isundefined(seq) then
      undefine s.lane[l].half_seq[1];
      undefine s.lane[l].half_kind[1];
    else
      s.lane[l].half_seq[1] := seq;
      s.lane[l].half_kind[1] := kind;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock cycle
-- ----------------------------------------------------------------------------

-- The registered ready of the output stage follows tuple_ready a cycle
-- late, so ready is left free here. The choice kind is the dispatched
-- record's kind plus one, or 0 when no record can be dispatched.

ruleset ready : boolean; kind : choice_t; arrive : boolean; window : boolean do
rule "cycle"
  (ready -> exists g : group_t do st.group[g].slot_valid end)
  & (window -> !st.window)
  & (arrive -> (!st.input_valid | kind > 0))
  & ((kind = 0) = !will_dispatch())
==>
var
  nx       : state_t;
  w        : wires_t;
  in_fl    : seq_t;
  base     : seq_t;
begin
  nx := st;
  undefine w;
  w.out_ready := ready;
  handshakes(nx, w);
  for g : group_t do
    merger(nx, w, g);
    group_storage(nx, w, g);
  end;
  for l : lane_t do
    lane_step(nx, w, l);
  end;
  framer(nx, w, kind);
  configuration(nx, w, window);
  if arrive then
    nx.input_valid := true;
  end;

  -- Forget the kind of every retired record
  in_fl := true_in_flight(nx);
  base := (nx.next_seq + SEQS - in_fl) % SEQS;
  for r : seq_t do
    if distance(r, base) >= in_fl then undefine nx.kind_of[r]; end;
  end;
  -- The released rule never reads the oldest sequence number of an empty
  -- lane, so its stale value is dropped there.
  if DISPATCH_RULE = 0 then
    for l : lane_t do
      if nx.occupancy[l].held = 0 then undefine nx.occupancy[l].oldest; end;
    end;
  end;

  rotate(nx, base);
  for l : lane_t do
    if nx.lane[l].decode_half = 1 then swap_halves(nx, l); end;
  end;

  -- With no new input and tuple_ready high, a state that cannot move must
  -- be the empty block.
  if !arrive & !window & ready = (exists g : group_t do st.group[g].slot_valid end) then
    if nx = st then
      assert !st.input_valid & !st.window & block_empty(st)
             & forall g : group_t do !st.group[g].slot_valid end
        "deadlock with input stopped";
    end;
  end;

  st := nx;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function lane_record_count(l : lane_t) : held_t;
var n : 0..4;
begin
  n := 0;
  if st.busy then
    if st.busy_lane = l then n := n + 1; end;
  end;
  if st.lane[l].tile_desc then n := n + 1; end;
  for h : half_t do
    if st.lane[l].loaded[h] then n := n + 1; end;
  end;
  return n;
end;

-- The lane's oldest record, measured from the oldest group head
function lane_oldest_ok(l : lane_t) : boolean;
var
  base : seq_t;
  best : seq_t;
  seen : boolean;
begin
  base := (st.next_seq + SEQS - true_in_flight(st)) % SEQS;
  seen := false;
  if st.busy then
    if st.busy_lane = l then best := st.busy_seq; seen := true; end;
  end;
  if st.lane[l].tile_desc then
    if !seen | distance(st.lane[l].tile_seq, base) < distance(best, base) then
      best := st.lane[l].tile_seq;
      seen := true;
    end;
  end;
  for h : half_t do
    if st.lane[l].loaded[h] then
      if !seen | distance(st.lane[l].half_seq[h], base) < distance(best, base) then
        best := st.lane[l].half_seq[h];
        seen := true;
      end;
    end;
  end;
  return seen & best = st.occupancy[l].oldest;
end;

invariant "in-flight limit"
  true_in_flight(st) <= (DISPATCH_RULE = 0 ? LIMIT : LIMIT_ECO);

invariant "lane occupancy"
  forall l : lane_t do
    !st.lane[l].release -> st.occupancy[l].held = lane_record_count(l)
  end;

invariant "oldest sequence number"
  forall l : lane_t do
    (!st.lane[l].release & st.occupancy[l].held > 0) -> lane_oldest_ok(l)
  end;

