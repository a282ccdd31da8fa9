-- lookup, pixel fifo, fill and quad read of cobarin_wrp, one rule per clk_core cycle

const
  SLOTS: 2;
  KEYS: 3;
  LANES: 2;
  MISS_DEPTH: 2;
  OUTSTANDING: 2;
  FIFO_DEPTH: 2;
  OUT_DEPTH: 2;
  SEQ: 4;
  REF_MAX: 7;
  DRAIN_LIMIT: 40;

type
  slot_t: 0..SLOTS-1;
  key_t: 0..KEYS-1;
  lane_t: 0..LANES-1;
  word_t: 0..1;
  seq_t: 0..SEQ-1;
  count_t: 0..REF_MAX;
  tags_t: array[slot_t] of 0..KEYS;

  -- key undefined: lane unused; slot undefined after the compare: miss
  lookup_t: record
    key: key_t;
    slot: slot_t;
  end;

  pixel_t: record
    valid: boolean;
    seq: seq_t;
    lane: array[lane_t] of lookup_t;
  end;

  miss_t: record
    slot: slot_t;
    key: key_t;
  end;

  -- beat is the next word to be written: 0 first beat, 1 last beat
  request_t: record
    slot: slot_t;
    key: key_t;
    beat: word_t;
  end;

  -- bank holds the key of the tile whose beat was last written into each word
  machine_t: record
    tag: array[slot_t] of key_t;
    ref: array[slot_t] of count_t;
    ready: array[slot_t] of boolean;
    bank: array[slot_t] of array[word_t] of key_t;
    ready_set: slot_t;

    skid: pixel_t;
    compare: pixel_t;
    allocate: pixel_t;
    fifo: array[0..FIFO_DEPTH-1] of pixel_t;
    fifo_count: 0..FIFO_DEPTH;
    read: pixel_t;
    release: pixel_t;

    miss_queue: array[0..MISS_DEPTH-1] of miss_t;
    miss_count: 0..MISS_DEPTH;
    pending: array[0..OUTSTANDING-1] of request_t;
    pending_count: 0..OUTSTANDING;

    out_count: 0..OUT_DEPTH;
    credit: 0..OUT_DEPTH;
    credit_return: 0..1;
    in_seq: seq_t;
  end;

var
  st: machine_t;

procedure clear_pixel(var p: pixel_t);
begin
  undefine p;
  p.valid := false;
end;

procedure renumber(var p: pixel_t);
begin
  if p.valid then
    p.seq := (p.seq + SEQ - 1) % SEQ;
  end;
end;

function uses(var p: pixel_t; s: slot_t): boolean;
begin
  if !p.valid then
    return false;
  end;
  for l: lane_t do
    if !isundefined(p.lane[l].key) & !isundefined(p.lane[l].slot) then
      if p.lane[l].slot = s then
        return true;
      end;
    end;
  end;
  return false;
end;

-- pixel that holds slot s for another tile than k
function holds_other(var p: pixel_t; s: slot_t; k: key_t): boolean;
begin
  if !p.valid then
    return false;
  end;
  for l: lane_t do
    if !isundefined(p.lane[l].key) & !isundefined(p.lane[l].slot) then
      if p.lane[l].slot = s & p.lane[l].key != k then
        return true;
      end;
    end;
  end;
  return false;
end;

function misses(var p: pixel_t): 0..LANES;
var n: 0..LANES;
begin
  n := 0;
  if p.valid then
    for l: lane_t do
      if !isundefined(p.lane[l].key) & isundefined(p.lane[l].slot) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function references(var m: machine_t; s: slot_t): count_t;
var n: count_t;
begin
  n := 0;
  if uses(m.allocate, s) then n := n + 1; end;
  for i: 0..FIFO_DEPTH-1 do
    if i < m.fifo_count then
      if uses(m.fifo[i], s) then n := n + 1; end;
    end;
  end;
  if uses(m.read, s) then n := n + 1; end;
  if uses(m.release, s) then n := n + 1; end;
  return n;
end;

function queued(var m: machine_t; s: slot_t): boolean;
begin
  for i: 0..MISS_DEPTH-1 do
    if i < m.miss_count then
      if m.miss_queue[i].slot = s then return true; end;
    end;
  end;
  for i: 0..OUTSTANDING-1 do
    if i < m.pending_count then
      if m.pending[i].slot = s then return true; end;
    end;
  end;
  return false;
