-- Tag tracker pipeline of Weaver-TLDL, cycle by cycle, with its receive response queue, the AFU and the host

-- One rule, "core cycle", moves every core_clk register at once. The AFU,
-- the host and the credit returns are free-running rules between cycles, so
-- they may be as fast or as slow as they like. The decoder takes a whole
-- flit in one cycle and its CRC result in the next, which keeps the port
-- busy for one cycle where the RTL keeps it busy for one cycle a slot. Link
-- down is left out, since it returns every variable to the start state.

const
  TAGS: 2;
  SLOTS: 2;
  QUEUE_ENTRIES: 3;
  HOST_RSP_LIMIT: 2;   -- QUEUE_ENTRIES - 1, one entry kept for reissues
  CMD_CREDITS: 2;
  LINK_FLITS: 2;
  TX_QUEUE_DEPTH: 2;

  -- Mutations, for showing that the checks fail
  FORWARD: true;          -- stage two result into the stage one read
  SCAN_WHILE_WRITING: false;  -- the picker also scans in the cycle it writes
  OWED_CHECK: true;       -- reissues keep out of entries owed to the host

type
  tag_t: 0..TAGS-1;
  slot_t: 0..SLOTS-1;
  entry_t: 0..QUEUE_ENTRIES-1;
  qcount_t: 0..QUEUE_ENTRIES;
  rsp_credit_t: 0..HOST_RSP_LIMIT;
  cmd_credit_t: 0..CMD_CREDITS;

  tag_state: enum { FREE, ISSUED, PENDING, EARLY, REISSUE };
  code_t: enum { DONE, FAILED, XLATE_PENDING, XLATE_DONE, REISSUE_RSP };
  kind_t: enum { NO_SLOT, SEND_DONE, SEND_FAILED, SEND_PENDING, SEND_XLATE_DONE };

  -- host's view of one tag
  host_state: enum { H_IDLE, H_HOLDS, H_PENDING_SENT, H_XLATE_SENT, H_WAIT_REISSUE };

  -- AFU's view of one tag
  afu_state: enum { A_FREE, A_WAIT, A_RESEND };

  -- what the AFU may still receive for a tag
  due_t: enum { DUE_NOTHING, DUE_DONE, DUE_FAILED, DUE_REISSUE };

  slot_r: record
    valid: boolean;
    code: code_t;
    tag: tag_t;
  end;

  flit_r: record
    slot: array [slot_t] of slot_r;
  end;

  entry_r: record
    code: code_t;
    tag: tag_t;
    committed: boolean;
    from_host: boolean;
  end;

  event_r: record
    valid: boolean;
    code: code_t;
    tag: tag_t;
    state: tag_state;
  end;

var
  -- tracker flops
  tstate: array [tag_t] of tag_state;
  reissue_sent: array [tag_t] of boolean;

  -- stage one registers, read by stage two in the next cycle
  s1_event: array [slot_t] of event_r;
  s1_cmd_valid: boolean;
  s1_cmd_tag: tag_t;
  s1_cmd_state: tag_state;

  -- registered reissue candidate
  candidate_valid: boolean;
  candidate_tag: tag_t;

  -- decoder: a flit written and waiting for its CRC, then its events
  held: boolean;
  events_ready: boolean;
  events: flit_r;

  -- receive response queue
  queue: array [entry_t] of entry_r;
  queue_used: qcount_t;

  -- credits
  rsp_owed: rsp_credit_t;
  host_rsp_credits: rsp_credit_t;
  rsp_returns: rsp_credit_t;
  cmd_credits: cmd_credit_t;
  cmd_returns: cmd_credit_t;

  -- link from the host, and from the packer to the host
  link: array [0..LINK_FLITS-1] of flit_r;
  link_used: 0..LINK_FLITS;
  cmd_link: array [0..CMD_CREDITS-1] of tag_t;
  cmd_link_used: 0..CMD_CREDITS;

  -- AFU transmit command queue
  tx_queue: array [0..TX_QUEUE_DEPTH-1] of tag_t;
  tx_used: 0..TX_QUEUE_DEPTH;

  host: array [tag_t] of host_state;
  afu: array [tag_t] of afu_state;
  due: array [tag_t] of due_t;

-- Tag table

function legal(s: tag_state; c: code_t): boolean;
begin
  switch c
  case DONE, FAILED:
    return s = ISSUED;
  case XLATE_PENDING:
    return s = ISSUED | s = EARLY;
  case XLATE_DONE:
    return s = ISSUED | s = PENDING;
  else
    return false;
  endswitch;
end;

function apply(s: tag_state; c: code_t): tag_state;
begin
  if !legal(s, c) then
    return s;
  endif;
  switch c
  case DONE, FAILED:
    return FREE;
  case XLATE_PENDING:
    if s = ISSUED then return PENDING; else return REISSUE; endif;
  else
    if s = ISSUED then return EARLY; else return REISSUE; endif;
  endswitch;
