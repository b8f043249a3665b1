-- Tracker and release sequencer, one rule firing per clock cycle.
-- Size: 2 flows, window of 2, sequence numbers modulo 8, 2 hold contexts,
-- 3 payload slots, slot-hold limit 2, sequencer of 3 entries, output FIFO of
-- 1 item (so one waiting item is enough to hold a release back), reader queue
-- of 1 item, 4 segments of one payload word in all, one disable.
-- Each cycle the inputs choose: a word or a bubble on the segment input
-- (bubbles before header word 0 and between the header words), the flow and
-- sequence of a new segment (expected, 1 or 2 ahead, 3 ahead or 4 behind, or
-- 0 or 6 on an unsynchronized flow), rel_ready, whether the scanned timer has
-- expired, whether the reader finishes its oldest item, and an enable change.
-- Left out: tick arithmetic and the timer clamp (an expiry may be seen in any
-- cycle while the timer runs), payload words beyond the first, lengths, the
-- frame parser, and the one-entry margin of seq_room that the RTL keeps; the
-- reader and aligner are one queue that frees a slot once the writer is done.

const
  FLOWS: 2;
  WINDOW: 2;
  SEQS: 8;
  CONTEXTS: 2;
  SLOTS: 3;
  HOLD_LIMIT: 2;
  ENTRY_DEPTH: 3;
  OUT_DEPTH: 1;
  READER_DEPTH: 1;
  HEADERS: 4;
  DISABLES: 1;

type
  flow_t: 0..FLOWS-1;
  ctx_t: 0..CONTEXTS-1;
  slot_t: 0..SLOTS-1;
  seq_t: 0..SEQS-1;
  bit_t: 0..WINDOW-1;
  index_t: 0..WINDOW-1;
  choice_t: 0..4;
  count_t: 0..SLOTS;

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
    held: boolean;
  end;

  descriptor_t: record
    written: boolean;
    slot: slot_t;
    seq: seq_t;
    flow: flow_t;
  end;

  phase_t: enum { S_IDLE, S_H0, S_GAP0, S_H1, S_GAP1, S_P };

var
  -- segment input, as seen in the input register
  phase: phase_t;
  seg_flow: flow_t;
  seg_seq: seq_t;
  seg_accept: boolean;
  seg_slot: slot_t;
  headers_left: 0..HEADERS;
  disables_left: 0..DISABLES;

  -- registered decision (h1+1) and segment end
  dec_valid: boolean;
  dec_slot: slot_t;
  end_valid: boolean;
  end_slot: slot_t;

  -- payload free map and registered lowest free slot
  slot_free: array [slot_t] of boolean;
  slot_pick_valid: boolean;
  slot_pick: slot_t;
  slot_writing: array [slot_t] of boolean;
  slot_flow: array [slot_t] of flow_t;
  slot_seq: array [slot_t] of seq_t;

  -- tracker
  row: array [flow_t] of row_t;
  row_q: row_t;
  enabled: array [flow_t] of boolean;
  flush_busy: array [flow_t] of boolean;
  flush_queued: array [flow_t] of boolean;
  flush_done_valid: boolean;
  flush_done_flow: flow_t;
  rx_active: boolean;
  rx_flow: flow_t;
  held_count: count_t;
  ctx_free: array [ctx_t] of boolean;
  ctx_pick_valid: boolean;
  ctx_pick: ctx_t;
  scan_index: flow_t;
  scan_valid: boolean;
  scan_flow: flow_t;
  scan_row: row_t;

  -- descriptors
  hold_active: boolean;
  hold_ended: boolean;
  hold_flow: flow_t;
  hold_ctx: ctx_t;
  hold_index: index_t;
  hold_slot: slot_t;
  hold_seq: seq_t;
  descriptor: array [ctx_t] of array [index_t] of descriptor_t;
  pending: array [ctx_t] of array [index_t] of boolean;
  entry: array [0..ENTRY_DEPTH-1] of entry_t;
  entry_count: 0..ENTRY_DEPTH;
  stage_valid: boolean;
  stage_item: item_t;
  out: array [0..OUT_DEPTH-1] of item_t;
  out_count: 0..OUT_DEPTH;
  seq_room: boolean;

  -- reader and aligner
  reader: array [0..READER_DEPTH-1] of item_t;
  reader_count: 0..READER_DEPTH;
  last_valid: array [flow_t] of boolean;
  last_seq: array [flow_t] of seq_t;

function seq_add(s: seq_t; n: 0..2*SEQS): seq_t;
begin
  return (s + n) % SEQS;
