-- Reorder protocol of the tracker, one message at a time.
-- Size: 2 flows, window of 2, sequence numbers modulo 8 (held 1 to 2 ahead,
-- far 3, late 4 to 7), 2 hold contexts, 3 payload slots, slot-hold limit 2,
-- release sequencer of 3 entries, reader queue of 2.
-- The sender offers 7 headers in all, of any flow at any time, each expected,
-- 1 or 2 ahead (held), 3 ahead (far) or 4 behind (late), which covers loss,
-- reordering, duplicates and far-ahead segments. A flow synchronizes on 0 or 6.
-- Flows are disabled at most twice in all.
-- Left out: cycle timing (tracker_pipeline.m has it), payload words and
-- lengths, the frame parser, and timer values (an expiry may happen at any
-- time while the timer runs).

const
  FLOWS: 2;
  WINDOW: 2;
  SEQS: 8;
  CONTEXTS: 2;
  SLOTS: 3;
  HOLD_LIMIT: 2;
  SEQUENCER_DEPTH: 3;
  READER_DEPTH: 2;
  HEADERS: 7;
  DISABLES: 2;

type
  flow_t: scalarset(FLOWS);
  ctx_t: scalarset(CONTEXTS);
  slot_t: scalarset(SLOTS);
  seq_t: 0..SEQS-1;
  bit_t: 0..WINDOW-1;
  index_t: 0..WINDOW-1;
  count_t: 0..SLOTS;
  seq_count_t: 0..SEQUENCER_DEPTH;
  reader_count_t: 0..READER_DEPTH;
  budget_t: 0..HEADERS;
  disable_budget_t: 0..DISABLES;

  -- window bit i stands for sequence expected + 1 + i
  row_t: record
    sync: boolean;
    expected: seq_t;
    held: array [bit_t] of boolean;
    timer: boolean;
    has_ctx: boolean;
    ctx: ctx_t;
  end;

  entry_kind_t: enum { RELEASE, FLUSH };
  entry_t: record
    kind: entry_kind_t;
    flow: flow_t;
    direct: boolean;
    slot: slot_t;
    seq: seq_t;
    disc: boolean;
    ctx: ctx_t;
    mask: array [index_t] of boolean;
    next: seq_t;
  end;

  item_kind_t: enum { DATA, DISCARD, FLUSH_TOKEN };
  item_t: record
    kind: item_kind_t;
    flow: flow_t;
    slot: slot_t;
    seq: seq_t;
    disc: boolean;
  end;

  slot_state_t: enum { FREE, QUEUED, HELD, READER };
  slot_rec_t: record
    state: slot_state_t;
    writing: boolean;
    flow: flow_t;
    seq: seq_t;
  end;

  descriptor_t: record
    written: boolean;
    slot: slot_t;
    seq: seq_t;
    flow: flow_t;
  end;

  hold_write_t: record
    active: boolean;
    flow: flow_t;
    ctx: ctx_t;
    index: index_t;
    slot: slot_t;
    seq: seq_t;
  end;

var
  row: array [flow_t] of row_t;
  enabled: array [flow_t] of boolean;
  flush_busy: array [flow_t] of boolean;
  flush_queued: array [flow_t] of boolean;

  ctx_free: array [ctx_t] of boolean;
  pending: array [ctx_t] of array [index_t] of boolean;
  descriptor: array [ctx_t] of array [index_t] of descriptor_t;
  hold_write: hold_write_t;

  slot: array [slot_t] of slot_rec_t;
  held_count: count_t;

  rx_active: boolean;
  rx_flow: flow_t;
  rx_slot: slot_t;

  sequencer: array [0..SEQUENCER_DEPTH-1] of entry_t;
  seq_count: seq_count_t;
  reader: array [0..READER_DEPTH-1] of item_t;
  reader_count: reader_count_t;

  last_valid: array [flow_t] of boolean;
  last_seq: array [flow_t] of seq_t;
  headers_left: budget_t;
  -- a far-ahead segment was dropped and the flow has not moved since
  far_seen: array [flow_t] of boolean;
  disables_left: disable_budget_t;

