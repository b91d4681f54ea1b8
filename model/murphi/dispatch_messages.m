-- ============================================================================
-- dispatch_messages.m
-- Dispatch and in-order retirement, message level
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
  TUPLE_DEPTH   : 2;
  TOKEN_DEPTH   : 2;
  KINDS         : 8;

type
  lane_t      : 0..LANES-1;
  group_t     : 0..GROUPS-1;
  seq_t       : 0..SEQS-1;
  half_t      : 0..1;
  kind_t      : 0..KINDS-1;
  field_t     : 0..1;
  pointer_t   : 0..2;
  held_t      : 0..2;
  length_t    : 0..2;
  load_t      : 0..4;
  emitted_t   : 0..3;
  retire_t    : 0..SEQS-1;
  queue_t     : 0..TUPLE_DEPTH;
  queue_idx_t : 0..TUPLE_DEPTH-1;
  token_t     : 0..TOKEN_DEPTH;
  token_idx_t : 0..TOKEN_DEPTH-1;
  slot_kind_t : enum { SLOT_TUPLE, SLOT_NULL, SLOT_ERROR };
  config_t    : enum { CONFIG_IDLE, CONFIG_WAIT, CONFIG_WRITE };
  action_t    : enum { MERGE_NONE, MERGE_TAKE, MERGE_EMIT_TAKE, MERGE_EMIT_ERROR,
                       MERGE_EMIT_LAST, MERGE_ERROR, MERGE_NULL, MERGE_SKIP };

  entry_t : record
    seq   : seq_t;
    field : field_t;
  end;

  token_entry_t : record
    seq     : seq_t;
    failed  : boolean;
    present : boolean;
  end;

  desc_t : record
    half : half_t;
    seq  : seq_t;
    kind : kind_t;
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
    desc_count  : held_t;
    desc        : array [half_t] of desc_t;
    loaded      : array [half_t] of boolean;
    half_seq    : array [half_t] of seq_t;
    half_kind   : array [half_t] of kind_t;
    decode_half : half_t;
    pointer     : pointer_t;
    table_write : boolean;
  end;

  queue_state_t : record
    count : queue_t;
    entry : array [queue_idx_t] of entry_t;
  end;

  token_fifo_t : record
    count : token_t;
    entry : array [token_idx_t] of token_entry_t;
  end;

  -- Tuples from one lane, holding entry and queue taken together
  group_state_t : record
    queue        : array [lane_t] of queue_state_t;
    tokens       : array [lane_t] of token_fifo_t;
    head         : seq_t;
    last_valid   : boolean;
    last_kind    : slot_kind_t;
    last_seq     : seq_t;
    last_field   : field_t;
    emitted      : emitted_t;
    column_valid : boolean;
    table_write  : boolean;
  end;

  state_t : record
    input_valid : boolean;
    next_seq    : seq_t;
    head_copy   : array [group_t] of seq_t;
    retirements : array [group_t] of retire_t;
    occupancy   : array [lane_t] of occupancy_t;
    lane        : array [lane_t] of lane_state_t;
    group       : array [group_t] of group_state_t;
    config      : config_t;
    hold        : boolean;
    kind_of     : array [seq_t] of kind_t;
  end;

var
  st : state_t;

-- ----------------------------------------------------------------------------
-- Record kinds
-- ----------------------------------------------------------------------------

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

-- Fields from f on of kind k that go to group g
function fields_left(k : kind_t; f : pointer_t; g : group_t) : boolean;
begin
  for i : field_t do
    if i >= f & i < field_count(k) then
      if field_group(k, i) = g then return true; end;
    end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Sequence numbers in flight
-- ----------------------------------------------------------------------------

function true_in_flight() : seq_t;
var n : seq_t;
begin
  n := 0;
  for g : group_t do
    if distance(st.next_seq, st.group[g].head) > n then
      n := distance(st.next_seq, st.group[g].head);
    end;
  end;
  return n;
end;

