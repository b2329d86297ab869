-- host 0 runs a write and a read, then restarts with a single write, and
-- host 1 takes the session over once with a single write.  Both hosts with
-- a restart and a reset do not finish in five minutes, so the make rule
-- checks the restart and reset with one host and the take-over with two
-- hosts and one run each.

const
  HOSTS: 1;
  RUNS: 2;
  REQS: 2;
  NET: 3;
  DUPS: 1;
  RETRIES: 1;
  RESETS: 1;

  -- 0 session rule, 1 replay on the last sequence number alone,
  -- 2 session matched on the open count without the host nonce,
  -- 3 no quiet time after a bridge reset
  VARIANT: 0;

  NONCES: HOSTS * RUNS;
  RIDS: HOSTS * RUNS * REQS;
  OPENS: HOSTS * RUNS * (1 + RETRIES) + DUPS;

type
  host_t: 0..HOSTS-1;
  run_t: 0..RUNS-1;
  seq_t: 0..REQS;
  nonce_t: 0..NONCES;
  count_t: 0..OPENS;
  rid_t: 0..RIDS;

  kind_t: enum { OPEN, REQUEST, OPEN_REPLY, BUSY, REPLY, STALE };

  msg_t: record
    kind: kind_t;
    host: host_t;
    nonce: nonce_t;
    count: count_t;
    seq: seq_t;
    rid: rid_t;
    data: rid_t;
  end;

  slot_t: scalarset(NET);

  entry_t: record
    used: boolean;
    old: boolean;
    m: msg_t;
  end;

  phase_t: enum { IDLE, OPENING, WAITING, DONE };

  host_state_t: record
    phase: phase_t;
    run: run_t;
    count: count_t;
    seq: seq_t;
    retries: 0..RETRIES;
    written: rid_t;
    open_old: boolean;
  end;

  bridge_t: record
    quiet: boolean;
    active: boolean;
    count: count_t;
    nonce: nonce_t;
    opener: host_t;
    last: seq_t;
    saved_rid: rid_t;
    saved_data: rid_t;
  end;

var
  hosts: array [host_t] of host_state_t;
  bridge: bridge_t;
  resets: 0..RESETS;
  dups: 0..DUPS;
  net: array [slot_t] of entry_t;
  target: rid_t;
  executed: array [1..RIDS] of boolean;
  last_executed: array [host_t] of rid_t;

function nonce_of(h: host_t; r: run_t): nonce_t;
begin
  return h * RUNS + r + 1;
end;

function rid_of(h: host_t; r: run_t; s: seq_t): rid_t;
begin
  return (h * RUNS + r) * REQS + s;
end;

function runs_of(h: host_t): run_t;
begin
  if h = 0 then
    return RUNS - 1;
  else
    return 0;
  end;
end;

function reqs_of(h: host_t; r: run_t): seq_t;
begin
  if h = 0 & r = 0 then
    return REQS;
  else
    return 1;
  end;
end;

function is_write(s: seq_t): boolean;
begin
  return s % 2 = 1;
end;

function in_flight(): 0..NET;
var n: 0..NET;
begin
  n := 0;
  for i: slot_t do
    if net[i].used then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure enqueue(m: msg_t; old: boolean);
var placed: boolean;
begin
  -- a full network drops the datagram
  placed := false;
  for i: slot_t do
    if !placed & !net[i].used then
      net[i].used := true;
      net[i].old := old;
      net[i].m := m;
      placed := true;
    end;
  end;
end;

procedure send(m: msg_t);
begin
  enqueue(m, false);
end;

procedure drop(i: slot_t);
begin
  undefine net[i];
  net[i].used := false;
end;

procedure send_open(h: host_t);
var m: msg_t;
begin
  undefine m;
  m.kind := OPEN;
  m.host := h;
  m.nonce := nonce_of(h, hosts[h].run);
  enqueue(m, hosts[h].open_old);
end;

procedure send_request(h: host_t);
var m: msg_t;
begin
  undefine m;
  m.kind := REQUEST;
  m.host := h;
  if VARIANT != 1 then
    m.nonce := nonce_of(h, hosts[h].run);
    m.count := hosts[h].count;
  end;
  m.seq := hosts[h].seq;
  m.rid := rid_of(h, hosts[h].run, hosts[h].seq);
  send(m);
end;