end;

-- Host side

function code_of(k: kind_t): code_t;
begin
  switch k
  case SEND_DONE: return DONE;
  case SEND_FAILED: return FAILED;
  case SEND_PENDING: return XLATE_PENDING;
  else return XLATE_DONE;
  endswitch;
end;

function host_may(h: host_state; k: kind_t): boolean;
begin
  switch k
  case SEND_DONE, SEND_FAILED:
    return h = H_HOLDS;
  case SEND_PENDING:
    return h = H_HOLDS | h = H_XLATE_SENT;
  case SEND_XLATE_DONE:
    return h = H_HOLDS | h = H_PENDING_SENT;
  else
    return true;
  endswitch;
end;

function host_after(h: host_state; k: kind_t): host_state;
begin
  switch k
  case SEND_DONE, SEND_FAILED:
    return H_IDLE;
  case SEND_PENDING:
    if h = H_HOLDS then return H_PENDING_SENT; else return H_WAIT_REISSUE; endif;
  case SEND_XLATE_DONE:
    if h = H_HOLDS then return H_XLATE_SENT; else return H_WAIT_REISSUE; endif;
  else
    return h;
  endswitch;
end;

procedure host_send(t: tag_t; k: kind_t; var f: flit_r; s: slot_t);
begin
  if k = NO_SLOT then
    f.slot[s].valid := false;
    undefine f.slot[s].code;
    undefine f.slot[s].tag;
    return;
  endif;
  f.slot[s].valid := true;
  f.slot[s].code := code_of(k);
  f.slot[s].tag := t;
  host_rsp_credits := host_rsp_credits - 1;
  host[t] := host_after(host[t], k);
  switch k
  case SEND_DONE:
    due[t] := DUE_DONE;
    cmd_returns := cmd_returns + 1;
  case SEND_FAILED:
    due[t] := DUE_FAILED;
    cmd_returns := cmd_returns + 1;
  else
    if host[t] = H_WAIT_REISSUE then
      due[t] := DUE_REISSUE;
    endif;
  endswitch;
end;

ruleset t0: tag_t; k0: kind_t; t1: tag_t; k1: kind_t do
  rule "host sends a flit"
    k0 != NO_SLOT & (k1 != NO_SLOT | t1 = 0) & link_used < LINK_FLITS
    & host_rsp_credits >= (k1 = NO_SLOT ? 1 : 2)
    & host_may(host[t0], k0)
    & host_may(t1 = t0 ? host_after(host[t0], k0) : host[t1], k1)
  ==>
  var f: flit_r;
  begin
    host_send(t0, k0, f, 0);
    host_send(t1, k1, f, 1);
    link[link_used] := f;
    link_used := link_used + 1;
  end;
end;

rule "host takes a command"
  cmd_link_used > 0
==>
var t: tag_t;
begin
  t := cmd_link[0];
  assert host[t] = H_IDLE | host[t] = H_WAIT_REISSUE "command for a tag the host holds";
  host[t] := H_HOLDS;
  for i := 0 to CMD_CREDITS - 1 do
    if i + 1 < cmd_link_used then
      cmd_link[i] := cmd_link[i + 1];
    else
      undefine cmd_link[i];
    endif;
  endfor;
  cmd_link_used := cmd_link_used - 1;
end;

rule "host credits return"
  rsp_returns > 0
==>
begin
  host_rsp_credits := host_rsp_credits + rsp_returns;
  rsp_returns := 0;
end;

rule "command credits return"
  cmd_returns > 0
==>
begin
  cmd_credits := cmd_credits + cmd_returns;
  cmd_returns := 0;
end;

-- AFU side

ruleset t: tag_t do
  rule "AFU sends a command"
    (afu[t] = A_FREE | afu[t] = A_RESEND) & tx_used < TX_QUEUE_DEPTH
  ==>
  begin
    afu[t] := A_WAIT;
    tx_queue[tx_used] := t;
    tx_used := tx_used + 1;
  end;
end;

rule "AFU takes a response"
  queue_used > 0 & queue[0].committed
==>
var e: entry_r;
begin
  e := queue[0];
  assert afu[e.tag] = A_WAIT "response for a tag the AFU does not wait on";
  switch e.code
  case DONE:
    assert due[e.tag] = DUE_DONE "done that the host did not send";
    afu[e.tag] := A_FREE;
  case FAILED:
    assert due[e.tag] = DUE_FAILED "failed that the host did not send";
    afu[e.tag] := A_FREE;
  case REISSUE_RSP:
    assert due[e.tag] = DUE_REISSUE "reissue for a tag not due one";
    afu[e.tag] := A_RESEND;
  else
    error "translation response in the queue";
  endswitch;
  due[e.tag] := DUE_NOTHING;

  -- reissue entries free no host credit
  if e.from_host then
    rsp_owed := rsp_owed + 1;
    rsp_returns := rsp_returns + 1;
  endif;

  for i := 0 to QUEUE_ENTRIES - 1 do
    if i + 1 < queue_used then
      queue[i] := queue[i + 1];
    else
      undefine queue[i];
    endif;
  endfor;
  queue_used := queue_used - 1;
