-- Scheduler pipeline of fas_sched, one rule firing per clock edge

-- Sizes are scaled down: frames of 1 or 2 beats, credits modulo 3, an
-- adapter window of 2 beats and sequence numbers modulo 2. Destination
-- indices 0 and 1 stand for destinations 0 and 1, which share a sequence
-- word and a credit word. Every further index has words of its own.
--
-- SIZE 1 has two slices and two planes on one credit SRAM and starts from
-- reset, with every SRAM word unwritten. SIZE 2 has three slices, one plane
-- and four credit words, and starts with every window granted, so that three
-- slices can keep the write port busy with debits to other words while a
-- return waits.

const
  SIZE: 1;

  SLICES: (SIZE = 1 ? 2 : 3);
  PLANES: (SIZE = 1 ? 2 : 1);
  DESTS: (SIZE = 1 ? 3 : 5);
  WORDS: DESTS - 1;
  FRAMES: (SIZE = 1 ? 3 : 4);
  RETURNS: (SIZE = 1 ? 3 : 2);
  MAX_BEATS: (SIZE = 1 ? 2 : 1);
  PRELOAD: SIZE = 2;
  QUEUE_DEPTH: 2;
  RETURN_DEPTH: 1;
  CREDIT_MOD: 3;
  WINDOW: 2;
  SEQ_MOD: 2;

  -- a return waiting this long masks its SRAM's planes from the choice
  AGE_LIMIT: 4;

  RETURN_BOUND: 16;
  ISSUE_BOUND: (SIZE = 1 ? 3 : 6);

type
  slice_t: 0..SLICES-1;
  plane_t: 0..PLANES-1;
  dest_t: 0..DESTS-1;
  word_t: 0..WORDS-1;
  beats_t: 1..MAX_BEATS;
  credit_t: 0..CREDIT_MOD-1;
  seq_t: 0..SEQ_MOD-1;
  window_t: 0..WINDOW;
  age_t: 0..RETURN_BOUND;

  descriptor_t: record
    dest: dest_t;
    beats: beats_t;
  end;

  slice_queue_t: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of descriptor_t;
    wait: 0..ISSUE_BOUND+1;
  end;

  credit_field_t: record
    limit: credit_t;
    consumed: credit_t;
  end;

  credit_return_t: record
    dest: dest_t;
    limit: credit_t;
  end;

  return_queue_t: record
    count: 0..RETURN_DEPTH;
    entry: array [0..RETURN_DEPTH-1] of credit_return_t;
    age: age_t;
  end;

  -- c3: read address at the SRAM pins
  issue_stage_t: record
    valid: boolean;
    slice: slice_t;
    dest: dest_t;
    beats: beats_t;
  end;

  -- c4: SRAM data, scores and choice
  choice_stage_t: record
    valid: boolean;
    slice: slice_t;
    dest: dest_t;
    beats: beats_t;
    seq: seq_t;
    credit: array [plane_t] of credit_field_t;
  end;

  -- c5: write-back at the SRAM pins
  write_stage_t: record
    valid: boolean;
    dest: dest_t;
    plane: plane_t;
    seq: seq_t;
    consumed: credit_t;
  end;

var
  queue: array [slice_t] of slice_queue_t;
  frames_left: 0..FRAMES;
  returns_left: 0..RETURNS;
  last_served: slice_t;
  rank: array [slice_t] of 0..SLICES;

  issue: issue_stage_t;
  choice: choice_stage_t;
  write: write_stage_t;

  -- tables
  seq_mem: array [dest_t] of seq_t;
  seq_valid: array [word_t] of boolean;
  credit_mem: array [dest_t] of array [plane_t] of credit_field_t;
  credit_valid: array [word_t] of boolean;

  returns: array [plane_t] of return_queue_t;

  -- reference values and the adapters' side
  expected_seq: array [dest_t] of seq_t;
  decided: array [dest_t] of array [plane_t] of credit_t;
  landed: array [dest_t] of array [plane_t] of credit_t;
  outstanding: array [dest_t] of array [plane_t] of window_t;

-- word maps
function seq_word(d: dest_t): word_t;
begin
  if d < 2 then return 0; end;
  return d - 1;
end;

function credit_word(d: dest_t): word_t;
begin
  if d < 2 then return 0; end;
  return d - 1;
end;

function same_words(a: dest_t; b: dest_t): boolean;
begin
  return seq_word(a) = seq_word(b) | credit_word(a) = credit_word(b);
