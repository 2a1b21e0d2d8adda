-- Credit refill model

const
  SLOTS: 2;
  STEPS: 2;
  MAX_COUNT: 2;
  MAX_CREDIT: 2;
  INITIAL_CREDIT: 1;
  CHECK_GAP: true;

type
  slot_t: 0..SLOTS-1;
  choice_t: 0..SLOTS;
  step_t: 0..STEPS-1;
  count_t: 1..MAX_COUNT;
  credit_t: 0..MAX_CREDIT;
  sum_t: -1..MAX_CREDIT+3*MAX_COUNT;
  entry_t: 1..2;
  lane_t: 0..2;
  credit_code_t: 0..SLOTS*STEPS*MAX_COUNT;
  entry_code_t: 0..STEPS*MAX_COUNT;
  phase_t: enum { CONTROL, TOKEN, OWN };

  credit_in_t: record
    valid: boolean;
    slot: slot_t;
    step: step_t;
    count: count_t;
  end;

  lanes_t: array [lane_t] of credit_in_t;

var
  -- Slot table and counters
  slot_open: array [slot_t] of boolean;
  slot_step: array [slot_t] of step_t;
  counter: array [slot_t] of credit_t;

  -- Slot table as decode read it in the previous cycle, and the last check
  decode_open: array [slot_t] of boolean;
  took: boolean;

  -- First refill stage
  own_hit_q: boolean;
  own_slot_q: slot_t;
  own_count_q: count_t;
  ring_hit_q: array [slot_t] of boolean;
  ring_pick_q: array [slot_t] of entry_t;
  ring_count_q: array [entry_t] of count_t;
  take_q: boolean;
  take_slot_q: slot_t;
  open_q: boolean;
  open_slot_q: slot_t;

  -- Credits granted to the open step less chunks taken, as of the previous cycle
  granted: array [slot_t] of credit_t;

  -- Inputs of the cycle, chosen in three steps
  -- One rule with every input as a parameter would try each combination in each state, which
  -- takes many times longer.
  phase: phase_t;
  open_in: choice_t;
  check_in: choice_t;
  first_in: credit_code_t;
  second_in: entry_code_t;

function next_step(s: slot_t): step_t;
begin
  return (slot_step[s] + 1) % STEPS;
end;

-- Decode the own credit and the token's two entries
-- A credit code is 0 for none, else a slot, a step and a count. The second entry's code has no
-- slot, because that entry is always for the other slot of the same channel.
procedure unpack(own: credit_code_t; first: credit_code_t; second: entry_code_t; var lanes: lanes_t);
begin
  undefine lanes;
  lanes[0].valid := own > 0;
  if own > 0 then
    lanes[0].slot := (own - 1) / (STEPS * MAX_COUNT);
    lanes[0].step := ((own - 1) / MAX_COUNT) % STEPS;
    lanes[0].count := (own - 1) % MAX_COUNT + 1;
  end;
  lanes[1].valid := first > 0;
  if first > 0 then
    lanes[1].slot := (first - 1) / (STEPS * MAX_COUNT);
    lanes[1].step := ((first - 1) / MAX_COUNT) % STEPS;
    lanes[1].count := (first - 1) % MAX_COUNT + 1;
  end;
  lanes[2].valid := second > 0;
  if second > 0 then
    lanes[2].slot := (lanes[1].slot + 1) % SLOTS;
    lanes[2].step := (second - 1) / MAX_COUNT;
    lanes[2].count := (second - 1) % MAX_COUNT + 1;
  end;
end;

-- Credits of one cycle that keep every counter within the model's range
function fits(own: credit_code_t; first: credit_code_t; second: entry_code_t): boolean;
var
  lanes: lanes_t;
  total: array [slot_t] of sum_t;
begin
  unpack(own, first, second, lanes);
  for s: slot_t do
    total[s] := 0;
    if open_in = s then
      total[s] := INITIAL_CREDIT;
    elsif slot_open[s] then
      total[s] := granted[s];
      if check_in = s & counter[s] > 0 then
        total[s] := total[s] - 1;
      end;
    end;
  end;
  for l: lane_t do
    if lanes[l].valid then
      if lanes[l].step = (open_in = lanes[l].slot ? next_step(lanes[l].slot) : slot_step[lanes[l].slot]) then
        total[lanes[l].slot] := total[lanes[l].slot] + lanes[l].count;
      end;
    end;
  end;
  for s: slot_t do
    if total[s] > MAX_CREDIT then
      return false;
    end;
  end;
  return true;