end;

function head_ready(var m: machine_t): boolean;
begin
  if m.fifo_count = 0 then
    return false;
  end;
  for l: lane_t do
    if !isundefined(m.fifo[0].lane[l].key) then
      if !m.ready[m.fifo[0].lane[l].slot] then
        return false;
      end;
    end;
  end;
  return true;
end;

-- slot that the allocate stage gives to lane l in this cycle, or SLOTS
function new_slot(var m: machine_t; l: lane_t; c0: slot_t; c1: slot_t): 0..SLOTS;
begin
  if !m.allocate.valid then return SLOTS; end;
  if isundefined(m.allocate.lane[l].key) then return SLOTS; end;
  if !isundefined(m.allocate.lane[l].slot) then return SLOTS; end;
  if l = 0 then return c0; end;
  return c1;
end;

-- tags as they stand after this cycle's allocation, KEYS for an invalid slot
procedure after_allocation(var m: machine_t; c0: slot_t; c1: slot_t; var tags: tags_t);
begin
  for s: slot_t do
    if isundefined(m.tag[s]) then
      tags[s] := KEYS;
    else
      tags[s] := m.tag[s];
    end;
  end;
  if new_slot(m, 0, c0, c1) != SLOTS then
    tags[c0] := m.allocate.lane[0].key;
  end;
  if new_slot(m, 1, c0, c1) != SLOTS then
    tags[c1] := m.allocate.lane[1].key;
  end;
end;

function lookup(var m: machine_t; var tags: tags_t; k: key_t): 0..SLOTS;
begin
  for s: slot_t do
    if tags[s] = k then
      return s;
    end;
  end;
  return SLOTS;
end;

-- the three stall conditions
function stalled(var m: machine_t; c0: slot_t; c1: slot_t): boolean;
var tags: tags_t;
var taken: array[slot_t] of boolean;
var misses_now: 0..LANES;
var free: 0..SLOTS;
var in_flight: 0..1;
var hit: 0..SLOTS;
begin
  if !m.compare.valid then
    return false;
  end;
  after_allocation(m, c0, c1, tags);

  -- slots given out by the allocate stage or hit by this pixel are not free
  for s: slot_t do
    taken[s] := m.ref[s] != 0;
  end;
  if new_slot(m, 0, c0, c1) != SLOTS then taken[c0] := true; end;
  if new_slot(m, 1, c0, c1) != SLOTS then taken[c1] := true; end;
  misses_now := 0;
  for l: lane_t do
    if !isundefined(m.compare.lane[l].key) then
      hit := lookup(m, tags, m.compare.lane[l].key);
      if hit = SLOTS then
        misses_now := misses_now + 1;
      else
        taken[hit] := true;
      end;
    end;
  end;
  free := 0;
  for s: slot_t do
    if !taken[s] then
      free := free + 1;
    end;
  end;
  if free < misses_now then
    return true;
  end;

  if MISS_DEPTH - m.miss_count - misses(m.allocate) < misses_now then
    return true;
  end;

  in_flight := 0;
  if m.allocate.valid then in_flight := 1; end;
  if FIFO_DEPTH - m.fifo_count <= in_flight then
    return true;
  end;
  return false;
end;

-- any legal slot may be chosen, which covers every fixed allocation order
function choice_legal(var m: machine_t; c0: slot_t; c1: slot_t): boolean;
var need0: boolean;
var need1: boolean;
var any: boolean;
begin
  need0 := new_slot(m, 0, c0, 0) != SLOTS;
  need1 := new_slot(m, 1, 0, c1) != SLOTS;
  if !need0 & c0 != 0 then return false; end;
  if !need1 & c1 != 0 then return false; end;
  if !need0 & !need1 then return true; end;

  any := false;
  for a: slot_t do
    for b: slot_t do
      if (!need0 | m.ref[a] = 0) & (!need1 | m.ref[b] = 0) & (!need0 | !need1 | a != b) then
        any := true;
      end;
    end;
  end;
  if !any then
    -- keep one transition so that the step reports the missing slot
    return c0 = 0 & c1 = 0;
  end;
  if need0 & m.ref[c0] != 0 then return false; end;
  if need1 & m.ref[c1] != 0 then return false; end;
  if need0 & need1 & c0 = c1 then return false; end;
  return true;
