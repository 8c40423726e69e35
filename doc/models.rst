Protocol models
===============

The ordering of cells is the main job of Vavau-RSQ, so we check it with two
small Murphi models before and beside the RTL. ``model/ordering.m`` holds the
ordering protocol as messages: link partners, the tracker and the queues of
the top, the safe-time pipeline and the slices. ``model/bucket_list.m`` holds
one slice's bucket-list pipeline cycle by cycle, with every table and the
one-cycle read latency of the pointer macros. Both are as small as they can be
while requests still collide.

``make model`` turns each model into C with rumur (the Debian package,
installed with ``apt-get install -y rumur``), compiles it with
``cc -O2 -mcx16`` and runs it on four threads. A model fails on any error,
invariant, assertion, deadlock, unproved liveness property or unhit cover, and
when it runs for more than five minutes. The log of each run is in
``build/model``. The target runs outside CI.

Ordering model
--------------

The model interleaves single steps of every unit, so any order of events that
the units allow is explored. Each step of the top is followed at once by the
tracker, because the tracker updates ``S`` in every cycle.

- Link partners send idle words and cells, each at or past the partner's last
  time. Link 0 sends two cells and link 1 one cell in a run, each to either
  port, and idle words without end.
- Register writes enable either link and disable link 0.
- The top keeps per-(destination, link) queues. A cell counts in its link's
  time from the pin register, which the model takes as the moment it arrives.
  The tracker holds ``S`` with its valid flag, the link valid flags, the load
  after reset, the hold of a newly enabled link, a disabled link held in the
  minimum until its last cell leaves, and the lost-time state. Steering moves
  any queue head that the hold rule lets go.
- One safe-time value is in flight to the slices at a time, and it reaches
  every slice together with the hold copy in the top.
- Each slice classifies (flush, late, window, full), appends with the append
  still in flight for a while, releases from bucket ``R`` up to the release
  copy of ``S``, runs overrun and the lost-time flush, and reloads ``R``.

Sizes
~~~~~

The window must be shorter than the offset range so that the hold rule can
act, the overrun distance longer than both, and the modulus more than twice the
largest distance the model compares. The smallest values with that order are:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Design
     - Model
   * - Links, egress ports
     - 16, 4
     - 2, 2
   * - Timestamp modulus
     - 65536
     - 32
   * - ``NUM_BUCKETS``
     - 256
     - 2
   * - Largest tracker offset
     - 1023
     - 2
   * - Overrun distance ``S - R``
     - 16384
     - 4
   * - Cell slots per slice
     - 256
     - 2
   * - Lead of one link partner over another
     - not limited
     - 1 tick
   * - Cells in flight from the top to one slice
     - 2
     - 1

Every time in a state is turned by the same multiple of ``NUM_BUCKETS`` so
that link partner 0 sits at 0 or 1. This keeps every difference and bucket
index, so states that differ only in absolute time are counted once, and the
timestamps still wrap. The two slices are a symmetric set.

Checks
~~~~~~

- ``S`` never passes a cell in the top that its link sent in order.
- No cell sent in order is dropped as late. No such cell is dropped outside
  the window unless its slice has a backlog, that is, a stored cell at or
  behind ``S`` that has not left.
- Every append lands in [``R``, ``R + NUM_BUCKETS``).
- Cells leave a slice from bucket ``R`` with timestamp ``R``, and ``R`` moves
  only forward between reloads, so timestamps never decrease at a port.
- ``R`` never passes the slice's ``S``, and ``S`` never moves back at a slice.
- A message that a state does not expect is an error: a cell at a slice with
  no valid ``S``, a cell at a slice flushing for lost time, a valid ``S`` at a
  slice that still holds cells, and lost time reaching the slices twice.
- Each cell is one record moved from place to place, and every way out is a
  delivery or a counted drop, so none is duplicated. Three liveness properties
  require that from every state each cell can still leave or be counted, which
  is the check for loss and deadlock.
- Covers require that the run reaches each drop, the hold, both causes of lost
  time, overrun, a disabled link holding ``S``, a release copy behind ``S``
  and equal timestamps from both links in one slice.

Left out
~~~~~~~~

- Framing errors, credits and credit breaches, since two cells never fill a
  link's places.
- The realignment register as a stage of its own, the steering match itself
  (any eligible head may go) and more than one cell in flight to a slice.
- A third link, disabling link 1, and disabling link 0 while it has no cell in
  the top.
- Resets other than the start state, the credit return after a core reset, the
  register port and ECC.
- Safe-time pipelines of different depths to different slices.
- The late-cell ECO.

The link partners also wait while lost time travels to the slices and while a
slice flushes, and an append lands before ``S`` moves a second time. Both take
a few slots in the design, and without these limits the time values drift
apart and the state count grows past the five minutes.

