-- Messages between the slices, the scheduler, the plane adapters and the egress

-- Two slices with two slots each, two planes and one destination. A frame
-- has 1 or 2 beats, an adapter grants a window of 2 beats, and a run holds
-- three frames and one reset of the FAS alone. Time is left out. The
-- scheduler's booking is stood for by letting one frame at a time onto a
-- plane, and the restart interval by reopening a credit port only once its
-- adapter has taken the restart.

const
  SLICES: 2;
  PLANES: 2;
  DESTS: 1;
  SLOTS: 2;
  FRAMES: 3;
  RESTARTS: 1;
  MAX_BEATS: 2;
  WINDOW: 2;
  CREDIT_MOD: 16;
  IN_FLIGHT: 2;
  INTAKE_DEPTH: 2;
  LINK_DEPTH: 2 * FRAMES + RESTARTS;

type
  slice_t: 0..SLICES-1;
  plane_t: 0..PLANES-1;
  dest_t: 0..DESTS-1;
  slot_t: 0..SLOTS-1;
  beats_t: 1..MAX_BEATS;
  credit_t: 0..CREDIT_MOD-1;
  count_t: 0..FRAMES * MAX_BEATS + WINDOW;
  seq_t: 0..FRAMES;
  epoch_t: 0..RESTARTS;

  slot_state_t: enum { FREE, CLOSED, DECIDED, SENDING };

  slot_rec_t: record
    state: slot_state_t;
    dest: dest_t;
    beats: beats_t;
    plane: plane_t;
    seq: seq_t;
  end;

  descriptor_t: record
    slot: slot_t;
    dest: dest_t;
    beats: beats_t;
  end;

  decision_t: record
    slot: slot_t;
    plane: plane_t;
    seq: seq_t;
  end;

  debit_t: record
    dest: dest_t;
    plane: plane_t;
    beats: beats_t;
    seq: seq_t;
  end;

  credit_return_t: record
    dest: dest_t;
    limit: count_t;
  end;

  link_kind_t: enum { HEAD, TAIL, MARKER };

  -- a frame's header travels with its first beat, its epoch is for checking
  link_message_t: record
    kind: link_kind_t;
    dest: dest_t;
    seq: seq_t;
    beats: beats_t;
    epoch: epoch_t;
  end;

  frame_t: record
    dest: dest_t;
    seq: seq_t;
    beats: beats_t;
    epoch: epoch_t;
  end;

  link_t: record
    count: 0..LINK_DEPTH;
    entry: array [0..LINK_DEPTH-1] of link_message_t;
  end;

  adapter_t: record
    granted: array [dest_t] of count_t;
    received: array [dest_t] of count_t;
    partial: boolean;
    frame: frame_t;
    holding: boolean;
    held: credit_return_t;
    epoch: epoch_t;
  end;

  egress_t: record
    expected: array [dest_t] of seq_t;
    held: array [dest_t] of array [seq_t] of boolean;
    held_epoch: array [dest_t] of array [seq_t] of epoch_t;
    paused: array [plane_t] of boolean;
    epoch: epoch_t;
  end;

var
  -- slices
  slot: array [slice_t] of array [slot_t] of slot_rec_t;
  frames_left: 0..FRAMES;

  -- channels between the slices and the scheduler
  desc_count: array [slice_t] of 0..SLOTS;
  desc: array [slice_t] of array [0..SLOTS-1] of descriptor_t;
  dec_count: array [slice_t] of 0..SLOTS;
  dec: array [slice_t] of array [0..SLOTS-1] of decision_t;

  -- scheduler tables, and its write-backs still in flight
  limit: array [dest_t] of array [plane_t] of credit_t;
  consumed: array [dest_t] of array [plane_t] of credit_t;
  seq_table: array [dest_t] of seq_t;
  debit_count: 0..IN_FLIGHT;
  debit: array [0..IN_FLIGHT-1] of debit_t;
  intake_count: array [plane_t] of 0..INTAKE_DEPTH;
  intake: array [plane_t] of array [0..INTAKE_DEPTH-1] of credit_return_t;
  port_open: array [plane_t] of boolean;
  plane_busy: array [plane_t] of boolean;
  sent: array [plane_t] of array [dest_t] of count_t;
  epoch: epoch_t;
  restarts_left: 0..RESTARTS;

  -- plane links, adapters, links to the egress, egress
  link: array [plane_t] of link_t;
  adapter: array [plane_t] of adapter_t;
  egress_link: array [plane_t] of link_t;
  egress: egress_t;