end;

function window_empty(r: row_t): boolean;
begin
  for i: bit_t do
    if r.held[i] then return false; end;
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

procedure clean_row(var r: row_t);
begin
  r.sync := false;
  undefine r.expected;
  for i: bit_t do r.held[i] := false; end;
  r.timer := false;
end;

-- Release the run that starts at window bit first into entry e and shift the
-- window past it. Pending bits are returned in set_pending.
procedure release_run(var r: row_t; first: bit_t; var e: entry_t;
                      var set_pending: array [index_t] of boolean);
var run: 0..WINDOW;
var base: seq_t;
begin
  base := r.expected;
  run := 0;
  for i := first to WINDOW-1 do
    if run = i - first & r.held[i] then run := run + 1; end;
  end;
  if run > 0 then
    e.ctx := r.ctx;
    e.next := seq_add(base, 1 + first);
    for i := 0 to run-1 do
      e.mask[seq_add(base, 1 + first + i) % WINDOW] := true;
      set_pending[seq_add(base, 1 + first + i) % WINDOW] := true;
    end;
  end;
  r.expected := seq_add(base, 1 + first + run);
  for i: bit_t do
    if i + first + run + 1 <= WINDOW-1 then
      r.held[i] := r.held[i + first + run + 1];
    else
      r.held[i] := false;
    end;
  end;
  r.timer := !window_empty(r);
end;

procedure new_entry(var e: entry_t; k: entry_kind_t; f: flow_t);
begin
  undefine e;
  e.kind := k;
  e.flow := f;
  e.direct := false;
  e.disc := false;
  for i: index_t do e.mask[i] := false; end;
end;

startstate
begin
  phase := S_IDLE;
  undefine seg_flow;
  undefine seg_seq;
  undefine seg_accept;
  undefine seg_slot;
  headers_left := HEADERS;
  disables_left := DISABLES;
  dec_valid := false;
  undefine dec_slot;
  end_valid := false;
  undefine end_slot;
  for s: slot_t do
    slot_free[s] := true;
    slot_writing[s] := false;
    undefine slot_flow[s];
    undefine slot_seq[s];
  end;
  slot_pick_valid := true;
  slot_pick := 0;
  for f: flow_t do
    clean_row(row[f]);
    row[f].has_ctx := false;
    undefine row[f].ctx;
    enabled[f] := true;
    flush_busy[f] := false;
    flush_queued[f] := false;
    last_valid[f] := false;
    undefine last_seq[f];
  end;
  undefine row_q;
  flush_done_valid := false;
  undefine flush_done_flow;
  rx_active := false;
  undefine rx_flow;
  held_count := 0;
  for c: ctx_t do
    ctx_free[c] := true;
    for i: index_t do
      pending[c][i] := false;
      undefine descriptor[c][i];
      descriptor[c][i].written := false;
    end;
  end;
  ctx_pick_valid := true;
  ctx_pick := 0;
  scan_index := 0;
  scan_valid := false;
  undefine scan_flow;
  undefine scan_row;
  hold_active := false;
  hold_ended := false;
  undefine hold_flow;
  undefine hold_ctx;
  undefine hold_index;
  undefine hold_slot;
  undefine hold_seq;
  undefine entry;
  entry_count := 0;
  stage_valid := false;
  undefine stage_item;
  undefine out;
  out_count := 0;
  seq_room := true;
  undefine reader;
  reader_count := 0;
end;

ruleset go: boolean; new_flow: flow_t; choice: choice_t; rel_ready: boolean;
        expired: boolean; reader_go: boolean; toggle: 0..FLOWS do
rule "cycle"
  -- inputs that matter only in some cycles take one value in the others
  (phase = S_IDLE | phase = S_P | new_flow = 0)
  & ((phase = S_H0 | phase = S_GAP0) | choice = 0)
  & (out_count > 0 | !rel_ready)
  & (rel_ready -> reader_count < READER_DEPTH)
  & (reader_count > 0 | !reader_go)
  & ((scan_valid & scan_row.timer) | !expired)
  & (toggle = 0 | (enabled[toggle-1] & disables_left > 0)
     | (!enabled[toggle-1] & !flush_busy[toggle-1]))
  & (phase != S_H1 | go)
