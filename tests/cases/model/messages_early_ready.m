-- expect: ready during a fill
-- slot protocol between lookup, fill, frame memory and the pixel fifo read side of cobarin_wrp
-- every rule is one message, taken in any order and after any delay

const
  SLOTS: 3;
  KEYS: 3;
  LANES: 2;
  MISS_DEPTH: 2;
  OUTSTANDING: 2;
  FIFO_DEPTH: 2;

type
  slot_t: 0..SLOTS-1;
  key_t: 0..KEYS-1;
  lane_t: 0..LANES-1;
  word_t: 0..1;
  fill_t: enum { IDLE, REQUESTED, WRITING };

  -- key undefined: lane unused
  lookup_t: record
    key: key_t;
    slot: slot_t;
  end;

  pixel_t: record
    valid: boolean;
    lane: array[lane_t] of lookup_t;
  end;

  miss_t: record
    slot: slot_t;
    key: key_t;
  end;

var
  -- lookup
  tag: array[slot_t] of key_t;
  ready: array[slot_t] of boolean;
  ref: array[slot_t] of 0..FIFO_DEPTH + 3;

  -- fill and banks
  fill: array[slot_t] of fill_t;
  miss_queue: array[0..MISS_DEPTH-1] of miss_t;
  miss_count: 0..MISS_DEPTH;
  outstanding: array[0..OUTSTANDING-1] of miss_t;
  outstanding_count: 0..OUTSTANDING;
  bank: array[slot_t] of array[word_t] of key_t;

  -- frame memory: requests taken, and whether the first beat has gone
  memory: array[0..OUTSTANDING-1] of key_t;
  memory_count: 0..OUTSTANDING;
  first_sent: boolean;

  -- messages in flight
  ready_message: array[slot_t] of boolean;
  release_message: array[slot_t] of 0..2;

  -- pixel fifo and read side
  fifo: array[0..FIFO_DEPTH-1] of pixel_t;
  fifo_count: 0..FIFO_DEPTH;
  reader: pixel_t;

procedure clear_pixel(var p: pixel_t);
begin
  undefine p;
  p.valid := false;
end;

function holds(p: pixel_t; s: slot_t): boolean;
begin
  if !p.valid then
    return false;
  end;
  for l: lane_t do
    if !isundefined(p.lane[l].key) then
      if p.lane[l].slot = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function holds_other(p: pixel_t; s: slot_t; k: key_t): boolean;
begin
  if !p.valid then
    return false;
  end;
  for l: lane_t do
    if !isundefined(p.lane[l].key) then
      if p.lane[l].slot = s & p.lane[l].key != k then
        return true;
      end;
    end;
  end;
  return false;
end;

function held(s: slot_t): boolean;
begin
  for i: 0..FIFO_DEPTH-1 do
    if i < fifo_count then
      if holds(fifo[i], s) then return true; end;
    end;
  end;
  return holds(reader, s);
end;

function holders(s: slot_t): 0..FIFO_DEPTH + 1;
var n: 0..FIFO_DEPTH + 1;
begin
  n := 0;
  for i: 0..FIFO_DEPTH-1 do
    if i < fifo_count then
      if holds(fifo[i], s) then n := n + 1; end;
    end;
  end;
  if holds(reader, s) then n := n + 1; end;
  return n;
end;

function hit(k: key_t): 0..SLOTS;
begin
  for s: slot_t do
    if !isundefined(tag[s]) then
      if tag[s] = k then
        return s;
      end;
    end;
  end;
  return SLOTS;
end;

function idle(): boolean;
begin
  return miss_count = 0 & outstanding_count = 0 & fifo_count = 0 & !reader.valid
    & forall s: slot_t do release_message[s] = 0 end;
end;

startstate "reset"
  undefine tag;
  undefine ready;
  undefine bank;
  undefine miss_queue;
  undefine outstanding;
  undefine memory;
  for s: slot_t do
    ref[s] := 0;
    fill[s] := IDLE;
    ready_message[s] := false;
    release_message[s] := 0;
  end;
  miss_count := 0;
  outstanding_count := 0;
  memory_count := 0;
  first_sent := false;
  for i: 0..FIFO_DEPTH-1 do
    clear_pixel(fifo[i]);
  end;
  fifo_count := 0;
  clear_pixel(reader);
end;

-- lookup: take references on hits, allocate and send a miss, push the pixel
ruleset k0: key_t; k1: 0..KEYS; c0: slot_t; c1: slot_t do
  rule "lookup"
    (k1 = KEYS | k1 > k0) & fifo_count < FIFO_DEPTH &
    (hit(k0) != SLOTS -> c0 = 0) &
    (k1 = KEYS | hit(k1) != SLOTS -> c1 = 0) &
    (hit(k0) = SLOTS -> ref[c0] = 0 & (k1 = KEYS | hit(k1) != c0)) &
    (k1 != KEYS & hit(k1) = SLOTS -> ref[c1] = 0 & hit(k0) != c1 & (hit(k0) != SLOTS | c0 != c1)) &
    miss_count + (hit(k0) = SLOTS ? 1 : 0) + (k1 != KEYS & hit(k1) = SLOTS ? 1 : 0) <= MISS_DEPTH
  ==>
  var p: pixel_t;
  var slot: 0..SLOTS;
  begin
    clear_pixel(p);
    p.valid := true;
    p.lane[0].key := k0;
    if k1 != KEYS then
      p.lane[1].key := k1;
    end;
    for l: lane_t do
      if !isundefined(p.lane[l].key) then
        slot := hit(p.lane[l].key);
        if slot = SLOTS then
          if l = 0 then slot := c0; else slot := c1; end;
          assert !held(slot) "slot reallocated under a pending pixel";
          assert fill[slot] = IDLE & !ready_message[slot] "slot reallocated during its fill";
          assert release_message[slot] = 0 "slot reallocated before its releases";
          tag[slot] := p.lane[l].key;
          ready[slot] := false;
          miss_queue[miss_count].slot := slot;
          miss_queue[miss_count].key := p.lane[l].key;
          miss_count := miss_count + 1;
        end;
        ref[slot] := ref[slot] + 1;
        p.lane[l].slot := slot;
      end;
    end;
    fifo[fifo_count] := p;
    fifo_count := fifo_count + 1;
  end;