end;

-- The outcome of an attempt is registered at the end of c4, so the arbiter
-- passes over a slice while its attempt is in c3 or c4.
function slice_busy(s: slice_t): boolean;
begin
  return (issue.valid & issue.slice = s) | (choice.valid & choice.slice = s);
end;

-- A head waits for a decision to its own destination in c3 or c4, and for a
-- decision in c4 on either of its words, whose write lands at the edge at
-- which the head's read would be sampled.
function hazard(d: dest_t): boolean;
begin
  return (issue.valid & issue.dest = d)
       | (choice.valid & same_words(choice.dest, d));
end;

-- a return that has waited AGE_LIMIT cycles holds heads on its word
function return_hold(d: dest_t): boolean;
begin
  return exists p: plane_t do
    returns[p].count > 0 & returns[p].age >= AGE_LIMIT
    & credit_word(returns[p].entry[0].dest) = credit_word(d)
  end;
end;

function aged(): boolean;
begin
  return exists p: plane_t do returns[p].count > 0 & returns[p].age >= AGE_LIMIT end;
end;

-- queue helpers
procedure pop_slice(s: slice_t);
var i: 0..QUEUE_DEPTH;
begin
  i := 1;
  while i < QUEUE_DEPTH do
    queue[s].entry[i-1] := queue[s].entry[i];
    i := i + 1;
  end;
  queue[s].count := queue[s].count - 1;
  undefine queue[s].entry[queue[s].count];
end;

procedure pop_return(p: plane_t);
var i: 0..RETURN_DEPTH;
begin
  i := 1;
  while i < RETURN_DEPTH do
    returns[p].entry[i-1] := returns[p].entry[i];
    i := i + 1;
  end;
  returns[p].count := returns[p].count - 1;
  undefine returns[p].entry[returns[p].count];
  returns[p].age := 0;
end;

-- SRAM reads: an unwritten word reads as zero
function read_seq(d: dest_t): seq_t;
begin
  if !seq_valid[seq_word(d)] then return 0; end;
  if isundefined(seq_mem[d]) then
    error "sequence read returns an unwritten field";
  end;
  return seq_mem[d];
end;

function read_credit(d: dest_t; p: plane_t): credit_field_t;
var zero: credit_field_t;
begin
  zero.limit := 0;
  zero.consumed := 0;
  if !credit_valid[credit_word(d)] then return zero; end;
  if isundefined(credit_mem[d][p].limit) | isundefined(credit_mem[d][p].consumed) then
    error "credit read returns an unwritten field";
  end;
  return credit_mem[d][p];
end;

-- The first write to a word uses the full mask, so every other field of
-- that word is written with zero. Whether a write is the first is decided as
-- it lands, since two decisions on one word can both read it unwritten.
procedure open_seq_word(w: word_t);
begin
  if !seq_valid[w] then
    for d: dest_t do
      if seq_word(d) = w then seq_mem[d] := 0; end;
    end;
    seq_valid[w] := true;
  end;
end;

procedure open_credit_word(w: word_t);
begin
  if !credit_valid[w] then
    for d: dest_t do
      if credit_word(d) = w then
        for p: plane_t do
          credit_mem[d][p].limit := 0;
          credit_mem[d][p].consumed := 0;
        end;
      end;
    end;
    credit_valid[w] := true;
  end;
end;

procedure clock_edge(arrival: 0..SLICES*DESTS*MAX_BEATS;
                     credit: 0..PLANES*DESTS;
                     prefer: plane_t);
var
  plane: plane_t;
  eligible: array [plane_t] of boolean;
  next_write: write_stage_t;
  next_choice: choice_stage_t;
  next_issue: issue_stage_t;
  landing: array [plane_t] of boolean;
  return_word: word_t;
  taken: boolean;
  best: plane_t;
  found: boolean;
  t: slice_t;
  waiting: 0..SLICES;
  index: 0..SLICES*DESTS*MAX_BEATS;
  s: slice_t;
  d: dest_t;
  b: beats_t;