end;

-- k0 = KEYS: no pixel offered; k1 = KEYS: a pixel with one tile
function legal(var m: machine_t; k0: 0..KEYS; k1: 0..KEYS; request_ready: boolean;
               response_valid: boolean; output_read: boolean; c0: slot_t; c1: slot_t): boolean;
begin
  if (k0 = KEYS & k1 != KEYS) | (k1 != KEYS & k1 <= k0) then return false; end;
  if request_ready & (m.miss_count = 0 | m.pending_count = OUTSTANDING) then return false; end;
  if response_valid & m.pending_count = 0 then return false; end;
  if output_read & m.out_count = 0 then return false; end;
  if c0 != 0 & new_slot(m, 0, c0, c1) = SLOTS then return false; end;
  if c1 != 0 & new_slot(m, 1, c0, c1) = SLOTS then return false; end;
  if !choice_legal(m, c0, c1) then return false; end;
  return k0 = KEYS | !m.skid.valid;
end;

procedure step(var m: machine_t; k0: 0..KEYS; k1: 0..KEYS; request_ready: boolean;
               response_valid: boolean; output_read: boolean; c0: slot_t; c1: slot_t);
var stall: boolean;
var pop: boolean;
var write_slot: 0..SLOTS;
var write_word: word_t;
var write_key: key_t;
var inc: array[slot_t] of count_t;
var dec: array[slot_t] of count_t;
var next_allocate: pixel_t;
var pushed: pixel_t;
var offered: pixel_t;
var released: boolean;
var hit: 0..SLOTS;
var slot: 0..SLOTS;
var tags: tags_t;
begin
  for s: slot_t do
    inc[s] := 0;
    dec[s] := 0;
  end;
  stall := m.compare.valid & stalled(m, c0, c1);
  pop := head_ready(m) & m.credit > 0;
  released := false;

  -- ownership of the slots given out in this cycle
  for l: lane_t do
    slot := new_slot(m, l, c0, c1);
    if slot != SLOTS then
      assert references(m, slot) = 0 "slot reallocated under a reference";
      assert m.ref[slot] = 0 "no free slot for a miss";
      assert !queued(m, slot) "slot reallocated during its fill";
      assert isundefined(m.ready_set) | m.ready_set != slot "slot reallocated before its ready bit";
    end;
  end;

  -- output fifo read on clk_vid and credit return
  m.credit := m.credit + m.credit_return;
  m.credit_return := 0;
  if output_read then
    m.out_count := m.out_count - 1;
    m.credit_return := 1;
  end;

  -- release stage
  if m.release.valid then
    for l: lane_t do
      if !isundefined(m.release.lane[l].key) then
        dec[m.release.lane[l].slot] := dec[m.release.lane[l].slot] + 1;
      end;
    end;
    assert m.release.seq = 0 "pixel out of order";
    assert m.out_count < OUT_DEPTH "output fifo overflow";
    m.out_count := m.out_count + 1;
    released := true;
  end;

  -- fill beat, one word into every bank
  write_slot := SLOTS;
  if response_valid then
    write_slot := m.pending[0].slot;
    write_word := m.pending[0].beat;
    write_key := m.pending[0].key;
    assert !m.ready[write_slot] "beat written into a ready slot";
    assert !holds_other(m.allocate, write_slot, write_key) "refill under a pending lookup";
    for i: 0..FIFO_DEPTH-1 do
      if i < m.fifo_count then
        assert !holds_other(m.fifo[i], write_slot, write_key) "refill under a pending read";
      end;
    end;
    assert !uses(m.read, write_slot) "bank written and read in one cycle";
    m.bank[write_slot][write_word] := write_key;
    if write_word = 0 then
      m.pending[0].beat := 1;
    else
      for i: 0..OUTSTANDING-2 do
        m.pending[i] := m.pending[i + 1];
      end;
      undefine m.pending[OUTSTANDING - 1];
      m.pending_count := m.pending_count - 1;
    end;
  end;

  -- ready bit in the cycle after the last beat's write
  if !isundefined(m.ready_set) then
    assert !isundefined(m.tag[m.ready_set]) "ready set on an idle slot";
    assert !m.ready[m.ready_set] "ready set twice";
    m.ready[m.ready_set] := true;
  end;
  undefine m.ready_set;
  if write_slot != SLOTS then
    if write_word = 1 then
      m.ready_set := write_slot;
    end;
  end;

  -- bank reads issued
  if m.read.valid then
    for l: lane_t do
      if !isundefined(m.read.lane[l].key) then
        slot := m.read.lane[l].slot;
        assert m.tag[slot] = m.read.lane[l].key "pixel reads another tile's slot";
        for w: word_t do
          assert !isundefined(m.bank[slot][w]) "pixel reads an unwritten word";
          assert m.bank[slot][w] = m.read.lane[l].key "pixel reads stale data";
        end;
      end;
    end;
  end;
  m.release := m.read;

  -- pixel fifo head into the sampling-address register
  if pop then
    m.read := m.fifo[0];
    for i: 0..FIFO_DEPTH-2 do
      m.fifo[i] := m.fifo[i + 1];
    end;
    clear_pixel(m.fifo[FIFO_DEPTH - 1]);
    m.fifo_count := m.fifo_count - 1;
    m.credit := m.credit - 1;
  else
    clear_pixel(m.read);
  end;

  -- frame-memory request taken
  if request_ready then
    m.pending[m.pending_count].slot := m.miss_queue[0].slot;
    m.pending[m.pending_count].key := m.miss_queue[0].key;
    m.pending[m.pending_count].beat := 0;
    m.pending_count := m.pending_count + 1;
    for i: 0..MISS_DEPTH-2 do
      m.miss_queue[i] := m.miss_queue[i + 1];
    end;
    undefine m.miss_queue[MISS_DEPTH - 1];
    m.miss_count := m.miss_count - 1;
  end;

  -- compare with forwarding, hits take their references
  clear_pixel(next_allocate);
  after_allocation(m, c0, c1, tags);
  if m.compare.valid & !stall then
    next_allocate := m.compare;
    for l: lane_t do
      if !isundefined(m.compare.lane[l].key) then
        hit := lookup(m, tags, m.compare.lane[l].key);
        if hit != SLOTS then
          next_allocate.lane[l].slot := hit;
          inc[hit] := inc[hit] + 1;
        end;
      end;
    end;
  end;

  -- allocation of the previous pixel's misses, descriptor into the pixel fifo
  if m.allocate.valid then
    pushed := m.allocate;
    for l: lane_t do
      slot := new_slot(m, l, c0, c1);
      if slot != SLOTS then
        assert m.miss_count < MISS_DEPTH "miss queue overflow";
        m.tag[slot] := m.allocate.lane[l].key;
        m.ready[slot] := false;
        inc[slot] := inc[slot] + 1;
        m.miss_queue[m.miss_count].slot := slot;
        m.miss_queue[m.miss_count].key := m.allocate.lane[l].key;
        m.miss_count := m.miss_count + 1;
        pushed.lane[l].slot := slot;
      end;
    end;
    assert m.fifo_count < FIFO_DEPTH "pixel fifo overflow";
    m.fifo[m.fifo_count] := pushed;
    m.fifo_count := m.fifo_count + 1;
  end;

  for s: slot_t do
    assert m.ref[s] + inc[s] >= dec[s] "reference count below zero";
    assert m.ref[s] + inc[s] - dec[s] <= REF_MAX "reference count overflow";
    m.ref[s] := m.ref[s] + inc[s] - dec[s];
  end;

  -- the front sees the stall one cycle late, so a pixel offered in the first stalled cycle waits in
  -- the skid register and enters the compare stage ahead of the next one
  m.allocate := next_allocate;
  clear_pixel(offered);
  if k0 != KEYS then
    assert !m.skid.valid "pixel offered while the skid register is full";
    offered.valid := true;
    offered.seq := m.in_seq;
    m.in_seq := (m.in_seq + 1) % SEQ;
    offered.lane[0].key := k0;
    if k1 != KEYS then
      offered.lane[1].key := k1;
    end;
  end;
  if !m.compare.valid | !stall then
    if m.skid.valid then
      m.compare := m.skid;
      clear_pixel(m.skid);
    else
      m.compare := offered;
    end;
  elsif !m.skid.valid then
    m.skid := offered;
  end;

  -- sequence numbers count from the next pixel to leave, so that states differ only in order
  if released then
    renumber(m.skid);
    renumber(m.compare);
    renumber(m.allocate);
    for i: 0..FIFO_DEPTH-1 do
      renumber(m.fifo[i]);
    end;
    renumber(m.read);
    renumber(m.release);
    m.in_seq := (m.in_seq + SEQ - 1) % SEQ;
  end;
