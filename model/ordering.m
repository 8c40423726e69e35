-- SIZES
const
  LINKS: 2;
  PORTS: 2;
  CELLS: 2;               -- cells link 0 sends in a run, one fewer for link 1
  SLOTS: 2;               -- cell slots per slice, scaled from 256
  TIME_MOD: 32;           -- timestamp modulus, scaled from 2^16
  BUCKETS: 2;             -- NUM_BUCKETS, scaled from 256
  OFFSET_MAX: 2;          -- largest tracker offset, scaled from 1023
  OVERRUN: 4;             -- S - R that starts an overrun, scaled from 16384
  SKEW: 1;                -- largest lead of one link partner over another
  STEER_DEPTH: 1;         -- cells in flight from the top to one slice

type
  Link: 0..LINKS-1;
  Port: scalarset(PORTS);
  Seq: 0..CELLS-1;
  Time: 0..TIME_MOD-1;
  Distance: -(TIME_MOD/2)..TIME_MOD/2-1;
  Index: 0..CELLS*LINKS-1;
  Where: enum { UNSENT, QUEUED, STEERED, APPENDING, STORED, DONE };
  Move: enum { NO_MOVE, LEAVE_LOST, LOAD, NO_LINK, OVERFLOW, ADVANCE };

  Cell: record
    where: Where;
    time: Time;
    port: Port;
    protected: boolean;   -- the specification says this cell is never late
  end;

  CellRef: record
    link: Link;
    seq: Seq;
  end;

  SafeTime: record
    valid: boolean;
    time: Time;
  end;

  Queue: record
    count: 0..CELLS*LINKS;
    item: array[Index] of CellRef;
  end;

  Slice: record
    release: Time;        -- R
    flushing: boolean;
    overrun: boolean;
    lagging: 0..SLOTS;    -- appends in flight that were classified before S last moved
    arriving: Queue;
    appending: Queue;
    stored: Queue;
  end;

var
  cell: array[Link] of array[Seq] of Cell;

  -- LINK PARTNERS
  partnerTime: array[Link] of Time;
  sent: array[Link] of 0..CELLS;

  -- TRACKER
  enabled: array[Link] of boolean;
  reported: array[Link] of boolean;       -- the partner's time is the link's latest report
  safe: SafeTime;
  lost: boolean;
  pipe: SafeTime;                         -- safe-time value on its way to the slices
  pipeFull: boolean;

  -- SLICES
  sliceSafe: SafeTime;                    -- one pipeline depth serves every slice
  releaseLag: boolean;                    -- the release copy of S is one step behind S
  releaseLagTime: Time;
  slice: array[Port] of Slice;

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

-- QUEUES
procedure Push(var q: Queue; l: Link; s: Seq);
begin
  assert q.count < CELLS * LINKS "queue overflow";
  q.item[q.count].link := l;
  q.item[q.count].seq := s;
  q.count := q.count + 1;
end;