Bucket-list model
-----------------

The model steps one slice a cycle at a time, with one rule for each slot
phase. The egress credit, the arriving cell, its slot and the movement of
``S`` are chosen freely in each cycle.

.. list-table::
   :header-rows: 1

   * - Unit
     - Phase 0
     - Phase 1
   * - Append
     - Tail read and occupancy read for the cell classified in the previous
       phase 1, first-half payload write
     - Next write and successor bit behind the old tail, or head write and
       occupancy set for an empty bucket, tail write
   * - Release
     - Next read of the cell popped last, or select of the oldest occupied
       bucket from ``R`` up to the release copy of ``S`` with its head read
     - Pop with an egress credit, then continue, forward an append or retire
       the bucket from the successor bit of the popped slot
   * - Free map
     - Free the slot popped last (second-half read)
     - Allocate any free slot to a classified cell, clear its successor bit

Each pointer macro thus has its read in phase 0 and its write in phase 1. The
successor bit is read before the phase-1 link writes it, which is the case
that the forward covers. The select follows the last pop of a bucket in the
next phase 0, so a bucket of one cell costs one slot (DR-04).

The release copy of ``S`` is ``S`` one cycle late. A cell classified in phase 1
is not yet in the occupancy map when the next phase 0 selects, so that select
must not use an ``S`` newer than the one the cell was classified against.

The sizes are two buckets, three slots, a timestamp modulus of 8, and ``S`` at
most three ticks ahead of ``R``. Slots are a symmetric set. Stale words in the
pointer memories and the payload of a free slot are undefined, so following
one is an error.

Checks
~~~~~~

- A slot is allocated only when free and freed only when held, so allocation
  and free alternate. No link, chase or pop touches a free slot.
- Every held slot is exactly once in the append pipeline, waiting to be freed,
  or on one bucket list, walked from the release cursor for the bucket being
  popped and from its head for every other occupied bucket. This is the check
  for loss and duplicates. A bucket retires only after every cell linked into
  it has been popped.
- A pop takes a cell whose timestamp is ``R`` and whose sequence number is the
  next of its bucket, never ahead of ``S``, and ``R`` moves only forward.
- Every append lands in [``R``, ``R + NUM_BUCKETS``), and none links behind a
  bucket that retires in the same cycle.
- From every state all slots can become free (a liveness property). The cycle
  rules always change the state, so a stuck state would also be reported.
- Covers require a pop through a next pointer, the forward on the last pop, an
  arrival at a full slice, an egress stall with a cell ready and an append in
  flight to the bucket at ``R``.

Left out
~~~~~~~~

- Overrun and the flush, so ``S`` is kept within three ticks of ``R``.
- Classify beyond the bucket range (late and window drops change nothing in
  the lists), the payload and ECC contents (the payload is the cell's
  identity), and the egress FIFO beyond one credit a slot.
- The prefetch of the free map. Any free slot may be allocated, which covers
  every prefetch order.
- The candidate register of the search. The model reads the occupancy map in
  the select cycle, so a registered candidate needs one more cycle of delay on
  the release copy of ``S``.

Results
-------

Both models pass with rumur 2025.02.02 on four threads:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Ordering
     - 3,121,196
     - 13,109,616
     - 167 s
     - No error, every cover hit
   * - Bucket list
     - 84,736
     - 1,313,152
     - 11 s
     - No error, every cover hit

About three quarters of the ordering run is rumur's liveness pass, which runs on
one thread. To see that the models can fail, we also ran copies with one fix of
the plan taken out, each stopped at its first error:

.. list-table::
   :header-rows: 1

   * - Fix taken out
     - Model
     - Error found
     - States
   * - Release copy of ``S`` delayed (DR-01)
     - Bucket list
     - Append outside [``R``, ``R + NUM_BUCKETS``)
     - 46
   * - Forward on the last pop (DR-02)
     - Bucket list
     - Held slot on no list
     - 329
   * - Next read before the slot is freed
     - Bucket list
     - Chase from a free slot
     - 1,914
   * - Release copy of ``S`` delayed (DR-01)
     - Ordering
     - Append outside [``R``, ``R + NUM_BUCKETS``)
     - 5,018
   * - Link time from the oldest cell in the top (DR-03)
     - Ordering
     - ``S`` passes a cell in the top
     - 170
   * - Disabled link kept in the minimum (DR-12)
     - Ordering
     - ``S`` passes a cell in the top
     - 1,007
   * - Safe-time path at least as long as the cell path
     - Ordering
     - Cell at a slice with no valid ``S``
     - 1,505

The bucket-list traces for DR-01 and DR-02 are kept as the testbench cases
``model_release_delay`` and ``model_append_last_pop``.

Findings
--------

