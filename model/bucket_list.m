-- SIZES
const
  BUCKETS: 2;             -- NUM_BUCKETS, scaled from 256
  SLOTS: 3;               -- cell slots, scaled from 256
  TIME_MOD: 8;            -- timestamp modulus, scaled from 2^16
  REACH: 3;               -- furthest that S runs ahead of R, since overrun is left out

type
  Time: 0..TIME_MOD-1;
  Distance: -(TIME_MOD/2)..TIME_MOD/2-1;
  Bucket: 0..BUCKETS-1;
  Slot: scalarset(SLOTS);
  Seq: 0..SLOTS;
  Cursor: enum { IDLE, CHASE, READY };

  Payload: record
    time: Time;
    seq: Seq;
  end;

  Classified: record
    valid: boolean;
    slot: Slot;
    time: Time;
    seq: Seq;
  end;

  Appending: record
    valid: boolean;
    slot: Slot;
    time: Time;
    seq: Seq;
    occupied: boolean;    -- occupancy bit seen at the tail read
    oldTail: Slot;
  end;

var
  phase: 0..1;
  safe: Time;             -- S at classify
  releaseSafe: Time;      -- S delayed by one cycle, for the release search
  release: Time;          -- R

  -- POINTER MEMORIES AND MAPS
  head: array[Bucket] of Slot;
  tail: array[Bucket] of Slot;
  next: array[Slot] of Slot;
  occupancy: array[Bucket] of boolean;
  successor: array[Slot] of boolean;
  held: array[Slot] of boolean;
  payload: array[Slot] of Payload;

  -- APPEND PIPELINE
  classified: Classified;
  appending: Appending;

  -- RELEASE
  cursor: Cursor;
  chaseFrom: Slot;        -- slot popped last, whose next word is read in phase 0
  ready: Slot;            -- slot to pop in the next phase 1
  freeing: Slot;          -- second half read in the next phase 0

  -- SCOREBOARD
  seqIn: array[Bucket] of Seq;
  seqLinked: array[Bucket] of Seq;
  seqOut: array[Bucket] of Seq;

-- TIME ARITHMETIC
function Diff(a: Time; b: Time): Distance;
var d: Time;
begin
  d := (a + TIME_MOD - b) % TIME_MOD;
  if d >= TIME_MOD / 2 then
    return d - TIME_MOD;
  end;
  return d;
end;

function Plus(a: Time; k: 0..TIME_MOD): Time;
begin
  return (a + k) % TIME_MOD;
end;

function Step(s: Seq): Seq;
begin
  return (s + 1) % (SLOTS + 1);
end;