begin
  -- choice in c4
  undefine next_write;
  next_write.valid := false;
  if choice.valid then
    for p: plane_t do
      eligible[p] := !aged()
                   & (choice.credit[p].limit + CREDIT_MOD - choice.credit[p].consumed) % CREDIT_MOD
                     >= choice.beats;
    end;
    found := false;
    for p: plane_t do
      if eligible[p] & (!found | p = prefer) then
        plane := p;
        found := true;
      end;
    end;
    if found then
      if outstanding[choice.dest][plane] < choice.beats then
        error "decision overdraws the adapter's credit";
      end;
      outstanding[choice.dest][plane] := outstanding[choice.dest][plane] - choice.beats;
      decided[choice.dest][plane] := (decided[choice.dest][plane] + choice.beats) % CREDIT_MOD;
      expected_seq[choice.dest] := (expected_seq[choice.dest] + 1) % SEQ_MOD;
      next_write.valid := true;
      next_write.dest := choice.dest;
      next_write.plane := plane;
      next_write.seq := (choice.seq + 1) % SEQ_MOD;
      next_write.consumed := (choice.credit[plane].consumed + choice.beats) % CREDIT_MOD;
      pop_slice(choice.slice);
    end;
  end;

  -- reads sampled at this edge, checked against the reference values
  undefine next_choice;
  next_choice.valid := false;
  if issue.valid then
    next_choice.valid := true;
    next_choice.slice := issue.slice;
    next_choice.dest := issue.dest;
    next_choice.beats := issue.beats;
    next_choice.seq := read_seq(issue.dest);
    if next_choice.seq != expected_seq[issue.dest] then
      error "decision reads a stale sequence number";
    end;
    for p: plane_t do
      next_choice.credit[p] := read_credit(issue.dest, p);
      if next_choice.credit[p].consumed != decided[issue.dest][p] then
        error "decision reads a stale consumed count";
      end;
      if next_choice.credit[p].limit != landed[issue.dest][p] then
        error "decision reads a stale limit";
      end;
    end;
  end;

  -- write port: debit from c5, one return per cycle
  for p: plane_t do
    landing[p] := false;
  end;
  found := false;
  for p: plane_t do
    if returns[p].count > 0 then
      return_word := credit_word(returns[p].entry[0].dest);
      if write.valid then
        taken := return_word = credit_word(write.dest);
      else
        taken := !(issue.valid & credit_word(issue.dest) = return_word);
      end;
      if taken then
        if !found then
          best := p;
          found := true;
        elsif returns[p].age > returns[best].age then
          best := p;
        end;
      end;
    end;
  end;
  if found then
    landing[best] := true;
  end;

  -- no word is read and written at one edge
  if issue.valid & write.valid then
    if seq_word(issue.dest) = seq_word(write.dest) then
      error "sequence word read and written at one edge";
    end;
    if credit_word(issue.dest) = credit_word(write.dest) then
      error "credit word read and written at one edge";
    end;
  end;
  for p: plane_t do
    if landing[p] & issue.valid then
      if credit_word(issue.dest) = credit_word(returns[p].entry[0].dest) then
        error "credit word read and written at one edge";
      end;
    end;
  end;

  -- writes land
  if write.valid then
    open_seq_word(seq_word(write.dest));
    seq_mem[write.dest] := write.seq;
    open_credit_word(credit_word(write.dest));
    credit_mem[write.dest][write.plane].consumed := write.consumed;
  end;
  for p: plane_t do
    if landing[p] then
      d := returns[p].entry[0].dest;
      open_credit_word(credit_word(d));
      credit_mem[d][p].limit := returns[p].entry[0].limit;
      landed[d][p] := returns[p].entry[0].limit;
      pop_return(p);
    elsif returns[p].count > 0 then
      if returns[p].age = RETURN_BOUND - 1 then
        error "credit return not written within its bound";
      end;
      returns[p].age := returns[p].age + 1;
    end;
  end;

  -- arbitration and hazard check for c3, waiting heads in the order in which
  -- they reached the head
  undefine next_issue;
  next_issue.valid := false;
  for r := 1 to SLICES do
    for t: slice_t do
      if rank[t] = r & !next_issue.valid then
        d := queue[t].entry[0].dest;
        if !hazard(d) & !return_hold(d) then
          next_issue.valid := true;
          next_issue.slice := t;
          next_issue.dest := d;
          next_issue.beats := queue[t].entry[0].beats;
        end;
      end;
    end;
  end;
  for t: slice_t do
    if queue[t].count > 0 & !slice_busy(t) & !(next_issue.valid & next_issue.slice = t) then
      if queue[t].wait = ISSUE_BOUND then
        error "head not taken within its bound";
      end;
      queue[t].wait := queue[t].wait + 1;
    else
      queue[t].wait := 0;
    end;
  end;
  if next_issue.valid then
    last_served := next_issue.slice;
    for t: slice_t do
      if rank[t] > rank[next_issue.slice] then
        rank[t] := rank[t] - 1;
      end;
    end;
    rank[next_issue.slice] := 0;
  end;

  -- pipeline advances
  issue := next_issue;
  choice := next_choice;
  write := next_write;

  -- new descriptor into a slice queue
  if arrival > 0 then
    index := arrival - 1;
    b := index % MAX_BEATS + 1;
    index := index / MAX_BEATS;
    d := index % DESTS;
    s := index / DESTS;
    queue[s].entry[queue[s].count].dest := d;
    queue[s].entry[queue[s].count].beats := b;
    queue[s].count := queue[s].count + 1;
    frames_left := frames_left - 1;
  end;

  -- new credit return; the adapter grants its whole window
  if credit > 0 then
    plane := (credit - 1) / DESTS;
    d := (credit - 1) % DESTS;
    returns[plane].entry[returns[plane].count].dest := d;
    returns[plane].entry[returns[plane].count].limit := (decided[d][plane] + WINDOW) % CREDIT_MOD;
    returns[plane].count := returns[plane].count + 1;
    outstanding[d][plane] := WINDOW;
    returns_left := returns_left - 1;
  end;

  -- heads that reach the head now queue behind the waiting ones, round robin
  -- among themselves
  for i := 1 to SLICES do
    t := (last_served + i) % SLICES;
    if queue[t].count > 0 & !slice_busy(t) & rank[t] = 0 then
      waiting := 0;
      for v: slice_t do
        if rank[v] > 0 then waiting := waiting + 1; end;
      end;
      rank[t] := waiting + 1;
    end;
  end;