-- FIFO helpers
procedure link_push(var l: link_t; m: link_message_t);
begin
  if l.count = LINK_DEPTH then
    error "link overflow";
  end;
  l.entry[l.count] := m;
  l.count := l.count + 1;
end;

procedure link_pop(var l: link_t);
begin
  for i := 0 to LINK_DEPTH - 1 do
    if i + 1 < l.count then
      l.entry[i] := l.entry[i+1];
    end;
  end;
  l.count := l.count - 1;
  undefine l.entry[l.count];
end;

procedure link_clear(var l: link_t);
begin
  undefine l;
  l.count := 0;
end;

procedure desc_pop(s: slice_t);
begin
  for i := 0 to SLOTS - 1 do
    if i + 1 < desc_count[s] then
      desc[s][i] := desc[s][i+1];
    end;
  end;
  desc_count[s] := desc_count[s] - 1;
  undefine desc[s][desc_count[s]];
end;

procedure dec_pop(s: slice_t);
begin
  for i := 0 to SLOTS - 1 do
    if i + 1 < dec_count[s] then
      dec[s][i] := dec[s][i+1];
    end;
  end;
  dec_count[s] := dec_count[s] - 1;
  undefine dec[s][dec_count[s]];
end;

procedure debit_pop();
begin
  for i := 0 to IN_FLIGHT - 1 do
    if i + 1 < debit_count then
      debit[i] := debit[i+1];
    end;
  end;
  debit_count := debit_count - 1;
  undefine debit[debit_count];
end;

procedure intake_pop(p: plane_t);
begin
  for i := 0 to INTAKE_DEPTH - 1 do
    if i + 1 < intake_count[p] then
      intake[p][i] := intake[p][i+1];
    end;
  end;
  intake_count[p] := intake_count[p] - 1;
  undefine intake[p][intake_count[p]];
end;

procedure free_slot(s: slice_t; k: slot_t);
begin
  undefine slot[s][k];
  slot[s][k].state := FREE;
end;

function debit_pending(d: dest_t): boolean;
begin
  return exists i: 0..IN_FLIGHT-1 do i < debit_count & debit[i].dest = d end;
end;

function credit(d: dest_t; p: plane_t): credit_t;
begin
  return (limit[d][p] + CREDIT_MOD - consumed[d][p]) % CREDIT_MOD;
end;

-- beats decided for a destination and plane but not yet at the adapter
function beats_on_way(p: plane_t; d: dest_t): count_t;
var total: count_t;
begin
  total := 0;
  for s: slice_t do
    for k: slot_t do
      if slot[s][k].state = DECIDED & slot[s][k].plane = p & slot[s][k].dest = d then
        total := total + slot[s][k].beats;
      end;
    end;
    for i := 0 to SLOTS - 1 do
      if i < dec_count[s] then
        if dec[s][i].plane = p & slot[s][dec[s][i].slot].dest = d then
          total := total + slot[s][dec[s][i].slot].beats;
        end;
      end;
    end;
  end;
  for i := 0 to LINK_DEPTH - 1 do
    if i < link[p].count then
      if link[p].entry[i].kind = HEAD & link[p].entry[i].dest = d
         & link[p].entry[i].epoch = adapter[p].epoch then
        total := total + link[p].entry[i].beats;
      end;
    end;
  end;
  return total;
end;

