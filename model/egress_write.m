-- CONSTANTS

const
  CTXS:          2;
  WORD:          2;   -- bytes a bank word
  RING_WORDS:    4;   -- words a context ring, even
  COUNT:         3;   -- payload bytes a cell, so the offset alternates
  SEQS:          2;   -- sequence numbers modulo this, also the data tag
  GRANT_LAT:     2;   -- request to grant, the length of the delay line
  QUEUE:         2;   -- write queue words a bank
  CELLS:         4;   -- cells issued and not yet reported by wdone
  SKIP_WRITTEN:  true;  -- a word never merges into the queue entry written in its cycle
  WDONE_WRITTEN: true;  -- wdone waits for the queued words as well

  RING:  RING_WORDS * WORD;
  NONE:  SEQS;        -- tag of a byte never written, or read out

-- TYPES

type
  ctx_t:    scalarset(CTXS);
  seq_t:    0..SEQS-1;
  tag_t:    0..SEQS;
  ptr_t:    0..RING-1;        -- ring byte pointer, no wrap bit since a ring is never full
  off_t:    0..WORD-1;
  index_t:  0..RING_WORDS-1;
  addr_t:   record ctx: ctx_t; index: index_t; end;   -- each ring an even block of the pair
  bank_t:   0..1;             -- even words in bank 0
  data_t:   array [off_t] of tag_t;

  grant_t: record             -- a cell in the delay line with its grant
    valid:  boolean;
    ctx:    ctx_t;
    seq:    seq_t;
    accept: boolean;
    addr:   addr_t;
    off:    off_t;
    start:  ptr_t;
  end;

  stage_t: record             -- bank_writer word stages
    valid:  boolean;
    ctx:    ctx_t;
    seq:    seq_t;
    addr:   addr_t;
    off:    off_t;
    left:   0..2;             -- words still to emit after this one
    start:  ptr_t;
  end;

  write_t: record
    addr:   addr_t;
    data:   data_t;           -- bytes below off are filled by the boundary merge
    first:  boolean;          -- first word of a cell that starts inside it
    off:    off_t;
    read:   boolean;          -- boundary word read from the bank
    bound:  data_t;
    held:   boolean;          -- checker: a partition read has held it at the head
    ctx:    ctx_t;
    start:  ptr_t;
  end;

  queue_t: record
    count:  0..QUEUE;
    slot:   array [0..QUEUE-1] of write_t;
  end;

  cell_t: record              -- issued cell waiting for its wdone
    ctx:    ctx_t;
    start:  ptr_t;
  end;

  entry_t: record             -- egress_admit table, ring size is RING_WORDS
    enable: boolean;
    alloc:  ptr_t;
    commit: ptr_t;
    read:   ptr_t;
    expect: seq_t;
  end;

-- STATE

var
  -- source of aligned cells
  next_seq: array [ctx_t] of seq_t;
  busy:     boolean;                    -- second input word of the last cell

  -- egress_admit and the delay line
  table:    array [ctx_t] of entry_t;
  line:     array [0..GRANT_LAT-1] of grant_t;

  -- bank_writer
  issued:   stage_t;
  tail:     stage_t;
  queue:    array [bank_t] of queue_t;
  pending:  record count: 0..CELLS; slot: array [0..CELLS-1] of cell_t; end;
  wdone:    record valid: boolean; ctx: ctx_t; start: ptr_t; end;

  -- bank pair and egress reader
  bank:     array [ctx_t] of array [index_t] of data_t;
  rreq:     record valid: boolean; addr: addr_t; data: data_t; end;

  -- checker
  owner:    array [ctx_t] of array [0..RING-1] of tag_t;

-- RING ADDRESSING

function used(from: ptr_t; upto: ptr_t): ptr_t;
begin
  return (upto + RING - from) % RING;
end;