-- Oldest record not yet retired by every group
function true_base() : seq_t;
begin
  return (st.next_seq + SEQS - true_in_flight()) % SEQS;
end;

-- Record seq is dispatched and group g has already closed it
function closed_at(g : group_t; seq : seq_t) : boolean;
begin
  return distance(seq, true_base()) < distance(st.group[g].head, true_base());
end;

-- Merge head as the framer sees it, from its copies of the group heads
function merge_head() : seq_t;
var h : seq_t;
begin
  h := st.head_copy[0];
  for g : group_t do
    if distance(st.next_seq, st.head_copy[g]) > distance(st.next_seq, h) then
      h := st.head_copy[g];
    end;
  end;
  return h;
end;

function in_flight() : seq_t;
begin
  return distance(st.next_seq, merge_head());
end;

-- ----------------------------------------------------------------------------
-- Framer and dispatch
-- ----------------------------------------------------------------------------

function distance_ok(l : lane_t) : boolean;
begin
  if DISPATCH_RULE = 0 then return true; end;
  if DISPATCH_RULE = 1 & st.occupancy[l].held = 0 then return true; end;
  return distance(st.occupancy[l].oldest, merge_head()) < DISTANCE;
end;

function limit() : seq_t;
begin
  return (DISPATCH_RULE = 0 ? LIMIT : LIMIT_ECO);
end;

function eligible(l : lane_t) : boolean;
begin
  return st.occupancy[l].held < 2 & !st.hold & distance_ok(l);
end;

function can_dispatch() : boolean;
begin
  return st.input_valid & in_flight() < limit()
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

-- The half is written at dispatch and its descriptor follows in the lane's
-- descriptor channel.
procedure dispatch(k : kind_t);
var
  l    : lane_t;
  half : half_t;
  seq  : seq_t;
begin
  l := dispatch_lane();
  half := st.occupancy[l].write_half;
  seq := st.next_seq;

  assert !st.lane[l].loaded[half] "write into a half the lane holds";
  for i : half_t do
    if i < st.lane[l].desc_count then
      assert st.lane[l].desc[i].half != half "write into a half with a descriptor pending";
    end;
  end;
  assert isundefined(st.kind_of[seq]) "sequence number reused while in flight";

  st.kind_of[seq] := k;
  st.next_seq := (seq + 1) % SEQS;
  st.input_valid := false;

  st.lane[l].desc[st.lane[l].desc_count].half := half;
  st.lane[l].desc[st.lane[l].desc_count].seq := seq;
  st.lane[l].desc[st.lane[l].desc_count].kind := k;
  st.lane[l].desc_count := st.lane[l].desc_count + 1;

  alias d : st.occupancy[l] do
    if d.held = 0 then
      d.oldest := seq;
      d.oldest_length := kind_length(k);
    else
      d.younger := seq;
      d.younger_length := kind_length(k);
    end;
    d.held := d.held + 1;
    d.outstanding := d.outstanding + kind_length(k);
    d.write_half := 1 - d.write_half;
  end;
end;

procedure receive_release(l : lane_t);
begin
  alias d : st.occupancy[l] do
    if d.held = 0 then error "release from a lane that holds nothing"; end;
    d.outstanding := d.outstanding - d.oldest_length;
    if d.held = 2 then
      d.oldest := d.younger;
      d.oldest_length := d.younger_length;
    else
      undefine d.oldest_length;
    end;
    undefine d.younger;
    undefine d.younger_length;
    d.held := d.held - 1;
  end;
end;

procedure receive_retirement(g : group_t);
begin
  if st.head_copy[g] = st.next_seq then
    error "retirement of a record never dispatched";
  end;
  st.head_copy[g] := (st.head_copy[g] + 1) % SEQS;
  st.retirements[g] := st.retirements[g] - 1;
end;

-- ----------------------------------------------------------------------------
-- Field lane
-- ----------------------------------------------------------------------------