procedure end_run(h: host_t);
begin
  undefine hosts[h].count;
  undefine hosts[h].seq;
  undefine hosts[h].retries;
  undefine hosts[h].written;
  hosts[h].open_old := false;
  if hosts[h].run = runs_of(h) then
    hosts[h].phase := DONE;
    undefine hosts[h].run;
  else
    hosts[h].run := hosts[h].run + 1;
    hosts[h].phase := IDLE;
  end;
end;

procedure start_request(h: host_t; s: seq_t);
begin
  hosts[h].open_old := false;
  hosts[h].phase := WAITING;
  hosts[h].seq := s;
  hosts[h].retries := RETRIES;
  send_request(h);
end;

-- bridge

procedure bridge_reply(m: msg_t; k: kind_t; rid: rid_t; data: rid_t);
var r: msg_t;
begin
  undefine r;
  r.kind := k;
  r.host := m.host;
  if VARIANT != 1 then
    r.nonce := m.nonce;
    r.count := m.count;
  end;
  r.seq := m.seq;
  if k = REPLY then
    r.rid := rid;
    if !isundefined(data) then
      r.data := data;
    end;
  end;
  send(r);
end;

procedure execute(m: msg_t);
var data: rid_t;
begin
  assert !executed[m.rid] "request executed twice";
  assert m.rid > last_executed[m.host] "requests of one host executed out of order";
  executed[m.rid] := true;
  last_executed[m.host] := m.rid;

  undefine data;
  if is_write(m.seq) then
    target := m.rid;
  else
    data := target;
  end;

  bridge.last := m.seq;
  bridge.saved_rid := m.rid;
  if isundefined(data) then
    undefine bridge.saved_data;
  else
    bridge.saved_data := data;
  end;
  bridge_reply(m, REPLY, m.rid, data);
end;

function in_session(m: msg_t): boolean;
begin
  if !bridge.active then
    return false;
  elsif VARIANT = 2 then
    return m.count = bridge.count;
  else
    return m.count = bridge.count & m.nonce = bridge.nonce;
  end;
end;

procedure bridge_open(m: msg_t);
var r: msg_t;
begin
  if bridge.quiet then
    undefine r;
    r.kind := BUSY;
    r.host := m.host;
    r.nonce := m.nonce;
    send(r);
    return;
  end;
  if bridge.active & bridge.nonce = m.nonce & bridge.opener = m.host then
    -- copy of the open that made the current session: answer again, change nothing
  else
    assert bridge.count < OPENS "open count range of the model";
    bridge.active := true;
    bridge.count := bridge.count + 1;
    bridge.nonce := m.nonce;
    bridge.opener := m.host;
    bridge.last := 0;
    undefine bridge.saved_rid;
    undefine bridge.saved_data;
  end;
  undefine r;
  r.kind := OPEN_REPLY;
  r.host := m.host;
  r.nonce := m.nonce;
  r.count := bridge.count;
  send(r);
end;

procedure bridge_request(m: msg_t);
begin
  if VARIANT = 1 then
    if m.seq = bridge.last then
      bridge_reply(m, REPLY, bridge.saved_rid, bridge.saved_data);
    else
      execute(m);
    end;
  elsif !in_session(m) then
    bridge_reply(m, STALE, 0, 0);
  elsif m.seq = bridge.last + 1 then
    execute(m);
  elsif m.seq = bridge.last then
    bridge_reply(m, REPLY, bridge.saved_rid, bridge.saved_data);
  elsif m.seq < bridge.last then
    -- old copy, dropped without a reply
  else
    error "request ahead of the session sequence";
  end;
end;

-- hosts

function host_session(h: host_t; m: msg_t): boolean;
begin
  if VARIANT = 1 then
    return true;
  else
    return m.count = hosts[h].count & m.nonce = nonce_of(h, hosts[h].run);
  end;
end;