end;

function empty(var m: machine_t): boolean;
begin
  return !m.skid.valid & !m.compare.valid & !m.allocate.valid & m.fifo_count = 0 & !m.read.valid
    & !m.release.valid & m.out_count = 0 & m.miss_count = 0 & m.pending_count = 0;
end;

-- no new pixels, memory and output always ready, lowest legal slots
function drains(): boolean;
var m: machine_t;
var picked: boolean;
var request_ready: boolean;
var response_valid: boolean;
var output_read: boolean;
var c0: slot_t;
var c1: slot_t;
begin
  m := st;
  for cycle: 0..DRAIN_LIMIT do
    if empty(m) then
      return true;
    end;
    request_ready := m.miss_count > 0 & m.pending_count < OUTSTANDING;
    response_valid := m.pending_count > 0;
    output_read := m.out_count > 0;
    c0 := 0;
    c1 := 0;
    picked := false;
    for s: slot_t do
      if m.ref[s] = 0 then
        if new_slot(m, 0, 0, 0) != SLOTS & !picked then
          c0 := s;
          picked := true;
        elsif new_slot(m, 1, 0, 0) != SLOTS & (c0 != s | !picked) then
          c1 := s;
        end;
      end;
    end;
    if !legal(m, KEYS, KEYS, request_ready, response_valid, output_read, c0, c1) then
      return false;
    end;
    step(m, KEYS, KEYS, request_ready, response_valid, output_read, c0, c1);
  end;
  return false;