function drained(): boolean;
begin
  return frames_left = 0
       & (forall s: slice_t do desc_count[s] = 0 & dec_count[s] = 0
            & forall k: slot_t do slot[s][k].state = FREE end end)
       & debit_count = 0
       & (forall p: plane_t do
            intake_count[p] = 0 & link[p].count = 0 & egress_link[p].count = 0
            & !adapter[p].holding & !adapter[p].partial
            & forall d: dest_t do adapter[p].granted[d] = adapter[p].received[d] + WINDOW end
          end);
end;

procedure egress_release(d: dest_t);
begin
  while egress.expected[d] < FRAMES & egress.held[d][egress.expected[d]] do
    if egress.held_epoch[d][egress.expected[d]] != egress.epoch then
      error "frame delivered in the wrong epoch";
    end;
    egress.held[d][egress.expected[d]] := false;
    undefine egress.held_epoch[d][egress.expected[d]];
    egress.expected[d] := egress.expected[d] + 1;
  end;
end;

startstate
begin
  for s: slice_t do
    for k: slot_t do
      free_slot(s, k);
    end;
    desc_count[s] := 0;
    undefine desc[s];
    dec_count[s] := 0;
    undefine dec[s];
  end;
  frames_left := FRAMES;
  for d: dest_t do
    for p: plane_t do
      limit[d][p] := 0;
      consumed[d][p] := 0;
    end;
    seq_table[d] := 0;
  end;
  debit_count := 0;
  undefine debit;
  for p: plane_t do
    intake_count[p] := 0;
    undefine intake[p];
    port_open[p] := true;
    plane_busy[p] := false;
    for d: dest_t do
      sent[p][d] := 0;
    end;
    link_clear(link[p]);
    link_clear(egress_link[p]);
    undefine adapter[p];
    for d: dest_t do
      adapter[p].granted[d] := 0;
      adapter[p].received[d] := 0;
    end;
    adapter[p].partial := false;
    adapter[p].holding := false;
    adapter[p].epoch := 0;
  end;
  epoch := 0;
  restarts_left := RESTARTS;
  for d: dest_t do
    egress.expected[d] := 0;
    for q: seq_t do
      egress.held[d][q] := false;
    end;
  end;
  undefine egress.held_epoch;
  for p: plane_t do
    egress.paused[p] := false;
  end;
  egress.epoch := 0;
end;

function first_free(s: slice_t): slot_t;
begin
  for k: slot_t do
    if slot[s][k].state = FREE then return k; end;
  end;
  error "no free slot";
end;

-- slice closes a frame and offers its descriptor
ruleset s: slice_t; d: dest_t; b: beats_t do
  rule "slice closes a frame"
    frames_left > 0 & desc_count[s] < SLOTS & exists k: slot_t do slot[s][k].state = FREE end
  ==>
  var k: slot_t;
  begin
    k := first_free(s);
    slot[s][k].state := CLOSED;
    slot[s][k].dest := d;
    slot[s][k].beats := b;
    desc[s][desc_count[s]].slot := k;
    desc[s][desc_count[s]].dest := d;
    desc[s][desc_count[s]].beats := b;
    desc_count[s] := desc_count[s] + 1;
    frames_left := frames_left - 1;
  end;
end;

-- scheduler decides for the head of a slice's queue
ruleset s: slice_t; p: plane_t do
  rule "scheduler decides"
    desc_count[s] > 0 & debit_count < IN_FLIGHT & dec_count[s] < SLOTS
    & !debit_pending(desc[s][0].dest)
    & credit(desc[s][0].dest, p) >= desc[s][0].beats
  ==>
  var d: dest_t;
  begin
    d := desc[s][0].dest;
    sent[p][d] := sent[p][d] + desc[s][0].beats;
    if adapter[p].epoch != epoch | sent[p][d] > adapter[p].granted[d] then
      error "decision overdraws the adapter's credit";
    end;
    dec[s][dec_count[s]].slot := desc[s][0].slot;
    dec[s][dec_count[s]].plane := p;
    dec[s][dec_count[s]].seq := seq_table[d];
    dec_count[s] := dec_count[s] + 1;
    debit[debit_count].dest := d;
    debit[debit_count].plane := p;
    debit[debit_count].beats := desc[s][0].beats;
    debit[debit_count].seq := seq_table[d] + 1;
    debit_count := debit_count + 1;
    desc_pop(s);
  end;