procedure host_receive(h: host_t; m: msg_t);
begin
  switch m.kind
  case OPEN_REPLY:
    assert (m.nonce - 1) / RUNS = h "open reply for another host";
    if hosts[h].phase = OPENING & m.nonce = nonce_of(h, hosts[h].run) then
      hosts[h].count := m.count;
      start_request(h, 1);
    end;

  case REPLY:
    if hosts[h].phase = WAITING & host_session(h, m) & m.seq = hosts[h].seq then
      assert m.rid = rid_of(h, hosts[h].run, hosts[h].seq) "reply does not belong to its request";
      assert executed[m.rid] "acknowledged request was never executed";
      if is_write(m.seq) then
        hosts[h].written := m.rid;
      else
        assert m.data = hosts[h].written "read returned a value other than the last acknowledged write";
      end;
      if m.seq = reqs_of(h, hosts[h].run) then
        end_run(h);
      else
        start_request(h, m.seq + 1);
      end;
    elsif hosts[h].phase = WAITING & host_session(h, m) then
      assert m.seq < hosts[h].seq "reply ahead of the outstanding request";
    end;

  case BUSY:
    -- the host retransmits its open later
    assert (m.nonce - 1) / RUNS = h "busy reply for another host";

  case STALE:
    -- the outcome of an unanswered earlier copy stays unknown, so the run ends
    if hosts[h].phase = WAITING & host_session(h, m) & m.seq = hosts[h].seq then
      end_run(h);
    end;

  else
    error "host received a request";
  end;
end;

-- initial state

startstate
begin
  for h: host_t do
    undefine hosts[h];
    hosts[h].phase := IDLE;
    hosts[h].run := 0;
    hosts[h].open_old := false;
    last_executed[h] := 0;
  end;
  undefine bridge;
  bridge.quiet := false;
  bridge.active := false;
  bridge.count := 0;
  if VARIANT = 1 then
    bridge.last := 0;
  end;
  for r: 1..RIDS do
    executed[r] := false;
  end;
  for i: slot_t do
    drop(i);
  end;
  target := 0;
  resets := RESETS;
  dups := DUPS;
end;

-- host rules

ruleset h: host_t do

  rule "host starts a run"
    hosts[h].phase = IDLE
  ==>
  begin
    if VARIANT = 1 then
      start_request(h, 1);
    else
      hosts[h].phase := OPENING;
      hosts[h].retries := RETRIES;
      send_open(h);
    end;
  end;

  rule "host retransmits"
    (hosts[h].phase = OPENING | hosts[h].phase = WAITING) & hosts[h].retries > 0
  ==>
  begin
    hosts[h].retries := hosts[h].retries - 1;
    if hosts[h].phase = OPENING then
      send_open(h);
    else
      send_request(h);
    end;
  end;

  rule "host gives up"
    (hosts[h].phase = OPENING | hosts[h].phase = WAITING) & hosts[h].retries = 0
  ==>
  begin
    end_run(h);
  end;

end;

-- network and delivery

ruleset i: slot_t do

  rule "deliver"
    net[i].used
  ==>
  var m: msg_t;
  begin
    m := net[i].m;
    drop(i);
    switch m.kind
    case OPEN:
      if VARIANT = 1 then
        error "open in the last-number variant";
      end;
      bridge_open(m);
    case REQUEST:
      bridge_request(m);
    else
      host_receive(m.host, m);
    end;
  end;

  rule "lose"
    net[i].used
  ==>
  begin
    drop(i);
  end;

  rule "duplicate"
    net[i].used & dups > 0 & in_flight() < NET
  ==>
  begin
    dups := dups - 1;
    enqueue(net[i].m, net[i].old);
  end;

end;

-- bridge reset

rule "bridge reset"
  resets > 0
==>
begin
  resets := resets - 1;
  undefine bridge;
  bridge.quiet := VARIANT != 3;
  bridge.active := false;
  bridge.count := 0;
  if VARIANT = 1 then
    bridge.last := 0;
  end;
  for i: slot_t do
    if net[i].used then
      net[i].old := true;
    end;
  end;
  for h: host_t do
    if hosts[h].phase = OPENING then
      hosts[h].open_old := true;
    end;
  end;
end;

-- the quiet time outlasts every datagram sent before the reset and every
-- open that a host was still retrying at the reset
rule "bridge quiet time ends"
  bridge.quiet
  & forall i: slot_t do !(net[i].used & net[i].old) end
  & forall h: host_t do !hosts[h].open_old end
==>
begin
  bridge.quiet := false;
end;

rule "finished"
  forall h: host_t do hosts[h].phase = DONE end & in_flight() = 0
==>
begin
end;

liveness "every script can finish with the network drained"
  forall h: host_t do hosts[h].phase = DONE end & in_flight() = 0;