The ordering model found three faults in the interface specification and the
plan, and one rule that the plan meets but neither document states. The
bucket-list model found no fault in the pipeline as the plan gives it. Each
counterexample below is the model's trace with its scaled times turned into the
design's numbers, and each has a testbench case in ``tests/cases``.

Lost time discards the queued cells of a disabled link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification and the plan enter lost time when no link is
enabled while ``S`` is valid, and the specification also says that the queued
cells of a disabled link are delivered. Both cannot hold when the last enabled
link is disabled with cells queued.

1. Only link 0 is enabled. It sends a cell at 1000 to port 1, and ``S`` loads
   at 1000.
2. Link 0 is disabled while the cell is still queued.
3. No link is enabled, so the block enters lost time and discards the cell
   (``TOP_DROP_LOST``).

The fix is that lost time starts when no link is in the safe-time minimum, so
when no link is enabled and no disabled link has a cell in the top. The queued
cells are then delivered first, and the lost-time ``S`` reaches each slice
behind them. The model checks this rule, and the testbench case is
``model_disable_last_link``.

The first safe time passes a disabled link's cell
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``S`` loads at the minimum of the enabled links' first times, which leaves out
a link that is disabled before ``S`` is valid but still has a cell queued.

1. After a reset links 0 and 1 are enabled. Link 1 has not reported, so ``S``
   is not valid.
2. Link 0 sends a cell at 1000 to port 0.
3. Link 0 is disabled while the cell is queued.
4. Link 1 sends an idle word at 1005. ``S`` loads at 1005, past the queued
   cell, which its slice then drops as late.

The fix is that ``S`` loads at the minimum over every link in the safe-time
minimum, including a disabled link with a cell in the top. The testbench case
is ``model_load_with_disabled_link``.

The hold rule needs the cell path to outlast the release delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold compares a queued cell against ``S`` as it reaches the slices, but a
slice accepts cells up to ``R + NUM_BUCKETS``, and ``R`` follows the release
copy of ``S``, which trails by the classify-to-occupancy latency.

1. Both links are at 1000 and ``S`` is 1000. Link 0 has a cell B at 1256 to
   port 1 queued, held by the hold rule.
2. Link 1 sends a cell A at 1000 to port 1 and then idle words at 1001. A is
   classified by slice 1, and its append is in flight.
3. ``S`` moves to 1001 and reaches the slices. The release copy stays at 1000
   until A's occupancy bit is set, so ``R`` is 1000.
4. The hold lets B go, since 1256 is less than 1001 + 256.
5. Slice 1 classifies B against ``R`` = 1000 and drops it outside the window,
   with no stored cell due.

With the latencies of the plan (five cycles from commit to classify, two
cycles of release delay and the candidate register) the failing order cannot
occur, but neither document states the relation. The fix is a design rule,
beside the one for the safe-time path, that the cell path from commit to
classify is at least as long as the delay from the slice's ``S`` to ``R``.
Holding against the release copy of ``S`` instead meets it at any latency, and
that is what the model does. The bench should assert that no cell sent in
order is dropped outside the window while its slice has no stored cell due.
The testbench case is ``model_hold_release_copy``.

The lost-time flush can overtake an append in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flush releases every held cell in timestamp order from ``R`` without waiting
for ``S``, so a cell whose append is still in flight can land behind ``R``.

1. Slice 0 holds a cell C at 1001, not yet due, with ``S`` at 1000.
2. Link 0 sends a cell D at 1000 to port 0 and then an idle word at 2100.
   Slice 0 classifies D, and its append is in flight.
3. With D gone, link 0's time is 2100, more than 1023 past ``S``, so the block
   enters lost time and slice 0 starts its flush.
4. The flush releases C and moves ``R`` to 1001. D then lands in bucket 1000,
   behind ``R``, and leaves after C or not at all.

The fix is that a flush releases no cell until the appends in flight before it
started have landed. The model checks this rule, and the testbench case is
``model_lost_flush_append``.

Decisions
---------

The documents leave these points open. The models use the choice given here,
and the testbench should do the same.

- The next word of a popped cell is read in the slot after the pop whatever the
  egress credit, and held in a register. Its slot is freed in that slot, and a
  chase gated by the credit would read a word that the slot's next owner may
  already have rewritten. The testbench case is ``model_next_read_stall``.
- After a flush ``R`` reloads from the release copy of ``S``, not the classify
  copy, so ``R`` never passes the release copy.
- A backlog, for the window check, is a stored cell at or behind the slice's
  ``S`` that has not left. A cell whose append is in flight is not a backlog.
- Timestamp order at a port holds between lost-time events. Cells that a flush
  releases ahead of ``S`` can be later than cells that arrive after ``S`` is
  loaded again, and the model restarts its order check at the reload.
- The safe-time pipeline has one depth to every slice, and the hold copy in
  the top has the same depth.
