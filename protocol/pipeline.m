const
  SLOTS: 2;
  RXLEN: 2;
  WORDS: 2;
  SESSIONS: 2;
  SEQS: 2;
  ARRIVALS: 6;

  -- 0 as specified, 1 requests classified at the end of reception,
  -- 2 execution does not wait for the transmitter
  VARIANT: 0;

type
  slot_t: 0..SLOTS-1;
  session_t: 0..SESSIONS;
  seq_t: 0..SEQS;
  word_t: 0..WORDS;
  stamp_t: 0..ARRIVALS + 1;

  -- 0 idle, 1 open, then a request for each session and sequence number
  arrival_t: 0..1 + SESSIONS * SEQS;

  kind_t: enum { OPEN, REQUEST };

  datagram_t: record
    kind: kind_t;
    session: session_t;
    seq: seq_t;
    stamp: stamp_t;
  end;

  decision_t: enum { D_DISCARD, D_STALE, D_OPEN, D_REPLAY, D_EXECUTE };

  slot_state_t: enum { FREE, FILLING, READY };

  slot_entry_t: record
    state: slot_state_t;
    d: datagram_t;
    early: decision_t;
  end;

  exec_state_t: enum { E_IDLE, E_COMPARE, E_DECIDED, E_WAIT, E_RUN, E_COMMIT, E_SEND, E_FREE };

  exec_t: record
    state: exec_state_t;
    slot: slot_t;
    d: datagram_t;
    decision: decision_t;
    word: word_t;
  end;

  replay_t: record
    active: boolean;
    session: session_t;
    last: seq_t;
    saved_session: session_t;
    saved_seq: seq_t;
  end;

  source_t: enum { S_SHORT, S_BUFFER };

  tx_state_t: enum { T_IDLE, T_HEADER, T_BODY };

  tx_t: record
    state: tx_state_t;
    source: source_t;
    session: session_t;
    seq: seq_t;
    word: word_t;
  end;

  rx_t: record
    busy: boolean;
    count: 1..RXLEN;
    slot: slot_t;
    dropping: boolean;
    d: datagram_t;
  end;

  -- a reply buffer word carries the request it was written for
  tag_t: record
    session: session_t;
    seq: seq_t;
  end;

var
  rx: rx_t;
  slots: array [slot_t] of slot_entry_t;
  exec: exec_t;
  replay: replay_t;
  buffer: array [1..WORDS] of tag_t;
  tx: tx_t;
  arrivals: stamp_t;
  next_stamp: stamp_t;
  opens: 0..SESSIONS;
  executed: array [1..SESSIONS] of array [1..SEQS] of boolean;

function decide(d: datagram_t; r: replay_t): decision_t;
begin
  if d.kind = OPEN then
    return D_OPEN;
  elsif !r.active | d.session != r.session then
    return D_STALE;
  elsif d.seq = r.last + 1 then
    return D_EXECUTE;
  elsif d.seq = r.last & r.last != 0 then
    return D_REPLAY;
  else
    return D_DISCARD;
  end;
end;

function oldest_ready(s: array [slot_t] of slot_entry_t): 0..SLOTS;
var best: 0..SLOTS;
begin
  best := SLOTS;
  for i: slot_t do
    if s[i].state = READY then
      if best = SLOTS then
        best := i;
      elsif s[i].d.stamp < s[best].d.stamp then
        best := i;
      end;
    end;
  end;
  return best;
end;

function free_slot(s: array [slot_t] of slot_entry_t): 0..SLOTS;
var found: 0..SLOTS;
begin
  found := SLOTS;
  for i: slot_t do
    if found = SLOTS & s[i].state = FREE then
      found := i;
    end;
  end;
  return found;
end;

procedure release(var s: slot_entry_t);
begin
  undefine s;
  s.state := FREE;
end;

startstate
begin
  undefine rx;
  rx.busy := false;
  for i: slot_t do
    release(slots[i]);
  end;
  undefine exec;
  exec.state := E_IDLE;
  undefine replay;
  replay.active := false;
  undefine buffer;
  undefine tx;
  tx.state := T_IDLE;
  arrivals := 0;
  next_stamp := 1;
  opens := 0;
  for s: 1..SESSIONS do
    for q: 1..SEQS do
      executed[s][q] := false;
    end;
  end;
end;

-- one clock cycle: a byte may arrive, the stack may take a byte, and an
-- access of the running operation may be acknowledged

ruleset arrival: arrival_t; ready: boolean; ack: boolean do
rule "clock"
  (arrival = 0 | (!rx.busy & arrivals < ARRIVALS))
  & (arrival != 1 | opens < SESSIONS)
==>
var
  rx_old: rx_t;
  slots_old: array [slot_t] of slot_entry_t;
  exec_old: exec_t;
  replay_old: replay_t;
  tx_old: tx_t;
  d: datagram_t;
  pick: 0..SLOTS;
  take: 0..SLOTS;
  tx_start: boolean;
