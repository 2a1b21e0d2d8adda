-- Sideband ring message model

const
  CHANNELS: 2;
  NODES: 5;
  TOP: 0;
  SLOTS: 1;
  REUSES: 2;
  EXPECTED: 2;
  INITIAL_CREDIT: 1;
  MAX_CREDIT: 3;
  STEP_MODULUS: 16;
  RESERVATIONS: 1;
  INJECT_DEPTH: 3;
  INJECT_GAP: 5;
  PARTS: 3;
  QUEUE_DEPTH: 2;
  SHARED_ASSEMBLY: false;
  CONFIG_WRITES: false;
  EARLY_GRANTS: false;

type
  channel_t: 0..CHANNELS-1;
  node_t: 0..NODES-1;
  slot_t: 0..SLOTS-1;
  reuse_t: 0..REUSES-1;
  count_t: 0..EXPECTED;
  credit_t: 0..MAX_CREDIT;
  low_t: 0..STEP_MODULUS-1;
  part_t: 0..PARTS-1;
  reservation_t: 0..RESERVATIONS;
  gap_t: 0..INJECT_GAP-1;
  kind_t: enum { CREDIT, CONFIG, COMPLETION, RESERVATION };

  token_t: record
    valid: boolean;
    kind: kind_t;
    destination: node_t;
    source: node_t;
    slot: slot_t;
    low: low_t;
    reuse: reuse_t;
    count: 0..MAX_CREDIT;
    part: part_t;
    data: channel_t;
  end;

  slot_state_t: record
    open: boolean;
    reuse: reuse_t;
    started: 0..REUSES;
    released: boolean;
    credit: credit_t;
    forwarded: count_t;
  end;

  closed_t: record
    slot: slot_t;
    reuse: reuse_t;
  end;

  channel_state_t: record
    slots: array [slot_t] of slot_state_t;
    head_valid: boolean;
    head_slot: slot_t;
    reservations: reservation_t;
    pending: array [0..SLOTS-1] of closed_t;
    pending_count: 0..SLOTS;
    inject: array [0..INJECT_DEPTH-1] of token_t;
    inject_count: 0..INJECT_DEPTH;
    config_sent: 0..PARTS;
  end;

  assembly_t: record
    next_part: part_t;
    data: array [part_t] of channel_t;
  end;

  record_t: record
    channel: channel_t;
    slot: slot_t;
    reuse: reuse_t;
  end;

var
  ring: array [node_t] of token_t;
  since_inject: array [node_t] of gap_t;
  waiting: array [node_t] of 0..INJECT_GAP;
  channels: array [channel_t] of channel_state_t;
  assembly: array [node_t] of assembly_t;
  configs_done: 0..CHANNELS;
  queue: array [0..QUEUE_DEPTH-1] of record_t;
  queue_count: 0..QUEUE_DEPTH;
  returns: array [channel_t] of reservation_t;
  owed: array [channel_t] of array [slot_t] of array [reuse_t] of count_t;
  granted: array [channel_t] of array [slot_t] of array [reuse_t] of 0..INITIAL_CREDIT+EXPECTED+1;
  early_sent: array [channel_t] of array [slot_t] of array [reuse_t] of boolean;
  closed_order: array [channel_t] of array [0..SLOTS*REUSES-1] of closed_t;
  closed_count: array [channel_t] of 0..SLOTS*REUSES;
  delivered: array [channel_t] of 0..SLOTS*REUSES;

function node_of(c: channel_t): node_t;
begin
  return c + 1;
end;

function step_low(s: slot_t; r: reuse_t): low_t;
begin
  return (s + SLOTS * r) % STEP_MODULUS;
end;

function has_pending(n: node_t): boolean;
begin
  if n = TOP then
    for c: channel_t do
      if returns[c] > 0 then
        return true;
      end;
    end;
    return false;
  elsif n <= CHANNELS then
    return channels[n-1].inject_count > 0;
  else
    return false;
  end;
end;

-- Apply a credit to a slot
procedure apply_credit(c: channel_t; s: slot_t; low: low_t; n: credit_t);
begin
  alias st: channels[c].slots[s] do
    if st.open & step_low(s, st.reuse) = low then
      if st.credit + n > MAX_CREDIT then
        st.credit := MAX_CREDIT;
      else
        st.credit := st.credit + n;
      end;
    end;
  end;