end;

procedure reset(var m: machine_t);
begin
  undefine m;
  for s: slot_t do
    m.ref[s] := 0;
  end;
  clear_pixel(m.skid);
  clear_pixel(m.compare);
  clear_pixel(m.allocate);
  for i: 0..FIFO_DEPTH-1 do
    clear_pixel(m.fifo[i]);
  end;
  m.fifo_count := 0;
  clear_pixel(m.read);
  clear_pixel(m.release);
  m.miss_count := 0;
  m.pending_count := 0;
  m.out_count := 0;
  m.credit := OUT_DEPTH;
  m.credit_return := 0;
  m.in_seq := 0;
end;

startstate "reset"
  reset(st);
end;

-- k0 = KEYS: no pixel offered; k1 = KEYS: a pixel with one tile
ruleset k0: 0..KEYS; k1: 0..KEYS; request_ready: boolean; response_valid: boolean;
        output_read: boolean; c0: slot_t; c1: slot_t do
  rule "clock"
    (k0 != KEYS | k1 = KEYS) & (k1 = KEYS | k1 > k0) &
    (!request_ready | (st.miss_count > 0 & st.pending_count < OUTSTANDING)) &
    (!response_valid | st.pending_count > 0) &
    (!output_read | st.out_count > 0) &
    (st.allocate.valid | (c0 = 0 & c1 = 0)) &
    legal(st, k0, k1, request_ready, response_valid, output_read, c0, c1)
  ==>
    step(st, k0, k1, request_ready, response_valid, output_read, c0, c1);
  end;
end;

invariant "skid register full only while the compare stage holds a pixel"
  !st.skid.valid | st.compare.valid;

invariant "one slot per tile"
  forall a: slot_t do forall b: slot_t do
    a = b | isundefined(st.tag[a]) | isundefined(st.tag[b]) | st.tag[a] != st.tag[b]
  end end;

invariant "reference counts match the pixels that hold them"
  forall s: slot_t do st.ref[s] = references(st, s) end;

invariant "slot being filled is referenced"
  forall s: slot_t do
    isundefined(st.tag[s]) | st.ready[s] | st.ref[s] > 0
  end;

invariant "credit covers the read stages and the output fifo"
  st.credit + st.credit_return + st.out_count
    + (st.read.valid ? 1 : 0) + (st.release.valid ? 1 : 0) = OUT_DEPTH;

invariant "every pixel leaves"
  drains();