function word_addr(c: ctx_t; p: ptr_t): addr_t;
var a: addr_t;
begin
  a.ctx := c;
  a.index := p / WORD;
  return a;
end;

function next_addr(a: addr_t): addr_t;
var n: addr_t;
begin
  n.ctx := a.ctx;
  n.index := (a.index + 1) % RING_WORDS;
  return n;
end;

function bank_of(a: addr_t): bank_t;
begin
  return a.index % 2;
end;

-- A cell is written when none of its words is left in the bank_writer or
-- a write queue. Its last word alone is not enough with one queue a bank.
function in_flight(c: cell_t): boolean;
begin
  for b: bank_t do
    for i := 0 to QUEUE-1 do
      if WDONE_WRITTEN & i < queue[b].count & queue[b].slot[i].ctx = c.ctx & queue[b].slot[i].start = c.start then
        return true;
      end;
    end;
  end;
  if tail.valid & tail.ctx = c.ctx & tail.start = c.start then return true; end;
  if issued.valid & issued.ctx = c.ctx & issued.start = c.start then return true; end;
  return false;
end;

-- EGRESS_ADMIT

procedure admit(c: ctx_t; s: seq_t; skipped: boolean);
var g: grant_t;
    e: entry_t;
begin
  e := table[c];
  undefine g;
  g.valid := true;
  g.ctx := c;
  g.seq := s;

  -- gap seen at the request, the count itself is not kept
  assert (s != e.expect) = skipped "sequence gap not seen";
  cover "sequence gap" skipped;
  e.expect := (s + 1) % SEQS;

  -- one word kept free for the filler past a cell's end
  g.accept := e.enable & used(e.read, e.alloc) + COUNT <= RING - WORD;
  if g.accept then
    g.addr := word_addr(c, e.alloc);
    g.off := e.alloc % WORD;
    g.start := e.alloc;
    for i := 0 to COUNT-1 do
      assert isundefined(owner[c][(e.alloc + i) % RING]) "allocation over live bytes";
      owner[c][(e.alloc + i) % RING] := s;
    end;
    e.alloc := (e.alloc + COUNT) % RING;
  else
    cover "cell dropped for space" true;
    undefine g;
    g.valid := true;
    g.accept := false;
  end;

  table[c] := e;
  line[0] := g;
end;

-- BANK_WRITER

procedure emit(var s: stage_t; var w: write_t);
var stop: off_t;
begin
  undefine w;
  w.addr := s.addr;
  w.ctx := s.ctx;
  w.start := s.start;
  w.held := false;
  w.first := s.off != 0;
  w.read := false;
  for b: off_t do
    w.data[b] := s.seq;
  end;
  if w.first then
    w.off := s.off;
    for b: off_t do
      if b < s.off then w.data[b] := NONE; end;
    end;
  end;

  -- the last word is written whole, with filler past the cell's end
  stop := (s.start + COUNT) % WORD;
  if s.left = 0 & stop != 0 then
    for b: off_t do
      if b >= stop then w.data[b] := NONE; end;
    end;
  end;
end;

-- A first word whose boundary word is still queued goes into that entry, so it
-- needs no bank read. Otherwise it queues and reads its boundary at the head,
-- after every older write of its bank.
procedure push(w: write_t; written: boolean; last: write_t);
var b: bank_t;
    merged: boolean;
begin
  b := bank_of(w.addr);
  merged := false;
  if w.first then
    for i := 0 to QUEUE-1 do
      if i < queue[b].count & queue[b].slot[i].addr = w.addr then
        cover "boundary merged into a queued word" true;
        cover "boundary merged into a word that a read held" queue[b].slot[i].held;
        for j: off_t do
          if j >= w.off then queue[b].slot[i].data[j] := w.data[j]; end;
        end;
        merged := true;
      end;
    end;
    if !SKIP_WRITTEN & written & last.addr = w.addr then
      merged := true;
    end;
  end;
  if !merged then
    if queue[b].count = QUEUE then error "write queue overflow"; end;
    queue[b].slot[queue[b].count] := w;
    queue[b].count := queue[b].count + 1;
    cover "write queue full" queue[b].count = QUEUE;
  end;