end;

-- Queue a token at a channel node
procedure push_token(c: channel_t; t: token_t);
begin
  alias ch: channels[c] do
    assert ch.inject_count < INJECT_DEPTH "inject queue overflow";
    ch.inject[ch.inject_count] := t;
    ch.inject_count := ch.inject_count + 1;
  end;
end;

-- Take a token off the ring
procedure sink(n: node_t; t: token_t);
var
  c: channel_t;
  a: node_t;
begin
  if n = TOP then
    if t.kind = CONFIG then
      if SHARED_ASSEMBLY then
        a := TOP;
      else
        a := t.source;
      end;
      alias asm: assembly[a] do
        if t.part = 0 then
          asm.next_part := 0;
        end;
        if t.part != asm.next_part then
          error "configuration part out of order";
        end;
        asm.data[t.part] := t.data;
        if t.part = PARTS - 1 then
          for p: part_t do
            assert asm.data[p] = asm.data[0] "configuration assembled from two sources";
          end;
          configs_done := configs_done + 1;
          undefine asm;
        else
          asm.next_part := t.part + 1;
        end;
      end;
    elsif t.kind = COMPLETION then
      assert queue_count < QUEUE_DEPTH "completion queue overflow";
      queue[queue_count].channel := t.source - 1;
      queue[queue_count].slot := t.slot;
      queue[queue_count].reuse := t.reuse;
      queue_count := queue_count + 1;
    else
      error "top received a token it does not expect";
    end;
  else
    assert n <= CHANNELS "token for an idle node";
    c := n - 1;
    if t.kind = CREDIT then
      apply_credit(c, t.slot, t.low, t.count);
    elsif t.kind = RESERVATION then
      assert channels[c].reservations + t.count <= RESERVATIONS "reservation returned twice";
      channels[c].reservations := channels[c].reservations + t.count;
    else
      error "channel received a token it does not expect";
    end;
  end;
end;

-- Choose a node's next token
procedure take_token(n: node_t; var t: token_t);
begin
  if n = TOP then
    for c: channel_t do
      if !t.valid & returns[c] > 0 then
        t.valid := true;
        t.kind := RESERVATION;
        t.destination := node_of(c);
        t.source := TOP;
        t.count := returns[c];
        returns[c] := 0;
      end;
    end;
  else
    alias ch: channels[n-1] do
      t := ch.inject[0];
      for i := 0 to INJECT_DEPTH - 2 do
        ch.inject[i] := ch.inject[i+1];
      end;
      undefine ch.inject[INJECT_DEPTH-1];
      ch.inject_count := ch.inject_count - 1;
    end;
  end;
end;

-- Close a finished slot
procedure close_slot(c: channel_t; s: slot_t);
begin
  alias ch: channels[c] do
    alias st: ch.slots[s] do
      st.open := false;
      ch.pending[ch.pending_count].slot := s;
      ch.pending[ch.pending_count].reuse := st.reuse;
      ch.pending_count := ch.pending_count + 1;
      closed_order[c][closed_count[c]].slot := s;
      closed_order[c][closed_count[c]].reuse := st.reuse;
      closed_count[c] := closed_count[c] + 1;
      undefine st.credit;
      undefine st.forwarded;
    end;
  end;
end;

function all_done(): boolean;
begin
  for c: channel_t do
    if delivered[c] < SLOTS * REUSES | channels[c].reservations != RESERVATIONS then
      return false;
    end;
    if channels[c].config_sent < PARTS then
      return false;
    end;
  end;
  for n: node_t do
    if ring[n].valid | has_pending(n) then
      return false;
    end;
  end;
  return configs_done = CHANNELS;
end;

function ring_busy(): boolean;
begin
  for n: node_t do
    if ring[n].valid | has_pending(n) | since_inject[n] < INJECT_GAP - 1 then
      return true;
    end;
  end;
  return false;
end;

