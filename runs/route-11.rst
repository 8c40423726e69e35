Route-11
========

The top's tree, global route, detailed route, routed ECO and final stage
on the flow of commit 2dc9f70, from signoff-4's placed top (``3_place.odb``)
and the routed slice views of that run, as route-9 was, on 8 threads to
global route and 14 from detailed routing on. Three trials ran beside it
from the same tree-stage database or placement: route-12 and route-13 (global
route only) and clock-4 (tree stage only).

Changes
-------

Each answers a cause read in route-9 (run record Route-9):

- **No mirroring once nets are routed.** Route-9's global-route stage
  legalized the repair's buffers with ``optimize_mirroring`` after
  ``detailed_placement``, and the log shows 28,146 cells mirrored at the
  first legalization alone. The incremental route that follows lays every
  net of a moved or flipped cell again, so each round put long nets from
  the FIFO column to the port selectors on other layers, partly on M2 and
  M3, and undid part of the repair. The procedure ``legalize`` now mirrors
  only before routing (the tree stage); the global-route stage calls it with
  mirroring off.
- **Resistance-aware first global route** (``grt_first_route``), which in
  route-10 halved the slews over the limit after global routing. The
  incremental routes after each repair go without the option.
- **A routed ECO that routes only the nets that its repair touched**
  (``eco_route_all`` removed from the top's settings): route-9's whole route
  took 67 minutes and laid the long nets on thin layers again.
- **Clock cells of a branch point spread along its strip**
  (``clock_point_spread``, 5 um). Route-9's static drop on VDD peaked at
  1.85% at the input strip's branch point of tap 1, where 17 BUFx12 stood in
  one 15 by 20 um tile: the point's buffers, its lead chain and the first
  buffers of the trunks of clock gates hung there. Each lead-chain stage
  and trunk start now stands one 5 um step above or below the point, the
  next on the other side.

Tree stage
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-9
     - Route-11
     - Clock-4
   * - tree stage, its repair (wall)
     - 522 + 450 s (8 threads)
     - 428 + 365 s (8 threads)
     - 347 + 347 s (4 threads)
   * - register target
     - 995.8 ps
     - 1,043.0 ps
     - 1,004.5 ps
   * - hold cells
     - 7,373
     - 7,787
     - 7,824
   * - setup after the repair
     - -13.4 ps
     - -39.8 ps
     - -27.8 ps
   * - hold after the repair
     - -36.2 ps
     - +0.5 ps
     - +10.0 ps
   * - pins over the slew limit
     -
     - 2 (FIFO macro ``addr_in[3]``, 533 ps)
     - 2 (the same, 526 ps)

Route-11's lead chains have the same stage counts as route-9's (the tap
balancing's log, 1 to 10 BUFx12 a branch), but laid out and back on
alternate sides of the point their hops grow with each stage, to 50 um for
a chain of ten, and the registers came 47 ps later than the stages' count
intended. Clock-4 (commit on the branch of this run, tree stage only, from
the same placement) runs each chain out and back on one side in 5 um steps
and puts the trunk starts on the other, over six steps: its target is 8.7 ps
from route-9's. A first version of clock-4 with the trunk starts one step
apart without bound spread the 60 header gates that hang by timing on one
point of FIFO group 0 over 300 um, and that point's net had 710 ps of slew;
the bound of six steps answers it.

Hold after the repair is met in route-11 (+0.5 ps, which the 10 ps repair
margin leaves at ``u_slice3/egr_ready``, whose setup slack of 2.9 ps takes no
delay cell) where route-9 read -36.2 ps, since the tree's cells are now
held while the placement is mirrored (run record Route-9, section Tree
stage).

Static drop on the tree-stage database
--------------------------------------

Before routing, the drop was judged with the flow's own solver
(``scripts/ir_layer_map.tcl``), the committed bump sources and sign-off's
instance powers of route-9's final top (``power/instances.tsv`` of its ``ir``
check); a clock cell that route-9 did not have takes the median power of
route-9's clock cells of its master, and six other cells take none. This is
an estimate, not a sign-off figure:

.. list-table::
   :header-rows: 1

   * - Tree-stage database
     - VDD worst drop
     - Worst M1 tile
   * - route-9 (repaired)
     - 1.81% (sign-off read 1.85% on the final top)
     - 11.43 mV, x 0 to 10, y 520 to 530 um
   * - route-11 (before its repair)
     - 0.87%
     - 5.49 mV, the same tile
   * - clock-4 (before its repair)
     - 0.97%
     -

The input strip's tile at tap 1 holds 9 clock BUFx12 in route-11 and 11 in
clock-4, against 17 in route-9; the most in any 15 by 20 um tile of the west
edge is now 13 (the builder's own tree of the ports branch at tap 3).

Global route
------------

Route-11's global route, resistance-aware, ended overflow-free in 29 min 30 s
on 8 threads, with 600 pins over the slew limit. Its slew repair then took
about 45 minutes for 872 buffers, and its first incremental route 46
minutes on one thread (the process's stack: the router's maze route inside
``endIncremental``), after which 685 pins were over the slew limit and
setup read -549.0 ps. The trial was stopped there. Both steps reroute
dirty nets through the same call of the router (``updateDirtyRoutes``, under
``repair_design`` and under ``endIncremental``, read from the process's
stack), and both ran several times slower than route-13's without the mode,
though the flow asked for the mode on the first route only: we read this as
the router keeping the mode once set, which its source was not read to
confirm. Route-12, the same with the mode asked for in
the incremental routes too, ran the same steps at the same pace and was
stopped as a duplicate. Route-13 ran the same tree-stage database through
the stage without the mode (commit 7b8687a, whose setting route-13 ran
before its comment was written), and its routed top is the one carried on:

.. list-table::
   :header-rows: 1

   * - Step
     - Route-9
     - Route-13
   * - global routing (wall, 8 threads)
     - 21 min 25 s, 14 overflow rounds
     - 15 min 21 s, 14 overflow rounds
   * - wirelength
     - 2,665,749 um
     - 2,627,688 um
   * - slew pins over the limit, before repair
     - 1,470
     - 1,185
   * - slew repair
     - 2,105 buffers in 1,466 nets
     - 1,791 buffers in 1,184 nets
   * - setup after the setup repair
     - -28.3 ps
     - -49.8 ps (``egr_ready`` into slice 0)
   * - after the first incremental route
     - 90 slew pins, setup -106.7 ps
     - 68 slew pins, setup -159.5 ps
   * - after the second
     - 35 slew pins, setup -51.2 ps
     - 1 slew pin, setup -50.9 ps
   * - stage summary, after the third
     - 13 slew pins (worst 595.7 ps), setup -94.5 ps (TNS -344.1 ps)
     - 0 slew pins, setup -50.9 ps (TNS -68.2 ps, 3 endpoints, all
       ``egr_ready`` into slice 0)
   * - hold (FF), which the stage does not repair
     - -67.4 ps (TNS -2,625.5 ps)
     - -54.3 ps (TNS -16,974.5 ps)
   * - stage wall
     - 5,488 s
     - 3,190 s

Without mirroring, no legalization of the stage flipped a cell (route-9's
first flipped 28,146), and each incremental route relaid only the repair's
nets and the nets of the cells that the legalizer shifted (by up to 19.5 um).

The setup that remains is ``egr0_ready`` into slice 0, which no repair of the
top can reach: on the tree-stage database the port's external delay of
590 ps counts from the registers' mean clock arrival (1,065.4 ps at SS), slice
0's clock pin is reached at 640.6 ps (hung 40 ps after the target, the most
its register-bus return allows), and the slice's view asks 108.9 ps of setup
at the pin (its egress clock gates' enables), leaving 126 ps for the wire
from the pin, which takes 57 ps. Route-9 read the same path at -13.4 ps after
its tree stage with a register target 47 ps earlier (section Tree stage). It
is a budget between the levels (the constraints, section Slice port budgets),
not a repair.

Detailed route
--------------

Route-13's global route, on 14 threads. The router's violations after each
pass:

.. code-block:: text

   48962 16979 15662 1945 296 105 28 23 21 20 4 4 0

Clean after pass 12, in 2,472 s (route-9: 4,117 s for 9 passes from 60,574
violations after pass 0), 25.6 GB at its peak.

On the stage's own extraction (``5_route.spef``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-9
     - Route-13
   * - worst setup (SS)
     - -155.1 ps (TNS -2,450.1 ps)
     - -91.9 ps (TNS -3,836.0 ps)
   * - worst hold (FF)
     - -96.6 ps (TNS -6,433.3 ps), 429 endpoints below zero
     - -120.2 ps (TNS -38,511.5 ps), 1,455 endpoints below zero
   * - pins over the slew limit
     - 16 (worst 561.8 ps)
     - 2 (worst 351.9 ps, ``place35567/A``)

The hold endpoints below zero after the detailed route, by the kind of
path (read at FF on ``5_route.spef`` in func mode):

.. list-table::
   :header-rows: 1

   * - Start to end
     - Endpoints
     - Shortfall summed
     - Worst
   * - input port to register
     - 64
     - 1,818.9 ps
     - -88.2 ps (``fab2_sop`` into ``g_group[2].u_fab_rx.in_sop``)
   * - register to register
     - 898
     - 25,169.3 ps
     - -75.4 ps
   * - register to memory input
     - 402
     - 10,755.2 ps
     - -68.3 ps
   * - register to slice pin
     - 70
     - 898.4 ps
     - -25.6 ps

The worst path's capture register hangs on the FIFO strip's free branch of
tap 1, whose six lead-chain stages took 153.6 ps at FF with the derate, and
the builder's tree below the chain took 150.7 ps more, two of its nets
55.4 and 42.2 ps; its reference register (the input delay's, at the mean
arrival) is a header register at 578.1 ps. After route-9's detailed route
the shortfall summed to a sixth of this (TNS -6,433.3 ps). Which part of the
tree brought the register-to-register and register-to-memory misses was not
traced path by path; route-11's lead chains, whose hops grow to 50 um and
whose wires the tree stage estimated at 25 ohm/um, are a candidate that was
not measured, and clock-4's chains, at 5 um steps, were not routed.

Routed ECO
----------

The routed ECO's repair (``flow/eco.tcl``, 1,320 s on 14 threads) started
from setup -91.9 ps, hold -120.2 ps with 1,455 endpoints below zero and 2
pins over the slew limit, and left setup at -32.2 ps (``egr_ready`` into
slice 0), hold at +10.0 ps and no pin over the slew limit on its estimate,
with 3,120 cells added, 99 resized and 4,787 rewired: 20,102 nets lost
their wires and 86,546 kept them (route-9: 1,314 cells, 18,644 nets).

Its route of the touched nets alone (commit 7b8687a's setting):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Router violations after each pass
     - How it ended
   * - 1
     - (pass 0 unfinished)
     - DRT-1231 at ``u_tracker.member[4]/SE``; its net lost any wires
   * - 2
     - 142,716, then pass 1
     - DRT-1231 in pass 2 at ``g_group[3].u_fab_rx.realign_data[314]/SI``
   * - 3
     - 150,325, 87,026, 84,486, 78,735, 77,964
     - stopped by hand after pass 4, 61 minutes into the stage

The router's pin access in each attempt covered 5,295 pins of the
327,039, and found an access point for every one of them; the two pins that
stopped it were not among those counted as without one. Whether their nets
had kept their wires was not recorded. The first pass left three times the violations of the
whole top's own first pass, and the passes after it removed few, where the
whole route's went from 48,962 to 1,945 in three. So the route of the
touched nets alone did not converge on this repair of 3,120 cells, and the
stage was run again with every net routed from its guides (commit 59bce5e).

With every net routed again from its guides (83,294 nets lost their wires),
the router's violations after each pass were:

.. code-block:: text

   49207 16005 14527 1303 160 36 17 17 0

It ended clean after pass 8; the stage took 2,455 s on 14 threads (25.9 GB
at its peak), after the 61 minutes of the stopped attempts. The repair did
not survive the route, far less than in route-9:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-9 after its ECO's route
     - Route-13 after its ECO's repair (estimate)
     - Route-13 after its ECO's route (flow's extraction)
   * - worst setup (SS)
     - -234.2 ps (TNS -1,647.4 ps)
     - -32.2 ps
     - -554.2 ps (TNS -45,088.3 ps)
   * - worst hold (FF)
     - -0.5 ps
     - +10.0 ps
     - -1.7 ps (2 endpoints)
   * - pins over the slew limit
     - 65
     - 0
     - 672, worst 1,937.7 ps
   * - hold cells
     - 8,187
     -
     - 10,313

Of the 672 pins over the slew limit in the stage's report, 311 are outputs
of hold cells (``hold*/Y``, the kit's HB cells that ``repair_hold`` takes)
and most of the rest are inputs of the cells that those drive; 37 are FIFO
macro write-data pins. The repair timed each new net on a placement
estimate, where the hold cells' outputs met the limit, and added no
repeater after its hold repair. On the routed nets the weak delay cells'
outputs are over the limit; whether the routes are longer than the
estimate (the guides come from an incremental global route allowed to end
congested) or on thinner layers was not traced net by net.

Where this leaves the top
-------------------------

- The global route is now fast and ends with no slew over the limit
  (route-13: 53 minutes, setup -50.9 ps at ``egr0_ready`` only), and the
  detailed route converges in 41 minutes.
- Hold is the block to closure: 7,787 cells at the tree stage, 1,455
  endpoints below zero after the detailed route, 3,120 more cells in the
  routed ECO, whose route then undoes the repair. The hold shortfall must
  shrink at its cause (the insertion of about 1 ns and the register-to-
  register misses after routing read above) before an ECO can close it.
- The routed ECO should add repeaters after its hold repair, and its hold
  cells should be able to drive routed wires; routing only the touched nets
  may need pin access on the neighbours of each new cell (untried).
- The flow's tree stage was then clock-4's (chains at 5 um steps); routed
  in route-14's trials, it made the first global route 2.4 times slower,
  and the tree stage is route-11's again (run record Route-14).

Sign-off parts
--------------

Route-13's final top (final stage 330 s, GDS 48 s) was judged by the ``signoff`` command
in three groups side by side, each with its own ``--out`` and ``-j 4``, at
this branch's configuration (``signoff/rsq_top.toml``), with signoff-4's
slice and its whole run: none of these is a sign-off run.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - slack
     - OPEN, 38 of 42 items
     - setup -554.2 ps in func mode at SS (426 of 35,333 endpoints, TNS
       -45.09 ns; ``g_group[1].u_fab_rx.in_data[112]`` into a FIFO macro's
       ``wd_in[112]``), -108.2 ps at TT (10 endpoints); hold -1.9 ps at FF
       in both modes (5 endpoints, ``fab1_data[416]`` into
       ``g_group[1].u_fab_rx.in_data[416]``); shift mode's setup passes
   * - electrical
     - OPEN, 1 of 13 items
     - 672 pins over the slew limit at SS (475 at TT, 442 at FF), worst
       1.94 ns at ``_074352_/A``; 98 pins over the capacitance limit, worst
       ``hold59835/Y`` at 65.1 fF against 23.0
   * - corners, parasitics
     - PASS (11 of 11, 3 of 3)
     -
   * - ir
     - the drop passes on both rails; the check fails only on its pending
       row, under which nothing fails any more (the row is removed)
     - VDD 1.23% (7.74 mV, inside ``u_slice3`` at 253.7, 107.8 um), VSS
       1.38% (8.68 mV, inside ``u_slice0``), against 1.5%; route-9 read 1.85%
       on VDD at the stacked clock cells
   * - levels
     - passes but for its pending row, likewise removed
     - signoff-4's whole slice run stands under this GDS
   * - grid, power, placement, crossings, macros
     - PASS (7, 4, 4, 7 and 11 items)
     - power 374.4 mW on the workload, 317.8 mW of it in the macros and
       blocks
   * - clocks, sdc, constrained, exceptions
     - not ended when this record was written
     - the group's six timing sessions and two audits run one after
       another
   * - routing, drc, lvs
     - not run
     - the machine's cores went to the groups above

The layout picture ``runs/rsq_top_final.png`` is route-13's final stage's.

Own checks on route-13's final database:

- ``make check-floorplan-top``: 25 of 25, once the check accepts a scan
  stage flop whose scan input comes through a buffer or delay cell from its
  data input (commit 102c039): the routed ECO put a hold cell on
  ``u_scan_tail.q[4]/SI``, and the check had counted 31 stage flops of 32.
  With that hold cell swapped for an inverter by hand in a copy of the
  database, the check fails ``chains_complete`` again.
- ``make clock-report`` (SS and FF, func, routed extraction, no derates):
  the 14,217 flops of ``core_clk`` from 887.2 to 1,102.7 ps at SS (mean
  980.1 ps, 215.5 ps over the flops; route-9: 817.4 to 1,008.4 ps, 191.0
  ps) and 565.6 to 719.1 ps at FF; the worst tree pin's slew 238.2 ps at SS;
  ``reg_clk`` 55.5 ps over its 123 flops; 10,313 hold cells.
- ``make flat-timing`` (SS and FF; the slice's netlist and SPEF from
  signoff-4's slice, extracted again by its ``parasitics`` check alone):
  func SS setup -554.2 ps (across the boundary, ``egr0_ready`` into slice
  0's egress clock-gate enable at -40.4 ps) and hold -7.2 ps (``egr1_ready``
  into slice 1's ``egr_sop``); func FF hold -6.3 ps; shift mode passes at SS
  and FF.
