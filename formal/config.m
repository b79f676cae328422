-- Configuration message protocol model

const
  TAG_MOD : 4;
  QUEUE_DEPTH : 3;
  BUFFER_DEPTH : 2;
  BUSY_LIMIT : 2;
  LANE_LATENCY : 2;
  REGISTERED_READY : false;
  RESETS : true;

type
  tag_t : 0..TAG_MOD - 1;
  op_t : enum { OP_UNKNOWN, OP_TABLE_WRITE, OP_PROFILE_WRITE, OP_COUNTER_READ };
  length_t : enum { LENGTH_EXACT, LENGTH_SHORT, LENGTH_LONG };
  status_t : enum { STATUS_DONE, STATUS_BUSY, STATUS_ERROR };
  expect_t : enum { EXPECT_DONE, EXPECT_LANE, EXPECT_ERROR };
  parse_t : enum { PARSE_HEADER, PARSE_BODY, PARSE_DRAIN, PARSE_FULL };
  phase_t : enum { EXEC_IDLE, EXEC_WAIT, EXEC_OFFER, EXEC_LANE, EXEC_RESULT };
  words_t : 0..3;
  epoch_t : 0..1;
  queue_index_t : 0..QUEUE_DEPTH - 1;
  queue_count_t : 0..QUEUE_DEPTH;
  buffer_index_t : 0..BUFFER_DEPTH - 1;
  buffer_count_t : 0..BUFFER_DEPTH;

  -- Response word
  word_t : record
    data : boolean;
    tag : tag_t;
    op : op_t;
    status : status_t;
    last : boolean;
    epoch : epoch_t;
  end;

  -- Parsed request
  request_t : record
    op : op_t;
    tag : tag_t;
    malformed : boolean;
    epoch : epoch_t;
  end;

var
  -- Driver
  driver_active : boolean;
  driver_holding : boolean;
  driver_op : op_t;
  driver_words : words_t;
  driver_sent : words_t;
  driver_bad_lane : boolean;
  driver_tag : tag_t;

  -- Block
  in_reset : boolean;
  in_ready : boolean;
  parse_state : parse_t;
  parse : request_t;
  exec_phase : phase_t;
  exec : request_t;
  exec_count : 0..BUSY_LIMIT;
  exec_status : status_t;
  buffer : array [buffer_index_t] of word_t;
  buffer_count : buffer_count_t;
  out_valid : boolean;
  out_word : word_t;
  out_ready_q : boolean;

  -- Ghost
  epoch : epoch_t;
  queue : array [queue_index_t] of record op : op_t; expect : expect_t; end;
  queue_count : queue_count_t;
  head_data_next : boolean;
  seen_busy : boolean;
  seen_long : boolean;
  seen_short : boolean;
  seen_full : boolean;

function required_words(op : op_t) : words_t;
begin
  if op = OP_PROFILE_WRITE then
    return 2;
  endif;
  return 1;
end;

function lane_op(op : op_t) : boolean;
begin
  return op = OP_PROFILE_WRITE | op = OP_COUNTER_READ;
end;

function counter_op(op : op_t) : boolean;
begin
  return op = OP_COUNTER_READ;
end;

function response_words(op : op_t; status : status_t) : words_t;
begin
  if op = OP_COUNTER_READ & status = STATUS_DONE then
    return 2;
  endif;
  return 1;
end;

procedure clear_parser();
begin
  undefine parse;
  parse_state := PARSE_HEADER;
end;

procedure clear_exec();
begin
  undefine exec;
  undefine exec_count;
  undefine exec_status;
  exec_phase := EXEC_IDLE;
end;

procedure clear_block();
begin
  clear_parser();
  clear_exec();
  undefine buffer;
  buffer_count := 0;
  undefine out_word;
  out_valid := false;
  out_ready_q := false;
end;

procedure clear_driver();
begin
  driver_active := false;
  driver_holding := false;
  undefine driver_op;
  undefine driver_words;
  undefine driver_sent;
  undefine driver_bad_lane;
end;

procedure push_buffer(w : word_t);
begin
  assert buffer_count < BUFFER_DEPTH "response buffer overflow";
  buffer[buffer_count] := w;
  buffer_count := buffer_count + 1;
end;

procedure pop_buffer(var w : word_t);
begin
  w := buffer[0];
  for i : buffer_index_t do
    if i + 1 < buffer_count then
      buffer[i] := buffer[i + 1];
    endif;
  endfor;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
end;

-- Renumber every tag in flight after the oldest request completes
-- Tags are kept relative to the oldest outstanding request, which always has
-- tag 0, so that states differing only by a tag offset merge.
procedure renumber_tags();
begin
  driver_tag := (driver_tag + TAG_MOD - 1) % TAG_MOD;
  if parse_state != PARSE_HEADER then
    parse.tag := (parse.tag + TAG_MOD - 1) % TAG_MOD;
  endif;
  if exec_phase != EXEC_IDLE then
    exec.tag := (exec.tag + TAG_MOD - 1) % TAG_MOD;
  endif;
  for i : buffer_index_t do
    if i < buffer_count then
      buffer[i].tag := (buffer[i].tag + TAG_MOD - 1) % TAG_MOD;
    endif;
  endfor;
  if out_valid then
    out_word.tag := (out_word.tag + TAG_MOD - 1) % TAG_MOD;
  endif;
