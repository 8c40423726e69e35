Route-14
========

Where route-13's hold went between the tree stage and the detailed route,
a global route of clock-4's tree, and two runs on route-11's tree with
delay cells at the loads: route-14, the routed ECO of route-13's detailed
route again (commit ae654d3's ECO stage, which later commits leave as it
is), and route-15, the same tree with hold repaired at global route as
well (commit 20d945d). Global route on 8 threads, the stages after it on
12.

Where route-13's hold went
--------------------------

Route-13's tree-stage database (``4_cts.odb``, placement estimate, clock
wires at 25 ohm/um) and its detailed route (``5_route.odb`` with the
stage's ``5_route.spef``) were each loaded in OpenROAD with both corners
and the func constraints, and every hold endpoint within 30 ps of zero was
read with its launch and capture clock pins' arrivals at FF (scripts in a
scratch folder, not committed). Of the 1,451 endpoints below zero after the
detailed route, 892 were within 30 ps at the tree stage; there, their slack
fell by 52.9 ps on average (median 58.0 ps), their launch clock arrived
36.6 ps earlier and their capture clock 8.7 ps later.

By the kind of path (routed figures; arrivals are means at FF, tree stage
then routed):

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Endpoints
     - Shortfall summed
     - Worst
     - Launch clock
     - Capture clock
   * - ``u_fab_rx.in_data`` to ``u_fab_rx.realign_data``
     - 596
     - 19,834 ps
     - -75.1 ps
     - 625 to 583 ps
     - 598 to 609 ps
   * - ``u_fab_rx.in_data`` to a FIFO macro
     - 192
     - 5,514 ps
     - -68.3 ps
     - 634 to 596 ps
     - (macro pin)
   * - ``u_fab_rx.realign_data`` to a FIFO macro
     - 202
     - 5,120 ps
     - -55.4 ps
     - 610 to 586 ps
     - (macro pin)
   * - ``alloc_ts`` to ``header_stamp``
     - 145
     - 2,447 ps
     - -75.2 ps
     - 631 to 577 ps
     - 610 to 608 ps
   * - ``u_select.cell_data`` to a slice's pin
     - 70
     - 899 ps
     - -25.6 ps
     - 622 to 566 ps
     - (slice pin)