procedure receive_descriptor(l : lane_t);
var d : desc_t;
begin
  d := st.lane[l].desc[0];
  if st.lane[l].loaded[d.half] then
    error "descriptor for a half the lane holds";
  end;
  st.lane[l].loaded[d.half] := true;
  st.lane[l].half_seq[d.half] := d.seq;
  st.lane[l].half_kind[d.half] := d.kind;
  if st.lane[l].desc_count = 2 then
    st.lane[l].desc[0] := st.lane[l].desc[1];
  end;
  undefine st.lane[l].desc[st.lane[l].desc_count - 1];
  st.lane[l].desc_count := st.lane[l].desc_count - 1;
end;

function lane_kind(l : lane_t) : kind_t;
begin
  return st.lane[l].half_kind[st.lane[l].decode_half];
end;

function can_send_tuple(l : lane_t) : boolean;
var k : kind_t;
begin
  if !st.lane[l].loaded[st.lane[l].decode_half] then return false; end;
  k := lane_kind(l);
  if st.lane[l].pointer >= field_count(k) then return false; end;
  return st.group[field_group(k, st.lane[l].pointer)].queue[l].count < TUPLE_DEPTH;
end;

function can_send_token(l : lane_t) : boolean;
begin
  if !st.lane[l].loaded[st.lane[l].decode_half] then return false; end;
  if st.lane[l].pointer < field_count(lane_kind(l)) then return false; end;
  return forall g : group_t do st.group[g].tokens[l].count < TOKEN_DEPTH end;
end;

procedure send_tuple(l : lane_t);
var
  k   : kind_t;
  g   : group_t;
  seq : seq_t;
begin
  k := lane_kind(l);
  g := field_group(k, st.lane[l].pointer);
  seq := st.lane[l].half_seq[st.lane[l].decode_half];
  if closed_at(g, seq) then
    error "tuple for a record the group has closed";
  end;
  st.group[g].queue[l].entry[st.group[g].queue[l].count].seq := seq;
  st.group[g].queue[l].entry[st.group[g].queue[l].count].field := st.lane[l].pointer;
  st.group[g].queue[l].count := st.group[g].queue[l].count + 1;
  st.lane[l].pointer := st.lane[l].pointer + 1;
end;

-- The token goes to every group at once. The release reaches dispatch in the
-- same step, ahead of any retirement of the record.
procedure send_token(l : lane_t);
var
  k    : kind_t;
  seq  : seq_t;
  cur  : half_t;
  n    : token_t;
begin
  cur := st.lane[l].decode_half;
  k := st.lane[l].half_kind[cur];
  seq := st.lane[l].half_seq[cur];
  for g : group_t do
    if closed_at(g, seq) then
      error "token for a record the group has closed";
    end;
    n := st.group[g].tokens[l].count;
    for i : token_idx_t do
      if i < n then
        if st.group[g].tokens[l].entry[i].seq = seq then
          error "second token for one record";
        end;
      end;
    end;
    st.group[g].tokens[l].entry[n].seq := seq;
    st.group[g].tokens[l].entry[n].failed := kind_error(k);
    st.group[g].tokens[l].entry[n].present := tuple_count(k, g) > 0;
    st.group[g].tokens[l].count := n + 1;
  end;
  receive_release(l);
  st.lane[l].loaded[cur] := false;
  undefine st.lane[l].half_seq[cur];
  undefine st.lane[l].half_kind[cur];
  st.lane[l].decode_half := 1 - cur;
  st.lane[l].pointer := 0;
end;

-- ----------------------------------------------------------------------------
-- Group merger
-- ----------------------------------------------------------------------------

function queue_match(g : group_t; l : lane_t; h : seq_t) : boolean;
begin
  if st.group[g].queue[l].count = 0 then return false; end;
  return st.group[g].queue[l].entry[0].seq = h;
end;

function token_match(g : group_t; l : lane_t; h : seq_t) : boolean;
begin
  if st.group[g].tokens[l].count = 0 then return false; end;
  return st.group[g].tokens[l].entry[0].seq = h;
end;