end;

-- Core cycle

function eligible(t: tag_t): boolean;
begin
  return tstate[t] = REISSUE & !reissue_sent[t];
end;

procedure queue_write(c: code_t; t: tag_t; committed: boolean; host_entry: boolean);
begin
  assert queue_used < QUEUE_ENTRIES "response queue overflow";
  queue[queue_used].code := c;
  queue[queue_used].tag := t;
  queue[queue_used].committed := committed;
  queue[queue_used].from_host := host_entry;
  queue_used := queue_used + 1;
end;

function uncommitted(): boolean;
begin
  for i: entry_t do
    if i < queue_used then
      if !queue[i].committed then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

ruleset decode: boolean; crc_good: boolean; check: boolean; pick: tag_t do
  rule "core cycle"
    (held | crc_good) & (decode -> link_used > (held ? 1 : 0))
    & (check -> (tx_used > 0 & cmd_credits > 0))
    & (eligible(pick) | (pick = 0 & !exists i: tag_t do eligible(i) endexists))
  ==>
  var
    next_state: array [tag_t] of tag_state;
    next_sent: array [tag_t] of boolean;
    written: array [tag_t] of boolean;
    busy: boolean;
    pending: boolean;
    used_start: qcount_t;
    owed_start: rsp_credit_t;
    scan: boolean;
    slot_state: tag_state;
    s: tag_state;
    cmd_t: tag_t;
    xlate: 0..SLOTS;
    now: 0..SLOTS;
    n: 0..QUEUE_ENTRIES;
  begin
    busy := false;
    pending := uncommitted();
    used_start := queue_used;
    owed_start := rsp_owed;
    for i: tag_t do
      next_state[i] := tstate[i];
      next_sent[i] := reissue_sent[i];
      written[i] := false;
    endfor;

    -- stage two: the flit's events in slot order, then the command
    xlate := 0;
    for i: slot_t do
      if s1_event[i].valid then
        if written[s1_event[i].tag] then
          s := next_state[s1_event[i].tag];
        else
          s := s1_event[i].state;
        endif;
        assert legal(s, s1_event[i].code) "host response the tag table calls an error";
        next_state[s1_event[i].tag] := apply(s, s1_event[i].code);
        written[s1_event[i].tag] := true;
        if s1_event[i].code = XLATE_DONE then
          xlate := xlate + 1;
        endif;
      endif;
    endfor;
    if s1_cmd_valid then
      if written[s1_cmd_tag] then
        s := next_state[s1_cmd_tag];
      else
        s := s1_cmd_state;
      endif;
      assert s = FREE | s = REISSUE "command of a correct AFU refused";
      next_state[s1_cmd_tag] := ISSUED;
      written[s1_cmd_tag] := true;
      next_sent[s1_cmd_tag] := false;
      cmd_link[cmd_link_used] := s1_cmd_tag;
      cmd_link_used := cmd_link_used + 1;
    endif;
    cmd_credits := cmd_credits + xlate;

    -- stage one: the next flit's events and the packer's command
    for i: slot_t do
      s1_event[i].valid := false;
      undefine s1_event[i].code;
      undefine s1_event[i].tag;
      undefine s1_event[i].state;
    endfor;
    if events_ready then
      events_ready := false;
      for i: slot_t do
        if events.slot[i].valid then
          s1_event[i].valid := true;
          s1_event[i].code := events.slot[i].code;
          s1_event[i].tag := events.slot[i].tag;
          if FORWARD then
            slot_state := next_state[events.slot[i].tag];
          else
            slot_state := tstate[events.slot[i].tag];
          endif;
          s1_event[i].state := slot_state;
        endif;
      endfor;
      undefine events;
    endif;
    s1_cmd_valid := false;
    undefine s1_cmd_tag;
    undefine s1_cmd_state;
    if check then
      cmd_t := tx_queue[0];
      s1_cmd_valid := true;
      s1_cmd_tag := cmd_t;
      if FORWARD then
        s1_cmd_state := next_state[cmd_t];
      else
        s1_cmd_state := tstate[cmd_t];
      endif;
      cmd_credits := cmd_credits - 1;
      for i := 0 to TX_QUEUE_DEPTH - 1 do
        if i + 1 < tx_used then
          tx_queue[i] := tx_queue[i + 1];
        else
          undefine tx_queue[i];
        endif;
      endfor;
      tx_used := tx_used - 1;
    endif;

    -- decoder: CRC of the held flit, then maybe the next flit
    if held then
      held := false;
      if crc_good then
        for i: entry_t do
          if i < queue_used then
            if !queue[i].committed then
              queue[i].committed := true;
              rsp_owed := rsp_owed - 1;
            endif;
          endif;
        endfor;
        now := 0;
        for i: slot_t do
          if link[0].slot[i].valid then
            if link[0].slot[i].code = XLATE_PENDING | link[0].slot[i].code = XLATE_DONE then
              now := now + 1;
            endif;
          endif;
        endfor;
        rsp_returns := rsp_returns + now;
        assert !events_ready "events of two flits at once";
        events := link[0];
        events_ready := true;
        for i := 0 to LINK_FLITS - 1 do
          if i + 1 < link_used then
            link[i] := link[i + 1];
          else
            undefine link[i];
          endif;
        endfor;
        link_used := link_used - 1;
      else
        n := queue_used;
        for i: entry_t do
          if i < n then
            if !queue[i].committed then
              undefine queue[i];
              queue_used := queue_used - 1;
            endif;
          endif;
        endfor;
      endif;
    endif;
    if decode & crc_good & link_used > 0 then
      busy := true;
      held := true;
      for i: slot_t do
        if link[0].slot[i].valid then
          if link[0].slot[i].code = DONE | link[0].slot[i].code = FAILED then
            queue_write(link[0].slot[i].code, link[0].slot[i].tag, false, true);
          endif;
        endif;
      endfor;
    endif;

    -- reissue picker: registered candidate, then the write, in any order of tags
    scan := !candidate_valid;
    if candidate_valid & !busy & !pending
       & (!OWED_CHECK | used_start + owed_start < QUEUE_ENTRIES) then
      queue_write(REISSUE_RSP, candidate_tag, true, false);
      next_sent[candidate_tag] := true;
      candidate_valid := false;
      undefine candidate_tag;
      scan := SCAN_WHILE_WRITING;
    endif;
    if scan & eligible(pick) then
      candidate_valid := true;
      candidate_tag := pick;
    endif;

    for i: tag_t do
      tstate[i] := next_state[i];
      reissue_sent[i] := next_sent[i];
    endfor;
  end;