begin
  rx_old := rx;
  slots_old := slots;
  exec_old := exec;
  replay_old := replay;
  tx_old := tx;

  -- receive
  if rx_old.busy then
    if rx_old.count = RXLEN then
      if !rx_old.dropping then
        slots[rx_old.slot].state := READY;
        if VARIANT = 1 then
          slots[rx_old.slot].early := decide(rx_old.d, replay_old);
        end;
      end;
      undefine rx;
      rx.busy := false;
    else
      rx.count := rx_old.count + 1;
    end;
  elsif arrival != 0 then
    undefine d;
    if arrival = 1 then
      d.kind := OPEN;
      opens := opens + 1;
      d.session := opens;
      d.seq := 0;
    else
      d.kind := REQUEST;
      d.session := (arrival - 2) / SEQS + 1;
      d.seq := (arrival - 2) % SEQS + 1;
    end;
    d.stamp := next_stamp;
    next_stamp := next_stamp + 1;
    arrivals := arrivals + 1;
    rx.busy := true;
    rx.count := 1;
    rx.d := d;
    take := free_slot(slots_old);
    if take = SLOTS then
      -- both slots hold requests: the datagram is dropped
      rx.dropping := true;
      undefine rx.slot;
    else
      rx.dropping := false;
      rx.slot := take;
      slots[take].state := FILLING;
      slots[take].d := d;
    end;
  end;

  -- execute
  tx_start := false;
  switch exec_old.state
  case E_IDLE:
    pick := oldest_ready(slots_old);
    if pick != SLOTS then
      exec.state := E_COMPARE;
      exec.slot := pick;
      exec.d := slots_old[pick].d;
      if VARIANT = 1 then
        exec.decision := slots_old[pick].early;
      end;
    end;

  -- the replay state is read here, one cycle after the slot is taken
  case E_COMPARE:
    if VARIANT != 1 then
      exec.decision := decide(exec_old.d, replay_old);
    end;
    exec.state := E_DECIDED;

  case E_DECIDED:
    if exec_old.decision = D_DISCARD then
      exec.state := E_FREE;
    else
      exec.state := E_WAIT;
    end;

  case E_WAIT:
    if tx_old.state = T_IDLE | (VARIANT = 2 & exec_old.decision = D_EXECUTE) then
      if exec_old.decision = D_EXECUTE then
        assert !executed[exec_old.d.session][exec_old.d.seq] "request executed twice";
        if exec_old.d.seq > 1 then
          assert executed[exec_old.d.session][exec_old.d.seq - 1] "request executed before its predecessor";
        end;
        executed[exec_old.d.session][exec_old.d.seq] := true;
        exec.state := E_RUN;
        exec.word := 1;
      else
        exec.state := E_SEND;
      end;
    end;

  case E_RUN:
    if ack then
      buffer[exec_old.word].session := exec_old.d.session;
      buffer[exec_old.word].seq := exec_old.d.seq;
      if exec_old.word = WORDS then
        exec.state := E_COMMIT;
        undefine exec.word;
      else
        exec.word := exec_old.word + 1;
      end;
    end;

  case E_COMMIT:
    if tx_old.state = T_IDLE then
      replay.last := exec_old.d.seq;
    replay.saved_session := exec_old.d.session;
      replay.saved_seq := exec_old.d.seq;
      tx_start := true;
      exec.state := E_FREE;
    end;

  case E_SEND:
    if exec_old.decision = D_OPEN then
      replay.active := true;
      replay.session := exec_old.d.session;
      replay.last := 0;
      undefine replay.saved_session;
      undefine replay.saved_seq;
    end;
    tx_start := true;
    exec.state := E_FREE;

  case E_FREE:
    release(slots[exec_old.slot]);
    undefine exec;
    exec.state := E_IDLE;
  end;

  -- transmit
  switch tx_old.state
  case T_IDLE:
    if tx_start then
      tx.state := T_HEADER;
      tx.session := exec_old.d.session;
      tx.seq := exec_old.d.seq;
      if exec_old.decision = D_EXECUTE | exec_old.decision = D_REPLAY then
        tx.source := S_BUFFER;
        if exec_old.decision = D_REPLAY then
          assert replay_old.saved_session = exec_old.d.session & replay_old.saved_seq = exec_old.d.seq
            "replayed reply belongs to another request";
        end;
      else
        tx.source := S_SHORT;
      end;
    end;

  case T_HEADER:
    if ready then
      if tx_old.source = S_BUFFER then
        tx.state := T_BODY;
        tx.word := 1;
      else
        undefine tx;
        tx.state := T_IDLE;
      end;
    end;

  case T_BODY:
    if ready then
      assert buffer[tx_old.word].session = tx_old.session & buffer[tx_old.word].seq = tx_old.seq
        "reply word taken from another request";
      if tx_old.word = WORDS then
        undefine tx;
        tx.state := T_IDLE;
      else
        tx.word := tx_old.word + 1;
      end;
    end;
  end;

  if tx_start & tx_old.state != T_IDLE then
    error "reply started while another is sent";
  end;
end;
end;

invariant "slots are taken in arrival order"
  exec.state = E_IDLE | exec.state = E_FREE
  | forall i: slot_t do
      i = exec.slot | slots[i].state != READY | slots[i].d.stamp > exec.d.stamp
    end;

liveness "pipeline drains"
  !rx.busy & exec.state = E_IDLE & tx.state = T_IDLE
  & forall i: slot_t do slots[i].state = FREE end;
