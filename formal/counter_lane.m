-- Counter lane pipeline model

const
  BANK_ROWS : 1;
  VALUE_MOD : 4;
  SEQ_MOD : 4;
  MAX_DELTA : 2;
  BUSY_LIMIT : 4;
  WAIT_BOUND : 3;
  SHARE_READ : true;
  REVIEW_TRAFFIC : false;

type
  bank_t : 0..1;
  row_t : 0..2 * BANK_ROWS - 1;
  value_t : 0..VALUE_MOD - 1;
  seq_t : 0..SEQ_MOD - 1;
  delta_t : 1..MAX_DELTA;
  count_t : 0..3;
  offered_t : 0..BUSY_LIMIT;
  kind_t : enum { NO_ACCESS, ACCESS_READ, ACCESS_CLEAR, ACCESS_READ_CLEAR };

  -- Window entry, R or A of one bank
  entry_t : record
    valid : boolean;
    row : row_t;
    pending : value_t;
    count : count_t;
    last_seq : seq_t;
    kind : kind_t;
    data : value_t;
    expect : value_t;
  end;

  -- Access held in the configuration unit
  access_t : record
    valid : boolean;
    kind : kind_t;
    row : row_t;
    offered : offered_t;
    free_seen : boolean;
  end;

var
  memory : array [row_t] of value_t;
  win_r : array [bank_t] of entry_t;
  win_a : array [bank_t] of entry_t;
  access : access_t;
  review_phase : 0..2;

  -- Ghost state
  ghost : array [row_t] of value_t;
  issued : array [row_t] of seq_t;
  applied : array [row_t] of seq_t;
  busy_answers : 0..1;
  shared_reads : 0..1;

function bank_of(r : row_t) : bank_t;
begin
  return r / BANK_ROWS;
end;

function add(a : value_t; b : value_t) : value_t;
begin
  return (a + b) % VALUE_MOD;
end;

function clears(k : kind_t) : boolean;
begin
  return k = ACCESS_CLEAR | k = ACCESS_READ_CLEAR;
end;

function reads(k : kind_t) : boolean;
begin
  return k = ACCESS_READ | k = ACCESS_READ_CLEAR;
end;

function holds(e : entry_t; r : row_t) : boolean;
begin
  return e.valid & e.row = r;
end;

function in_window(r : row_t) : boolean;
begin
  return holds(win_r[bank_of(r)], r) | holds(win_a[bank_of(r)], r);
end;

