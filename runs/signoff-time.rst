Sign-off time
=============

``make signoff`` builds both levels from an empty build folder, runs the
``signoff`` command at each level and then the project's own checks. Run in
parts over route-3 to route-6 on the earlier build machine it came to about
10 hours, and it had never been run whole. We measured where the time goes
there, made the routed ECO route only the nets that it changes, and let
independent steps of ``make signoff`` run side by side. On the present
machine (section Whole runs) it has been run whole four times, and none of
those runs reached the top's sign-off run.

Flow stages
-----------

The figures of this section and the next come from the earlier build
machine. Make writes each stage's wall time and peak memory beside its log
(``logs/STAGE.time``). The slice's figures are route-5's. The top's come
from route-5 (14 threads from the tree on) and route-6 (4 threads to global
route, 12 for detailed route). The slice's tree stage was run again later, and its time is
the one in the run record Route-5, without a memory figure.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Threads
     - Wall
     - Peak memory
     - Run
   * - slice synthesis
     - 1
     - 81 s
     - 0.5 GB
     - route-5
   * - slice floorplan, global and detailed placement
     - 4
     - 20 + 221 + 185 s
     - 1.5 GB
     - route-5
   * - slice views of the placed block, SS and FF
     - 4
     - 39 s
     - 0.6 GB
     - route-5
   * - slice tree and its repair
     - 8
     - 67 + 233 s
     - 1.6 GB
     - route-5
   * - slice global route and repair
     - 8
     - 918 s
     - 2.5 GB
     - route-5
   * - slice detailed route
     - 8
     - 3,892 s
     - 29.4 GB
     - route-5
   * - slice final stage, GDS, views at SS, TT and FF
     - 8
     - 150 + 20 + 263 s
     - 3.1 GB
     - route-5
   * - top synthesis
     - 1
     - 180 s / 262 s
     - 0.7 GB
     - route-5 / route-6
   * - top floorplan
     - 4
     - 45 s / 60 s
     - 0.9 GB
     - route-5 / route-6
   * - top global placement
     - 4
     - 1,434 s / 1,509 s
     - 1.3 GB
     - route-5 / route-6
   * - top detailed placement
     - 4
     - 517 s / 1,085 s
     - 4.9 GB
     - route-5 / route-6
   * - top tree
     - 14 / 4
     - 461 s / 688 s
     - 2.8 GB
     - route-5 / route-6
   * - top tree repair
     - 14 / 4
     - 1,150 s / 1,827 s
     - 3.4 GB
     - route-5 / route-6
   * - top global route and repair
     - 14 / 4
     - 1,250 s / 5,410 s
     - 6.4 GB
     - route-5 / route-6
   * - top detailed route
     - 14 / 12
     - 5,086 s / 5,749 s
     - 25.9 GB / 24.7 GB
     - route-5 / route-6
   * - top ECO, every net routed again
     - 14
     - 5,846 s
     - 31.7 GB
     - route-5
   * - top final stage
     - 4
     - 724 s
     - 12.8 GB
     - route-5
   * - top GDS
     - 1
     - 96 s
     - 3.6 GB
     - route-5

Thread count changes little before detailed routing, where repair runs
on one thread. Route-6's global route took four times route-5's because its
repair found 1,627 slew violations on the fitted wire estimates (558 in
route-5) and rerouted the nets of each of its 1,585 buffers. The two
detailed routes (slice 29.4 GB, top 24.7 to 25.9 GB) cannot run side by
side on this machine.

Sign-off runs
-------------

The command writes each tool's command line (``.log.cmd``) when the tool
starts and its log as it ends, so the run folders give every tool's start,
end and threads. We read route-5's whole run of the slice (``-j 4``) and
route-3's whole run of the top (``-j 11``).

