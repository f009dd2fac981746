-- Link layer messages between two ends of a Weaver-TLDL link

-- End 0 sends numbered flits (control flits with a run of up to MAX_RUN data
-- flits) and end 1 answers with idle, replay request and replay start flits
-- only, so numbered traffic runs one way. Every flit carries its sender's
-- true sequence number as payload, which the receiver compares with its own
-- count on delivery. An end that resets takes the link down, and the far end
-- loses lock when the link-down marker reaches it.

const
  SEQ: 8;
  REPLAY_ENTRIES: 3;
  MAX_RUN: 1;
  CHANNEL: 1;         -- two flits in flight each way ran past five minutes

  -- Mutations, for showing that the checks fail
  EMPTY_REPLAY_START: true;   -- a replay start even when nothing is resent
  THREE_STEP_TRAINING: true;  -- send idle between send init and up
  REPLAY_FROM_OLDEST: true;   -- a stale request replays from the oldest flit stored
  ACK_KEEPS_REPLAY: true;     -- acknowledgements free no flit that a replay resends

type
  end_t: 0..1;
  seq_t: 0..SEQ-1;
  run_t: 0..MAX_RUN;
  entry_t: 0..REPLAY_ENTRIES-1;
  count_t: 0..REPLAY_ENTRIES;

  link_state: enum { DOWN, SEND_INIT, SEND_IDLE, UP };
  kind_t: enum { INIT, IDLE, CONTROL, DATA, REPLAY_REQ, REPLAY_START, LINK_DOWN };

  flit_r: record
    kind: kind_t;
    bad: boolean;
    ack: seq_t;
    seq: seq_t;       -- replay request and replay start
    due: run_t;       -- replay start, and stored data flits
    run: run_t;       -- control
    payload: seq_t;   -- control and data
  end;

  stored_r: record
    data: boolean;
    count: run_t;     -- run of a control flit, or data flits still due including this one
  end;

var
  state: array [end_t] of link_state;

  -- transmitter
  base: array [end_t] of seq_t;
  stored: array [end_t] of array [entry_t] of stored_r;
  stored_used: array [end_t] of count_t;
  send_index: array [end_t] of count_t;
  run_left: array [end_t] of run_t;
  start_due: array [end_t] of boolean;
  start_seq: array [end_t] of seq_t;

  -- receiver
  expected: array [end_t] of seq_t;
  arrive: array [end_t] of seq_t;
  data_due: array [end_t] of run_t;
  discard: array [end_t] of boolean;
  span_bad: array [end_t] of boolean;
  held_valid: array [end_t] of boolean;
  held_payload: array [end_t] of seq_t;

  -- channel e carries flits from end e to end 1 - e; one spare place for the marker
  channel: array [end_t] of array [0..CHANNEL] of flit_r;
  channel_used: array [end_t] of 0..CHANNEL + 1;

  -- One reset in a run, so that recovery without a reset is checked too
  resets_left: 0..1;

-- Sequence arithmetic

function distance(first: seq_t; last: seq_t): seq_t;
begin
  return (last + SEQ - first) % SEQ;
end;

function plus(s: seq_t; n: 0..SEQ): seq_t;
begin
  return (s + n) % SEQ;
end;

-- Resets

procedure clear_end(e: end_t);
begin
  base[e] := 0;
  for i: entry_t do
    undefine stored[e][i];
  endfor;
  stored_used[e] := 0;
  send_index[e] := 0;
  run_left[e] := 0;
  start_due[e] := false;
  undefine start_seq[e];
  expected[e] := 0;
  arrive[e] := 0;
  data_due[e] := 0;
  discard[e] := false;
  span_bad[e] := false;
  held_valid[e] := false;
  undefine held_payload[e];
end;

-- Every link down sends link-down headers, which the far end sees as one marker
procedure go_down(e: end_t);
var f: flit_r;
begin
  state[e] := DOWN;
  clear_end(e);
  if channel_used[e] = 0 then
    f.kind := LINK_DOWN;
  elsif channel[e][channel_used[e] - 1].kind != LINK_DOWN then
    f.kind := LINK_DOWN;
  endif;
  if !isundefined(f.kind) then
    f.bad := false;
    assert channel_used[e] <= CHANNEL "channel overflow";
    channel[e][channel_used[e]] := f;
    channel_used[e] := channel_used[e] + 1;
  endif;
end;

-- Channels

procedure push(e: end_t; f: flit_r);
begin
  assert channel_used[e] <= CHANNEL "channel overflow";
  channel[e][channel_used[e]] := f;
  channel_used[e] := channel_used[e] + 1;
end;

procedure pop(e: end_t);
begin
  for i := 0 to CHANNEL do
    if i + 1 < channel_used[e] then
      channel[e][i] := channel[e][i + 1];
    else
      undefine channel[e][i];
    endif;
  endfor;
  channel_used[e] := channel_used[e] - 1;
end;

