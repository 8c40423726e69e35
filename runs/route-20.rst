Route-20
========

Both levels again from an empty build folder, on another replaced build
machine: RTL of commit 9ef0a42 (unchanged since), flow of commit b900f94.
The slice ran on 10 threads, the thread count of the slice in ``make
signoff``; the top's synthesis on 1 thread, its placement on 4 and its tree
and global route on 5, beside the slice's route.

This machine is slower than route-18's: ``vmstat`` read 12% to 17% of the
time stolen by its host, and stage for stage the slice took 1.9 to 3.8
times route-18's wall time on the same thread count (synthesis 169 s
against 66 s, global placement 816 s against 124 s, global route 3,557 s
against 940 s), the top's global placement 2,310 s against route-5's
1,434 s on 4 threads.

What changed in the flow
------------------------

- The top's tree, global route and detailed route read the slice's views of
  its tree stage (``make cts-views-slice``, ``views_cts``, written from the
  tree stage's database on its placement estimate, one corner a session);
  its routed ECO and final stage read the routed slice's views. The top's
  tree therefore starts once the slice's tree is built, instead of after
  the slice's route, routed ECO and final stage (about two hours of
  route-18's chain, more on this machine). The abstract of the tree stage
  is the placed slice's, line for line, since its obstructions cover the
  whole outline.
- The routed ECO can remove every wire ahead of its incremental global
  route (``eco_unwire_first``), and both levels do, since their ECO routes
  every net again. A session on route-18's routed slice, not kept in the
  repository, read 2,350,812 free tracks in the global router's cells with
  the wires in place and 3,268,232 without them: the incremental route takes
  the routed wires for blockages and laid the new nets round them, the
  cause proposed for route-19's detoured hold-cell nets. Removing the wires
  left the routed stage's SPEF on the nets, and the timing unchanged.
- The routed ECO repairs in passes (``eco_passes``, two). Each pass is
  legalized, and the block is estimated again and timed on the legal
  places, since legalization moves cells without touching their nets'
  parasitics: in the same session on route-18's slice, the ECO repair's
  hold of +10.1 ps with the new cells at their pins read -2.4 ps with 12
  slew pins once re-estimated on their legal places (legalization moved
  them by 2.18 um on average, 28 of them over 5 um, at most 21.5 um), near
  the +1.1 ps that route-18's slice read once routed. That session read the
  whole SPEF again, which gives the nets that the repair changed their old
  wires, and its repair had timed on placement estimates (section Routed ECO
  of the slice), so the -2.4 ps does not measure legalization alone. The ECO's report gives
  each pass's figures before and after legalization, the cells'
  displacement, and the rerouted nets whose new guides run over one and a
  half times their pins' box and 20 um.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall
     - Figures
   * - synthesis
     - 169 s
     - 31,381 cells (29,707 without buffers and ties), SLVT 10.7%
   * - floorplan, global placement, mode checks
     - 32 s, 816 s, 27 s and 39 s
     - no unconstrained endpoint in func or shift
   * - detailed placement
     - 401 s
     - setup +76.7 ps, utilization 53.5%, 33,258 cells, SLVT 7.0%
   * - tree and its repair
     - 299 s and 428 s
     - setup +5.6 ps, hold +8.4 ps, 1,352 hold buffers, utilization 54.8%
   * - views of the tree stage, SS and FF
     - 56 s and 42 s
     - abstract equal to the placed slice's
   * - global route and repair
     - 3,557 s (the first route 18 min, 18 extra rounds)
     - setup -3.3 ps (TNS -3.3 ps), hold -5.7 ps (TNS -195.5 ps), 1,873 hold
       buffers, no overflow, 623,662 um after the first route

Up to the tree the figures are route-18's. The global route is not: on the
same tree-stage figures and the same stage script, route-18's read setup
-37.6 ps, hold -104.1 ps and 1,892 hold buffers in 940 s. The stage's
inputs differ from route-18's only in a setting of the level file that
the global route does not read (``eco_unwire_first``); the cause of the
difference was not found, and whether the router's build differs between
the two machines was not checked.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall
     - Figures
   * - synthesis (1 thread)
     - 376 s
     - 67,607 cells (62,027 without buffers and ties)
   * - floorplan, global placement, mode checks (4 threads)
     - 73 s, 2,310 s, 102 s and 84 s
     - no unconstrained endpoint in func or shift
   * - detailed placement (4 threads)
     - 3,546 s
     - setup +51.8 ps, utilization 63.5%, 79,331 cells, SLVT 9.4% (route-18's
       figures)
   * - tree and its repair (5 threads), against the slice's tree-stage views
     - 1,307 s and 1,219 s
     - setup -151.3 ps (TNS -151.5 ps), hold +9.2 ps, 7,919 hold buffers,
       utilization 64.1%
   * - global route (5 threads)
     - not ended when this was written; its first route was still in its
       extra rounds after 80 minutes (route-19's took 47 minutes)
     -

The tree's worst setup path, its only one below zero, runs from a register of the
top's port 0 (``g_port[0].safe_last[12]``, source latency 1,077.9 ps)
into slice 0's clock pin (654.3 ps), as after route-19's tree (-114.1 ps,
TNS -183.1 ps, 8,271 hold buffers). The worst slews after the tree are on
the reset synchronizers' tie net (2,219.7 ps at SS), which the routed ECO
gives a tie cell at each load.
   * - detailed route (clean after 8 passes; 22.5 GB)
     - 8,468 s
     - setup +15.5 ps, hold -17.2 ps (TNS -1,435.5 ps, 148 endpoints), 24
       slew pins, the worst the input of a hold cell of the global route
       (``hold8698/A``, 665.0 ps)
   * - routed ECO repair (flow of commit b900f94)
     - 572 s
     - 1 wire buffer; 231 cells added, 3 resized, 240 rewired; figures
       below
   * - routed ECO route of every net
     - not ended when this was written
     -

The slice's tree-stage view was written in 56 s (SS) and 42 s (FF). The
source latency of the worst setup path's launching register
(``row_valid``) reads 445.6 ps at the tree stage, 480.9 ps after the
global route and 424.8 ps after the detailed route, at SS on the flow's
own parasitics: the insertion that the top's tree reads from the
tree-stage view is not the routed slice's. How far the top's tree stands
from the routed slice's views was not measured.

Routed ECO of the slice
-----------------------

The ECO stage of commit b900f94 reported:

::

    before: setup 15.5 ps, hold -17.2 ps, 148 endpoints below zero hold slack, 24 slew violations
    every net's wires removed before the incremental global route: 39065 nets
    wire split round 1: 1 buffers
    pass 1, after repair: setup 15.5 ps, hold 10.2 ps, 0 endpoints below zero hold slack, 0 slew violations
    legalization moved 234 new and resized cells: mean 0.99 um, 9 over 5 um, 0 over 20 um, worst 15.8 um (hold9430)
    pass 1, after legalization: setup 15.5 ps, hold 10.2 ps, 0 endpoints below zero hold slack, 14 slew violations
    pass 2, after repair: setup 15.5 ps, hold 10.2 ps, 0 endpoints below zero hold slack, 14 slew violations
    pass 2, after legalization: setup 15.5 ps, hold 10.2 ps, 0 endpoints below zero hold slack, 14 slew violations
    guides of 464 nets routed again: 1 detours over one and a half times their pins' box and 20 um
      guide 147.6 um over a box of 22.6 um: net9195

Its last line then read "nets routed again 233, nets that keep their
wires 39475", which is wrong where every wire was removed first; the
line now says which nets took new guides and that none keeps its wires.

Two sessions on the stage's result, not kept in the repository, found
why the figures after legalization and the repair disagree:

- The 14 slew pins after legalization lie on three nets that the repair
  had buffered (``_05198_``, ``_05192_``, ``_05462_``) and two of the global
  route's buffers; on the placement estimate alone there are none. The
  routed stage's SPEF, read again over every net after legalization, gave
  those nets their old routed wire with its old loads. ``eco_timing_again``
  now reads a copy of the SPEF without the nets that the stage changed
  (``flow/spef_without.py``).
- With that copy, the same database reads hold -26.5 ps on 3 endpoints
  (``u_egress.entry[481]`` SI -26.5 ps, two write-data pins of payload
  macros at -19.2 and -6.1 ps), and +10.2 ps after a ``repair_design`` that
  changes nothing: ``repair_design`` estimates every net again, over the
  SPEF. So from its first repair command on, the ECO repaired a block timed
  on placement estimates alone, and every "after repair" figure of the
  routed ECO up to this run, route-18's slice (+10.1 ps there, +1.1 ps once
  routed) and route-19's top (-45.1 ps there, -402.9 ps once routed) among
  them, was of that estimate. On the SPEF, ``hold_delay_cells`` put 8 delay
  cells on the 3 endpoints in one round, and the block read +10.1 ps
  after it and after the SPEF was read again.

The ECO now reads the SPEF of the unchanged nets again after each repair
command that estimates, so that the wire split and the delay cells work on
the routed wires, and times each pass again on the legal places.

The stage of commit c61a87d, run on a copy of the same routed slice on 2
threads (the copy's route was not run), reported with two passes (the
default is now three, and a third was not tried):

::

    before: setup 15.5 ps, hold -17.2 ps, 148 endpoints below zero hold slack, 24 slew violations
    wire split round 1: 1 buffers
    round 1: 7 delay cells
    pass 1, after repair: setup 15.5 ps, hold 10.1 ps, 0 endpoints below zero hold slack, 0 slew violations
    legalization moved 242 new and resized cells: mean 1.00 um, 9 over 5 um, 0 over 20 um, worst 15.8 um (hold9432)
    pass 1, after legalization: setup 15.5 ps, hold -10.2 ps, 1 endpoints below zero hold slack, 0 slew violations
    round 1: 2 delay cells
    pass 2, after repair: setup 15.5 ps, hold 10.1 ps, 0 endpoints below zero hold slack, 0 slew violations
    legalization moved 2 new and resized cells: mean 2.44 um, 0 over 5 um, 0 over 20 um, worst 2.5 um (eco2_hold_19457)
    pass 2, after legalization: setup 15.5 ps, hold -3.5 ps, 1 endpoints below zero hold slack, 0 slew violations
    guides of 481 nets routed again: 1 detours over one and a half times their pins' box and 20 um
      guide 147.6 um over a box of 22.6 um: net9195
    cells added 241, removed 0, resized 3, moved 0, rewired 245; nets with new guides 240, the other 39478 nets keep the detailed route's guides; no net keeps its wires

The same stage then ran in the build folder on 10 threads with the
default of three passes (its route of every net had not ended when this
was written). Its first two passes repeat the figures above; the third:

::

    round 1: 1 delay cells
    round 2: 1 delay cells
    pass 3, after repair: setup 15.5 ps, hold 10.1 ps, 0 endpoints below zero hold slack, 0 slew violations
    legalization moved 2 new and resized cells: mean 2.57 um, 0 over 5 um, 0 over 20 um, worst 2.6 um (eco3_hold_19459)
    pass 3, after legalization: setup 15.5 ps, hold 10.1 ps, 0 endpoints below zero hold slack, 0 slew violations
    cells added 243, removed 0, resized 3, moved 0, rewired 245; nets with new guides 240, the other 39480 nets keep the detailed route's guides; no net keeps its wires

The one detour (``net9195``, a guide of 147.6 um over a box of 22.6 um) is
the same in both and was not looked into.

Not run
-------

The slice's routed ECO route (the route after the repair of commit b900f94
was stopped, and that after the repair of commit c61a87d was running when
this was written), final stage, views and sign-off; the ECO revision; the
top from its global route on, its views, sign-off and hand-off; flat
timing. The top's mutants check alone ran on commit b900f94 (6,806 s):
24 of 30 caught, the same six survivors as before (``signoff/pending``).