end;

-- write-back of a decision: consumed count and sequence number
rule "debit written"
  debit_count > 0
==>
begin
  consumed[debit[0].dest][debit[0].plane]
    := (consumed[debit[0].dest][debit[0].plane] + debit[0].beats) % CREDIT_MOD;
  seq_table[debit[0].dest] := debit[0].seq;
  debit_pop();
end;

-- a credit return writes its limit
ruleset p: plane_t do
  rule "credit return written"
    intake_count[p] > 0
  ==>
  begin
    if intake[p][0].limit < limit[intake[p][0].dest][p] then
      error "credit return moves a limit backwards";
    end;
    limit[intake[p][0].dest][p] := intake[p][0].limit % CREDIT_MOD;
    intake_pop(p);
  end;
end;

-- slice receives a decision
ruleset s: slice_t do
  rule "slice takes a decision"
    dec_count[s] > 0
  ==>
  var k: slot_t;
  begin
    k := dec[s][0].slot;
    if slot[s][k].state != CLOSED then
      error "decision for a slot that is not waiting";
    end;
    slot[s][k].state := DECIDED;
    slot[s][k].plane := dec[s][0].plane;
    slot[s][k].seq := dec[s][0].seq;
    dec_pop(s);
  end;
end;

-- slice sends a frame, first beat with its header, then the rest
ruleset s: slice_t; k: slot_t do
  rule "slice sends first beat"
    slot[s][k].state = DECIDED & !plane_busy[slot[s][k].plane]
  ==>
  var m: link_message_t;
  begin
    m.kind := HEAD;
    m.dest := slot[s][k].dest;
    m.seq := slot[s][k].seq;
    m.beats := slot[s][k].beats;
    m.epoch := epoch;
    link_push(link[slot[s][k].plane], m);
    plane_busy[slot[s][k].plane] := true;
    slot[s][k].state := SENDING;
  end;

  rule "slice sends last beat"
    slot[s][k].state = SENDING
  ==>
  var m: link_message_t;
  begin
    undefine m;
    m.kind := TAIL;
    link_push(link[slot[s][k].plane], m);
    plane_busy[slot[s][k].plane] := false;
    free_slot(s, k);
  end;
end;

-- adapter takes the next message from its plane
ruleset p: plane_t do
  rule "adapter receives"
    link[p].count > 0
  ==>
  var
    m: link_message_t;
    e: link_message_t;
  begin
    m := link[p].entry[0];
    link_pop(link[p]);
    switch m.kind
    case HEAD:
      if adapter[p].partial then
        error "first beat inside a frame";
      end;
      if adapter[p].received[m.dest] + m.beats > adapter[p].granted[m.dest] then
        error "frame overdraws the adapter's credit";
      end;
      adapter[p].received[m.dest] := adapter[p].received[m.dest] + m.beats;
      adapter[p].partial := true;
      adapter[p].frame.dest := m.dest;
      adapter[p].frame.seq := m.seq;
      adapter[p].frame.beats := m.beats;
      adapter[p].frame.epoch := m.epoch;
    case TAIL:
      if !adapter[p].partial then
        error "last beat outside a frame";
      end;
      e.kind := HEAD;
      e.dest := adapter[p].frame.dest;
      e.seq := adapter[p].frame.seq;
      e.beats := adapter[p].frame.beats;
      e.epoch := adapter[p].frame.epoch;
      link_push(egress_link[p], e);
      adapter[p].partial := false;
      undefine adapter[p].frame;
    case MARKER:
      -- restart: drop the partial frame, zero the counts, withdraw the return
      adapter[p].partial := false;
      undefine adapter[p].frame;
      adapter[p].holding := false;
      undefine adapter[p].held;
      for d: dest_t do
        adapter[p].granted[d] := 0;
        adapter[p].received[d] := 0;
      end;
      adapter[p].epoch := epoch;
      undefine e;
      e.kind := MARKER;
      link_push(egress_link[p], e);
      port_open[p] := true;
    end;
  end;