.. list-table::
   :header-rows: 1

   * - Check
     - Slice: ended at
     - Top: tool time
     - Top: ended at
   * - lock, design, size, structure, equiv, bench, coverage
     - 0 to 1,389 s
     - 171 s (bench, coverage)
     - 0 to 248 s
   * - gatesim (94 simulations)
     - 1,941 s
     - 2,336 s
     - 508 s
   * - mutants (about 150 simulations and proofs)
     - 2,560 s
     - 1,581 s
     - 833 s
   * - placement, parasitics, crossings, macros
     - 82 to 1,796 s
     - 687 s (4 sessions)
     - 2,759 to 7,400 s
   * - grid, power, ir
     - 939 to 1,709 s
     - 3,227 s (6 sessions)
     - 2,679 to 8,254 s
   * - timing: slack, electrical, corners (6 sessions, one a mode and corner)
     - 790 s
     - 2,700 s, 436 to 462 s each
     - 7,404 s
   * - timing: clocks, sdc, constrained, exceptions (2 audits at SS)
     - 1,642 s
     - 5,112 s, 2,498 and 2,614 s
     - 13,655 s
   * - drc (80 windows of 10 um in the slice, 612 in the top)
     - 2,480 s
     - 39,974 s, about 65 s a window
     - 8,050 s
   * - routing (17 tiles in the top, 4 threads each)
     - 1,256 s
     - 2,436 s
     - 15,506 s
   * - whole run
     - 2,560 s (43 min)
     - 
     - 15,506 s (4 h 18 min)

In the slice's run the OpenROAD sessions ran side by side: four timing
sessions and the clock power session started in its 41st second. In the top's run they ran one at a
time, each starting a few seconds after the last ended, whatever else was
running:

::

     1240   1696   timing/shift/FF/sta.log
     1700   2135   timing/func/TT/sta.log
     2140   2660   grid/VDD.log
     ...
     8390  10888   timing/shift/SS/audit.log
    10891  11021   routing/tile17-3.log
    11031  13644   timing/func/SS/audit.log

Route-5's partial top run (``--only ir,clocks``) kept the same order, its
six timing sessions 474 to 523 s each, one after another. Those sessions add up
to 14,229 s, 92% of the top's run, and they are its critical path. The
DRC windows ran 11 at a time beside them (``-j 11``) and ended at 8,050 s,
so a larger ``-j`` shortens DRC and the simulations but not the run. The
sessions seen on this machine held 2.4 GB (parasitics, clock power) to
8.2 GB (grid), and the command's own process 6.3 GB. ``signoff run`` has no
option besides ``-j`` that sets its parallelism.