end;

startstate
begin
  for s: slot_t do
    slot_open[s] := false;
    slot_step[s] := 0;
    undefine counter[s];
    decode_open[s] := false;
    ring_hit_q[s] := false;
    undefine ring_pick_q[s];
    undefine granted[s];
  end;
  took := false;
  own_hit_q := false;
  undefine own_slot_q;
  undefine own_count_q;
  undefine ring_count_q;
  take_q := false;
  undefine take_slot_q;
  open_q := false;
  undefine open_slot_q;
  phase := CONTROL;
  undefine open_in;
  undefine check_in;
  undefine first_in;
  undefine second_in;
end;

-- Open a slot and check the head of line, or neither
-- Own credits and opens leave the control lane's head register one at a time, and a slot is not
-- opened in two cycles in a row. Decode passes a chunk only for a slot that it saw open, and first
-- beats of chunks are at least two cycles apart.
ruleset open: choice_t; check: choice_t do
rule "open and check"
  phase = CONTROL
  & (open = SLOTS | !(open_q & open_slot_q = open))
  & (check = SLOTS | (decode_open[check] & !(CHECK_GAP & took)))
==>
begin
  open_in := open;
  check_in := check;
  phase := TOKEN;
end;
end;

-- Take a token off the ring, or none
ruleset first: credit_code_t; second: entry_code_t do
rule "ring token"
  phase = TOKEN
  & (first > 0 | second = 0)
  & fits(0, first, second)
==>
begin
  first_in := first;
  second_in := second;
  phase := OWN;
end;
end;

-- Apply a credit from the own control lane, or none, then clock
ruleset own: credit_code_t do
rule "own credit and clock"
  phase = OWN
  & (own = 0 | (open_in = SLOTS & fits(own, first_in, second_in)))
==>
var
  lanes: lanes_t;
  take: boolean;
  expected: array [slot_t] of sum_t;
  next_counter: array [slot_t] of sum_t;
  changed: array [slot_t] of boolean;
  hit: array [entry_t] of boolean;
  used: array [entry_t] of boolean;
  ring: sum_t;
  open: choice_t;
  check: choice_t;