end;

-- fill takes the miss and the frame memory takes the request
rule "request"
  miss_count > 0 & outstanding_count < OUTSTANDING
==>
var slot: slot_t;
begin
  slot := miss_queue[0].slot;
  assert fill[slot] = IDLE "miss for a slot that is being filled";
  fill[slot] := REQUESTED;
  outstanding[outstanding_count] := miss_queue[0];
  outstanding_count := outstanding_count + 1;
  memory[memory_count] := miss_queue[0].key;
  memory_count := memory_count + 1;
  for i: 0..MISS_DEPTH-2 do
    miss_queue[i] := miss_queue[i + 1];
  end;
  undefine miss_queue[MISS_DEPTH - 1];
  miss_count := miss_count - 1;
end;

-- frame memory sends the oldest request's next beat, fill writes it
rule "beat"
  memory_count > 0
==>
var slot: slot_t;
var key: key_t;
begin
  key := memory[0];
  assert outstanding_count > 0 "beat with nothing outstanding";
  slot := outstanding[0].slot;
  assert outstanding[0].key = key "response out of request order";
  for i: 0..FIFO_DEPTH-1 do
    if i < fifo_count then
      assert !holds_other(fifo[i], slot, key) "refill under a pending read";
    end;
  end;
  assert !holds_other(reader, slot, key) "refill under a pending read";

  if !first_sent then
    assert fill[slot] = REQUESTED "first beat not expected";
    bank[slot][0] := key;
    fill[slot] := WRITING;
    assert !ready_message[slot] "second ready for one fill";
    ready_message[slot] := true;
    first_sent := true;
  else
    assert fill[slot] = WRITING "last beat not expected";
    bank[slot][1] := key;
    fill[slot] := IDLE;
    first_sent := false;
    for i: 0..OUTSTANDING-2 do
      outstanding[i] := outstanding[i + 1];
      if isundefined(memory[i + 1]) then
        undefine memory[i];
      else
        memory[i] := memory[i + 1];
      end;
    end;
    undefine outstanding[OUTSTANDING - 1];
    undefine memory[OUTSTANDING - 1];
    outstanding_count := outstanding_count - 1;
    memory_count := memory_count - 1;
  end;
end;

ruleset s: slot_t do
  rule "ready"
    ready_message[s]
  ==>
  begin
    assert !isundefined(tag[s]) "ready for an invalid slot";
    assert !ready[s] "ready for a slot that is ready";
    assert fill[s] = IDLE "ready during a fill";
    ready[s] := true;
    ready_message[s] := false;
  end;
end;

rule "pop"
  fifo_count > 0 & !reader.valid &
  forall l: lane_t do isundefined(fifo[0].lane[l].key) | ready[fifo[0].lane[l].slot] end
==>
begin
  reader := fifo[0];
  for i: 0..FIFO_DEPTH-2 do
    fifo[i] := fifo[i + 1];
  end;
  clear_pixel(fifo[FIFO_DEPTH - 1]);
  fifo_count := fifo_count - 1;
end;

-- bank reads, then one release per tile
-- at most two releases of one slot in flight, as the read side is pipelined
rule "read"
  reader.valid &
  forall l: lane_t do isundefined(reader.lane[l].key) | release_message[reader.lane[l].slot] < 2 end
==>
var slot: slot_t;
begin
  for l: lane_t do
    if !isundefined(reader.lane[l].key) then
      slot := reader.lane[l].slot;
      assert tag[slot] = reader.lane[l].key "pixel reads another tile's slot";
      assert fill[slot] = IDLE "pixel reads a slot being filled";
      for w: word_t do
        assert !isundefined(bank[slot][w]) "pixel reads an unwritten word";
        assert bank[slot][w] = reader.lane[l].key "pixel reads stale data";
      end;
      release_message[slot] := release_message[slot] + 1;
    end;
  end;
  clear_pixel(reader);
end;

ruleset s: slot_t do
  rule "release"
    release_message[s] > 0
  ==>
  begin
    assert ref[s] > 0 "release of an unreferenced slot";
    ref[s] := ref[s] - 1;
    release_message[s] := release_message[s] - 1;
  end;
end;

-- settings transfer at a field start, once the busy signals are low
rule "field start"
  idle()
==>
begin
  for s: slot_t do
    assert !ready_message[s] "ready still in flight at a field start";
    assert ref[s] = 0 "reference left at a field start";
  end;
  undefine tag;
  undefine ready;
end;

invariant "one slot per tile"
  forall a: slot_t do forall b: slot_t do
    a = b | isundefined(tag[a]) | isundefined(tag[b]) | tag[a] != tag[b]
  end end;

invariant "reference counts match the pixels and releases"
  forall s: slot_t do ref[s] = holders(s) + release_message[s] end;

invariant "slot being filled is held"
  forall s: slot_t do
    isundefined(tag[s]) | ready[s] | ref[s] > 0
  end;

liveness "every pixel leaves"
  idle() & forall s: slot_t do !ready_message[s] end;