function lane_matches(g : group_t; l : lane_t) : boolean;
var h : seq_t;
begin
  h := st.group[g].head;
  return queue_match(g, l, h) | token_match(g, l, h);
end;

-- Lane that holds the group's head record, by sequence number match
function owner(g : group_t) : lane_t;
var
  found : boolean;
  o     : lane_t;
begin
  found := false;
  for l : lane_t do
    if lane_matches(g, l) then
      assert !found "two lanes match the group head";
      found := true;
      o := l;
    end;
  end;
  return o;
end;

function has_source(g : group_t; l : lane_t) : boolean;
begin
  return queue_match(g, l, st.group[g].head);
end;

function closable(g : group_t; l : lane_t) : boolean;
var h : seq_t;
begin
  h := st.group[g].head;
  return token_match(g, l, h) & !queue_match(g, l, h);
end;

function merge_action(g : group_t) : action_t;
var
  l     : lane_t;
  token : token_entry_t;
begin
  if !exists i : lane_t do lane_matches(g, i) end then return MERGE_NONE; end;
  l := owner(g);
  if closable(g, l) then
    token := st.group[g].tokens[l].entry[0];
  end;
  if !st.group[g].last_valid then
    if has_source(g, l) then return MERGE_TAKE; end;
    if closable(g, l) then
      if token.failed then return MERGE_ERROR; end;
      if st.group[g].column_valid then return MERGE_NULL; end;
      return MERGE_SKIP;
    end;
  elsif st.group[g].last_kind = SLOT_TUPLE then
    if has_source(g, l) then return MERGE_EMIT_TAKE; end;
    if closable(g, l) then
      if token.failed then return MERGE_EMIT_ERROR; end;
      return MERGE_EMIT_LAST;
    end;
  elsif closable(g, l) then
    return MERGE_ERROR;
  end;
  return MERGE_NONE;
end;

-- Slot leaving the merger, compared with the record's expected stream
procedure emit(g : group_t; slot : slot_kind_t; seq : seq_t; f : field_t; last : boolean);
var
  h     : seq_t;
  k     : kind_t;
  count : emitted_t;
begin
  h := st.group[g].head;
  k := st.kind_of[h];
  assert seq = h "slot of a record other than the group head";
  count := slot_count(k, g, st.group[g].column_valid);
  assert st.group[g].emitted < count "more slots than the record has";
  if st.group[g].emitted < tuple_count(k, g) then
    assert slot = SLOT_TUPLE "tuple expected";
    assert f = tuple_field(k, g, st.group[g].emitted) "tuple out of field order";
  elsif kind_error(k) then
    assert slot = SLOT_ERROR "error slot expected";
  else
    assert slot = SLOT_NULL "null expected";
  end;
  assert last = (st.group[g].emitted = count - 1) "last flag wrong";
  st.group[g].emitted := st.group[g].emitted + 1;
end;

function tuple_pending(g : group_t; h : seq_t) : boolean;
var k : kind_t;
begin
  for l : lane_t do
    for i : queue_idx_t do
      if i < st.group[g].queue[l].count then
        if st.group[g].queue[l].entry[i].seq = h then return true; end;
      end;
    end;
    for i : half_t do
      if st.lane[l].loaded[i] then
        if st.lane[l].half_seq[i] = h then
          k := st.lane[l].half_kind[i];
          if i = st.lane[l].decode_half then
            if fields_left(k, st.lane[l].pointer, g) then return true; end;
          elsif fields_left(k, 0, g) then
            return true;
          end;
        end;
      end;
      if i < st.lane[l].desc_count then
        if st.lane[l].desc[i].seq = h & fields_left(st.lane[l].desc[i].kind, 0, g) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- Move the next tuple of the head record into the last-tuple register