begin
  open := open_in;
  check := check_in;
  unpack(own, first_in, second_in, lanes);

  -- Check head-of-line credit
  take := false;
  if check < SLOTS then
    take := counter[check] > 0;
  end;

  -- Count the credits of each open step
  -- A take in the cycle of an open is charged to the old step, and a take in the cycle after it
  -- to the new one, as the counter does.
  for s: slot_t do
    if slot_open[s] then
      expected[s] := granted[s];
      if take & check = s then
        assert granted[s] > 0 "take made a counter negative";
        expected[s] := expected[s] - 1;
      end;
    end;
    if open = s then
      expected[s] := INITIAL_CREDIT;
    end;
    for l: lane_t do
      if lanes[l].valid & lanes[l].slot = s then
        if open = s then
          if lanes[l].step = next_step(s) then
            expected[s] := expected[s] + lanes[l].count;
          end;
        elsif slot_open[s] & lanes[l].step = slot_step[s] then
          expected[s] := expected[s] + lanes[l].count;
        end;
      end;
    end;
  end;

  -- Second refill stage: counter - 1 + own + ring, or the initial credit + ring after an open
  for s: slot_t do
    ring := 0;
    if ring_hit_q[s] then
      ring := ring_count_q[ring_pick_q[s]];
    end;
    changed[s] := true;
    if open_q & open_slot_q = s then
      next_counter[s] := INITIAL_CREDIT + ring;
    elsif (take_q & take_slot_q = s) | (own_hit_q & own_slot_q = s) | ring_hit_q[s] then
      next_counter[s] := counter[s] + ring;
      if take_q & take_slot_q = s then
        next_counter[s] := next_counter[s] - 1;
      end;
      if own_hit_q & own_slot_q = s then
        next_counter[s] := next_counter[s] + own_count_q;
      end;
    else
      changed[s] := false;
    end;
    if changed[s] then
      assert next_counter[s] >= 0 "take made a counter negative";
      assert next_counter[s] <= MAX_CREDIT "counter above the credits granted";
      counter[s] := next_counter[s];
    end;
  end;

  -- Hold each counter to the credits granted a cycle earlier
  for s: slot_t do
    if slot_open[s] then
      assert counter[s] = granted[s] "credit lost or doubled";
    end;
  end;

  -- First refill stage: match the own credit and each entry alone against its slot
  own_hit_q := lanes[0].valid;
  if own_hit_q then
    own_hit_q := slot_open[lanes[0].slot] & slot_step[lanes[0].slot] = lanes[0].step;
  end;
  if own_hit_q then
    own_slot_q := lanes[0].slot;
    own_count_q := lanes[0].count;
  else
    undefine own_slot_q;
    undefine own_count_q;
  end;
  for e: entry_t do
    used[e] := false;
  end;
  for s: slot_t do
    for e: entry_t do
      hit[e] := lanes[e].valid & lanes[e].slot = s;
      if hit[e] then
        if open = s then
          hit[e] := lanes[e].step = next_step(s);
        else
          hit[e] := slot_open[s] & lanes[e].step = slot_step[s];
        end;
      end;
      used[e] := used[e] | hit[e];
    end;

    -- Register which of the two counts the slot takes
    ring_hit_q[s] := hit[1] | hit[2];
    if hit[2] then
      ring_pick_q[s] := 2;
    elsif hit[1] then
      ring_pick_q[s] := 1;
    else
      undefine ring_pick_q[s];
    end;
  end;
  for e: entry_t do
    if used[e] then
      ring_count_q[e] := lanes[e].count;
    else
      undefine ring_count_q[e];
    end;
  end;
  if lanes[2].valid then
    cover "one entry of a token applied and the other dropped" used[1] != used[2];
  end;

  -- Register the take and the open
  take_q := take;
  took := take;
  if take then
    take_slot_q := check;
  else
    undefine take_slot_q;
  end;
  open_q := open < SLOTS;
  if open < SLOTS then
    open_slot_q := open;
  else
    undefine open_slot_q;
  end;

  -- Update the slot table
  for s: slot_t do
    decode_open[s] := slot_open[s];
    if open = s then
      slot_step[s] := next_step(s);
      slot_open[s] := true;
    end;
    if slot_open[s] then
      assert expected[s] <= MAX_CREDIT "credits granted above the model's range";
      granted[s] := expected[s];
    end;
  end;

  -- Start the next cycle
  phase := CONTROL;
  undefine open_in;
  undefine check_in;
  undefine first_in;
  undefine second_in;
end;
end;

-- Same-cycle cases that the checks above must reach
cover "own credit and both entries of a token in one cycle"
  own_hit_q & ring_hit_q[0] & ring_hit_q[1];
cover "take, own credit and ring credit of one slot in one cycle"
  exists s: slot_t do take_q & take_slot_q = s & own_hit_q & own_slot_q = s & ring_hit_q[s] endexists;
cover "take of the first entry's slot in the token's cycle"
  exists s: slot_t do take_q & take_slot_q = s & ring_hit_q[s] & ring_pick_q[s] = 1 endexists;
cover "take of the second entry's slot in the token's cycle"
  exists s: slot_t do take_q & take_slot_q = s & ring_hit_q[s] & ring_pick_q[s] = 2 endexists;
cover "open of the first entry's slot, with the second entry applied"
  exists s: slot_t do open_q & open_slot_q = s & ring_hit_q[0] & ring_hit_q[1] & ring_pick_q[s] = 1 endexists;
cover "open of the second entry's slot, with the first entry applied"
  exists s: slot_t do open_q & open_slot_q = s & ring_hit_q[0] & ring_hit_q[1] & ring_pick_q[s] = 2 endexists;
cover "take in the cycle of an open of its slot"
  exists s: slot_t do take_q & take_slot_q = s & open_q & open_slot_q = s endexists;
cover "check in the cycle after an open of its slot, with credit left of the old step"
  phase = TOKEN & check_in < SLOTS & open_q & open_slot_q = check_in & counter[check_in] > 0;
cover "counter at its largest value"
  exists s: slot_t do decode_open[s] & counter[s] = MAX_CREDIT endexists;