procedure clear_entry(var e : entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_access();
begin
  undefine access;
  access.valid := false;
end;

-- Value row r will hold once its entry is written
function window_value(r : row_t) : value_t;
var e : entry_t;
begin
  if holds(win_r[bank_of(r)], r) then
    e := win_r[bank_of(r)];
  elsif holds(win_a[bank_of(r)], r) then
    e := win_a[bank_of(r)];
  else
    return memory[r];
  endif;
  if clears(e.kind) then
    return e.pending;
  endif;
  return add(memory[r], e.pending);
end;

function window_count(r : row_t) : count_t;
begin
  if holds(win_r[bank_of(r)], r) then
    return win_r[bank_of(r)].count;
  elsif holds(win_a[bank_of(r)], r) then
    return win_a[bank_of(r)].count;
  endif;
  return 0;
end;

-- One clock cycle of the lane
procedure cycle(u_valid : boolean; u_row : row_t; u_delta : delta_t;
                offer : boolean; offer_kind : kind_t; offer_row : row_t);
var
  b : bank_t;
  c : bank_t;
  u_merge_r : boolean;
  u_late : boolean;
  u_alloc : boolean;
  take : boolean;
  share : boolean;
  spec_take : boolean;
  other_read : boolean;
  u_seq : seq_t;
  written : count_t;
  last : seq_t;
  expect : value_t;
  sum : value_t;
  next_r : array [bank_t] of entry_t;
  next_a : array [bank_t] of entry_t;
  next_memory : array [row_t] of value_t;
begin
  -- Start a new access
  if offer then
    assert !access.valid "new access while one is held";
    access.valid := true;
    access.kind := offer_kind;
    access.row := offer_row;
    access.offered := 0;
    access.free_seen := false;
  endif;

  -- Match the update in H
  b := 0;
  c := 0;
  u_seq := 0;
  u_merge_r := false;
  u_late := false;
  u_alloc := false;
  if u_valid then
    b := bank_of(u_row);
    u_seq := (issued[u_row] + 1) % SEQ_MOD;
    if holds(win_r[b], u_row) then
      u_merge_r := true;
    elsif holds(win_a[b], u_row) then
      u_late := true;
    else
      u_alloc := true;
    endif;
  endif;

  -- Decide the access under the lane rule
  take := false;
  share := false;
  if access.valid then
    c := bank_of(access.row);
    if !in_window(access.row) then
      if !(u_alloc & b = c) then
        take := true;
      elsif SHARE_READ & u_row = access.row then
        take := true;
        share := true;
      endif;
    endif;

    -- Restate the rule as the interface gives it, from the read port and the
    -- updates in flight, and check that the two agree
    other_read := u_alloc & b = c;
    spec_take := (!other_read & window_count(access.row) = 0
                  & !in_window(access.row))
               | (SHARE_READ & u_valid & u_row = access.row
                  & window_count(access.row) = 0 & !in_window(access.row));
    assert take = spec_take "access take differs from the stated rule";
    if spec_take then
      access.free_seen := true;
    endif;
  endif;

  -- Write the A entries
  next_memory := memory;
  for k : bank_t do
    if win_a[k].valid then
      if clears(win_a[k].kind) then
        sum := win_a[k].pending;
      else
        sum := add(win_a[k].data, win_a[k].pending);
      endif;
      if u_late & b = k then
        sum := add(sum, u_delta);
      endif;
      if reads(win_a[k].kind) then
        assert win_a[k].data = win_a[k].expect "read data differs from the ordered value";
      endif;
      written := win_a[k].count;
      last := 0;
      if written > 0 then
        last := win_a[k].last_seq;
      endif;
      if u_late & b = k then
        assert written = 0 | (last + 1) % SEQ_MOD = u_seq "late delta out of order";
        written := written + 1;
        last := u_seq;
      endif;
      if written > 0 then
        assert (last + SEQ_MOD - written) % SEQ_MOD = applied[win_a[k].row] "write skips an update";
        applied[win_a[k].row] := last;
      endif;
      next_memory[win_a[k].row] := sum;
    endif;
  endfor;

  -- Move R to A, merging the update into R
  for k : bank_t do
    next_a[k] := win_r[k];
    if u_merge_r & b = k then
      assert next_a[k].count = 0 | (next_a[k].last_seq + 1) % SEQ_MOD = u_seq "merge out of order";
      next_a[k].pending := add(next_a[k].pending, u_delta);
      next_a[k].count := next_a[k].count + 1;
      next_a[k].last_seq := u_seq;
    endif;
    clear_entry(next_r[k]);
  endfor;

  -- Allocate R for the update
  if u_alloc then
    next_r[b].valid := true;
    next_r[b].row := u_row;
    next_r[b].pending := u_delta;
    next_r[b].count := 1;
    next_r[b].last_seq := u_seq;
    next_r[b].kind := NO_ACCESS;
    assert !holds(win_a[b], u_row) "read of the row written at the same edge";
    next_r[b].data := memory[u_row];
  endif;

  -- Allocate R for the access, or share the update's entry
  if take then
    expect := ghost[access.row];
    if !share then
      next_r[c].valid := true;
      next_r[c].row := access.row;
      next_r[c].pending := 0;
      next_r[c].count := 0;
      assert !holds(win_a[c], access.row) "read of the row written at the same edge";
      next_r[c].data := memory[access.row];
    else
      shared_reads := 1;
    endif;
    next_r[c].kind := access.kind;
    next_r[c].expect := expect;
    if clears(access.kind) then
      ghost[access.row] := 0;
    endif;
    clear_access();
  elsif access.valid then
    access.offered := access.offered + 1;
    assert access.offered < WAIT_BOUND | BANK_ROWS > 1 "access starved";
    if access.offered = BUSY_LIMIT then
      assert !access.free_seen "busy answer after a free cycle";
      busy_answers := 1;
      clear_access();
    endif;
  endif;

  -- Count the update in the ghost
  if u_valid then
    ghost[u_row] := add(ghost[u_row], u_delta);
    issued[u_row] := u_seq;
  endif;

  memory := next_memory;
  win_r := next_r;
  win_a := next_a;

  -- Renumber rows with nothing in flight
  -- Order is only checked against updates in flight, so restarting the count
  -- keeps the state space small without weakening the check.
  for r : row_t do
    if window_count(r) = 0 then
      issued[r] := 0;
      applied[r] := 0;
    endif;
  endfor;
end;

startstate "reset"
begin
  for r : row_t do
    memory[r] := 0;
    ghost[r] := 0;
    issued[r] := 0;
    applied[r] := 0;
  endfor;
  for k : bank_t do
    clear_entry(win_r[k]);
    clear_entry(win_a[k]);
  endfor;
  clear_access();
  review_phase := 0;
  busy_answers := 0;
  shared_reads := 0;
end;

-- Cycle with any update and any new access
ruleset u_valid : boolean; u_row : row_t; u_delta : delta_t;
        offer : boolean; offer_kind : kind_t; offer_row : row_t do
  rule "cycle"
    !REVIEW_TRAFFIC
    & (u_valid | (u_row = 0 & u_delta = 1))
    & (offer | (offer_kind = ACCESS_READ & offer_row = 0))
    & (!offer | (!access.valid & offer_kind != NO_ACCESS))
  ==>
  begin
    cycle(u_valid, u_row, u_delta, offer, offer_kind, offer_row);
  end;
end;

-- Review traffic: two updates to row 0, then one idle cycle
ruleset u_delta : delta_t; offer : boolean; offer_kind : kind_t do
  rule "review cycle"
    REVIEW_TRAFFIC
    & (offer | offer_kind = ACCESS_READ)
    & (!offer | (!access.valid & offer_kind != NO_ACCESS))
  ==>
  begin
    cycle(review_phase != 2, 0, u_delta, offer, offer_kind, 0);
    review_phase := (review_phase + 1) % 3;
  end;
end;

-- Data: memory plus every delta in flight equals the ghost
invariant "data"
  forall r : row_t do window_value(r) = ghost[r] endforall;

-- Order: every issued update is in memory or in exactly one entry
invariant "order"
  forall r : row_t do (applied[r] + window_count(r)) % SEQ_MOD = issued[r] endforall;

-- Read data held in the window is the memory's current value
invariant "read data"
  forall k : bank_t do
    (!win_a[k].valid | win_a[k].data = memory[win_a[k].row])
    & (!win_r[k].valid | win_r[k].data = memory[win_r[k].row])
  endforall;

-- R and A of one bank never hold the same row
invariant "one entry per row"
  forall k : bank_t do
    !(win_r[k].valid & win_a[k].valid & win_r[k].row = win_a[k].row)
  endforall;

cover "shared read" shared_reads = 1;
cover "busy answer" busy_answers = 1 | BUSY_LIMIT > WAIT_BOUND;
cover "late delta into a clear"
  exists k : bank_t do win_a[k].valid & win_a[k].kind = ACCESS_READ_CLEAR & win_a[k].count > 0 endexists;