procedure take(g : group_t; l : lane_t);
begin
  st.group[g].last_valid := true;
  st.group[g].last_kind := SLOT_TUPLE;
  st.group[g].last_seq := st.group[g].queue[l].entry[0].seq;
  st.group[g].last_field := st.group[g].queue[l].entry[0].field;
  for i : queue_idx_t do
    if i + 1 < st.group[g].queue[l].count then
      st.group[g].queue[l].entry[i] := st.group[g].queue[l].entry[i + 1];
    end;
  end;
  st.group[g].queue[l].count := st.group[g].queue[l].count - 1;
  undefine st.group[g].queue[l].entry[st.group[g].queue[l].count];
end;

procedure retire(g : group_t; l : lane_t);
var h : seq_t;
begin
  h := st.group[g].head;
  assert !tuple_pending(g, h) "token closes a record before its last tuple";
  assert st.group[g].emitted = slot_count(st.kind_of[h], g, st.group[g].column_valid)
    "record retired with slots missing";
  for i : token_idx_t do
    if i + 1 < st.group[g].tokens[l].count then
      st.group[g].tokens[l].entry[i] := st.group[g].tokens[l].entry[i + 1];
    end;
  end;
  st.group[g].tokens[l].count := st.group[g].tokens[l].count - 1;
  undefine st.group[g].tokens[l].entry[st.group[g].tokens[l].count];
  st.group[g].emitted := 0;
  st.group[g].head := (h + 1) % SEQS;
  st.group[g].last_valid := false;
  undefine st.group[g].last_kind;
  undefine st.group[g].last_seq;
  undefine st.group[g].last_field;
  st.retirements[g] := st.retirements[g] + 1;
end;

procedure merge(g : group_t);
var
  l : lane_t;
  h : seq_t;
begin
  l := owner(g);
  h := st.group[g].head;
  switch merge_action(g)
  case MERGE_TAKE:
    take(g, l);
  case MERGE_EMIT_TAKE:
    emit(g, SLOT_TUPLE, st.group[g].last_seq, st.group[g].last_field, false);
    take(g, l);
  case MERGE_EMIT_ERROR:
    emit(g, SLOT_TUPLE, st.group[g].last_seq, st.group[g].last_field, false);
    st.group[g].last_kind := SLOT_ERROR;
    undefine st.group[g].last_field;
  case MERGE_EMIT_LAST:
    emit(g, SLOT_TUPLE, st.group[g].last_seq, st.group[g].last_field, true);
    retire(g, l);
  case MERGE_ERROR:
    emit(g, SLOT_ERROR, h, 0, true);
    retire(g, l);
  case MERGE_NULL:
    emit(g, SLOT_NULL, h, 0, true);
    retire(g, l);
  case MERGE_SKIP:
    retire(g, l);
  end;
end;

-- ----------------------------------------------------------------------------
-- Schema load window
-- ----------------------------------------------------------------------------

function quiescent() : boolean;
begin
  return st.hold & in_flight() = 0;
end;

function lane_idle(l : lane_t) : boolean;
begin
  return st.lane[l].desc_count = 0 & !st.lane[l].loaded[0] & !st.lane[l].loaded[1];
end;

function group_idle(g : group_t) : boolean;
begin
  if st.group[g].head != st.next_seq | st.group[g].last_valid then return false; end;
  for l : lane_t do
    if st.group[g].queue[l].count != 0
       | st.group[g].tokens[l].count != 0 then
      return false;
    end;
  end;
  return true;
end;

function tables_written() : boolean;
begin
  return forall l : lane_t do !st.lane[l].table_write end
         & forall g : group_t do !st.group[g].table_write end;
end;

-- ----------------------------------------------------------------------------
-- Canonical form
-- ----------------------------------------------------------------------------

-- Every rule compares sequence numbers only for equality or by distance, so
-- a state and its copy with all numbers shifted by one constant behave alike.
-- Each state is stored shifted so that the oldest group head is 0, and with
-- the half a lane decodes next named half 0.

procedure shift(var x : seq_t; c : seq_t);
begin
  if !isundefined(x) then x := (x + SEQS - c) % SEQS; end;
end;

procedure flip(var x : half_t);
begin
  if !isundefined(x) then x := 1 - x; end;