The worst register path of group 3 (``alloc_ts[6]`` to
``u_fab_rx.realign_data[6]``, +19.1 ps at the tree stage, -75.4 ps routed)
shows both halves. Launch and capture share the spine down to
``clkbuf_spine_west2_1``, which the routed tree reaches 49.1 ps sooner
(335.5 against 384.6 ps): the spine's M6/M7 wires of double width are far
below the 25 ohm/um of the estimate, and the common part cancels in the
check. Past that point the launch branch (the ports' free tree of tap 2)
took 195.0 ps routed against 205.7 estimated, and the capture branch
(FIFO gates of tap 2, the realignment gate and its tree) 313.4 against
243.1 ps: 70.3 ps later, 41.9 ps of it at the first lead-chain stage of
``fifo_gates2`` (its input wire and its own delay, 26.2 ps estimated
against 68.1 ps routed), whose input net from the second stage came up to
28.9 ps slower.

Over all 5,746 clock nets, the wire delay from driver to the last load at
FF moved by +0.3 ps on average from estimate to route, but single nets
moved far: 20 nets came more than 10 ps slower and 9 more than 20 ps; 8
came more than 10 ps faster. The slowest:

.. list-table::
   :header-rows: 1

   * - Net
     - Loads
     - Estimate
     - Routed
   * - ``clknet_3_7__leaf_clknet_spine_fifo_gates1_1``
     - 6
     - 8.2 ps
     - 60.9 ps
   * - ``clknet_3_6__leaf_clknet_spine_fifo_gates1_1``
     - 11
     - 10.9 ps
     - 60.0 ps
   * - ``clknet_tapdelay_2_clknet_spine_fifo_gates2_144200``
     - 2
     - 5.3 ps
     - 34.2 ps
   * - ``clknet_trunk_g_group__1___u_in_fifo_g_bank__0___u_bank_u_macro_0``
     - 1
     - 10.7 ps
     - 38.2 ps
   * - 19 of the 155 header-gate trunk nets of FIFO group 2, each more
       than 7 ps slower
     - 1 each
     - 4.0 to 14.9 ps
     - 11.4 to 39.0 ps

``clknet_3_6`` joins its driver, ten header gates and a trunk buffer
within a box of 20 by 52 um (72 um of half perimeter), and its
global-route guides add up to about 250 um (72 on M5, 67 on M6, 69 on M4,
the rest on M2 and M3): the route goes a long way round in the crowded
strip beside the FIFO column. Why the router took that way was not read
further. One wire estimate for every clock net covers neither the spine
nor these nets, so hold is repaired again once the clock nets have routes
(route-15).

Clock-4's tree at global route
------------------------------

Clock-4's tree-stage database (lead chains out and back in 5 um steps,
trunk starts over six steps; commits 82754e3 and 7a91c6a) went into the
global route on this branch's flow, 8 threads. Its first route took 37 min
19 s over 29 rounds to no overflow (route-13 on route-11's tree: 15 min
21 s, 14 rounds; wirelength 2,681,762 against 2,627,688 um), and the slew
repair that follows then ran over 30 minutes without reporting a round,
its process's stack each time in the router's maze route under
``updateDirtyRoutes``, called for each repeater (``resizeToTargetSlew``).
Route-11's resistance-aware route had shown the same stack and pace after
a first route of 29 min 30 s, so the slow reroutes go with a slow, crowded
first route, not with the mode alone (run record Route-11 had read them as
the mode's). The trial was stopped, and the tree stage is again route-11's
(``flow/cts.tcl`` of commit 2dc9f70), the tree of every routed run.
Where clock-4's tree crowds the router was not read: its congestion report
is written only at the end of the stage.

Route-14: the routed ECO with delay cells at the loads
-------------------------------------------------------

Route-14 is route-13's detailed route (``5_route.odb`` and its SPEF, copied
from route-13's build folder) through this branch's routed ECO, final stage
and GDS. The ECO repairs hold with delay cells at the loads alone
(``eco_hold_at_loads``): each cell is inserted in front of the failing pin
and placed at that pin, so that it drives one short wire, where route-13's
``repair_timing -hold`` had put its cells at the drivers of long routed
nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-13
     - Route-14
   * - ECO repair (wall, 12 threads)
     - 1,320 s
     - 3,222 s (7.7 GB peak)
   * - hold cells of the ECO
     - 3,120 cells added in all
     - 4,740 delay cells in four rounds (2,203, 1,464, 770, 303); 5,332
       cells added in all
   * - after the repair (estimate)
     - setup -32.2 ps, hold +10.0 ps, no slew pin
     - setup -32.2 ps, hold -0.5 ps (1 endpoint), no slew pin
   * - nets routed again from new guides / kept
     - 20,102 / 86,546
     - 19,726 / 89,134
   * - ECO route, every net from its guides (12 threads)
     - 2,455 s, clean after 8 passes
     - 3,921 s (25.1 GB peak), clean after pass 22 (68,584 violations
       after pass 0, one metal-spacing violation on M3 from pass 16 to 21)
   * - after the route (flow's extraction)
     - setup -554.2 ps, hold -1.7 ps, 672 slew pins
     - setup -878.6 ps (TNS -38,312.5 ps), hold -10.0 ps (10 endpoints),
       527 slew pins
   * - hold and delay cells in the top
     - 10,313
     - 12,527

Delay cells at the loads need more cells than ``repair_timing -hold``: the
procedure picked a cell by its delay at SS (90 ps for HB4xp67), which
gives about half of that at FF (the kit's tables: 38 to 45 ps at light
load), so the 2,203 endpoints of the first round took 4,740 cells, about
two each. And the slews did
not go: the worst are now at the delay cells' inputs and on the wires around
FIFO group 2. Read on the routed ECO (OpenROAD, both corners, the stage's
SPEF), those nets run far beyond their pins' box in their global-route
guides: ``g_group[2].u_fab_rx.write_data[134]``, three pins within 71 um
(half perimeter), about 875 um of guides over M2 to M6, 2.62 ns of slew at
the delay cell's input; the net from a delay cell to
``g_group[2].u_in_fifo.g_bank[0].u_bank.u_macro/wd_in[20]``, 10 um apart,
about 640 um. The ECO's incremental global route is allowed to end
congested after 10 rounds, and its cells stand at the pins of the paths
read above (fabric inputs, realignment registers, FIFO macros, header
stamps), in the strip beside the FIFO column, the most crowded part of the
top, so the new nets and their neighbours took their way round. Neither
kind of routed hold repair holds thousands of cells in that strip: the
hold shortfall after routing has to shrink before the ECO.

Route-15: hold repaired again at global route
---------------------------------------------

Route-15 runs route-11's tree-stage database (route-13's input) through
this branch's global route, which repairs hold on the global route's
parasitics once the slews and setup are repaired (``grt_hold_at_loads``):
delay cells at the loads, four rounds at most, each round timed on the
global route and its cells put in on placement estimates inside one
incremental route. A first attempt inserted on the global route's
parasitics directly, and each ``insert_buffer`` then rerouted the dirty
nets (the process's stack: ``insert_buffer_before_load_cmd`` into
``updateDirtyRoutes``), one insertion at a time; it was stopped after
7 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-13
     - Route-15
   * - first global route (8 threads)
     - 15 min 21 s, 14 rounds
     - 15 min 1 s
   * - slew repair, setup repair
     - 1,791 buffers; setup -49.8 ps
     - the same (1,791 buffers; setup -49.8 ps at ``egr_ready``)
   * - hold repair
     - none
     - 2,383 delay cells in four rounds (1,240, 627, 432, 84), none given
       up, under 10 minutes
   * - slew rounds after the incremental route
     - 68 pins, then 1
     - 93 pins (setup -50.9 ps), then 42 (setup -163.3 ps), then repaired
   * - stage summary
     - setup -50.9 ps (TNS -68.2 ps), hold -54.3 ps (TNS -16,974.5 ps), no
       slew pin, no overflow
     - setup -50.9 ps (TNS -68.2 ps), hold -37.1 ps (TNS -210.2 ps), no
       slew pin, no overflow
   * - hold and delay cells
     - 7,787
     - 10,170
   * - stage wall
     - 3,190 s
     - 3,615 s

Route-15's detailed route (12 threads, 3,065 s with a CI run beside it for
15 of its minutes, 25.7 GB at its peak) was clean after 9 passes:

.. code-block:: text

   62268 17753 16187 2189 449 167 65 47 47 0

.. list-table::
   :header-rows: 1

   * - After the detailed route (flow's extraction)
     - Route-13
     - Route-15
   * - worst setup (SS)
     - -91.9 ps (TNS -3,836.0 ps)
     - -99.6 ps (TNS -4,407.5 ps)
   * - worst hold (FF)
     - -120.2 ps (TNS -38,511.5 ps)
     - -67.2 ps (TNS -11,645.9 ps)
   * - pins over the slew limit
     - 2 (worst 351.9 ps, ``place35567/A``)
     - the same 2 (351.6 ps)

Hold repaired on the global route's parasitics kept about 70% of the
routed hold shortfall away (TNS), and the worst endpoint by 53 ps; the
rest is what the detailed route changes again from the global route, which
was not traced path by path for route-15.

Route-15's routed ECO runs on commit bb94cb6, whose delay cells are picked
by their delay at FF for the hold they give and at SS for the setup they
cost, several of the largest in a row where one does not cover the
shortfall. From 1,128 endpoints below zero (the repair's margin of 10 ps
takes more), it put in 2,649 delay cells over four rounds (2,045, 557, 43
and 4), where route-14's ECO, picking by the SS delay, took 4,740 over
rounds of 2,203, 1,464, 770 and 303 from 1,455 endpoints. On the repair's
estimate it left setup at -32.5 ps, hold at +1.9 ps and no pin over the
slew limit, with 3,241 cells added, 102 resized and 4,021 rewired, so that
21,198 nets take new guides and 88,030 keep their wires; the repair took
1,703 s (7.7 GB at its peak). The ECO's route and the figures after it
were not in when this record was written.

Stage times
-----------

Wall times from each stage's own timer (``logs/*.time``), on this machine
with other runs beside them:

.. list-table::
   :header-rows: 1

   * - Stage
     - Route-13
     - Route-14
     - Route-15
   * - tree and its repair (8 threads)
     - 428 + 365 s (route-11's)
     - (route-13's)
     - (route-11's)
   * - global route (8 threads)
     - 3,190 s
     - (route-13's)
     - 3,615 s (6.6 GB peak)
   * - detailed route
     - 2,472 s (14 threads)
     - (route-13's)
     - 3,065 s (12 threads)
   * - routed ECO's repair
     - 1,320 s (14 threads)
     - 3,222 s (12 threads)
     - 1,703 s (12 threads)
   * - routed ECO's route
     - 61 min stopped, then 2,455 s (14 threads)
     - 3,921 s (12 threads)
     - running (12 threads)
   * - final stage, GDS
     - 330 s, 48 s
     - 345 s, 48 s
     -

Where this leaves the top
-------------------------

- The hold that the detailed route loses comes from the clock nets: the
  tree stage's single estimate of 25 ohm/um cannot serve both the spine on
  M6 and M7 and the crowded leaf nets beside the FIFO column. Repairing
  hold again on the global route's parasitics (route-15) takes 70% of the
  routed shortfall away at the cost of 2,383 delay cells; the rest still
  goes to the routed ECO.
- A routed ECO of thousands of cells in the FIFO strip does not close:
  its incremental global route ends congested and sends nets far round
  (route-14). The shortfall after routing has to come down further first:
  clock nets laid before the hold repair (the tree's nets routed and
  extracted, then hold repaired on them), or clock wires held out of the
  strip's crowded layers.
- The count of hold and delay cells (10,170 in route-15 before its ECO)
  stays four times the plan's 2,500: the tree stage's 7,787 answer the
  fabric inputs' insertion and the derates on it (run record Route-9), and
  only a shorter insertion lowers them.
- Sign-off's ``clocks`` check alone on route-14's GDS (route-11's tree,
  ``-j 2``) was in its audit of func mode at SS, one thread, an hour after
  it started, when this record was written; it gives no figure here.