end;

startstate
begin
  for i: tag_t do
    tstate[i] := FREE;
    reissue_sent[i] := false;
    host[i] := H_IDLE;
    afu[i] := A_FREE;
    due[i] := DUE_NOTHING;
  endfor;
  for i: slot_t do
    s1_event[i].valid := false;
  endfor;
  s1_cmd_valid := false;
  candidate_valid := false;
  held := false;
  events_ready := false;
  queue_used := 0;
  rsp_owed := HOST_RSP_LIMIT;
  host_rsp_credits := HOST_RSP_LIMIT;
  rsp_returns := 0;
  cmd_credits := CMD_CREDITS;
  cmd_returns := 0;
  link_used := 0;
  cmd_link_used := 0;
  tx_used := 0;
end;

-- Checks

function reissues_for(t: tag_t): 0..QUEUE_ENTRIES + 1;
var n: 0..QUEUE_ENTRIES + 1;
begin
  n := 0;
  for j: entry_t do
    if j < queue_used then
      if queue[j].code = REISSUE_RSP & queue[j].tag = t then
        n := n + 1;
      endif;
    endif;
  endfor;
  if candidate_valid then
    if candidate_tag = t then
      n := n + 1;
    endif;
  endif;
  return n;
end;

function host_entries(): qcount_t;
var n: qcount_t;
begin
  n := 0;
  for j: entry_t do
    if j < queue_used then
      if queue[j].from_host & queue[j].committed then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function slots_in_link(): 0..LINK_FLITS * SLOTS;
var n: 0..LINK_FLITS * SLOTS;
begin
  n := 0;
  for f := 0 to LINK_FLITS - 1 do
    if f < link_used then
      for i: slot_t do
        if link[f].slot[i].valid then
          n := n + 1;
        endif;
      endfor;
    endif;
  endfor;
  return n;
end;

invariant "one reissue response at most for each tag"
  forall i: tag_t do reissues_for(i) <= 1 endforall;

invariant "owed entries are those the host has not filled"
  rsp_owed + host_entries() = HOST_RSP_LIMIT;

invariant "every host response credit is somewhere"
  host_rsp_credits + slots_in_link() + rsp_returns + host_entries() = HOST_RSP_LIMIT;

invariant "a tag in reissue is one the host waits to see again"
  forall i: tag_t do
    tstate[i] = REISSUE -> host[i] = H_WAIT_REISSUE
  endforall;

liveness "every tag can come back to free"
  forall i: tag_t do
    tstate[i] = FREE & afu[i] = A_FREE & host[i] = H_IDLE
  endforall;