end;

-- Check one transferred response word against the requests sent
procedure receive(w : word_t);
var expect : expect_t;
begin
  assert queue_count > 0 "response word without a request";
  assert w.epoch = epoch "response from before a reset";
  assert w.tag = 0 "response tag out of order";
  expect := queue[0].expect;
  if head_data_next then
    assert w.data "header where the data word belongs";
    assert w.last "data word not marked last";
  else
    assert !w.data "data word where a header belongs";
    assert w.op = queue[0].op "wrong opcode in the response";
    switch expect
      case EXPECT_DONE:
        assert w.status = STATUS_DONE "request not answered done";
      case EXPECT_ERROR:
        assert w.status = STATUS_ERROR "malformed request not answered error";
      case EXPECT_LANE:
        assert w.status != STATUS_ERROR "lane request answered error";
    endswitch;
    if w.status = STATUS_BUSY then
      seen_busy := true;
    endif;
    assert w.last = (response_words(queue[0].op, w.status) = 1) "wrong response length";
  endif;

  -- Advance to the next word or the next request
  if w.last then
    for i : queue_index_t do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      endif;
    endfor;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
    head_data_next := false;
    renumber_tags();
  else
    head_data_next := true;
  endif;
end;

-- Hand the parsed request to the sequencer
procedure start_request();
begin
  exec := parse;
  if exec.malformed then
    exec_status := STATUS_ERROR;
    exec_phase := EXEC_RESULT;
  elsif lane_op(exec.op) then
    exec_phase := EXEC_WAIT;
  else
    exec_status := STATUS_DONE;
    exec_phase := EXEC_RESULT;
  endif;
  clear_parser();
end;

-- Record a request whose last word was sent
procedure expect_response();
var expect : expect_t;
begin
  assert queue_count < QUEUE_DEPTH "ghost queue overflow";
  if driver_op = OP_UNKNOWN | driver_words != required_words(driver_op)
     | (counter_op(driver_op) & driver_bad_lane) then
    expect := EXPECT_ERROR;
  elsif lane_op(driver_op) then
    expect := EXPECT_LANE;
  else
    expect := EXPECT_DONE;
  endif;
  queue[queue_count].op := driver_op;
  queue[queue_count].expect := expect;
  queue_count := queue_count + 1;
end;

-- One clock cycle
procedure cycle(present : boolean; op : op_t; length : length_t; bad_lane : boolean;
                out_ready : boolean; lane_take : boolean);
var
  transfer : boolean;
  header : boolean;
  last : boolean;
  load : boolean;
  exec_free : boolean;
  w : word_t;
  n : words_t;