end;

function arrival_allowed(arrival: 0..SLICES*DESTS*MAX_BEATS): boolean;
var s: slice_t;
begin
  if arrival = 0 then return true; end;
  s := (arrival - 1) / (DESTS * MAX_BEATS);
  return frames_left > 0 & queue[s].count < QUEUE_DEPTH;
end;

-- From reset a return is sent only when it raises the limit. With the
-- windows preloaded, an adapter may also repeat its limit.
function credit_allowed(credit: 0..PLANES*DESTS): boolean;
var
  p: plane_t;
  d: dest_t;
begin
  if credit = 0 then return true; end;
  p := (credit - 1) / DESTS;
  d := (credit - 1) % DESTS;
  return returns_left > 0 & returns[p].count < RETURN_DEPTH
       & (PRELOAD | outstanding[d][p] < WINDOW);
end;

startstate
begin
  for s: slice_t do
    undefine queue[s];
    queue[s].count := 0;
    queue[s].wait := 0;
  end;
  frames_left := FRAMES;
  returns_left := RETURNS;
  last_served := 0;
  for s: slice_t do
    rank[s] := 0;
  end;
  undefine issue;
  issue.valid := false;
  undefine choice;
  choice.valid := false;
  undefine write;
  write.valid := false;
  undefine seq_mem;
  undefine credit_mem;
  for w: word_t do
    seq_valid[w] := false;
    credit_valid[w] := false;
  end;
  for p: plane_t do
    undefine returns[p];
    returns[p].count := 0;
    returns[p].age := 0;
  end;
  for d: dest_t do
    expected_seq[d] := 0;
    for p: plane_t do
      decided[d][p] := 0;
      landed[d][p] := 0;
      outstanding[d][p] := 0;
    end;
  end;

  -- every window already granted and written
  if PRELOAD then
    for w: word_t do
      open_seq_word(w);
      open_credit_word(w);
    end;
    for d: dest_t do
      for p: plane_t do
        credit_mem[d][p].limit := WINDOW;
        landed[d][p] := WINDOW;
        outstanding[d][p] := WINDOW;
      end;
    end;
  end;
end;

ruleset arrival: 0..SLICES*DESTS*MAX_BEATS; credit: 0..PLANES*DESTS; prefer: plane_t do
  rule "clock"
    arrival_allowed(arrival) & credit_allowed(credit)
  ==>
  begin
    clock_edge(arrival, credit, prefer);
  end;
end;


invariant "no credit return is lost"
  forall d: dest_t do forall p: plane_t do
    (exists i: 0..RETURN_DEPTH-1 do i < returns[p].count & returns[p].entry[i].dest = d end)
    | (landed[d][p] + CREDIT_MOD - decided[d][p]) % CREDIT_MOD = outstanding[d][p]
  end end;