Own checks: slice scan shift 59 s, top scan shift 327 s (route-6's placed
top), slice clock report 105 s (six sessions, three at a time), flat timing
11 minutes, reset check about 8 minutes (from its folders' times), the floorplan, bump and SLVT
checks a minute or two each.

Critical path of a whole run
----------------------------

The steps form one chain: the slice's placement, the slice's flow to its
views, the top's flow from its tree to its GDS (which needs the routed
slice's views), the top's sign-off run (which needs the GDS) and flat
timing (which reads both sign-off runs). The slice's sign-off run, the
top's synthesis and placement and every other own check fit beside it.

.. list-table::
   :header-rows: 1

   * - Step on the critical path
     - Wall
     - Ends at
   * - slice synthesis to placed views
     - 546 s
     - 546 s
   * - slice tree to views
     - 5,543 s
     - 6,089 s
   * - top tree to GDS, route-5's stages with the full ECO
     - 14,613 s
     - 20,702 s
   * - top sign-off run, route-3's
     - 15,506 s
     - 36,208 s
   * - flat timing
     - 660 s
     - 36,868 s (10 h 14 min)

The former ``make signoff`` ran every step one after another, which adds
the top's synthesis and placement (2,916 s), the slice's sign-off run
(2,560 s) and the other checks (about 1,400 s) to the chain: about 12 h
10 min.

Changes
-------

- The routed ECO routes only the nets that its repair changed (section
  Routed ECO of the run record Route-6). Every other net keeps its wires.
  Its repair and new guides end in ``5_eco_guides.odb``, and its detailed
  route is a stage of its own, so a route that is stopped does not cost
  the repair again.
- ``make signoff`` runs its steps as make targets under an inner ``make -j``,
  each step with the steps whose output it needs and those it only follows.
  Thread counts are pinned by step and follow the table below. A step whose
  needed step failed is listed as failed and not run, and a step that left
  no line in the summary fails the run. ``make signoff-selftest`` runs the
  step graph on stand-ins from ``tests/cases`` (a slice flow that stops, a
  sign-off run without a verdict) and was seen to fail with the verdict
  check and with the needs check taken out.

.. list-table::
   :header-rows: 1

   * - While
     - Steps side by side
     - Threads
   * - the slice is built (about 1 h 40 min)
     - slice flow; top synthesis, then top placement; reset check
     - 10, 1 then 4, 1
   * - the top is built from its tree on
     - top flow; slice sign-off run; slice scan, floorplan and clock checks
       in a row
     - 11, 4, 1 to 3
   * - the top is signed off
     - top sign-off run; bump, scan, floorplan, clock and SLVT checks in a
       row; then flat timing
     - 12, 1 to 3, 3

The slice's sign-off run (43 minutes) ends before the top's detailed route
starts, about an hour into the top's flow, so the top's route has the
machine. The slice's detailed route (29.4 GB) and the top's placement
(4.9 GB) fit together in memory, and the top's detailed route (25 GB) and
the slice's sign-off run do too. ``make -n signoff`` shows the steps, and
``make -pn`` gives the graph above.

Whole runs
----------

The present build machine (15 cores, 48 GB) runs the flow two to three times
as fast as the earlier one. Four whole runs of ``make signoff`` were made
on it (run records Signoff-1, Signoff-4 and this section):

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Build folder
     - Reached
     - Wall
   * - signoff-1
     - 1eb4a2e
     - empty
     - slice to its sign-off run; top stopped at its tree stage (a missing
       setting)
     - 4,571 s
   * - signoff-2
     - 473bd2a (flow), bbfee32
     - empty
     - slice stopped in its routed ECO (DRT-1231 on a pin name that the
       retry could not look up); nothing after it ran
     - 3,327 s
   * - signoff-3
     - c32affe
     - signoff-2's, stages with unchanged inputs kept
     - slice from its routed ECO on (1,969 s) and its sign-off run (1,798 s,
       SIGNOFF PASS); the top stopped after 33 minutes of global route
       (stopped by hand, to give the machine to the top on the clock spine
       of the run record Clock distribution)
     - 5,699 s
   * - signoff-4
     - 7bc10b8
     - empty
     - slice and ECO slice whole, with their sign-off runs under the release
       bars; the top to the end of its global route, then stopped (run
       record Signoff-4)
     - 12,865 s

Slice stages of signoff-2 and signoff-3 (10 threads), from their
``logs/STAGE.time``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall
     - Peak memory
   * - synthesis, floorplan, global and detailed placement
     - 44 + 9 + 138 + 92 s
     - 1.6 GB
   * - tree and its repair
     - 80 + 94 s
     - 1.5 GB
   * - global route and repair
     - 427 s
     - 2.5 GB
   * - detailed route
     - 2,033 s
     - 22.4 GB
   * - routed ECO, repair (100 hold buffers)
     - 82 s
     - 2.6 GB
   * - routed ECO, detailed route of 1,393 of 39,058 nets
     - 1,704 s, with one restart after DRT-1231
     - 22.4 GB
   * - final stage, GDS, views at SS, TT and FF
     - 99 + 10 + 56 + 49 + 49 s
     - 3.1 GB

The routed ECO's detailed route took 84% of the full route's time, though it
routed 3.6% of the nets. Its first pass left 4,021 violations over the whole
slice and the second took 9 minutes, as long as a pass of the full route.
Routing only the touched nets therefore saves little on this design, and
the time of a whole run is set by the two detailed routes of each level and
the top's sign-off run. Top stages of signoff-2 (4 threads): synthesis
93 s, floorplan 24 s, global placement 536 s, detailed placement 677 s.

Signoff-3's top ran its tree stage in 656 s and the tree's repair in
1,019 s on 11 threads. The tree of that flow, before the clock spine, gave
20,763 hold buffers, and global route was still in its overflow rounds
(18 of 100) after 33 minutes. No whole run has yet reached the top's
detailed route, its GDS or its sign-off run on this machine, so the time of
a whole run within the 6 h 30 min is not measured. From the stage times
above, the earlier machine's top sign-off run (4 h 18 min on 11 cores, most
of it six timing sessions one after another) and the two-to-three-fold
speed-up, the estimate is about 1 h for the slice, 2 to 3 h for the top's
flow and 1 h 30 min to 2 h for the top's sign-off run, 4 h 30 min to 6 h in
all. That is an estimate, not a measurement.