==>
var old_row: array [flow_t] of row_t;
var old_pending: array [ctx_t] of array [index_t] of boolean;
var old_ctx_free: array [ctx_t] of boolean;
var hdr0: boolean;
var hdr1: boolean;
var header_open: boolean;
var admit: boolean;
var r: row_t;
var d: seq_t;
var s: seq_t;
var e: entry_t;
var ie: entry_t;
var push: boolean;
var bypass: boolean;
var direct_item: item_t;
var set_pending: array [index_t] of boolean;
var hold_now: boolean;
var c: ctx_t;
var accept: boolean;
var pop: boolean;
var launch: boolean;
var it: item_t;
var ii: item_t;
var index: index_t;
var found: boolean;
var sr: row_t;
var se: entry_t;
var spush: boolean;
var swrite: boolean;
var sretry: boolean;
var blocked: boolean;
var sset: array [index_t] of boolean;
var first: 0..WINDOW;
var read_valid: boolean;
var read_ctx: ctx_t;
var read_index: index_t;
var write_valid: boolean;
var g: flow_t;
begin
  old_row := row;
  old_pending := pending;
  old_ctx_free := ctx_free;
  hdr0 := phase = S_H0;
  hdr1 := phase = S_H1;
  header_open := phase = S_H0 | phase = S_GAP0 | phase = S_H1;
  for i: index_t do set_pending[i] := false; sset[i] := false; end;
  undefine direct_item;
  read_valid := false;
  write_valid := false;

  ---------------------------------------------------------------- header h1
  push := false;
  bypass := false;
  hold_now := false;
  accept := false;
  if hdr1 then
    r := row_q;
    s := seg_seq;
    new_entry(e, RELEASE, seg_flow);
    if !enabled[seg_flow] | flush_busy[seg_flow] then
      -- refused
    else
      if r.sync then
        d := (s + SEQS - r.expected) % SEQS;
      else
        d := 0;
      end;
      if d = 0 then
        accept := true;
        assert slot_pick_valid "no free slot for an accepted segment";
        assert slot_free[slot_pick] "picked slot is not free";
        e.direct := true;
        e.slot := slot_pick;
        e.seq := s;
        e.disc := !r.sync;
        if !r.sync then
          r.sync := true;
          r.expected := s;
        end;
        release_run(r, 0, e, set_pending);
        -- direct segment straight into the output FIFO when nothing is ahead
        if entry_count = 0 & !stage_valid & out_count < OUT_DEPTH then
          bypass := true;
          direct_item.kind := DATA;
          direct_item.flow := seg_flow;
          direct_item.slot := slot_pick;
          direct_item.seq := s;
          direct_item.disc := e.disc;
          direct_item.held := false;
          e.direct := false;
          e.disc := false;
          undefine e.slot;
          undefine e.seq;
        end;
        push := e.direct | !mask_empty(e.mask);
      elsif d <= WINDOW then
        found := r.has_ctx;
        if found then
          c := r.ctx;
        elsif ctx_pick_valid then
          found := true;
          c := ctx_pick;
          assert ctx_free[c] "picked context is not free";
        end;
        if r.held[d-1] then
          -- late
        elsif !found then
          -- no context
        elsif held_count >= HOLD_LIMIT then
          -- limit
        else
          assert slot_pick_valid "no free slot for a held segment";
          accept := true;
          hold_now := true;
          r.has_ctx := true;
          r.ctx := c;
          r.held[d-1] := true;
          r.timer := true;
        end;
      elsif d < SEQS / 2 then
        r.timer := true;
      end;
    end;
  end;

  ---------------------------------------------------------------- scanner
  spush := false;
  swrite := false;
  sretry := false;
  if scan_valid then
    g := scan_flow;
    sr := scan_row;
    new_entry(se, FLUSH, g);
    blocked := (rx_active & rx_flow = g) | (hold_active & hold_flow = g);
    if flush_busy[g] & !flush_queued[g] & !blocked & entry_count < ENTRY_DEPTH - 1 then
      if !window_empty(sr) then
        se.ctx := sr.ctx;
        for i: bit_t do
          if sr.held[i] then
            se.mask[seq_add(sr.expected, 1 + i) % WINDOW] := true;
            sset[seq_add(sr.expected, 1 + i) % WINDOW] := true;
          end;
        end;
      end;
      clean_row(sr);
      spush := true;
      swrite := true;
    elsif enabled[g] & !flush_busy[g] & sr.timer & expired & !blocked
          & (window_empty(sr) | entry_count < ENTRY_DEPTH - 1) then
      if window_empty(sr) then
        clean_row(sr);
      else
        se.kind := RELEASE;
        se.disc := true;
        first := WINDOW;
        for i: bit_t do
          if first = WINDOW & sr.held[i] then first := i; end;
        end;
        release_run(sr, first, se, sset);
        spush := true;
      end;
      swrite := true;
    end;
    if sr.has_ctx & window_empty(scan_row) & mask_empty(old_pending[sr.ctx]) then
      swrite := true;
    end;
    if swrite & (hdr0 | header_open) then
      -- cancelled: a header reads or holds a copy of a row
      swrite := false;
      spush := false;
      sretry := true;
    end;
  end;

  ---------------------------------------------------------------- sequencer launch
  pop := out_count > 0 & rel_ready;
  launch := false;
  if entry_count > 0 & (out_count - (pop ? 1 : 0) + (stage_valid ? 1 : 0) < OUT_DEPTH) then
    ie := entry[0];
    undefine ii;
    ii.flow := ie.flow;
    ii.held := false;
    if ie.direct then
      ii.kind := DATA;
      ii.slot := ie.slot;
      ii.seq := ie.seq;
      ii.disc := ie.disc;
      ie.direct := false;
      ie.disc := false;
      undefine ie.slot;
      undefine ie.seq;
      launch := true;
    elsif !mask_empty(ie.mask) then
      if ie.kind = RELEASE then
        index := ie.next % WINDOW;
        assert ie.mask[index] "release run is not contiguous";
      else
        found := false;
        for i: index_t do
          if !found & ie.mask[i] then found := true; index := i; end;
        end;
      end;
      assert old_pending[ie.ctx][index] "read of an entry that is not pending";
      assert descriptor[ie.ctx][index].written "descriptor read before it was written";
      assert descriptor[ie.ctx][index].flow = ie.flow "descriptor of another flow";
      read_valid := true;
      read_ctx := ie.ctx;
      read_index := index;
      ii.slot := descriptor[ie.ctx][index].slot;
      ii.seq := descriptor[ie.ctx][index].seq;
      ii.held := true;
      if ie.kind = RELEASE then
        assert ii.seq = ie.next "descriptor of another sequence number";
        ie.next := seq_add(ie.next, 1);
        ii.kind := DATA;
      else
        ii.kind := DISCARD;
      end;
      ii.disc := ie.disc;
      ie.disc := false;
      ie.mask[index] := false;
      launch := true;
    elsif ie.kind = FLUSH then
      ii.kind := FLUSH_TOKEN;
      undefine ii.slot;
      undefine ii.seq;
      ii.disc := false;
      ie.kind := RELEASE;
      launch := true;
    end;
  end;

  ---------------------------------------------------------------- descriptor write
  if hold_active & (hold_ended | end_valid) & !old_pending[hold_ctx][hold_index] then
    assert !(read_valid & read_ctx = hold_ctx & read_index = hold_index)
      "descriptor read and written in one cycle";
    assert !descriptor[hold_ctx][hold_index].written "descriptor overwritten before it was read";
    write_valid := true;
  end;

  ---------------------------------------------------------------- admission
  admit := go & headers_left > 0 & (phase = S_IDLE | phase = S_P)
           & seq_room & slot_pick_valid;

  ---------------------------------------------------------------- state update
  -- reader
  if reader_go & reader[0].kind != FLUSH_TOKEN & slot_writing[reader[0].slot] then
    -- the reader follows the writer; it finishes once the writer has
    reader_go := false;
  end;
  if reader_go then
    it := reader[0];
    switch it.kind
    case DATA:
      assert slot_flow[it.slot] = it.flow & slot_seq[it.slot] = it.seq "payload of another segment";
      if !it.disc then
        assert last_valid[it.flow] "first segment after synchronization not marked";
        assert it.seq = seq_add(last_seq[it.flow], 1) "segments out of order";
      end;
      last_valid[it.flow] := true;
      last_seq[it.flow] := it.seq;
    case DISCARD:
      assert !slot_writing[it.slot] "discarded while being written";
    case FLUSH_TOKEN:
      assert flush_busy[it.flow] & flush_queued[it.flow] "unexpected flush token";
      last_valid[it.flow] := false;
      undefine last_seq[it.flow];
    end;
  end;
  if reader_go then
    it := reader[0];
    if it.kind != FLUSH_TOKEN then
      assert !slot_free[it.slot] "slot freed twice";
      slot_free[it.slot] := true;
      undefine slot_flow[it.slot];
      undefine slot_seq[it.slot];
    end;
    for i := 0 to READER_DEPTH-1 do
      if i + 1 < READER_DEPTH then reader[i] := reader[i+1]; end;
    end;
    undefine reader[READER_DEPTH-1];
    reader_count := reader_count - 1;
  end;
  if flush_done_valid then
    flush_busy[flush_done_flow] := false;
    flush_queued[flush_done_flow] := false;
  end;
  if reader_go & it.kind = FLUSH_TOKEN then
    flush_done_valid := true;
    flush_done_flow := it.flow;
  else
    flush_done_valid := false;
    undefine flush_done_flow;
  end;

  -- rel handshake into the reader queue
  if pop then
    it := out[0];
    assert reader_count < READER_DEPTH "reader queue overflow";
    reader[reader_count] := it;
    reader_count := reader_count + 1;
    if it.held then held_count := held_count - 1; end;
    for i := 0 to OUT_DEPTH-1 do
      if i + 1 < OUT_DEPTH then out[i] := out[i+1]; end;
    end;
    undefine out[OUT_DEPTH-1];
    out_count := out_count - 1;
  end;
  if stage_valid then
    assert out_count < OUT_DEPTH "output FIFO overflow";
    out[out_count] := stage_item;
    out_count := out_count + 1;
  end;
  if bypass then
    assert out_count < OUT_DEPTH "output FIFO overflow on bypass";
    out[out_count] := direct_item;
    out_count := out_count + 1;
  end;

  -- launch stage into the memory read stage
  stage_valid := launch;
  if launch then
    stage_item := ii;
    if ii.kind = FLUSH_TOKEN then undefine stage_item.slot; undefine stage_item.seq; end;
    if !ie.direct & mask_empty(ie.mask) & ie.kind = RELEASE then
      for i := 0 to ENTRY_DEPTH-1 do
        if i + 1 < ENTRY_DEPTH then entry[i] := entry[i+1]; end;
      end;
      undefine entry[ENTRY_DEPTH-1];
      entry_count := entry_count - 1;
    else
      if mask_empty(ie.mask) then undefine ie.ctx; undefine ie.next; end;
      entry[0] := ie;
    end;
  else
    undefine stage_item;
  end;
  if read_valid then
    pending[read_ctx][read_index] := false;
    descriptor[read_ctx][read_index].written := false;
    undefine descriptor[read_ctx][read_index].slot;
    undefine descriptor[read_ctx][read_index].seq;
    undefine descriptor[read_ctx][read_index].flow;
  end;

  -- descriptor write
  if write_valid then
    descriptor[hold_ctx][hold_index].written := true;
    descriptor[hold_ctx][hold_index].slot := hold_slot;
    descriptor[hold_ctx][hold_index].seq := hold_seq;
    descriptor[hold_ctx][hold_index].flow := hold_flow;
    hold_active := false;
    hold_ended := false;
    undefine hold_flow;
    undefine hold_ctx;
    undefine hold_index;
    undefine hold_slot;
    undefine hold_seq;
  elsif hold_active & end_valid then
    hold_ended := true;
  end;

  -- segment end and receive tracking
  if end_valid then
    slot_writing[end_slot] := false;
    rx_active := false;
    undefine rx_flow;
  end;
  end_valid := false;
  undefine end_slot;

  -- allocation at h1 + 1
  if dec_valid then
    assert slot_free[dec_slot] "allocated slot is not free";
    slot_free[dec_slot] := false;
  end;
  dec_valid := false;
  undefine dec_slot;

  -- header decision outcome
  if hdr1 then
    row[seg_flow] := r;
    if accept then
      dec_valid := true;
      dec_slot := slot_pick;
      seg_accept := true;
      seg_slot := slot_pick;
      slot_writing[slot_pick] := true;
      slot_flow[slot_pick] := seg_flow;
      slot_seq[slot_pick] := s;
    else
      seg_accept := false;
      rx_active := false;
      undefine rx_flow;
    end;
    if push then
      assert entry_count < ENTRY_DEPTH "release sequencer overflow";
      entry[entry_count] := e;
      entry_count := entry_count + 1;
    end;
    for i: index_t do
      if set_pending[i] then
        assert !pending[e.ctx][i] "released entry already pending";
        pending[e.ctx][i] := true;
      end;
    end;
    if hold_now then
      assert !hold_active "second hold while a descriptor write waits";
      if !old_row[seg_flow].has_ctx then ctx_free[c] := false; end;
      held_count := held_count + 1;
      hold_active := true;
      hold_ended := false;
      hold_flow := seg_flow;
      hold_ctx := c;
      hold_index := s % WINDOW;
      hold_slot := slot_pick;
      hold_seq := s;
    end;
  end;

  -- scanner write-back
  if swrite then
    if sr.has_ctx & window_empty(scan_row) & mask_empty(old_pending[sr.ctx]) then
      assert !ctx_free[sr.ctx] "context returned twice";
      ctx_free[sr.ctx] := true;
      sr.has_ctx := false;
      undefine sr.ctx;
    end;
    row[g] := sr;
    if spush then
      assert entry_count < ENTRY_DEPTH "release sequencer overflow from the scanner";
      entry[entry_count] := se;
      entry_count := entry_count + 1;
      for i: index_t do
        if sset[i] then
          assert !pending[se.ctx][i] "flushed entry already pending";
          pending[se.ctx][i] := true;
        end;
      end;
      if se.kind = FLUSH then flush_queued[g] := true; end;
    end;
  end;

  -- scanner read, with the header write-back of this cycle bypassed
  if sretry then
    scan_valid := false;
    undefine scan_row;
    undefine scan_flow;
    scan_index := g;
  elsif !hdr0 then
    scan_valid := true;
    scan_flow := scan_index;
    scan_row := row[scan_index];
    scan_index := (scan_index + 1) % FLOWS;
  else
    scan_valid := false;
    undefine scan_row;
    undefine scan_flow;
  end;

  -- registered lowest free slot and context
  slot_pick_valid := false;
  undefine slot_pick;
  for x: slot_t do
    if !slot_pick_valid & slot_free[x] & !(dec_valid & dec_slot = x) then
      slot_pick_valid := true;
      slot_pick := x;
    end;
  end;
  -- the context pick lags ctx_free by a cycle, as the headers it serves are
  -- at least three cycles apart
  ctx_pick_valid := false;
  undefine ctx_pick;
  for x: ctx_t do
    if !ctx_pick_valid & old_ctx_free[x] then
      ctx_pick_valid := true;
      ctx_pick := x;
    end;
  end;

  -- enable changes
  if toggle > 0 then
    if enabled[toggle-1] then
      if disables_left > 0 then
        disables_left := disables_left - 1;
        enabled[toggle-1] := false;
        flush_busy[toggle-1] := true;
        flush_queued[toggle-1] := false;
      end;
    elsif !flush_busy[toggle-1] then
      assert !row[toggle-1].sync & window_empty(row[toggle-1]) & !row[toggle-1].timer
        "enabled flow not clean";
      enabled[toggle-1] := true;
    end;
  end;

  -- room for the header to be admitted; the scanner leaves one entry free
  seq_room := entry_count < ENTRY_DEPTH
              & !(hold_active & pending[hold_ctx][hold_index]);

  -- segment input
  switch phase
  case S_IDLE, S_P:
    if phase = S_P & seg_accept then
      end_valid := true;
      end_slot := seg_slot;
    end;
    undefine seg_seq;
    undefine seg_accept;
    undefine seg_slot;
    if admit then
      phase := S_H0;
      seg_flow := new_flow;
      headers_left := headers_left - 1;
      rx_active := true;
      rx_flow := new_flow;
    else
      phase := S_IDLE;
      undefine seg_flow;
    end;
  case S_H0, S_GAP0:
    if phase = S_H0 then row_q := old_row[seg_flow]; end;
    if go then
      phase := S_H1;
      if !row_q.sync then
        seg_seq := (choice = 0) ? 0 : SEQS - 2;
      else
        seg_seq := seq_add(row_q.expected, choice);
      end;
    else
      phase := S_GAP0;
    end;
  case S_H1, S_GAP1:
    undefine row_q;
    phase := go ? S_P : S_GAP1;
  end;
end;
end;

-- After the last segment every state must reach this one.
rule "drained"
  headers_left = 0 & phase = S_IDLE & entry_count = 0 & out_count = 0
  & !stage_valid & reader_count = 0 & held_count = 0 & !hold_active
  & !end_valid & !dec_valid & !flush_done_valid
  & forall f: flow_t do !row[f].timer & !flush_busy[f] end
==>
begin
  for x: slot_t do
    assert slot_free[x] "slot lost";
  end;
end;

invariant "context owned by exactly one flow"
  forall c: ctx_t do
    ctx_free[c] = (forall f: flow_t do !(row[f].has_ctx & row[f].ctx = c) end)
  end;

invariant "held segment keeps the gap timer running"
  forall f: flow_t do !window_empty(row[f]) -> (row[f].timer & row[f].has_ctx) end;

invariant "slot-hold limit"
  held_count <= HOLD_LIMIT;
