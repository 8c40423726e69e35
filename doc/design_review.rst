Vavau-RSQ design review
=======================

The plan was checked against the specification before design work by working
concrete cases through it and recomputing its budgets. Each row below is a
fault shown with its failing case, the fix now in the plan or the interface
specification, and the test or run that covers it. Bench runs are named as
``test=NAME``, and assertions by what they check.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - ``S`` moves from 99 to 110 before the occupancy bit of a cell at 100
       is set. The release sees 99 to 110 empty and moves ``R`` past the cell,
       which then waits for the wrap or is lost.
     - Serious
     - The release searches only up to ``S_r``, the classify stage's ``S``
       delayed until the cell's occupancy bit is visible.
     - ``test=burst`` (this case). Assertion that every append's bucket
       lies in [R, R + ``NUM_BUCKETS``). Bucket-list model (``make model``).
   * - DR-02
     - A reused slot still holds an old next pointer, so a pop follows it
       into another bucket and frees a slot twice. An append that reads the
       tail while that tail is popped as the bucket's last cell loses the new
       cell.
     - Serious
     - A 256-bit successor map in registers, a forward of the new slot when
       the old tail is being popped, and the bucket kept nonempty for the
       append until its last pop retires.
     - Bucket-list model (two buckets, three slots). ``test=burst``
       (slot reuse and append on the last pop, in both phases). Assertions
       that a slot alternates between taken and free, and that free plus
       stored slots equal 256.
   * - DR-03
     - With one head per FIFO and uniform destinations, two heads often want
       one slice while another gets nothing. The port rate saturates near
       285 Gb/s.
     - Serious
     - Queues per destination in each FIFO and a two-iteration request,
       grant and accept match per slot.
     - ``test=random_destinations`` (uniform destinations at the full input
       rate, ``egress_gbps_random``), ``test=workload`` (every port offered
       its line rate, ``egress_gbps``) and ``test=load92`` (92% load, no
       drops). Assertion that no FIFO is granted twice in a slot.
   * - DR-04
     - Most buckets hold one cell, and each cost two slots: four cycles a
       cell, 218 Gb/s.
     - Serious
     - The successor bit tells at the pop that the bucket ends, and the
       pipelined search has the next candidate ready, so the next select
       falls on the last pop.
     - ``test=load92``, ``egress_gbps`` against 435
   * - DR-05
     - A skid of one cell against the registered ready loop allows one cell
       every six cycles, 145 Gb/s.
     - Serious
     - An eight-beat egress FIFO, a credit taken at the pop and returned when
       the second beat is accepted, bypassed when empty.
     - ``test=workload`` (ready high) and ``test=ready`` (scoreboard).
       Assertion that the egress FIFO never overflows.
   * - DR-06
     - After reset ``S`` is 0 while the fabric time is 40000. Every link
       looks behind ``S``, and every cell is dropped as late for about 30 us.
     - Serious
     - Valid flags on ``S`` and each link. ``S`` loads the minimum of the
       enabled links' first times and holds while no link is enabled.
     - ``test=reset_min`` (fabric time at ``S`` + 0x8000 plus or minus 5, and
       from a random ``S``), with no late drop of in-order cells
   * - DR-07
     - A core reset discards 16 queued cells of a link that holds no credit,
       and no credit ever comes back.
     - Serious
     - After a core reset every link gets its 16 credits back, and the link
       partner takes the reset as a link reset.
     - ``test=reset_core`` (core reset alone with full quarters, a partner model
       that keeps its own count, then every link back at full rate)
   * - DR-08
     - 16 FIFO macros make a 749 um column and four slices 744 um, both over
       a 730 um die, and two FIFO columns leave too little spine.
     - Serious
     - The height follows the FIFO column (about 775 um) and the width
       follows the spine's tracks and the slices.
     - Top floorplan with ``check_placement``, the CI global placement and a
       global-route congestion report over the spine
   * - DR-09
     - Two check and three pointer macros make a 210 um west column in a
       177 um slice.
     - Serious
     - Only the pointer macros (126 um) in the west column. Each check macro
       at the east end of its row beside the ECC decoder.
     - Slice floorplan and the CI floorplan check
   * - DR-10
     - After an idle word the next cell starts in the other phase, and its
       first half would be written to banks 0 and 1 in their read phase.
     - Serious
     - A one-beat realignment register in each FIFO
     - ``test=burst`` (idle word before back-to-back cells on a FIFO
       being drained). Assertion that no bank sees a write and a read in one
       cycle.
   * - DR-11
     - A cell waits a cycle in realignment, and the link's idle word reaches
       the tracker first and moves ``S`` past it, so it is dropped as late.
     - Moderate
     - A link's cells count from the pin register.
     - ``test=burst`` (misaligned cell, then its link's idle word).
       Assertion that ``S`` never passes a cell between the pin register and
       commit.
   * - DR-12
     - Link 5 is at 1000 with cells 1000 to 1002 queued, the others at 1100.
       Disabling link 5 moves ``S`` to 1100 and its cells become late.
     - Moderate
     - A disabled link stays in the minimum until its last cell has left the
       top.
     - ``test=links`` (this case) and the assertion of DR-11
   * - DR-13
     - At 512 buckets the head macro needs three accesses a slot, and at 384
       the 2^16 wrap aliases buckets.
     - Moderate
     - ``NUM_BUCKETS`` is 128 or 256 only, held by an elaboration assertion.
     - The elaboration assertion. Assertion of two accesses a slot on each
       pointer macro. ``test=drops`` (wrap across 65535).
   * - DR-14
     - The top's registers and muxes come to about 18,600 cells before the
       tracker, and each of 4,224 FIFO macro inputs needs about five hold
       buffers. The slice's 1,378 macro inputs and egress FIFO are left out.
     - Moderate
     - Macro clock pins clocked early on the register tree. Sizes and
       outlines taken again from the first synthesis and placement.
     - Cell counts after synthesis at each level, the hold-buffer count after
       clock-tree repair and the CI utilization check

Changes after the plan
----------------------

The per-(destination, link) queues, overrun, the lost-time state and
link-disable discards were checked in the same way.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV2-1
     - A burst to one port holds ``S``, and with one queue per destination
       the idle ports receive in-order cells past ``R + NUM_BUCKETS`` and
       drop them.
     - Serious
     - Queues per destination and link, and the hold rule in the top. A
       queue head waits while it is ``NUM_BUCKETS`` or more past the delayed
       ``S``, or past the delayed ``R`` of its slice (unless it is within 32
       ticks of ``S``), and keeps its link's time there. The first version,
       against ``S`` alone, still dropped 17 cells at slices whose backlog
       grew when ``S`` jumped.
     - ``test=burst`` (no drop on any port).
   * - RV2-2
     - An egress pause longer than about 38 us lets ``S - R`` wrap, and old
       and new cells are mixed.
     - Serious
     - The slice enters overrun at ``S - R`` = 16384, releases its cells in
       order and reloads ``R``.
     - ``test=overrun`` (``SLICE_OVERRUNS`` counted, cells leave in order)
   * - RV2-3
     - A link silent for over 38 us leaves ``S`` unable to recover.
     - Serious
     - The lost-time state. ``S`` becomes not valid, the top discards its
       cells, the slices flush, and ``S`` is loaded again as after reset.
     - ``test=lost`` (silent link, ``TOP_LOST_EVENTS`` and recovery)
   * - RV2-4
     - Cells sent to a disabled link use up its credits for good.
     - Serious
     - Such cells are discarded whole and counted, and their credits are
       returned in order.
     - ``test=links`` (``TOP_DROP_DISABLED`` and credit order)

Findings of the protocol models
-------------------------------

The ordering model (the protocol models, section Findings) showed four faults
in the written rules. Each is now a rule of the interface specification, and
each counterexample is kept as a bench case description in tests/cases.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PM-1
     - The last enabled link is disabled while its cell is queued. "No link
       enabled" starts lost time and the cell is discarded.
     - Serious
     - Lost time starts only when no link is left in the minimum.
     - Ordering model; ``test=links`` (disable with cells queued)
   * - PM-2
     - A disabled link's cell is queued when ``S`` is first loaded from the
       other links, which are ahead of it. The cell is then late.
     - Moderate
     - ``S`` loads over every link in the minimum, disabled links with cells
       included.
     - Ordering model
   * - PM-3
     - The hold releases a cell against ``S`` while ``R`` still trails it,
       and the cell lands outside the window of an idle slice.
     - Serious
     - The hold copy of ``S`` is delayed by the slice's safe-time-to-``R``
       delay as well.
     - Ordering model; ``test=burst``
   * - PM-4
     - A flush releases a stored cell and moves ``R`` past an older cell
       whose append is still in flight.
     - Serious
     - A flush releases nothing until the appends in flight have landed.
     - Ordering model; ``test=lost``

Not taken
---------

One finding held that no model of ``fakeram7_64x256`` need be written, since
the platform ships its Liberty view. The Liberty view does exist, but the
platform's simulation model of that macro is an empty stub. The project
therefore keeps its own behavioural model and checks it against the LEF and
Liberty pins.