end;

-- ONE CYCLE

procedure cycle();
var g: grant_t;
    out: write_t;
    out_valid: boolean;
    read_bank: 0..2;           -- 2 when the partition does not read
    head: write_t;
    written: array [bank_t] of boolean;
    last: array [bank_t] of write_t;
begin
  undefine out;
  undefine last;
  read_bank := 2;

  -- partition read, fixed priority
  if rreq.valid then
    read_bank := bank_of(rreq.addr);
    assert bank[rreq.addr.ctx][rreq.addr.index] = rreq.data
      "partition read returns data other than released";
    -- clear a word once read out, so that a stale merge of it shows as NONE
    for b: off_t do bank[rreq.addr.ctx][rreq.addr.index][b] := NONE; end;
    undefine rreq;
    rreq.valid := false;
  end;

  -- bank_writer output word of this cycle
  assert !(issued.valid & tail.valid) "bank_writer stages collide";
  out_valid := false;
  if issued.valid then
    emit(issued, out);
    out_valid := true;
    if issued.left > 0 then
      tail := issued;
      tail.addr := next_addr(issued.addr);
      tail.off := 0;
      tail.left := issued.left - 1;
    end;
    undefine issued;
    issued.valid := false;
  elsif tail.valid then
    emit(tail, out);
    out_valid := true;
    if tail.left > 0 then
      tail.addr := next_addr(tail.addr);
      tail.left := tail.left - 1;
    else
      undefine tail;
      tail.valid := false;
    end;
  end;

  -- delay-line output: header decode
  g := line[GRANT_LAT-1];
  if g.valid & g.accept then
    issued.valid := true;
    issued.ctx := g.ctx;
    issued.seq := g.seq;
    issued.addr := g.addr;
    issued.off := g.off;
    issued.left := (g.off + COUNT - 1) / WORD;
    issued.start := g.start;
    assert pending.count < CELLS "more cells in flight than the model holds";
    pending.slot[pending.count].ctx := g.ctx;
    pending.slot[pending.count].start := g.start;
    pending.count := pending.count + 1;
  end;

  -- each queue head reads its boundary or writes when its bank is free
  for b: bank_t do
    written[b] := false;
    if queue[b].count > 0 then
      head := queue[b].slot[0];
      if b = read_bank then
        cover "queue head held by a partition read" head.first & !head.read;
        queue[b].slot[0].held := true;
      elsif head.first & !head.read then
        queue[b].slot[0].bound := bank[head.addr.ctx][head.addr.index];
        queue[b].slot[0].read := true;
      else
        if head.first then
          for j: off_t do
            if j < head.off then head.data[j] := head.bound[j]; end;
          end;
        end;
        bank[head.addr.ctx][head.addr.index] := head.data;
        for i := 0 to QUEUE-2 do queue[b].slot[i] := queue[b].slot[i+1]; end;
        undefine queue[b].slot[QUEUE-1];
        queue[b].count := queue[b].count - 1;
        written[b] := true;
        last[b] := head;
      end;
    end;
  end;

  -- write queue entry
  if out_valid then
    push(out, written[bank_of(out.addr)], last[bank_of(out.addr)]);
  end;

  -- commit on the wdone of the last cycle
  if wdone.valid then
    assert wdone.start = table[wdone.ctx].commit "wdone out of order";
    table[wdone.ctx].commit := (wdone.start + COUNT) % RING;
    undefine wdone;
    wdone.valid := false;
  end;

  -- wdone for the oldest cell once it is written, in grant order
  if pending.count > 0 then
    if !in_flight(pending.slot[0]) then
      wdone.valid := true;
      wdone.ctx := pending.slot[0].ctx;
      wdone.start := pending.slot[0].start;
      for i := 0 to CELLS-2 do pending.slot[i] := pending.slot[i+1]; end;
      undefine pending.slot[CELLS-1];
      pending.count := pending.count - 1;
    end;
  end;

  -- delay line moves on
  for i := GRANT_LAT-1 to 1 by -1 do line[i] := line[i-1]; end;
  undefine line[0];
  line[0].valid := false;

  busy := false;