function link_flit(k: kind_t; ack: seq_t): flit_r;
var f: flit_r;
begin
  undefine f;
  f.kind := k;
  f.bad := false;
  f.ack := ack;
  return f;
end;

-- Receiver

procedure enter_discard(e: end_t);
begin
  discard[e] := true;
  span_bad[e] := false;
  held_valid[e] := false;
  undefine held_payload[e];
end;

procedure deliver(e: end_t; payload: seq_t);
begin
  assert payload = expected[e] "flit delivered out of order, lost or twice";
  expected[e] := plus(expected[e], 1);
end;

-- A closing flit with a good CRC delivers the data flits it covers
procedure close_span(e: end_t);
begin
  if held_valid[e] then
    deliver(e, held_payload[e]);
    held_valid[e] := false;
    undefine held_payload[e];
  endif;
end;

procedure take_ack(e: end_t; ack: seq_t);
var n: seq_t;
begin
  n := distance(base[e], ack);
  assert n <= stored_used[e] "acknowledgement of a flit not stored";

  -- Flits that a replay has still to resend stay, because the far end
  -- counts them as they arrive. A later acknowledgement frees them.
  if ACK_KEEPS_REPLAY & n > send_index[e] then
    n := send_index[e];
  endif;
  for i: entry_t do
    if i + n < stored_used[e] then
      stored[e][i] := stored[e][i + n];
    else
      undefine stored[e][i];
    endif;
  endfor;
  base[e] := plus(base[e], n);
  stored_used[e] := stored_used[e] - n;
  send_index[e] := send_index[e] - n;
end;

procedure take_replay_req(e: end_t; s: seq_t);
begin
  assert distance(base[e], s) <= stored_used[e] "replay request for a flit not stored";
  start_due[e] := true;
  start_seq[e] := s;
end;

procedure take_replay_start(e: end_t; f: flit_r);
begin
  discard[e] := false;
  span_bad[e] := false;
  held_valid[e] := false;
  undefine held_payload[e];
  arrive[e] := f.seq;
  data_due[e] := f.due;
end;

-- One flit from channel 1 - e at end e, in send idle or up
procedure receive(e: end_t; f: flit_r);
begin
  if discard[e] then
    if !f.bad & f.kind = REPLAY_REQ then
      take_ack(e, f.ack);
      take_replay_req(e, f.seq);
    elsif !f.bad & f.kind = REPLAY_START then
      take_ack(e, f.ack);
      take_replay_start(e, f);
    endif;
    return;
  endif;

  -- data flits of a run, checked by the next closing flit
  if data_due[e] > 0 then
    if f.bad then
      span_bad[e] := true;
    else
      assert f.kind = DATA "link flit inside a run";
      if distance(expected[e], arrive[e]) < SEQ / 2 then
        held_valid[e] := true;
        held_payload[e] := f.payload;
      endif;
    endif;
    arrive[e] := plus(arrive[e], 1);
    data_due[e] := data_due[e] - 1;
    return;
  endif;

  if f.bad then
    enter_discard(e);
    return;
  endif;

  switch f.kind
  case IDLE, CONTROL:
    if span_bad[e] then
      enter_discard(e);
      return;
    endif;
    close_span(e);
    take_ack(e, f.ack);
    if f.kind = CONTROL then
      if distance(expected[e], arrive[e]) < SEQ / 2 then
        deliver(e, f.payload);
      endif;
      arrive[e] := plus(arrive[e], 1);
      data_due[e] := f.run;
    endif;
    state[e] := UP;
  case INIT:
    assert state[e] = SEND_IDLE "init flit while up";
  case REPLAY_REQ:
    take_ack(e, f.ack);
    take_replay_req(e, f.seq);
  case REPLAY_START:
    take_ack(e, f.ack);
    take_replay_start(e, f);
  else
    error "data flit outside a run";
  endswitch;
end;