-- functions

function seq_add(s: seq_t; n: 0..2*SEQS): seq_t;
begin
  return (s + n) % SEQS;
end;

function window_empty(f: flow_t): boolean;
begin
  for i: bit_t do
    if row[f].held[i] then return false; end;
  end;
  return true;
end;

function mask_empty(m: array [index_t] of boolean): boolean;
begin
  for i: index_t do
    if m[i] then return false; end;
  end;
  return true;
end;

function blocked(f: flow_t): boolean;
begin
  return (rx_active & rx_flow = f) | (hold_write.active & hold_write.flow = f);
end;

procedure clear_row(f: flow_t);
begin
  row[f].sync := false;
  undefine row[f].expected;
  for i: bit_t do row[f].held[i] := false; end;
  row[f].timer := false;
  far_seen[f] := false;
end;

procedure push_entry(e: entry_t);
begin
  assert seq_count < SEQUENCER_DEPTH "release sequencer overflow";
  sequencer[seq_count] := e;
  seq_count := seq_count + 1;
end;

procedure pop_entry();
begin
  for i := 0 to SEQUENCER_DEPTH-2 do
    sequencer[i] := sequencer[i+1];
  end;
  undefine sequencer[SEQUENCER_DEPTH-1];
  seq_count := seq_count - 1;
end;

procedure push_item(it: item_t);
begin
  assert reader_count < READER_DEPTH "reader queue overflow";
  reader[reader_count] := it;
  reader_count := reader_count + 1;
end;

procedure pop_item();
begin
  for i := 0 to READER_DEPTH-2 do
    reader[i] := reader[i+1];
  end;
  undefine reader[READER_DEPTH-1];
  reader_count := reader_count - 1;
end;

procedure free_slot(s: slot_t);
begin
  assert slot[s].state = READER "slot freed by a stage that does not own it";
  assert !slot[s].writing "slot freed while still being written";
  slot[s].state := FREE;
  undefine slot[s].flow;
  undefine slot[s].seq;
end;

-- Release the run of held segments that starts at window bit first, mark
-- their entries pending and queue them behind the optional direct segment.
procedure release_run(f: flow_t; first: bit_t; direct: boolean; s: slot_t;
                      seq: seq_t; disc: boolean);
var e: entry_t;
var run: 0..WINDOW;
var base: seq_t;
begin
  undefine e;
  e.kind := RELEASE;
  e.flow := f;
  e.direct := direct;
  if direct then
    e.slot := s;
    e.seq := seq;
  end;
  e.disc := disc;
  for i: index_t do e.mask[i] := false; end;
  base := row[f].expected;
  run := 0;
  for i := first to WINDOW-1 do
    if run = i - first & row[f].held[i] then
      run := run + 1;
    end;
  end;
  if run > 0 then
    e.ctx := row[f].ctx;
    e.next := seq_add(base, 1 + first);
    for i := 0 to run-1 do
      e.mask[seq_add(base, 1 + first + i) % WINDOW] := true;
      assert !pending[row[f].ctx][seq_add(base, 1 + first + i) % WINDOW]
        "released entry already pending";
      pending[row[f].ctx][seq_add(base, 1 + first + i) % WINDOW] := true;
    end;
  end;
  if direct | run > 0 then
    push_entry(e);
  end;

  -- shift the window past the released run
  row[f].expected := seq_add(base, 1 + first + run);
  for i: bit_t do
    if i + first + run + 1 <= WINDOW-1 then
      row[f].held[i] := row[f].held[i + first + run + 1];
    else
      row[f].held[i] := false;
    end;
  end;
  row[f].timer := !window_empty(f);
  far_seen[f] := false;
end;

