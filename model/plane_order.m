-- CONSTANTS

const
  PORTS:      2;   -- streams sprayed on opposite planes in each slot
  SEQS:       8;   -- sequence numbers modulo this
  FRAMES:     4;   -- marker frame numbers modulo this
  ROUND:      9;   -- slots per calendar round, the first one carries the markers
  LAT_MAX:    3;   -- legal plane latency in slots, so legal skew is 0 to 3
  DEPTH:      5;   -- deskew FIFO entries per plane
  MISS_LIMIT: 3;
  FAULTS:     3;   -- lost or corrupted markers in one run
  RELOCK:     12;  -- slots in hunt after the last fault before lock is due

-- TYPES

type
  plane_t:  0..1;
  port_t:   0..PORTS-1;
  seq_t:    0..SEQS-1;
  frame_t:  0..FRAMES-1;
  pos_t:    0..ROUND-1;
  kind_t:   enum { CELL, MARK, HOLE };
  fault_t:  enum { NONE, LOSE0, LOSE1, CORRUPT0, CORRUPT1 };

  entry_t: record
    kind:  kind_t;
    port:  port_t;    -- CELL only
    seq:   seq_t;     -- CELL only
    frame: frame_t;   -- MARK only
  end;

  link_t: record      -- cells in flight on one plane
    count: 0..LAT_MAX+1;
    slot:  array [0..LAT_MAX] of entry_t;
  end;

  fifo_t: record
    count: 0..DEPTH;
    slot:  array [0..DEPTH-1] of entry_t;
  end;

-- STATE

var
  -- sprayer
  pos:      pos_t;
  frame:    frame_t;
  swap:     boolean;                   -- port 0 goes to plane 1 in this slot
  next_seq: array [port_t] of seq_t;

  -- planes
  link:     array [plane_t] of link_t;

  -- plane_aligner
  locked:   boolean;
  since:    0..ROUND-1;                -- pairs since the last marker pair
  expect:   frame_t;                   -- next frame number once locked
  misses:   0..MISS_LIMIT-1;
  fifo:     array [plane_t] of fifo_t;

  -- checker
  alive:    array [port_t] of array [seq_t] of boolean;
  faults:   0..FAULTS;
  hunt:     0..RELOCK;

-- ENTRIES

procedure make_cell(var e: entry_t; p: port_t; s: seq_t);
begin
  undefine e;
  e.kind := CELL;
  e.port := p;
  e.seq := s;
end;

procedure make_mark(var e: entry_t; f: frame_t);
begin
  undefine e;
  e.kind := MARK;
  e.frame := f;
end;

procedure make_hole(var e: entry_t);
begin
  undefine e;
  e.kind := HOLE;
end;

-- CHECKER

function oldest(p: port_t): seq_t;
var s: seq_t;
begin
  for i := SEQS-1 to 1 by -1 do
    s := (next_seq[p] + SEQS - i) % SEQS;
    if alive[p][s] then return s; end;
  end;
  error "no live cell to release";
end;

procedure release(e: entry_t);
begin
  if e.kind != CELL then error "release of a non-cell"; end;
  assert alive[e.port][e.seq] "duplicate cell released";
  assert e.seq = oldest(e.port) "cell released out of order";
  alive[e.port][e.seq] := false;
end;

procedure discard(e: entry_t);
begin
  assert !locked "cell discarded while locked";
  if e.kind = CELL then
    alive[e.port][e.seq] := false;
  end;
end;

-- DESKEW FIFO

procedure pop(pl: plane_t);
begin
  for i := 0 to DEPTH-2 do
    fifo[pl].slot[i] := fifo[pl].slot[i+1];
  end;
  undefine fifo[pl].slot[DEPTH-1];
  fifo[pl].count := fifo[pl].count - 1;
end;

procedure push(pl: plane_t; e: entry_t);
begin
  fifo[pl].slot[fifo[pl].count] := e;
  fifo[pl].count := fifo[pl].count + 1;
end;

procedure flush(pl: plane_t);
begin
  for i := 0 to DEPTH-1 do
    if i < fifo[pl].count then discard(fifo[pl].slot[i]); end;
  end;
  undefine fifo[pl];
  fifo[pl].count := 0;
end;

-- ALIGNER READ SIDE

procedure miss();
begin
  if misses = MISS_LIMIT-1 then
    cover "loss declared" true;
    locked := false;
    misses := 0;
    undefine since;
    undefine expect;
    flush(0);
    flush(1);
  else
    misses := misses + 1;
  end;
end;

procedure align();
var h0: entry_t;
    h1: entry_t;