procedure Remove(var q: Queue; at: Index);
begin
  for j: Index do
    if j >= at & j + 1 < q.count then
      q.item[j] := q.item[j + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.item[q.count];
end;

function TimeOf(c: CellRef): Time;
begin
  return cell[c.link][c.seq].time;
end;

procedure Retire(l: Link; q: Seq);
begin
  cell[l][q].where := DONE;
  undefine cell[l][q].time;
  undefine cell[l][q].port;
  undefine cell[l][q].protected;
end;

-- TOP
function InTop(l: Link): boolean;
begin
  return exists q: Seq do cell[l][q].where = QUEUED end;
end;

function TimeValid(l: Link): boolean;
begin
  return InTop(l) | reported[l];
end;

-- A link's time is its oldest cell in the top, or else the latest time it reported.
function LinkTime(l: Link): Time;
begin
  for q: Seq do
    if cell[l][q].where = QUEUED then
      return cell[l][q].time;
    end;
  end;
  return partnerTime[l];
end;

function InMinimum(l: Link): boolean;
begin
  return enabled[l] | InTop(l);
end;

function FirstTime(): Time;
var
  t: Time;
  first: boolean;
begin
  first := true;
  for l: Link do
    if InMinimum(l) & (first | Diff(LinkTime(l), t) < 0) then
      t := LinkTime(l);
      first := false;
    end;
  end;
  return t;
end;

function Lowest(): Distance;
var
  low: Distance;
  first: boolean;
begin
  first := true;
  for l: Link do
    if InMinimum(l) & (first | Diff(LinkTime(l), safe.time) < low) then
      low := Diff(LinkTime(l), safe.time);
      first := false;
    end;
  end;
  return low;
end;

-- SLICES
-- The release copy of S trails the classify copy by the classify-to-occupancy
-- latency, so it catches up only once the appends in flight have landed.
function ReleaseSafe(): Time;
begin
  if releaseLag then
    return releaseLagTime;
  end;
  return sliceSafe.time;
end;

-- A slice has a backlog when a stored cell is due but has not left.
function Backlog(p: Port): boolean;
begin
  return exists i: Index do
    i < slice[p].stored.count & Diff(TimeOf(slice[p].stored.item[i]), sliceSafe.time) <= 0 end;
end;

procedure MoveRelease(p: Port; t: Time);
begin
  assert Diff(t, slice[p].release) >= 0 "R moves back";
  slice[p].release := t;
end;

-- R is the oldest bucket at or behind the release copy of S that holds a cell,
-- or else the release copy itself.
procedure Settle(p: Port);
var
  limit: Time;
  best: Time;
  found: boolean;
  t: Time;
begin
  if sliceSafe.valid & !slice[p].flushing then
    limit := ReleaseSafe();
    if Diff(limit, slice[p].release) > 0 then
      found := false;
      for i: Index do
        if i < slice[p].stored.count then
          t := TimeOf(slice[p].stored.item[i]);
          if Diff(t, limit) <= 0 & (!found | Diff(t, best) < 0) then
            found := true;
            best := t;
          end;
        end;
      end;
      if found then
        MoveRelease(p, best);
      else
        MoveRelease(p, limit);
      end;
    end;
  end;
end;

-- TRACKER
procedure Send(v: SafeTime);
begin
  assert !pipeFull "safe-time pipeline overflow";
  pipe := v;
  pipeFull := true;
end;

function TrackerMove(): Move;
begin
  if lost then
    if !(exists l: Link do InTop(l) end)
       & !pipeFull
       & (forall p: Port do !slice[p].flushing end)
    then
      return LEAVE_LOST;
    end;
    return NO_MOVE;
  end;

  if pipeFull then
    return NO_MOVE;
  end;

  if !safe.valid then
    if (exists l: Link do InMinimum(l) end)
       & (forall l: Link do enabled[l] -> TimeValid(l) end)
    then
      return LOAD;
    end;
    return NO_MOVE;
  end;

  if !(exists l: Link do InMinimum(l) end) then
    return NO_LINK;
  end;
  if exists l: Link do enabled[l] & TimeValid(l) & Diff(LinkTime(l), safe.time) > OFFSET_MAX end then
    return OVERFLOW;
  end;
  if (forall l: Link do enabled[l] -> TimeValid(l) end) & Lowest() > 0 then
    return ADVANCE;
  end;
  return NO_MOVE;
end;

procedure EnterLost();
var v: SafeTime;
begin
  lost := true;
  safe.valid := false;
  undefine safe.time;
  for l: Link do
    reported[l] := false;
    for q: Seq do
      if cell[l][q].where = QUEUED then
        cover true "queued cell discarded in lost time";
        Retire(l, q);
      end;
    end;
  end;
  v.valid := false;
  undefine v.time;
  Send(v);
end;

-- The tracker updates S in every cycle, so it follows each step at once.
procedure Track();
begin
  switch TrackerMove()
  case LEAVE_LOST:
    lost := false;
  case LOAD:
    safe.valid := true;
    safe.time := FirstTime();
    Send(safe);
  case NO_LINK:
    cover true "lost time with no link in the minimum";
    EnterLost();
  case OVERFLOW:
    cover true "lost time on an offset overflow";
    EnterLost();
  case ADVANCE:
    safe.time := Plus(safe.time, Lowest());
    Send(safe);
  end;
end;

-- SYMMETRY
-- Every time is turned by the same multiple of NUM_BUCKETS, which keeps every
-- difference and every bucket index, so runs that differ only in absolute time
-- are one state.
procedure Turn(var t: Time; shift: Time);
begin
  if !isundefined(t) then
    t := (t + TIME_MOD - shift) % TIME_MOD;
  end;
end;

procedure Normalize();
var shift: Time;
begin
  shift := partnerTime[0] - partnerTime[0] % BUCKETS;
  if shift = 0 then
    return;
  end;
  for l: Link do
    Turn(partnerTime[l], shift);
    for q: Seq do
      Turn(cell[l][q].time, shift);
    end;
  end;
  Turn(safe.time, shift);
  Turn(pipe.time, shift);
  Turn(sliceSafe.time, shift);
  Turn(releaseLagTime, shift);
  for p: Port do
    Turn(slice[p].release, shift);
  end;
end;

procedure Finish();
begin
  Track();
  for p: Port do
    Settle(p);
  end;
  Normalize();
end;

-- LINK PARTNERS
-- A partner keeps within SKEW of the others, and within one tick past the
-- furthest time the tracker can hold, so the tracker sees every overflow. It
-- waits while lost time travels to the slices and while a slice flushes, which
-- take a few slots in the design.
function PartnerMayReach(l: Link; t: Time): boolean;
begin
  if (pipeFull & !pipe.valid) | exists p: Port do slice[p].flushing end then
    return false;
  end;
  if safe.valid & Diff(t, safe.time) > OFFSET_MAX + 1 then
    return false;
  end;
  return forall m: Link do m = l | Diff(t, partnerTime[m]) <= SKEW end;
end;

ruleset l: Link; step: 0..1 do
rule "idle word"
  PartnerMayReach(l, Plus(partnerTime[l], step))
  & (step = 1 | (enabled[l] & !lost & !reported[l]))
==>
begin
  partnerTime[l] := Plus(partnerTime[l], step);
  if enabled[l] & !lost then
    reported[l] := true;
  end;
  Finish();
end;
end;

-- A cell carries its partner's current time, which idle words move on.
ruleset l: Link; p: Port do
rule "cell"
  sent[l] < CELLS - l
  & PartnerMayReach(l, partnerTime[l])
==>
var q: Seq;
begin
  q := sent[l];
  sent[l] := sent[l] + 1;
  if lost | !enabled[l] then
    Retire(l, q);
  else
    cell[l][q].where := QUEUED;
    cell[l][q].time := partnerTime[l];
    cell[l][q].port := p;
    cell[l][q].protected := !(safe.valid & Diff(partnerTime[l], safe.time) < 0);
    reported[l] := true;
  end;
  Finish();
end;
end;

-- REGISTER WRITES
ruleset l: Link do
rule "enable link"
  !enabled[l]
==>
begin
  enabled[l] := true;
  reported[l] := false;
  Finish();
end;

-- Only link 0 is disabled, and only while it has a cell in the top, to keep
-- the run short.
rule "disable link"
  enabled[l] & l = 0 & InTop(l)
==>
begin
  cover safe.valid "disabled link holds S with a queued cell";
  enabled[l] := false;
  reported[l] := false;
  Finish();
end;
end;

-- TOP
function HasHead(l: Link; p: Port): boolean;
begin
  return exists q: Seq do cell[l][q].where = QUEUED & cell[l][q].port = p end;
end;

function HeadOf(l: Link; p: Port): Seq;
begin
  for q: Seq do
    if cell[l][q].where = QUEUED & cell[l][q].port = p then
      return q;
    end;
  end;
  error "no queued cell";
end;

-- A queued cell is held while it lies NUM_BUCKETS or more past the hold copy
-- of S. The hold copy is the slices' release copy, so a cell that passes the
-- hold lands inside the window of a slice with no backlog.
ruleset p: Port; l: Link do
rule "steer"
  !lost & sliceSafe.valid & slice[p].arriving.count < STEER_DEPTH & HasHead(l, p)
  & Diff(cell[l][HeadOf(l, p)].time, ReleaseSafe()) < BUCKETS
==>
var q: Seq;
begin
  q := HeadOf(l, p);
  cover exists m: Seq do m > q & cell[l][m].where = QUEUED & cell[l][m].port = p end
    "cell steered ahead of a later cell of its own queue";
  cell[l][q].where := STEERED;
  Push(slice[p].arriving, l, q);
  Finish();
end;
end;

-- SAFE TIME AT THE SLICES
-- A safe-time value reaches the slices after every cell already on its way,
-- because the safe-time path is at least as long as the cell path. An append
-- finishes before S moves twice after its classify, and a flush before S
-- moves at all.
rule "safe time reaches the slices"
  pipeFull
  & (forall p: Port do !slice[p].flushing & slice[p].arriving.count = 0 end)
  & !releaseLag
==>
var v: SafeTime;
begin
  cover sliceSafe.valid & exists l: Link do exists p: Port do
      HasHead(l, p) & Diff(cell[l][HeadOf(l, p)].time, ReleaseSafe()) >= BUCKETS end end
    "queued cell held for the window";
  v := pipe;
  undefine pipe;
  pipeFull := false;

  if v.valid & sliceSafe.valid then
    assert Diff(v.time, sliceSafe.time) >= 0 "S moves back at a slice";
    for p: Port do
      slice[p].lagging := slice[p].appending.count;
    end;
    if exists p: Port do slice[p].lagging > 0 end then
      cover true "release copy of S behind S with an append in flight";
      releaseLag := true;
      releaseLagTime := sliceSafe.time;
    end;
    sliceSafe.time := v.time;
    for p: Port do
      if !slice[p].flushing & Diff(v.time, slice[p].release) >= OVERRUN then
        cover true "overrun";
        slice[p].overrun := true;
        slice[p].flushing := true;
      end;
    end;

  elsif v.valid then
    for p: Port do
      if slice[p].flushing | slice[p].stored.count > 0 | slice[p].appending.count > 0 then
        error "S returns to a slice that still holds cells";
      end;
      slice[p].release := v.time;
    end;
    sliceSafe := v;

  elsif sliceSafe.valid then
    sliceSafe.valid := false;
    undefine sliceSafe.time;
    releaseLag := false;
    undefine releaseLagTime;
    for p: Port do
      slice[p].lagging := 0;
      if slice[p].stored.count > 0 | slice[p].appending.count > 0 then
        cover true "slice flushes for lost time";
        slice[p].flushing := true;
      else
        undefine slice[p].release;
      end;
    end;

  else
    error "lost time reaches the slices twice";
  end;
  Finish();
end;

-- SLICES
ruleset p: Port do
rule "classify"
  slice[p].arriving.count > 0
==>
var
  c: CellRef;
  t: Time;
begin
  c := slice[p].arriving.item[0];
  Remove(slice[p].arriving, 0);
  alias x: cell[c.link][c.seq] do
    t := x.time;
    if slice[p].flushing then
      assert slice[p].overrun "cell reaches a slice flushing for lost time";
      cover true "cell dropped during an overrun";
      Retire(c.link, c.seq);
    elsif !sliceSafe.valid then
      error "cell reaches a slice without a safe time";
    elsif Diff(t, sliceSafe.time) < 0 then
      assert !x.protected "in-order cell dropped as late";
      cover true "late cell dropped";
      Retire(c.link, c.seq);
    elsif Diff(t, slice[p].release) >= BUCKETS then
      assert !x.protected | Backlog(p) "in-order cell dropped outside the window with no backlog";
      cover true "cell dropped outside the window";
      Retire(c.link, c.seq);
    elsif slice[p].stored.count + slice[p].appending.count >= SLOTS then
      cover true "cell dropped by a full slice";
      Retire(c.link, c.seq);
    else
      x.where := APPENDING;
      Push(slice[p].appending, c.link, c.seq);
    end;
  end;
  Finish();
end;

rule "append"
  slice[p].appending.count > 0
==>
var c: CellRef;
begin
  c := slice[p].appending.item[0];
  Remove(slice[p].appending, 0);
  alias x: cell[c.link][c.seq] do
    assert Diff(x.time, slice[p].release) >= 0 & Diff(x.time, slice[p].release) < BUCKETS
      "append outside [R, R + NUM_BUCKETS)";
    cover exists i: Index do
        i < slice[p].stored.count
        & slice[p].stored.item[i].link != c.link
        & TimeOf(slice[p].stored.item[i]) = x.time end
      "cells with equal timestamps from both links in one slice";
    x.where := STORED;
    Push(slice[p].stored, c.link, c.seq);
  end;
  if slice[p].lagging > 0 then
    slice[p].lagging := slice[p].lagging - 1;
    if forall q: Port do slice[q].lagging = 0 end then
      releaseLag := false;
      undefine releaseLagTime;
    end;
  end;
  Finish();
end;

-- Cells leave from bucket R, in append order within the bucket.
rule "release"
  sliceSafe.valid & !slice[p].flushing
  & exists i: Index do
      i < slice[p].stored.count
      & TimeOf(slice[p].stored.item[i]) % BUCKETS = slice[p].release % BUCKETS end
==>
var
  c: CellRef;
  found: boolean;
  at: Index;
begin
  assert Diff(slice[p].release, ReleaseSafe()) <= 0 "R past the release copy of S";
  found := false;
  for i: Index do
    if !found & i < slice[p].stored.count then
      if TimeOf(slice[p].stored.item[i]) % BUCKETS = slice[p].release % BUCKETS then
        found := true;
        at := i;
      end;
    end;
  end;
  c := slice[p].stored.item[at];
  assert TimeOf(c) = slice[p].release "cell leaves out of timestamp order";
  Remove(slice[p].stored, at);
  Retire(c.link, c.seq);
  Finish();
end;

-- The flush waits for appends in flight, so none lands behind R.
rule "flush"
  slice[p].flushing & slice[p].appending.count = 0 & slice[p].stored.count > 0
==>
var
  c: CellRef;
  best: Distance;
  at: Index;
  d: Distance;
begin
  best := TIME_MOD / 2 - 1;
  for i: Index do
    if i < slice[p].stored.count then
      d := Diff(TimeOf(slice[p].stored.item[i]), slice[p].release);
      assert d >= 0 & d < BUCKETS "stored cell outside the window";
      if d < best then
        best := d;
        at := i;
      end;
    end;
  end;
  c := slice[p].stored.item[at];
  MoveRelease(p, TimeOf(c));
  Remove(slice[p].stored, at);
  Retire(c.link, c.seq);
  Finish();
end;

rule "flush done"
  slice[p].flushing & slice[p].appending.count = 0 & slice[p].stored.count = 0
==>
begin
  slice[p].flushing := false;
  slice[p].overrun := false;
  -- R reloads from the release copy, so it never passes an append in flight
  if sliceSafe.valid then
    slice[p].release := ReleaseSafe();
  else
    undefine slice[p].release;
  end;
  Finish();
end;
end;

-- CHECKS
invariant "R never passes S"
  sliceSafe.valid -> forall p: Port do slice[p].flushing | Diff(sliceSafe.time, slice[p].release) >= 0 end;

invariant "S never passes an in-order cell in the top"
  safe.valid -> forall l: Link do forall q: Seq do
    cell[l][q].where = QUEUED & cell[l][q].protected
      -> Diff(cell[l][q].time, safe.time) >= 0 end end;

function InBlock(l: Link; q: Seq): boolean;
begin
  return !(cell[l][q].where = UNSENT | cell[l][q].where = DONE);
end;

liveness "cell 0 of link 0 leaves or is counted" !InBlock(0, 0);
liveness "cell 1 of link 0 leaves or is counted" !InBlock(0, 1);
liveness "the cell of link 1 leaves or is counted" !InBlock(1, 0);

startstate
begin
  for l: Link do
    partnerTime[l] := 0;
    sent[l] := 0;
    enabled[l] := false;
    reported[l] := false;
    for q: Seq do
      undefine cell[l][q];
      cell[l][q].where := UNSENT;
    end;
  end;
  safe.valid := false;
  undefine safe.time;
  lost := false;
  undefine pipe;
  pipeFull := false;
  sliceSafe.valid := false;
  undefine sliceSafe.time;
  releaseLag := false;
  undefine releaseLagTime;
  for p: Port do
    undefine slice[p];
    slice[p].flushing := false;
    slice[p].overrun := false;
    slice[p].lagging := 0;
    slice[p].arriving.count := 0;
    slice[p].appending.count := 0;
    slice[p].stored.count := 0;
  end;
end;
