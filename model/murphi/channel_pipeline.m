-- Channel pipeline model

const
  BUFFER: 8;
  CHUNK: 2;
  DEPTH: 5;
  OUTPUT: 2;
  TAGS: 16;
  MAX_CREDIT: 2;
  SETTLE: 10;
  OLDEST_FIRST: true;
  STRICT_CUT: true;

type
  address_t: 0..BUFFER-1;
  tag_t: 0..TAGS-1;
  path_t: 0..1;
  beats_t: 1..CHUNK;

  entry_t: record
    tag: tag_t;
    need: array [path_t] of boolean;
  end;

  descriptor_t: record
    address: address_t;
    beats: beats_t;
  end;

  reader_t: record
    valid: boolean;
    address: address_t;
    left: beats_t;
  end;

  flight_t: record
    valid: boolean;
    address: address_t;
    serves: array [path_t] of boolean;
  end;

var
  rx_next: tag_t;
  head_valid: boolean;
  head_tag: tag_t;
  credit: 0..MAX_CREDIT;
  buffer: array [address_t] of entry_t;
  tail: address_t;
  used: 0..BUFFER;
  queue: array [path_t] of array [0..DEPTH-1] of descriptor_t;
  queued: array [path_t] of 0..DEPTH;
  reading: array [path_t] of reader_t;
  flight: flight_t;
  output: array [path_t] of array [0..OUTPUT-1] of tag_t;
  held: array [path_t] of 0..OUTPUT;
  covered: array [path_t] of boolean;
  expect: array [path_t] of tag_t;
  last_served: path_t;
  calm: 0..SETTLE;

function age(a: address_t): address_t;
begin
  return (a + BUFFER - tail) % BUFFER;
end;

procedure push_output(p: path_t; t: tag_t);
begin
  assert held[p] < OUTPUT "output register overflow";
  output[p][held[p]] := t;
  held[p] := held[p] + 1;
end;

startstate
begin
  rx_next := 0;
  head_valid := false;
  undefine head_tag;
  credit := MAX_CREDIT;
  undefine buffer;
  for a: address_t do
    for p: path_t do
      buffer[a].need[p] := false;
    end;
  end;
  tail := 0;
  used := 0;
  undefine queue;
  undefine output;
  for p: path_t do
    queued[p] := 0;
    reading[p].valid := false;
    undefine reading[p].address;
    undefine reading[p].left;
    held[p] := 0;
    covered[p] := false;
    expect[p] := 0;
  end;
  flight.valid := false;
  undefine flight.address;
  undefine flight.serves;
  last_served := 0;
  calm := 0;
end;

ruleset rx_valid: boolean; tx_ready: boolean; lnd_ready: boolean; refill: boolean do
rule "cycle"
  true
==>
var
  ready: array [path_t] of boolean;
  popped: array [path_t] of boolean;
  room: array [path_t] of boolean;
  wants: array [path_t] of boolean;
  want: array [path_t] of address_t;
  serve: array [path_t] of boolean;
  cut: array [path_t] of boolean;
  next_flight: flight_t;
  taken: boolean;
  first: boolean;
  take: 0..1;
  sum: 0..MAX_CREDIT+1;