startstate
begin
  for n: node_t do
    ring[n].valid := false;
    undefine ring[n].kind;
    undefine ring[n].destination;
    undefine ring[n].source;
    undefine ring[n].slot;
    undefine ring[n].low;
    undefine ring[n].reuse;
    undefine ring[n].count;
    undefine ring[n].part;
    undefine ring[n].data;
    since_inject[n] := INJECT_GAP - 1;
    waiting[n] := 0;
    undefine assembly[n];
  end;
  for c: channel_t do
    for s: slot_t do
      channels[c].slots[s].open := false;
      channels[c].slots[s].started := 0;
      channels[c].slots[s].released := false;
      undefine channels[c].slots[s].reuse;
      undefine channels[c].slots[s].credit;
      undefine channels[c].slots[s].forwarded;
      for r: reuse_t do
        owed[c][s][r] := 0;
        granted[c][s][r] := 0;
        early_sent[c][s][r] := false;
      end;
    end;
    channels[c].head_valid := false;
    undefine channels[c].head_slot;
    channels[c].reservations := RESERVATIONS;
    undefine channels[c].pending;
    channels[c].pending_count := 0;
    undefine channels[c].inject;
    channels[c].inject_count := 0;
    if CONFIG_WRITES then
      channels[c].config_sent := 0;
    else
      channels[c].config_sent := PARTS;
    end;
    undefine closed_order[c];
    closed_count[c] := 0;
    delivered[c] := 0;
    returns[c] := 0;
  end;
  if CONFIG_WRITES then
    configs_done := 0;
  else
    configs_done := CHANNELS;
  end;
  undefine queue;
  queue_count := 0;
end;

-- Advance the ring one cycle
rule "clock"
  ring_busy()
==>
var
  next: array [node_t] of token_t;
  t: token_t;
  injected: boolean;
begin
  for n: node_t do
    t := ring[(n + NODES - 1) % NODES];
    if t.valid & t.destination = n then
      sink(n, t);
      t.valid := false;
    end;
    injected := false;
    if !t.valid & has_pending(n) & since_inject[n] = INJECT_GAP - 1 then
      take_token(n, t);
      injected := true;
    end;
    if !t.valid then
      undefine t;
      t.valid := false;
    end;
    next[n] := t;
    if injected then
      since_inject[n] := 0;
      waiting[n] := 0;
    else
      if since_inject[n] < INJECT_GAP - 1 then
        since_inject[n] := since_inject[n] + 1;
      end;
      if has_pending(n) then
        assert waiting[n] < INJECT_GAP "pending token not injected within the gap";
        waiting[n] := waiting[n] + 1;
      else
        waiting[n] := 0;
      end;
    end;
  end;
  ring := next;
end;

ruleset c: channel_t; s: slot_t do

  -- Open a slot for its next step
  rule "slot open"
    !channels[c].slots[s].open
    & channels[c].slots[s].started < REUSES
    & (channels[c].slots[s].started = 0 | channels[c].slots[s].released)
  ==>
  begin
    alias st: channels[c].slots[s] do
      st.reuse := st.started;
      st.started := st.started + 1;
      st.open := true;
      st.released := false;
      st.credit := INITIAL_CREDIT;
      st.forwarded := 0;
      granted[c][s][st.reuse] := granted[c][s][st.reuse] + INITIAL_CREDIT;
    end;
  end;

  -- Hold a chunk that has no credit
  rule "chunk waits"
    channels[c].slots[s].open
    & channels[c].slots[s].forwarded < EXPECTED
    & channels[c].slots[s].credit = 0
    & !channels[c].head_valid
  ==>
  begin
    channels[c].head_valid := true;
    channels[c].head_slot := s;
  end;

  -- Forward and land a chunk against its credit
  rule "chunk forwards"
    channels[c].slots[s].open
    & channels[c].slots[s].forwarded < EXPECTED
    & channels[c].slots[s].credit > 0
    & (!channels[c].head_valid | channels[c].head_slot = s)
  ==>
  begin
    alias st: channels[c].slots[s] do
      st.credit := st.credit - 1;
      st.forwarded := st.forwarded + 1;
      assert st.forwarded <= granted[c][s][st.reuse] "forwarded beyond the granted credit";
      owed[c][s][st.reuse] := owed[c][s][st.reuse] + 1;
      channels[c].head_valid := false;
      undefine channels[c].head_slot;
      if st.forwarded = EXPECTED then
        close_slot(c, s);
      end;
    end;
  end;

end;