function FreeSlots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if !held[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure MoveRelease(t: Time);
begin
  assert Diff(t, release) >= 0 "R moves back";
  release := t;
end;

procedure FreeSlot(s: Slot);
begin
  assert held[s] "slot freed twice";
  held[s] := false;
  undefine next[s];
  undefine successor[s];
  undefine payload[s];
end;

-- PHASE 0: POINTER READS, FREE, TAIL READ
ruleset advance: 0..1 do
rule "phase 0"
  phase = 0
  & (advance = 1 -> Diff(safe, release) < REACH)
==>
var
  reach: Distance;
  found: boolean;
  t: Time;
  b: Bucket;
begin
  -- release pointer read
  -- The next word of the slot popped last is read here even when the egress has
  -- no credit, because that slot is freed in this cycle and may be reused.
  if cursor = CHASE then
    assert held[chaseFrom] "chase from a free slot";
    ready := next[chaseFrom];
    cursor := READY;
    undefine chaseFrom;
  elsif cursor = IDLE then
    reach := Diff(releaseSafe, release);
    found := false;
    for k: 0..BUCKETS-1 do
      t := Plus(release, k);
      if !found & k <= reach & occupancy[t % BUCKETS] then
        found := true;
        MoveRelease(t);
        ready := head[t % BUCKETS];
        cursor := READY;
      end;
    end;
    if !found & reach > 0 then
      MoveRelease(releaseSafe);
    end;
  end;

  -- free the slot popped last
  if !isundefined(freeing) then
    FreeSlot(freeing);
    undefine freeing;
  end;

  -- tail read and first-half write
  if classified.valid then
    b := classified.time % BUCKETS;
    appending.valid := true;
    appending.slot := classified.slot;
    appending.time := classified.time;
    appending.seq := classified.seq;
    appending.occupied := occupancy[b];
    if occupancy[b] then
      appending.oldTail := tail[b];
    end;
    payload[classified.slot].time := classified.time;
    payload[classified.slot].seq := classified.seq;
    undefine classified;
    classified.valid := false;
  end;

  releaseSafe := safe;
  safe := Plus(safe, advance);
  phase := 1;
end;
end;

-- PHASE 1: POP, LINK, CLASSIFY
ruleset credit: boolean; arrive: boolean; offset: 0..BUCKETS-1; slot: Slot; advance: 0..1 do
rule "phase 1"
  phase = 1
  & (arrive & FreeSlots() > 0 -> !held[slot])
  & (advance = 1 -> Diff(safe, release) < REACH)
==>
var
  s: Slot;
  b: Bucket;
  t: Time;
  bypass: boolean;
begin
  -- pop, when the egress has a credit
  cover cursor = READY & !credit "egress stall with a cell ready";
  if cursor = READY & credit then
    s := ready;
    undefine ready;
    b := release % BUCKETS;
    assert held[s] "pop of a free slot";
    assert payload[s].time = release "pop out of bucket order";
    assert Diff(release, safe) <= 0 "pop ahead of S";
    assert payload[s].seq = seqOut[b] "pop out of append order";
    seqOut[b] := Step(seqOut[b]);
    freeing := s;
    bypass := appending.valid & appending.occupied & appending.oldTail = s;
    if successor[s] then
      cover true "pop follows a next pointer";
      cursor := CHASE;
      chaseFrom := s;
    elsif bypass then
      cover true "append forwarded to the last pop of its bucket";
      ready := appending.slot;
    else
      assert !(appending.valid & appending.occupied & appending.time % BUCKETS = b) "append behind a retiring bucket";
      assert seqLinked[b] = seqOut[b] "bucket retires with cells linked";
      occupancy[b] := false;
      undefine head[b];
      undefine tail[b];
      cursor := IDLE;
    end;
  end;

  -- link the cell whose tail was read in phase 0
  if appending.valid then
    t := appending.time;
    b := t % BUCKETS;
    assert Diff(t, release) >= 0 & Diff(t, release) < BUCKETS "append outside [R, R + NUM_BUCKETS)";
    assert held[appending.slot] "append of a free slot";
    if appending.occupied then
      assert held[appending.oldTail] "link behind a free slot";
      next[appending.oldTail] := appending.slot;
      successor[appending.oldTail] := true;
    else
      assert !occupancy[b] "head write to a nonempty bucket";
      head[b] := appending.slot;
      occupancy[b] := true;
    end;
    tail[b] := appending.slot;
    seqLinked[b] := Step(seqLinked[b]);
    undefine appending;
    appending.valid := false;
  end;

  -- classify an arriving cell
  if arrive then
    t := Plus(release, offset);
    cover FreeSlots() = 0 "arrival at a full slice";
    if Diff(t, safe) >= 0 & FreeSlots() > 0 then
      b := t % BUCKETS;
      held[slot] := true;
      successor[slot] := false;
      classified.valid := true;
      classified.slot := slot;
      classified.time := t;
      classified.seq := seqIn[b];
      seqIn[b] := Step(seqIn[b]);
    end;
  end;

  releaseSafe := safe;
  safe := Plus(safe, advance);
  phase := 0;
end;
end;

-- NO LOSS, NO DUPLICATE
-- Every held slot is in the append pipeline, waiting to be freed, or on exactly
-- one bucket list, reached from the release cursor for the bucket being popped
-- and from its head for every other occupied bucket.
function Accounted(): boolean;
var
  seen: array[Slot] of boolean;
  count: 0..SLOTS*3;
  heldCount: 0..SLOTS;
  s: Slot;
  more: boolean;
  steps: 0..SLOTS+1;
  startFound: boolean;
begin
  for x: Slot do
    seen[x] := false;
  end;
  count := 0;
  heldCount := SLOTS - FreeSlots();

  if classified.valid then
    seen[classified.slot] := true;
    count := count + 1;
  end;
  if appending.valid then
    if seen[appending.slot] then return false; end;
    seen[appending.slot] := true;
    count := count + 1;
  end;
  if !isundefined(freeing) then
    if seen[freeing] then return false; end;
    seen[freeing] := true;
    count := count + 1;
  end;

  for b: Bucket do
    startFound := false;
    if cursor != IDLE & b = release % BUCKETS then
      if cursor = READY then
        s := ready;
        startFound := true;
      elsif successor[chaseFrom] then
        s := next[chaseFrom];
        startFound := true;
      end;
    elsif occupancy[b] then
      s := head[b];
      startFound := true;
    end;
    more := startFound;
    steps := 0;
    while more do
      if seen[s] | !held[s] | steps = SLOTS then return false; end;
      seen[s] := true;
      count := count + 1;
      steps := steps + 1;
      if successor[s] then
        s := next[s];
      else
        more := false;
      end;
    end;
  end;

  return count = heldCount;
end;

cover "append in flight to the bucket at R" appending.valid & appending.time = release;

invariant "every held slot is accounted for" Accounted();
invariant "R never passes S" Diff(releaseSafe, release) >= 0 & Diff(safe, releaseSafe) >= 0;
liveness "every stored cell leaves" forall s: Slot do !held[s] end;

startstate
begin
  phase := 0;
  safe := 0;
  releaseSafe := 0;
  release := 0;
  for b: Bucket do
    occupancy[b] := false;
    undefine head[b];
    undefine tail[b];
    seqIn[b] := 0;
    seqLinked[b] := 0;
    seqOut[b] := 0;
  end;
  for s: Slot do
    held[s] := false;
    undefine next[s];
    undefine successor[s];
    undefine payload[s];
  end;
  undefine classified;
  classified.valid := false;
  undefine appending;
  appending.valid := false;
  cursor := IDLE;
  undefine chaseFrom;
  undefine ready;
  undefine freeing;
end;