begin
  -- Drive the request stream
  if !driver_active & present then
    driver_active := true;
    driver_op := op;
    driver_words := required_words(op);
    if length = LENGTH_SHORT then
      driver_words := driver_words - 1;
      seen_short := true;
    elsif length = LENGTH_LONG then
      driver_words := driver_words + 1;
      seen_long := true;
    endif;
    driver_sent := 0;
    driver_bad_lane := bad_lane;
  endif;
  if driver_active & (present | driver_holding) then
    driver_holding := true;
  endif;
  transfer := driver_holding & in_ready;
  if driver_holding & !in_ready & parse_state = PARSE_FULL then
    seen_full := true;
  endif;

  -- Transfer on the response stream
  if out_valid & out_ready then
    receive(out_word);
  endif;
  if REGISTERED_READY then
    load := !out_valid | out_ready_q;
  else
    load := !out_valid | out_ready;
  endif;
  if load then
    if buffer_count > 0 then
      pop_buffer(w);
      out_word := w;
      out_valid := true;
    else
      undefine out_word;
      out_valid := false;
    endif;
  endif;
  out_ready_q := out_ready;

  -- Write the finished request's response
  exec_free := exec_phase = EXEC_IDLE;
  if exec_phase = EXEC_RESULT then
    n := response_words(exec.op, exec_status);
    if buffer_count + n <= BUFFER_DEPTH then
      w.data := false;
      w.tag := exec.tag;
      w.op := exec.op;
      w.status := exec_status;
      w.last := n = 1;
      w.epoch := exec.epoch;
      push_buffer(w);
      if n = 2 then
        w.data := true;
        undefine w.op;
        undefine w.status;
        w.last := true;
        push_buffer(w);
      endif;
      clear_exec();
      exec_free := true;
    endif;
  endif;

  -- Offer the access to the lane
  switch exec_phase
    case EXEC_WAIT:
      exec_phase := EXEC_OFFER;
      exec_count := 0;
    case EXEC_OFFER:
      if lane_take then
        exec_phase := EXEC_LANE;
        exec_count := 0;
      else
        exec_count := exec_count + 1;
        if exec_count = BUSY_LIMIT then
          exec_status := STATUS_BUSY;
          exec_phase := EXEC_RESULT;
          undefine exec_count;
        endif;
      endif;
    case EXEC_LANE:
      exec_count := exec_count + 1;
      if exec_count = LANE_LATENCY then
        exec_status := STATUS_DONE;
        exec_phase := EXEC_RESULT;
        undefine exec_count;
      endif;
  endswitch;

  -- Hand a complete request to the sequencer
  if parse_state = PARSE_FULL & exec_free then
    assert parse.epoch = epoch "request from before a reset";
    start_request();
    exec_free := false;
  endif;

  -- Parse the request word
  if transfer then
    assert parse_state != PARSE_FULL "request word while a request is held";
    header := driver_sent = 0;
    last := driver_sent + 1 = driver_words;
    switch parse_state
      case PARSE_HEADER:
        assert header "body word where a header belongs";
        parse.op := driver_op;
        parse.tag := driver_tag;
        parse.epoch := epoch;
        parse.malformed := driver_op = OP_UNKNOWN | (counter_op(driver_op) & driver_bad_lane);
        if last then
          parse.malformed := parse.malformed | required_words(driver_op) != 1;
          parse_state := PARSE_FULL;
        elsif required_words(driver_op) = 2 then
          parse_state := PARSE_BODY;
        else
          parse.malformed := true;
          parse_state := PARSE_DRAIN;
        endif;
      case PARSE_BODY:
        assert !header "header inside a message";
        assert parse.epoch = epoch "half message from before a reset";
        if last then
          parse_state := PARSE_FULL;
        else
          parse.malformed := true;
          parse_state := PARSE_DRAIN;
        endif;
      case PARSE_DRAIN:
        assert !header "header inside a message";
        assert parse.epoch = epoch "half message from before a reset";
        if last then
          parse_state := PARSE_FULL;
        endif;
    endswitch;

    -- Start the request at once when the sequencer is free
    if parse_state = PARSE_FULL & exec_free then
      start_request();
    endif;

    -- Advance the driver
    driver_sent := driver_sent + 1;
    driver_holding := false;
    if last then
      expect_response();
      driver_tag := (driver_tag + 1) % TAG_MOD;
      clear_driver();
    endif;
  endif;

  -- Register the request ready for the next cycle
  in_ready := parse_state != PARSE_FULL;
end;

startstate "reset"
begin
  clear_driver();
  driver_tag := 0;
  clear_block();
  in_reset := false;
  in_ready := true;
  epoch := 0;
  undefine queue;
  queue_count := 0;
  head_data_next := false;
  seen_busy := false;
  seen_long := false;
  seen_short := false;
  seen_full := false;
end;

-- Cycle with any driver and lane behavior
ruleset present : boolean; op : op_t; length : length_t; bad_lane : boolean;
        out_ready : boolean; lane_take : boolean do
  rule "cycle"
    !in_reset
    -- Choose a message only when one starts
    & (!(present & !driver_active) | queue_count < QUEUE_DEPTH)
    & ((present & !driver_active) | (op = OP_UNKNOWN & length = LENGTH_EXACT & !bad_lane))
    & (length != LENGTH_SHORT | required_words(op) = 2)
    & (!bad_lane | counter_op(op))
    & (!lane_take | exec_phase = EXEC_OFFER)
  ==>
  begin
    cycle(present, op, length, bad_lane, out_ready, lane_take);
  end;
end;

-- Assert the core reset in any cycle
-- The driver drops its message, and so does the response side.
rule "reset assert"
  RESETS & !in_reset
==>
begin
  clear_block();
  clear_driver();
  in_reset := true;
  in_ready := false;
  epoch := (epoch + 1) % 2;
  undefine queue;
  queue_count := 0;
  head_data_next := false;
  driver_tag := 0;
end;

-- Release the reset
-- The ready register is released one stage early, so it is high at once.
rule "reset release"
  in_reset
==>
begin
  in_reset := false;
  in_ready := true;

  -- Renumber the epoch when nothing survived the reset
  if parse_state = PARSE_HEADER & exec_phase = EXEC_IDLE & buffer_count = 0 & !out_valid then
    epoch := 0;
  endif;
end;

invariant "no output during reset"
  in_reset -> (!out_valid & !in_ready & parse_state = PARSE_HEADER & exec_phase = EXEC_IDLE);

invariant "ready while the parser has room"
  !in_reset -> (in_ready = (parse_state != PARSE_FULL));

invariant "responses in flight match the requests"
  queue_count >= (exec_phase != EXEC_IDLE ? 1 : 0) + (parse_state = PARSE_FULL ? 1 : 0);

liveness "every request answered"
  queue_count = 0 & !driver_active;

cover "busy answer" seen_busy;
cover "too long" seen_long;
cover "too short" seen_short;
cover "parser full" seen_full;