ruleset c: channel_t do

  -- Send the oldest pending completion
  rule "completion sent"
    channels[c].pending_count > 0
    & channels[c].reservations > 0
    & channels[c].inject_count < INJECT_DEPTH
  ==>
  var
    t: token_t;
  begin
    alias ch: channels[c] do
      undefine t;
      t.valid := true;
      t.kind := COMPLETION;
      t.destination := TOP;
      t.source := node_of(c);
      t.slot := ch.pending[0].slot;
      t.reuse := ch.pending[0].reuse;
      push_token(c, t);
      ch.reservations := ch.reservations - 1;
      for i: slot_t do
        if i + 1 < SLOTS then
          ch.pending[i] := ch.pending[i+1];
        end;
      end;
      undefine ch.pending[SLOTS-1];
      ch.pending_count := ch.pending_count - 1;
    end;
  end;

  -- Send the next configuration part
  rule "configuration part"
    channels[c].config_sent < PARTS
    & channels[c].inject_count < INJECT_DEPTH
  ==>
  var
    t: token_t;
  begin
    undefine t;
    t.valid := true;
    t.kind := CONFIG;
    t.destination := TOP;
    t.source := node_of(c);
    t.part := channels[c].config_sent;
    t.data := c;
    push_token(c, t);
    channels[c].config_sent := channels[c].config_sent + 1;
  end;

end;

-- Return credits from the next rank
-- A credit token carries the credits of one slot here, so tokens with two entries are left out.
ruleset c: channel_t; s: slot_t; r: reuse_t; lane: channel_t do
  rule "credit return"
    owed[c][s][r] > 0
  ==>
  var
    t: token_t;
    merged: boolean;
    n: credit_t;
  begin
    n := owed[c][s][r];
    if lane = c then
      owed[c][s][r] := 0;
      granted[c][s][r] := granted[c][s][r] + n;
      apply_credit(c, s, step_low(s, r), n);
    else
      merged := false;
      alias ch: channels[lane] do
        for i := 0 to INJECT_DEPTH - 1 do
          if i < ch.inject_count & !merged then
            if ch.inject[i].kind = CREDIT & ch.inject[i].destination = node_of(c)
               & ch.inject[i].slot = s & ch.inject[i].low = step_low(s, r)
               & ch.inject[i].count + n <= MAX_CREDIT then
              ch.inject[i].count := ch.inject[i].count + n;
              merged := true;
            end;
          end;
        end;
        if merged | ch.inject_count < INJECT_DEPTH then
          owed[c][s][r] := 0;
          granted[c][s][r] := granted[c][s][r] + n;
          if !merged then
            undefine t;
            t.valid := true;
            t.kind := CREDIT;
            t.destination := node_of(c);
            t.source := node_of(lane);
            t.slot := s;
            t.low := step_low(s, r);
            t.count := n;
            push_token(lane, t);
          end;
        end;
      end;
    end;
  end;

  -- Grant a credit ahead of the slot open
  rule "early credit"
    EARLY_GRANTS
    & !early_sent[c][s][r]
    & r = REUSES - 1
    & channels[c].slots[s].started <= r
    & lane != c
    & channels[lane].inject_count < INJECT_DEPTH
  ==>
  var
    t: token_t;
  begin
    early_sent[c][s][r] := true;
    granted[c][s][r] := granted[c][s][r] + 1;
    undefine t;
    t.valid := true;
    t.kind := CREDIT;
    t.destination := node_of(c);
    t.source := node_of(lane);
    t.slot := s;
    t.low := step_low(s, r);
    t.count := 1;
    push_token(lane, t);
  end;
end;

-- Drain a record on the completion port
rule "record leaves"
  queue_count > 0
==>
var
  c: channel_t;
begin
  c := queue[0].channel;
  assert delivered[c] < closed_count[c] "record without a closed slot";
  assert queue[0].slot = closed_order[c][delivered[c]].slot
       & queue[0].reuse = closed_order[c][delivered[c]].reuse "record out of order";
  delivered[c] := delivered[c] + 1;
  channels[c].slots[queue[0].slot].released := true;
  returns[c] := returns[c] + 1;
  for i := 0 to QUEUE_DEPTH - 2 do
    queue[i] := queue[i+1];
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

-- Stay in the final state
rule "finished"
  all_done() & !ring_busy()
==>
begin
end;