begin
  h0 := fifo[0].slot[0];
  h1 := fifo[1].slot[0];

  -- hunt: every FIFO head must be a marker
  if !locked then
    for pl: plane_t do
      if fifo[pl].count > 0 & fifo[pl].slot[0].kind != MARK then
        error "cell at the head of a deskew FIFO while hunting";
      end;
    end;
    if fifo[0].count > 0 & fifo[1].count > 0 then
      if h0.frame = h1.frame then
        pop(0);
        pop(1);
        locked := true;
        misses := 0;
        since := 0;
        expect := (h0.frame + 1) % FRAMES;
      else
        cover "unequal markers in hunt" true;
        flush(0);
        flush(1);
      end;
    end;
    return;
  end;

  -- locked: one slot a plane, in pairs
  if fifo[0].count = 0 | fifo[1].count = 0 then return; end;

  -- data position
  if since < ROUND-1 then
    if h0.kind != CELL | h1.kind != CELL then
      error "marker where the aligner expects a cell";
    end;
    release(h0);
    release(h1);
    pop(0);
    pop(1);
    since := since + 1;
    return;
  end;

  -- marker position
  since := 0;
  if h0.kind = MARK & h1.kind = MARK then
    pop(0);
    pop(1);
    if h0.frame = expect & h1.frame = expect then
      misses := 0;
    else
      miss();
    end;
  elsif h0.kind = MARK & h1.kind = CELL then
    -- the plane 1 marker is gone, so plane 0 skips its own to stay paired
    cover "one-sided marker" true;
    cover "one-sided marker at the largest skew"
      link[0].count + link[1].count = LAT_MAX & (link[0].count = 0 | link[1].count = 0);
    pop(0);
    miss();
  elsif h0.kind = CELL & h1.kind = MARK then
    pop(1);
    miss();
  else
    error "no marker on either plane at the marker position";
  end;
  if locked then expect := (expect + 1) % FRAMES; end;
end;

-- ALIGNER WRITE SIDE

procedure receive(pl: plane_t; e: entry_t);
begin
  switch e.kind
  case HOLE:
    return;
  case CELL, MARK:
    if locked then
      if fifo[pl].count = DEPTH then error "deskew FIFO overflow while locked"; end;
      push(pl, e);
    else
      -- a held marker whose partner has not come within the FIFO depth is stale
      if fifo[pl].count = DEPTH then
        cover "stale marker dropped" true;
        flush(pl);
      end;
      if fifo[pl].count = 0 & e.kind != MARK then
        discard(e);
      else
        push(pl, e);
      end;
    end;
  else
    error "unexpected entry from a plane";
  end;
end;

-- SPRAYER AND PLANES

procedure send(pl: plane_t; e: entry_t);
begin
  link[pl].slot[link[pl].count] := e;
  link[pl].count := link[pl].count + 1;
end;

procedure spray(fault: fault_t; corrupt: frame_t);
var e: entry_t;
    pl: plane_t;
begin
  if pos = 0 then
    for p: plane_t do
      make_mark(e, frame);
      if (p = 0 & fault = LOSE0) | (p = 1 & fault = LOSE1) then
        make_hole(e);
      end;
      if (p = 0 & fault = CORRUPT0) | (p = 1 & fault = CORRUPT1) then
        e.frame := (frame + corrupt) % FRAMES;
      end;
      send(p, e);
    end;
    frame := (frame + 1) % FRAMES;
  else
    for p: port_t do
      assert !alive[p][next_seq[p]] "sequence range too small for the cells in flight";
      make_cell(e, p, next_seq[p]);
      alive[p][next_seq[p]] := true;
      next_seq[p] := (next_seq[p] + 1) % SEQS;
      if swap then pl := 1 - p; else pl := p; end;
      send(pl, e);
    end;
    swap := !swap;
  end;
  pos := (pos + 1) % ROUND;
end;

procedure deliver(pl: plane_t);
var e: entry_t;
begin
  e := link[pl].slot[0];
  for i := 0 to LAT_MAX-1 do
    link[pl].slot[i] := link[pl].slot[i+1];
  end;
  undefine link[pl].slot[LAT_MAX];
  link[pl].count := link[pl].count - 1;
  receive(pl, e);
end;

-- START

startstate
begin
  pos := 0;
  frame := 0;
  swap := false;
  for p: port_t do
    next_seq[p] := 0;
    for s: seq_t do alive[p][s] := false; end;
  end;
  undefine link;
  undefine fifo;
  for pl: plane_t do
    link[pl].count := 0;
    fifo[pl].count := 0;
  end;
  locked := false;
  undefine since;
  undefine expect;
  misses := 0;
  faults := FAULTS;
  hunt := 0;
end;

-- ONE CELL SLOT

-- A held plane (stall) raises its latency by one slot, which changes the skew.
ruleset stall0: boolean; stall1: boolean; fault: fault_t; corrupt: 1..FRAMES-1 do
  rule "slot"
    (!stall0 | link[0].count < LAT_MAX) &
    (!stall1 | link[1].count < LAT_MAX) &
    (fault = NONE | (pos = 0 & faults > 0)) &
    (fault = CORRUPT0 | fault = CORRUPT1 | corrupt = 1)
  ==>
  begin
    align();
    spray(fault, corrupt);
    if !stall0 then deliver(0); end;
    if !stall1 then deliver(1); end;

    if fault != NONE then faults := faults - 1; end;
    if locked | fault != NONE | stall0 | stall1 then
      hunt := 0;
    else
      assert hunt < RELOCK "no relock after the last fault";
      hunt := hunt + 1;
    end;
  end;
end;

-- PROPERTIES

invariant "legal skew"
  link[0].count <= LAT_MAX & link[1].count <= LAT_MAX;

invariant "misses only while locked"
  locked | misses = 0;

cover "locked at the largest skew"
  locked & link[0].count = 0 & link[1].count = LAT_MAX;