end;

-- INPUTS OF ONE CYCLE

procedure arrival(c: ctx_t; skip: boolean);
begin
  if skip then
    next_seq[c] := (next_seq[c] + 1) % SEQS;
  end;
  admit(c, next_seq[c], skip);
  next_seq[c] := (next_seq[c] + 1) % SEQS;
  busy := true;
end;

-- egress_pacer releases one committed word, the reader asks for it
procedure release(c: ctx_t);
var p: ptr_t;
begin
  p := table[c].read;
  assert used(p, table[c].commit) >= WORD "release of an uncommitted word";
  rreq.valid := true;
  rreq.addr := word_addr(c, p);
  for b: off_t do
    assert bank[c][rreq.addr.index][b] = owner[c][(p + b) % RING]
      "pacer releases a byte that does not hold its cell's data";
    rreq.data[b] := owner[c][(p + b) % RING];
    undefine owner[c][(p + b) % RING];
  end;
  table[c].read := (p + WORD) % RING;
end;

-- START

startstate
begin
  for c: ctx_t do
    next_seq[c] := 0;
    table[c].enable := true;
    table[c].alloc := 0;
    table[c].commit := 0;
    table[c].read := 0;
    table[c].expect := 0;
    undefine owner[c];
  end;
  busy := false;
  undefine line;
  for i := 0 to GRANT_LAT-1 do line[i].valid := false; end;
  undefine issued;
  issued.valid := false;
  undefine tail;
  tail.valid := false;
  undefine queue;
  for b: bank_t do queue[b].count := 0; end;
  undefine pending;
  pending.count := 0;
  undefine wdone;
  wdone.valid := false;
  for c: ctx_t do
    for a: index_t do
      for b: off_t do bank[c][a][b] := NONE; end;
    end;
  end;
  undefine rreq;
  rreq.valid := false;
end;

-- CYCLE RULES

-- The reader never asks for one bank in two cycles in a row.
function may_release(c: ctx_t): boolean;
begin
  return used(table[c].read, table[c].commit) >= WORD &
         !(rreq.valid & bank_of(rreq.addr) = bank_of(word_addr(c, table[c].read)));
end;

rule "quiet cycle"
  true
==>
begin
  cycle();
end;

ruleset a: ctx_t; skip: boolean do
  rule "cell arrives"
    !busy
  ==>
  begin
    cycle();
    arrival(a, skip);
  end;
end;

ruleset r: ctx_t do
  rule "word released"
    may_release(r)
  ==>
  begin
    cycle();
    release(r);
  end;
end;

ruleset a: ctx_t; skip: boolean; r: ctx_t do
  rule "cell arrives, word released"
    !busy & may_release(r)
  ==>
  begin
    cycle();
    arrival(a, skip);
    release(r);
  end;
end;

-- PROPERTIES

invariant "committed bytes hold their own cell's data"
  forall c: ctx_t do
    forall i: 0..RING-1 do
      i >= used(table[c].read, table[c].commit) |
      bank[c][((table[c].read + i) % RING) / WORD][(table[c].read + i) % WORD] =
        owner[c][(table[c].read + i) % RING]
    end
  end;

invariant "pointers in order"
  forall c: ctx_t do
    used(table[c].read, table[c].commit) <= used(table[c].read, table[c].alloc) &
    used(table[c].read, table[c].alloc) <= RING - WORD
  end;

liveness "every accepted cell commits"
  forall c: ctx_t do table[c].commit = table[c].alloc end;