startstate
begin
  for f: flow_t do
    clear_row(f);
    row[f].has_ctx := false;
    undefine row[f].ctx;
    enabled[f] := false;
    flush_busy[f] := false;
    flush_queued[f] := false;
    last_valid[f] := false;
    undefine last_seq[f];
    far_seen[f] := false;
  end;
  for c: ctx_t do
    ctx_free[c] := true;
    for i: index_t do
      pending[c][i] := false;
      descriptor[c][i].written := false;
      undefine descriptor[c][i].slot;
      undefine descriptor[c][i].seq;
      undefine descriptor[c][i].flow;
    end;
  end;
  undefine hold_write;
  hold_write.active := false;
  for s: slot_t do
    slot[s].state := FREE;
    slot[s].writing := false;
    undefine slot[s].flow;
    undefine slot[s].seq;
  end;
  held_count := 0;
  rx_active := false;
  undefine rx_flow;
  undefine rx_slot;
  undefine sequencer;
  seq_count := 0;
  undefine reader;
  reader_count := 0;
  headers_left := HEADERS;
  disables_left := DISABLES;
end;

-- header of flow f with sequence s, judged on taking it
ruleset f: flow_t; s: seq_t; sl: slot_t do
rule "header"
  headers_left > 0
  & !rx_active & !hold_write.active & seq_count < SEQUENCER_DEPTH
  & slot[sl].state = FREE
  & (row[f].sync -> (s + SEQS - row[f].expected) % SEQS <= SEQS / 2)
  & (!row[f].sync -> (s = 0 | s = SEQS - 2))
==>
var d: seq_t;
var c: ctx_t;
var found: boolean;
begin
  headers_left := headers_left - 1;
  if !enabled[f] | flush_busy[f] then
    -- refused, nothing changes
  elsif !row[f].sync then
    row[f].sync := true;
    row[f].expected := s;
    slot[sl].state := QUEUED;
    slot[sl].writing := true;
    slot[sl].flow := f;
    slot[sl].seq := s;
    rx_active := true;
    rx_flow := f;
    rx_slot := sl;
    release_run(f, 0, true, sl, s, true);
  else
    d := (s + SEQS - row[f].expected) % SEQS;
    if d = 0 then
      slot[sl].state := QUEUED;
      slot[sl].writing := true;
      slot[sl].flow := f;
      slot[sl].seq := s;
      rx_active := true;
      rx_flow := f;
      rx_slot := sl;
      release_run(f, 0, true, sl, s, false);
    elsif d <= WINDOW then
      found := row[f].has_ctx;
      if !found then
        for x: ctx_t do
          if !found & ctx_free[x] then
            found := true;
            c := x;
          end;
        end;
      else
        c := row[f].ctx;
      end;
      if row[f].held[d-1] then
        -- late: already held
      elsif !found then
        -- no context free
      elsif held_count >= HOLD_LIMIT then
        -- slot-hold limit
      else
        if !row[f].has_ctx then
          ctx_free[c] := false;
          row[f].has_ctx := true;
          row[f].ctx := c;
        end;
        row[f].held[d-1] := true;
        row[f].timer := true;
        held_count := held_count + 1;
        slot[sl].state := HELD;
        slot[sl].writing := true;
        slot[sl].flow := f;
        slot[sl].seq := s;
        rx_active := true;
        rx_flow := f;
        rx_slot := sl;
        hold_write.active := true;
        hold_write.flow := f;
        hold_write.ctx := c;
        hold_write.index := s % WINDOW;
        hold_write.slot := sl;
        hold_write.seq := s;
      end;
    elsif d < SEQS / 2 then
      -- far ahead: start the timer unless it runs
      row[f].timer := true;
      far_seen[f] := true;
    else
      -- behind: late or duplicate
    end;
  end;
end;
end;

-- last payload word of the segment being received
rule "segment end"
  rx_active
==>
begin
  slot[rx_slot].writing := false;
  rx_active := false;
  undefine rx_flow;
  undefine rx_slot;
end;

-- descriptor write of a held segment, once its entry is no longer pending
rule "descriptor write"
  hold_write.active & !rx_active
  & !pending[hold_write.ctx][hold_write.index]