begin
  ready[0] := tx_ready;
  ready[1] := lnd_ready;

  -- Send output beats
  for q: path_t do
    popped[q] := false;
    if held[q] > 0 & ready[q] then
      assert output[q][0] = expect[q] "beat out of order, lost or duplicated";
      expect[q] := (expect[q] + 1) % TAGS;
      for i := 1 to OUTPUT - 1 do
        if i < held[q] then
          output[q][i-1] := output[q][i];
        end;
      end;
      held[q] := held[q] - 1;
      undefine output[q][held[q]];
      popped[q] := true;
    end;
  end;

  -- Deliver last cycle's read
  if flight.valid then
    for q: path_t do
      if flight.serves[q] then
        assert buffer[flight.address].need[q] "read of a beat the path does not own";
        push_output(q, buffer[flight.address].tag);
        buffer[flight.address].need[q] := false;
      end;
    end;
  end;

  -- Decide cut-through on registered state
  for q: path_t do
    room[q] := held[q] < OUTPUT;
    if STRICT_CUT then
      cut[q] := queued[q] = 0 & !reading[q].valid & !(flight.valid & flight.serves[q]) & room[q];
    else
      cut[q] := queued[q] = 0 & room[q];
    end;
  end;

  -- Pick the staging read
  for q: path_t do
    wants[q] := false;
    undefine want[q];
    if reading[q].valid then
      want[q] := reading[q].address;
      wants[q] := buffer[want[q]].need[q] & room[q];
    elsif queued[q] > 0 then
      want[q] := queue[q][0].address;
      wants[q] := buffer[want[q]].need[q] & room[q];
    end;
    serve[q] := false;
  end;
  if wants[0] & wants[1] then
    if want[0] = want[1] then
      serve[0] := true;
      serve[1] := true;
    elsif OLDEST_FIRST then
      if age(want[0]) < age(want[1]) then
        serve[0] := true;
      else
        serve[1] := true;
      end;
    else
      serve[1 - last_served] := true;
    end;
  else
    serve[0] := wants[0];
    serve[1] := wants[1];
  end;

  -- Issue the read and advance readers
  next_flight.valid := serve[0] | serve[1];
  if next_flight.valid then
    for q: path_t do
      next_flight.serves[q] := serve[q];
      if serve[q] then
        next_flight.address := want[q];
        last_served := q;
        if !reading[q].valid then
          reading[q].valid := true;
          reading[q].address := queue[q][0].address;
          reading[q].left := queue[q][0].beats;
          for i := 1 to DEPTH - 1 do
            if i < queued[q] then
              queue[q][i-1] := queue[q][i];
            else
              undefine queue[q][i-1];
            end;
          end;
          undefine queue[q][DEPTH-1];
          queued[q] := queued[q] - 1;
        end;
        if reading[q].left = 1 then
          reading[q].valid := false;
          undefine reading[q].address;
          undefine reading[q].left;
        else
          reading[q].address := (reading[q].address + 1) % BUFFER;
          reading[q].left := reading[q].left - 1;
        end;
      end;
    end;
  else
    undefine next_flight;
    next_flight.valid := false;
  end;

  -- Fork the head beat
  taken := false;
  take := 0;
  if head_valid then
    first := head_tag % CHUNK = 0;
    if first then
      covered[0] := false;
      covered[1] := false;
    end;
    for q: path_t do
      if STRICT_CUT then
        assert !(cut[q] & covered[q]) "cut-through inside a staged chunk";
      end;
    end;
    if !(first & credit = 0) & ((cut[0] & cut[1]) | used < BUFFER) then
      taken := true;
      if first then
        take := 1;
      end;
      if !(cut[0] & cut[1]) then
        for q: path_t do
          if !cut[q] & !covered[q] then
            assert queued[q] < DEPTH "descriptor queue overflow";
            queue[q][queued[q]].address := (tail + used) % BUFFER;
            queue[q][queued[q]].beats := CHUNK - head_tag % CHUNK;
            queued[q] := queued[q] + 1;
            covered[q] := true;
          end;
          buffer[(tail + used) % BUFFER].need[q] := !cut[q];
        end;
        buffer[(tail + used) % BUFFER].tag := head_tag;
        used := used + 1;
      end;
      for q: path_t do
        if cut[q] then
          push_output(q, head_tag);
        end;
      end;
      head_valid := false;
      undefine head_tag;
    end;
  end;
  flight := next_flight;

  -- Accept an rx beat
  if rx_valid & !head_valid then
    head_valid := true;
    head_tag := rx_next;
    rx_next := (rx_next + 1) % TAGS;
  end;

  -- Check and refill credit
  sum := credit - take;
  if refill then
    sum := sum + 1;
  end;
  if sum > MAX_CREDIT then
    credit := MAX_CREDIT;
  else
    credit := sum;
  end;

  -- Free read entries in order
  for i := 1 to BUFFER do
    if used > 0 & !buffer[tail].need[0] & !buffer[tail].need[1] then
      undefine buffer[tail].tag;
      tail := (tail + 1) % BUFFER;
      used := used - 1;
    end;
  end;

  -- Check the rate after stalls end
  if rx_valid & tx_ready & lnd_ready & refill then
    if calm = SETTLE then
      assert popped[0] & popped[1] & taken "rate below one beat a cycle after stalls ended";
    else
      calm := calm + 1;
    end;
  else
    calm := 0;
  end;
end;
end;