ruleset e: end_t do
  rule "flit arrives"
    channel_used[1 - e] > 0
  ==>
  var f: flit_r;
  begin
    f := channel[1 - e][0];
    pop(1 - e);
    switch state[e]
    case DOWN:
      -- every flit is dropped while down
    case SEND_INIT:
      if f.kind = LINK_DOWN then
        -- lanes are not locked yet
      elsif !f.bad & (f.kind = INIT | f.kind = IDLE) then
        if THREE_STEP_TRAINING then
          state[e] := SEND_IDLE;
        else
          state[e] := UP;
        endif;
      elsif !f.bad then
        assert f.kind != CONTROL & f.kind != DATA "numbered flit in send init";
      endif;
    else
      if f.kind = LINK_DOWN then
        go_down(e);
      else
        receive(e, f);
      endif;
    endswitch;
  end;

  rule "flit corrupted"
    channel_used[e] > 0
  ==>
  begin
    for i := 0 to CHANNEL do
      if i < channel_used[e] then
        if channel[e][i].kind != LINK_DOWN & !channel[e][i].bad then
          channel[e][i].bad := true;
          return;
        endif;
      endif;
    endfor;
  end;

  rule "end resets"
    state[e] != DOWN & channel_used[e] <= CHANNEL & resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    go_down(e);
  end;

  -- The 256 cycles in down outlast the flight of every flit sent before,
  -- the link-down headers included, and the far end's loss of lock. So an
  -- end leaves down only when both channels are empty and the far end is
  -- down or training.
  rule "end leaves down"
    state[e] = DOWN & state[1 - e] != SEND_IDLE & state[1 - e] != UP
    & channel_used[e] = 0 & channel_used[1 - e] = 0
  ==>
  begin
    clear_end(e);
    state[e] := SEND_INIT;
  end;

  rule "send init"
    state[e] = SEND_INIT & channel_used[e] < CHANNEL
  ==>
  var f: flit_r;
  begin
    undefine f;
    f.kind := INIT;
    f.bad := false;
    push(e, f);
  end;

  rule "send idle"
    (state[e] = SEND_IDLE | state[e] = UP) & run_left[e] = 0 & channel_used[e] < CHANNEL
  ==>
  begin
    push(e, link_flit(IDLE, expected[e]));
  end;

  rule "send replay request"
    (state[e] = SEND_IDLE | state[e] = UP) & discard[e] & run_left[e] = 0
    & channel_used[e] < CHANNEL
  ==>
  var f: flit_r;
  begin
    f := link_flit(REPLAY_REQ, expected[e]);
    f.seq := expected[e];
    push(e, f);
  end;

  rule "send replay start"
    (state[e] = SEND_IDLE | state[e] = UP) & start_due[e] & run_left[e] = 0
    & channel_used[e] < CHANNEL
    & (EMPTY_REPLAY_START | distance(base[e], start_seq[e]) < stored_used[e])
  ==>
  var
    f: flit_r;
    index: count_t;
  begin
    -- A repeated request can name a flit that acknowledgements have freed
    -- since, and the replay then starts from the oldest flit stored.
    if REPLAY_FROM_OLDEST & distance(start_seq[e], base[e]) > 0
       & distance(start_seq[e], base[e]) < SEQ / 2 then
      start_seq[e] := base[e];
    endif;
    index := distance(base[e], start_seq[e]);
    assert index <= stored_used[e] "replay start for a flit not stored";
    f := link_flit(REPLAY_START, expected[e]);
    f.seq := start_seq[e];
    f.due := 0;
    if index < stored_used[e] then
      if stored[e][index].data then
        f.due := stored[e][index].count;
      endif;
    endif;
    push(e, f);
    start_due[e] := false;
    undefine start_seq[e];
    send_index[e] := index;
    run_left[e] := f.due;
  end;

  -- first sends and resends, in order from the send index
  rule "send stored flit"
    state[e] = UP & send_index[e] < stored_used[e] & channel_used[e] < CHANNEL
    & (run_left[e] > 0 | !start_due[e])
  ==>
  var
    f: flit_r;
    s: stored_r;
  begin
    s := stored[e][send_index[e]];
    undefine f;
    f.bad := false;
    f.payload := plus(base[e], send_index[e]);
    if s.data then
      f.kind := DATA;
      assert run_left[e] > 0 "data flit outside its run";
      run_left[e] := run_left[e] - 1;
    else
      f.kind := CONTROL;
      f.ack := expected[e];
      f.run := s.count;
      assert run_left[e] = 0 "control flit inside a run";
      run_left[e] := s.count;
    endif;
    push(e, f);
    send_index[e] := send_index[e] + 1;
  end;
end;

-- End 0 starts a control flit only when the buffer has room for its whole run
ruleset run: run_t do
  rule "new control flit"
    state[0] = UP & send_index[0] = stored_used[0] & run_left[0] = 0 & !start_due[0]
    & stored_used[0] + 1 + run <= REPLAY_ENTRIES
  ==>
  begin
    stored[0][stored_used[0]].data := false;
    stored[0][stored_used[0]].count := run;
    for i := 1 to MAX_RUN do
      if i <= run then
        stored[0][stored_used[0] + i].data := true;
        stored[0][stored_used[0] + i].count := run + 1 - i;
      endif;
    endfor;
    stored_used[0] := stored_used[0] + 1 + run;
  end;
end;

startstate
begin
  resets_left := 1;
  for e: end_t do
    state[e] := DOWN;
    clear_end(e);
    for i := 0 to CHANNEL do
      undefine channel[e][i];
    endfor;
    channel_used[e] := 0;
  endfor;
end;

-- Checks

invariant "only end 0 stores numbered flits"
  stored_used[1] = 0;

invariant "a receiver never runs ahead of the far transmitter"
  forall e: end_t do
    state[e] = UP & state[1 - e] = UP
    -> distance(base[1 - e], expected[e]) <= stored_used[1 - e]
  endforall;

liveness "the link can always come up and empty its replay buffer"
  state[0] = UP & state[1] = UP & stored_used[0] = 0 & !discard[0] & !discard[1]
  & channel_used[0] = 0 & channel_used[1] = 0;