==>
begin
  assert !descriptor[hold_write.ctx][hold_write.index].written
    "descriptor overwritten before it was read";
  descriptor[hold_write.ctx][hold_write.index].written := true;
  descriptor[hold_write.ctx][hold_write.index].slot := hold_write.slot;
  descriptor[hold_write.ctx][hold_write.index].seq := hold_write.seq;
  descriptor[hold_write.ctx][hold_write.index].flow := hold_write.flow;
  undefine hold_write;
  hold_write.active := false;
end;

-- gap timer expiry, found by the scanner
ruleset f: flow_t do
rule "gap expiry"
  enabled[f] & !flush_busy[f] & row[f].sync & row[f].timer & !blocked(f)
  & (window_empty(f) | seq_count < SEQUENCER_DEPTH)
==>
var first: 0..WINDOW;
begin
  if window_empty(f) then
    clear_row(f);
  else
    first := WINDOW;
    for i: bit_t do
      if first = WINDOW & row[f].held[i] then first := i; end;
    end;
    release_run(f, first, false, rx_slot, 0, true);
  end;
end;
end;

-- return of a hold context that holds nothing and has nothing pending
ruleset f: flow_t do
rule "context return"
  row[f].has_ctx & window_empty(f) & mask_empty(pending[row[f].ctx])
==>
begin
  assert !ctx_free[row[f].ctx] "context returned twice";
  for i: index_t do
    assert !descriptor[row[f].ctx][i].written "context returned with an unread descriptor";
  end;
  ctx_free[row[f].ctx] := true;
  row[f].has_ctx := false;
  undefine row[f].ctx;
end;
end;

-- register file: enable rises only after the flush, falls at any time
ruleset f: flow_t do
rule "enable"
  !enabled[f] & !flush_busy[f]
==>
begin
  assert !row[f].sync & !row[f].timer & window_empty(f) "enabled flow not clean";
  enabled[f] := true;
end;

rule "disable"
  enabled[f] & disables_left > 0
==>
begin
  disables_left := disables_left - 1;
  enabled[f] := false;
  flush_busy[f] := true;
  flush_queued[f] := false;
end;
end;

-- flush of a disabled flow, through the row port like an expiry
ruleset f: flow_t do
rule "flush"
  flush_busy[f] & !flush_queued[f] & !blocked(f) & seq_count < SEQUENCER_DEPTH
==>
var e: entry_t;
begin
  undefine e;
  e.kind := FLUSH;
  e.flow := f;
  e.direct := false;
  e.disc := false;
  for i: index_t do e.mask[i] := false; end;
  if !window_empty(f) then
    e.ctx := row[f].ctx;
    for i: bit_t do
      if row[f].held[i] then
        e.mask[seq_add(row[f].expected, 1 + i) % WINDOW] := true;
        pending[row[f].ctx][seq_add(row[f].expected, 1 + i) % WINDOW] := true;
      end;
    end;
  end;
  push_entry(e);
  clear_row(f);
  flush_queued[f] := true;
end;
end;

-- release sequencer: one item of the oldest entry into the reader queue
rule "sequencer"
  seq_count > 0 & reader_count < READER_DEPTH