end;

procedure canonical();
var
  c      : seq_t;
  kinds  : array [seq_t] of kind_t;
  lane   : lane_state_t;
begin
  -- Forget the kind of every retired record
  c := true_base();
  for r : seq_t do
    if distance(r, c) >= true_in_flight() then undefine st.kind_of[r]; end;
  end;

  -- Only the broken rule reads the oldest sequence number of an empty lane,
  -- so the others drop its stale value.
  if DISPATCH_RULE != 2 then
    for l : lane_t do
      if st.occupancy[l].held = 0 then undefine st.occupancy[l].oldest; end;
    end;
  end;

  shift(st.next_seq, c);
  for g : group_t do
    shift(st.head_copy[g], c);
    shift(st.group[g].head, c);
    shift(st.group[g].last_seq, c);
    for l : lane_t do
      for i : queue_idx_t do
        shift(st.group[g].queue[l].entry[i].seq, c);
      end;
      for i : token_idx_t do
        shift(st.group[g].tokens[l].entry[i].seq, c);
      end;
    end;
  end;
  for l : lane_t do
    shift(st.occupancy[l].oldest, c);
    shift(st.occupancy[l].younger, c);
    for i : half_t do
      shift(st.lane[l].half_seq[i], c);
      shift(st.lane[l].desc[i].seq, c);
    end;
  end;
  kinds := st.kind_of;
  for r : seq_t do
    if isundefined(kinds[r]) then
      undefine st.kind_of[(r + SEQS - c) % SEQS];
    else
      st.kind_of[(r + SEQS - c) % SEQS] := kinds[r];
    end;
  end;

  for l : lane_t do
    if st.lane[l].decode_half = 1 then
      lane := st.lane[l];
      st.lane[l].decode_half := 0;
      flip(st.occupancy[l].write_half);
      for i : half_t do
        flip(st.lane[l].desc[i].half);
        st.lane[l].loaded[i] := lane.loaded[1 - i];
        if isundefined(lane.half_seq[1 - i]) then
          undefine st.lane[l].half_seq[i];
          undefine st.lane[l].half_kind[i];
        else
          st.lane[l].half_seq[i] := lane.half_seq[1 - i];
          st.lane[l].half_kind[i] := lane.half_kind[1 - i];
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine st;
  st.input_valid := false;
  st.next_seq := 0;
  for g : group_t do
    st.head_copy[g] := 0;
    st.retirements[g] := 0;
    for l : lane_t do
      st.group[g].queue[l].count := 0;
      st.group[g].tokens[l].count := 0;
    end;
    st.group[g].head := 0;
    st.group[g].last_valid := false;
    st.group[g].emitted := 0;
    st.group[g].column_valid := g = 0;
    st.group[g].table_write := false;
  end;
  for l : lane_t do
    st.occupancy[l].held := 0;
    st.occupancy[l].write_half := 0;
    st.occupancy[l].oldest := 0;
    st.occupancy[l].outstanding := 0;
    st.lane[l].desc_count := 0;
    st.lane[l].loaded[0] := false;
    st.lane[l].loaded[1] := false;
    st.lane[l].decode_half := 0;
    st.lane[l].pointer := 0;
    st.lane[l].table_write := false;
  end;
  st.config := CONFIG_IDLE;
  st.hold := false;
end;

-- ----------------------------------------------------------------------------
-- Input and register ring
-- ----------------------------------------------------------------------------

rule "record arrives"
  !st.input_valid
==>
begin
  st.input_valid := true;
end;

rule "load window opens"
  st.config = CONFIG_IDLE
==>
begin
  st.config := CONFIG_WAIT;
  st.hold := true;
end;

-- The writes go out on the pipelined bus once the block is quiescent
rule "table writes issued"
  st.config = CONFIG_WAIT & quiescent()
==>
begin
  st.config := CONFIG_WRITE;
  for l : lane_t do st.lane[l].table_write := true; end;
  for g : group_t do st.group[g].table_write := true; end;
  canonical();