end;

-- adapter grants its free window and sends the return, which it holds
-- while its credit port is closed
ruleset p: plane_t; d: dest_t do
  rule "adapter sends a return"
    !adapter[p].holding & intake_count[p] < INTAKE_DEPTH
    & adapter[p].granted[d] < adapter[p].received[d] + WINDOW
  ==>
  begin
    adapter[p].granted[d] := adapter[p].received[d] + WINDOW;
    if port_open[p] then
      intake[p][intake_count[p]].dest := d;
      intake[p][intake_count[p]].limit := adapter[p].granted[d];
      intake_count[p] := intake_count[p] + 1;
    else
      adapter[p].holding := true;
      adapter[p].held.dest := d;
      adapter[p].held.limit := adapter[p].granted[d];
    end;
  end;
end;

-- egress restores order per destination
ruleset p: plane_t do
  rule "egress receives"
    egress_link[p].count > 0 & !egress.paused[p]
  ==>
  var m: link_message_t;
  begin
    m := egress_link[p].entry[0];
    link_pop(egress_link[p]);
    if m.kind = MARKER then
      egress.paused[p] := true;
      -- every plane has restarted: expect 0 again and drop frames behind a gap
      if forall q: plane_t do egress.paused[q] end then
        for d: dest_t do
          egress.expected[d] := 0;
          for q: seq_t do
            egress.held[d][q] := false;
          end;
        end;
        undefine egress.held_epoch;
        for q: plane_t do
          egress.paused[q] := false;
        end;
        egress.epoch := epoch;
      end;
    else
      if m.seq < egress.expected[m.dest] | egress.held[m.dest][m.seq] then
        error "sequence number delivered twice";
      end;
      if m.seq = egress.expected[m.dest] then
        if m.epoch != egress.epoch then
          error "frame delivered in the wrong epoch";
        end;
        egress.expected[m.dest] := egress.expected[m.dest] + 1;
        egress_release(m.dest);
      else
        egress.held[m.dest][m.seq] := true;
        egress.held_epoch[m.dest][m.seq] := m.epoch;
      end;
    end;
  end;
end;

-- reset of the FAS alone: every message inside it is lost
rule "FAS reset"
  restarts_left > 0
==>
var m: link_message_t;
begin
  restarts_left := restarts_left - 1;
  epoch := epoch + 1;
  for s: slice_t do
    for k: slot_t do
      free_slot(s, k);
    end;
    desc_count[s] := 0;
    undefine desc[s];
    dec_count[s] := 0;
    undefine dec[s];
  end;
  for d: dest_t do
    for p: plane_t do
      limit[d][p] := 0;
      consumed[d][p] := 0;
    end;
    seq_table[d] := 0;
  end;
  debit_count := 0;
  undefine debit;
  undefine m;
  m.kind := MARKER;
  for p: plane_t do
    intake_count[p] := 0;
    undefine intake[p];
    port_open[p] := false;
    plane_busy[p] := false;
    for d: dest_t do
      sent[p][d] := 0;
    end;
    link_push(link[p], m);
  end;
end;

rule "idle"
  drained()
==>
begin
end;

invariant "credit never overdrawn"
  forall p: plane_t do forall d: dest_t do
    adapter[p].epoch != epoch
    | adapter[p].received[d] + beats_on_way(p, d) <= adapter[p].granted[d]
  end end;

invariant "nothing held at the egress once drained"
  !drained() | forall d: dest_t do forall q: seq_t do !egress.held[d][q] end end;