==>
var e: entry_t;
var it: item_t;
var index: index_t;
var found: boolean;
var d: descriptor_t;
begin
  e := sequencer[0];
  undefine it;
  it.flow := e.flow;
  if e.direct then
    assert slot[e.slot].state = QUEUED "direct segment's slot not queued";
    it.kind := DATA;
    it.slot := e.slot;
    it.seq := e.seq;
    it.disc := e.disc;
    slot[e.slot].state := READER;
    e.direct := false;
    e.disc := false;
    undefine e.slot;
    undefine e.seq;
    push_item(it);
  elsif !mask_empty(e.mask) then
    if e.kind = RELEASE then
      index := e.next % WINDOW;
      assert e.mask[index] "release run is not contiguous";
    else
      found := false;
      for i: index_t do
        if !found & e.mask[i] then
          found := true;
          index := i;
        end;
      end;
    end;
    d := descriptor[e.ctx][index];
    assert pending[e.ctx][index] "read of an entry that is not pending";
    assert d.written "release read before its descriptor was written";
    assert d.flow = e.flow "descriptor of another flow";
    if e.kind = RELEASE then
      assert d.seq = e.next "descriptor of another sequence number";
      e.next := seq_add(e.next, 1);
      it.kind := DATA;
    else
      it.kind := DISCARD;
    end;
    assert slot[d.slot].state = HELD "held segment's slot not held";
    assert slot[d.slot].flow = d.flow & slot[d.slot].seq = d.seq "slot holds other data";
    it.slot := d.slot;
    it.seq := d.seq;
    it.disc := e.disc;
    e.disc := false;
    slot[d.slot].state := READER;
    held_count := held_count - 1;
    pending[e.ctx][index] := false;
    descriptor[e.ctx][index].written := false;
    undefine descriptor[e.ctx][index].slot;
    undefine descriptor[e.ctx][index].seq;
    undefine descriptor[e.ctx][index].flow;
    e.mask[index] := false;
    push_item(it);
  elsif e.kind = FLUSH then
    it.kind := FLUSH_TOKEN;
    e.kind := RELEASE;
    push_item(it);
  end;

  if !e.direct & mask_empty(e.mask) & e.kind = RELEASE then
    pop_entry();
  else
    if mask_empty(e.mask) then undefine e.ctx; undefine e.next; end;
    sequencer[0] := e;
  end;
end;

-- reader and aligner: take the oldest item; a segment waits for its writer
rule "reader"
  reader_count > 0
  & (reader[0].kind = FLUSH_TOKEN | !slot[reader[0].slot].writing)
==>
var it: item_t;
begin
  it := reader[0];
  switch it.kind
  case DATA:
    assert slot[it.slot].flow = it.flow & slot[it.slot].seq = it.seq
      "payload of another segment";
    if !it.disc then
      assert last_valid[it.flow] "first segment after synchronization not marked";
      assert it.seq = seq_add(last_seq[it.flow], 1) "segments out of order";
    end;
    last_valid[it.flow] := true;
    last_seq[it.flow] := it.seq;
    free_slot(it.slot);
  case DISCARD:
    free_slot(it.slot);
  case FLUSH_TOKEN:
    assert flush_busy[it.flow] & flush_queued[it.flow] "unexpected flush token";
    flush_busy[it.flow] := false;
    flush_queued[it.flow] := false;
    last_valid[it.flow] := false;
    undefine last_seq[it.flow];
  end;
  pop_item();
end;

-- ownership

function held_slots(): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if slot[s].state = HELD then n := n + 1; end;
  end;
  return n;
end;

invariant "held count matches held slots"
  held_count = held_slots();

invariant "slot-hold limit"
  held_count <= HOLD_LIMIT;

invariant "context owned by exactly one flow"
  forall c: ctx_t do
    ctx_free[c] = (forall f: flow_t do !(row[f].has_ctx & row[f].ctx = c) end)
    & forall f: flow_t do forall g: flow_t do
        (row[f].has_ctx & row[g].has_ctx & row[f].ctx = c & row[g].ctx = c) -> f = g
      end end
  end;

invariant "free context is empty"
  forall c: ctx_t do
    ctx_free[c] -> forall i: index_t do !pending[c][i] & !descriptor[c][i].written end
  end;

invariant "held segment has a context"
  forall f: flow_t do !window_empty(f) -> row[f].has_ctx end;

invariant "unsynchronized flow holds nothing"
  forall f: flow_t do !row[f].sync -> (window_empty(f) & !row[f].timer) end;

invariant "far-ahead drop keeps the gap timer running"
  forall f: flow_t do far_seen[f] -> row[f].timer end;

invariant "held segment keeps the gap timer running"
  forall f: flow_t do !window_empty(f) -> row[f].timer end;

-- Once the sender is done, every state must reach this one; the model is
-- run with deadlock detection for states where nothing can move.
rule "drained"
  headers_left = 0 & seq_count = 0 & reader_count = 0 & held_count = 0
  & !rx_active & !hold_write.active
==>
begin
  for s: slot_t do
    assert slot[s].state = FREE "slot lost";
  end;
end;