end;

rule "load window closes"
  st.config = CONFIG_WRITE & tables_written()
==>
begin
  st.config := CONFIG_IDLE;
  st.hold := false;
end;

-- ----------------------------------------------------------------------------
-- Messages
-- ----------------------------------------------------------------------------

ruleset k : kind_t do
rule "record dispatch"
  can_dispatch()
==>
begin
  dispatch(k);
  canonical();
end;
end;

ruleset l : lane_t do
  rule "descriptor to lane"
    st.lane[l].desc_count > 0
  ==>
  begin
    receive_descriptor(l);
    canonical();
  end;

  rule "tuple to group"
    can_send_tuple(l)
  ==>
  begin
    send_tuple(l);
    canonical();
  end;

  rule "token to groups"
    can_send_token(l)
  ==>
  begin
    send_token(l);
    canonical();
  end;

  rule "schema write at lane"
    st.lane[l].table_write
  ==>
  begin
    if !lane_idle(l) then error "schema write reaches a lane that holds a record"; end;
    st.lane[l].table_write := false;
  end;
end;

ruleset g : group_t do
  rule "retirement"
    st.retirements[g] > 0
  ==>
  begin
    receive_retirement(g);
    canonical();
  end;

  rule "merge"
    merge_action(g) != MERGE_NONE
  ==>
  begin
    merge(g);
    canonical();
  end;

  rule "column write at group"
    st.group[g].table_write
  ==>
  begin
    if !group_idle(g) then error "column write reaches a group with a record in flight"; end;
    st.group[g].table_write := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function lane_record_count(l : lane_t) : held_t;
var n : 0..4;
begin
  n := st.lane[l].desc_count;
  for h : half_t do
    if st.lane[l].loaded[h] then n := n + 1; end;
  end;
  return n;
end;

function lane_oldest_ok(l : lane_t) : boolean;
var
  base : seq_t;
  best : seq_t;
  seen : boolean;
begin
  base := true_base();
  seen := false;
  for h : half_t do
    if st.lane[l].loaded[h] then
      if !seen | distance(st.lane[l].half_seq[h], base) < distance(best, base) then
        best := st.lane[l].half_seq[h];
        seen := true;
      end;
    end;
    if h < st.lane[l].desc_count then
      if !seen | distance(st.lane[l].desc[h].seq, base) < distance(best, base) then
        best := st.lane[l].desc[h].seq;
        seen := true;
      end;
    end;
  end;
  return seen & best = st.occupancy[l].oldest;
end;

-- Every rule other than the two inputs, record arrival and window opening
function can_move() : boolean;
begin
  if can_dispatch() then return true; end;
  if st.config = CONFIG_WAIT & quiescent() then return true; end;
  if st.config = CONFIG_WRITE & tables_written() then return true; end;
  for l : lane_t do
    if st.lane[l].desc_count > 0 | can_send_tuple(l) | can_send_token(l)
       | st.lane[l].table_write then
      return true;
    end;
  end;
  for g : group_t do
    if st.retirements[g] > 0 | merge_action(g) != MERGE_NONE | st.group[g].table_write then
      return true;
    end;
  end;
  return false;
end;

function drained() : boolean;
begin
  return !st.input_valid & st.config = CONFIG_IDLE & true_in_flight() = 0
         & forall l : lane_t do lane_idle(l) & st.occupancy[l].held = 0 end
         & forall g : group_t do group_idle(g) & st.retirements[g] = 0 end;
end;

invariant "in-flight limit"
  true_in_flight() <= limit();

invariant "lane occupancy"
  forall l : lane_t do
    st.occupancy[l].held = lane_record_count(l)
  end;

invariant "oldest sequence number"
  forall l : lane_t do
    st.occupancy[l].held > 0 -> lane_oldest_ok(l)
  end;

-- A state where nothing but new input can happen must be the empty block,
-- because every other rule moves a record or a message forward.
invariant "drains when input stops"
  drained() | can_move();
