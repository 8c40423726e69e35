Route-9
=======

The top's tree, global route, detailed route, routed ECO and final stage
with the flow changes below (commits 2f4ec5d and b27185b), from signoff-4's
placed top (``3_place.odb``) and the routed slice views of that run, on 8
threads to global route and 14 from detailed routing on. The tree stage ran
before the mirroring change of section Tree stage was written, and the
routed ECO's route with the whole-route setting of section Routed ECO. Route-8 had
stopped on rect-only violations of the spine's double-width nets, and
clock-3's global route had left slews of 541 ps and setup of -42.3 ps.

Changes
-------

- The spine's non-default rule (double width and spacing) now covers M6 and
  M7 only. Route-8's last 123 router violations were all ``Rect Only``
  shapes, 120 of them on M5, at the double-width wires' vias of the spine
  nets (``clknet_spine_*``) and of the tap delay chains
  (``clknet_tapdelay_*``), which took the rule from ``insert_buffer``.
- Only the spine's own nets keep the rule: the tree stage gives every other
  net the plain rule back (89 nets here, the delay chains among them).
- The tree's cells are held (``LOCKED``) while repair cells are legalized.
  In clock-3, legalizing the tree repair's 7,365 hold cells moved 882 clock
  cells by up to 6.3 um.
- The tree stage repairs hold a second time on the legalized placement.
- After the global route's incremental reroute, slews and setup are
  repaired again, with another incremental reroute, up to two rounds
  (``grt_slew_rounds``).
- A routed ECO whose repair leaves every net with its wires skips the
  detailed router (whose first pass visits the whole block).

Tree stage
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock-3
     - Route-9
   * - tree stage, its repair (wall)
     - 549 + 429 s (3 threads)
     - 522 + 450 s (8 threads)
   * - register target
     - 995.8 ps
     - 995.8 ps
   * - hold cells
     - 7,369
     - 7,373 (4 in the second round)
   * - setup after the repair
     - -11.4 ps
     - -13.4 ps (``egr0_ready`` into slice 0)
   * - hold after the repair
     - -36.2 ps
     - -36.2 ps (80 endpoints under 10 ps, TNS -361.9 ps)

The second round found hold at +3.5 ps on the legalized placement (the
legalizer had moved data cells by up to 19.9 um) and repaired four
endpoints to +10.0 ps. The stage's own summary, read again after the
stage's last steps, still said -36.2 ps. We traced the worst path, a scan
hop from ``g_port[0].u_select.cell_data[45]`` to
``g_group[3].u_in_fifo.scan_stamp[13]`` at FF: its capture clock passes
``clkbalance_up_1921``, which took 73.9 ps in the tree stage's database and
119.4 ps in the repaired one. No clock cell had moved (a dump of all 5,090
clock cells' places, before and after). The net above it,
``clknet_0_clknet_spine_spine_free2_1``, has 13 pins over 82 by 173 um (the
leaf balancing hangs late leaves on nets up to 150 um away), and the
mirroring step after the last hold round had flipped two of its buffers:
their pins moved by 0.4 and 0.8 um, the placement estimate drew another
Steiner tree, and one branch came 45 ps later. Loaded afresh, the repaired
database gives the repair -36.24 ps at its first iteration, and it mends
all 80 endpoints with 118 cells. The tree's cells are now also held while
the placement is mirrored (``legalize`` in ``flow/route_common.tcl``),
which this run did not yet have; ``optimize_mirroring`` leaves ``LOCKED``
cells unflipped (checked on this database: 5,037 held cells, none flipped).

Where the hold cells go
-----------------------

The tree stage's hold repair started from 4,341 endpoints under its 10 ps
margin at FF (clock-3's tree database, timed on placement estimates):

.. list-table::
   :header-rows: 1

   * - Start to end
     - Endpoints
     - Shortfall summed
     - Worst
   * - input port to register (the fabric inputs)
     - 2,111
     - 215,139.9 ps
     - -125.4 ps (``fab2_data[8]`` into ``g_group[2].alloc_ts[8]``)
   * - register to register (scan hops for the most part)
     - 2,006
     - 36,134.0 ps
     - -96.8 ps
   * - register to memory input
     - 218
     - 1,140.9 ps
     - -4.2 ps
   * - register to slice pin
     - 7
     - 6.6 ps
     - +7.9 ps

The fabric inputs take six sevenths of the delay. The worst path's input
delay counts from the reference register's early clock arrival at FF
(569.6 ps, with the 0.95 derate) and its capture from the late one (659.8
ps, with 1.05), with no reconvergence credit for the shared spine (the
report gives 0.0): the 5% derates on about 610 ps of insertion at FF
account for about 61 ps of the 93 ps. The register arrivals themselves are
balanced: at FF the fabric registers' mean is 605.6 ps against 609.4 ps for
all 14,217 registers (4,117 fabric registers; 593.3 to 620.6 ps from 5% to
95%). The plan's section Hold buffers predicted this: the count falls only
with the top's insertion.

Global route
------------

Global routing took 21 min 25 s on 8 threads, with 14 rounds to remove
overflow, and ended with none. The repairs:

.. list-table::
   :header-rows: 1

   * - Step
     - Slew pins over the limit
     - Setup (SS)
     - Cells
   * - after global routing, before repair
     - 1,470
     - -88.7 ps
     -
   * - slew repair, then setup repair
     - 0
     - -28.3 ps (``egr_ready`` into slice 0)
     - 2,105 buffers in 1,466 nets; 16 buffers, 39 resized
   * - after the incremental reroute (round 1 read)
     - 90
     - -106.7 ps
     - 140 buffers in 92 nets, 4 resized
   * - after the second reroute (round 2 read)
     - 35
     - -51.2 ps
     - repair as above
   * - stage summary, after the third reroute
     - 13 (worst 595.7 ps at a FIFO macro's ``wd_in[251]``)
     - -94.5 ps (TNS -344.1 ps)
     -

Hold after the stage was -67.4 ps (TNS -2,625.5 ps), since the global
route repairs none. The stage took 5,488 s, most of it in the slew repair
(each buffer reroutes its nets) on one thread.

Each incremental reroute undid part of the repair. The worst setup path
after the stage, ``g_group[0]``'s out lane 7 into ``g_port[1]``'s
``cell_data[449]`` (-94.5 ps), loses 171.9 ps on one wire: ``place33179``
(BUFx5) drives four loads over a vertical net of 114 um, whose guides lie
on M2 (56 um of guide), M3 (85), M4 (35) and M5 (70), and its far load sees
514 ps of slew. The setup repair cannot follow a net that the next reroute
lays on other layers.

Detailed route
--------------

Started from this global route on 14 threads, although its timing was not
near met, since the router's convergence on the spine's new rule does not
depend on the timing and the record needed a routed top. The router's
violations after each pass:

.. code-block:: text

   60574 16838 15449 1642 327 57 13 13 4 0

It ended clean after pass 9: 4,117 s for the stage (pass 0 17 min 32 s,
pass 1 about 20 min), 25.8 GB at its peak. Route-8, on the rule with M5,
had 124 violations after pass 14 and never went below 123.

On the stage's own extraction (``5_route.spef``):

.. list-table::
   :header-rows: 1

   * - Figure
     - After global route
     - After detailed route
   * - worst setup (SS)
     - -94.5 ps (TNS -344.1 ps)
     - -155.1 ps (TNS -2,450.1 ps)
   * - worst hold
     - -67.4 ps (TNS -2,625.5 ps)
     - -96.6 ps (TNS -6,433.3 ps), 429 endpoints below zero
   * - pins over the slew limit
     - 13
     - 16 (worst 561.8 ps, a FIFO macro's ``wd_in[251]``)

The worst setup path runs from ``g_group[2].u_fab_rx.realign_valid`` into
``g_group[2]``'s bank 0 macro, ``wd_in[251]``: its last buffer,
``place28528`` (BUFx2), drives 57.5 fF of wire to the memory pin and loses
236.8 ps on it.

Routed ECO
----------

The routed ECO (``flow/eco.tcl``, 978 s on 14 threads) repaired the
routed top on its extraction: setup to -14.0 ps, hold to +10.0 ps, no slew
over the limit, with 1,314 cells added, 72 resized and 3,181 pins
rewired; 18,644 nets lost their wires and 85,328 kept theirs. Its detailed
route stopped twice with DRT-1231 (a pin without an access point, each
time on a header register of the FIFOs, ``header_stamp[15]/SE`` and then
``header_stamp[2]/D``), about 7 minutes in each time; the stage's third
and last allowed attempt then routed. Six attempts are now allowed.

Global route with the router's resistance-aware layer assignment
-----------------------------------------------------------------

Trial route-10: the same tree-stage database (route-9's ``4_cts.odb``)
through the global-route stage with ``global_route -resistance_aware``
(timing-critical nets assigned to the layers of least resistance) in the
first route and in each incremental route, on 3 threads beside route-9's
detailed route. The cause it answers is the one read above: a 114 um data
net laid in part on M2 and M3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-9
     - Route-10
   * - global routing (wall, threads)
     - 21 min 25 s, 8 threads, 14 overflow rounds
     - 46 min 40 s, 3 threads, 14 overflow rounds
   * - wirelength
     - 2,665,749 um
     - 2,549,542 um
   * - usage of M7
     - 11.7%
     - 17.1%
   * - pins over the slew limit before repair
     - 1,470
     - 720
   * - setup before repair
     - -88.7 ps
     - -66.1 ps
   * - slew repair
     - 2,105 buffers in 1,466 nets
     - 1,014 buffers in 741 nets
   * - setup after the setup repair
     - -28.3 ps
     - -6.8 ps (``egr_ready`` into slice 0)

Its first incremental route, with the same option, ran on one thread for
over an hour without ending (the stage's process at 83% of one core, the
log silent after the legalization), and the trial was stopped there to
free the machine for the sign-off runs; route-9's incremental routes were
not timed apart from the rest of its stage. The option is therefore not in
the flow. Whether the first route alone, with the incremental routes
without it, keeps most of the gain is the next trial.

With every net routed again from its guides (``eco_route_all``; 83,870
nets lost their wires), the router's violations after each pass were:

.. code-block:: text

   62660 16507 14226 1486 253 31 7 6 6 1 0

It ended clean after pass 10; the stage took 4,036 s with its three
stopped attempts (25.9 GB at its peak), beside a CI run for part of it. The
repair did not survive the route:

.. list-table::
   :header-rows: 1

   * - Figure
     - After the ECO's repair (its estimate)
     - After its route (flow's extraction)
   * - worst setup (SS)
     - -14.0 ps
     - -234.2 ps (TNS -1,647.4 ps)
   * - worst hold
     - +10.0 ps
     - -0.5 ps (2 endpoints, TNS -0.9 ps)
   * - pins over the slew limit
     - 0
     - 65 (worst 1,060.0 ps at ``g_port[0].u_select.cell_data[198]/D``);
       3 pins over the capacitance limit
   * - hold cells
     - 
     - 8,187

The ECO's repair timed its new nets on placement estimates, and the
rerouted long nets came out as the global route's had (section Global
route). The final stage took 415 s and the GDS 59 s. The layout picture in
``runs/rsq_top_final.png`` is this run's.

Stage times
-----------

From ``build/rsq_top/logs/STAGE.time``; the slice's stages were signoff-4's
and were not run again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Wall
     - Peak memory
   * - tree, its repair
     - 8
     - 522 + 450 s
     - 3.5 GB
   * - global route and repair
     - 8 (the repair on one)
     - 5,488 s
     - 6.5 GB
   * - detailed route
     - 14
     - 4,117 s
     - 25.8 GB
   * - routed ECO: repair, route (three stopped attempts, then a whole route)
     - 14
     - 978 + 4,036 s
     - 7.6 GB, 25.9 GB
   * - final stage, GDS
     - 14, 1
     - 415 + 59 s
     - 13.1 GB, 3.6 GB

From the tree to the GDS: 4 h 1 min. Before it, a whole run needs the
slice's routed views (signoff-4: 5,278 s from the start), and after it the
top's sign-off run (route-3's: 4 h 18 min, most of it OpenSTA sessions that
the command runs one after another). That chain is about 10 h against the
6 h 30 min that the specification allows.

Sign-off parts
--------------

Route-9's final top was judged by the ``signoff`` command in parts, each
with its own ``--out`` and side by side, at commit b27185b's configuration
(``signoff/rsq_top.toml``): none of these is a sign-off run, and the
slice under it is signoff-4's. Three OpenSTA sessions of the routing and
audit parts were killed by the kernel for want of memory (four runs side
by side); those parts are listed as not judged.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - slack (setup and hold, both modes, SS, TT, FF)
     - OPEN, 39 of 42 items
     - setup -234.2 ps in func mode at SS (37 of 35,333 endpoints, TNS
       -1.649 ns; ``g_group[0]``'s out lane 7 into ``g_port[2]``'s
       ``cell_data[474]``); hold -0.48 ps at FF in both modes (2
       endpoints, ``g_group[1].u_fab_rx.in_data[474]`` into
       ``realign_data[474]``); every other item passes, shift mode's
       setup at SS among them
   * - electrical
     - OPEN, 1 of 13 items
     - 65 pins over the 320 ps slew limit at SS (34 at TT, 32 at FF), worst
       1.06 ns at ``g_port[0].u_select.cell_data[198]/D``; 3 pins over the
       capacitance limit (``hold56952/Y`` 33.8 fF against 23.0)
   * - corners, parasitics
     - PASS (11 of 11, 3 of 3)
     -
   * - grid, power
     - PASS (7 of 7, 4 of 4)
     - total power 119 mW on VDD in the drop solver's report
   * - placement, crossings
     - PASS (4 of 4, 7 of 7)
     -
   * - macros
     - FAIL, 11 of 12 items
     - the one failure is the pending row of the slice's abstract, under
       which nothing fails any more: the row is removed
   * - routing
     - not judged
     - its rule session on tile 17-1 was killed for memory
   * - levels
     - OPEN
     - the slice folder of this build holds no whole run of the slice
   * - goals
     - ERROR
     - ``bench_egress_gbps`` comes from the bench, which this part did not run
   * - sdc, constrained, exceptions
     - not judged
     - stopped to free memory for the rest

The shift-mode path from ``core_rst_n`` to the ``fab3_credit`` outputs
(route-3: -3.42 ns) is gone: shift mode's setup at SS passes with every
endpoint in sign-off's own timing of this layout (the RTL of commit
2f03147 on).

Static drop
-----------

Sign-off's ``ir`` check on route-9's final top, with the committed bump
sources (1,920 points a rail) and its own power (119.07 mW): VSS passes
at 1.19%; VDD fails at 1.85% against the top's 1.5% (11.7 mV), worst at
``clkbuf_trunk_g_group__0___u_in_fifo_g_header__25___u_header_gate_u_icg_0``,
at (7.56, 525.15) um, in the input strip at the west edge. Route-5's top
read 1.20% on VDD and 1.35% on VSS with the same grid and sources.

The layer map comes from ``scripts/ir_layer_map.tcl`` (the flow's own drop
solver, with sign-off's layer resistances, its instance powers from this
check's ``power/instances.tsv`` and the same bump sources; 1.82% at its
worst node against sign-off's 1.85%), in tiles of 10 by 10 um, the worst
tile of each layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Worst tile (mV)
     - Where (um)
     - Mean over the tiles (mV)
   * - M1
     - 11.47
     - x 0 to 10, y 520 to 530
     - 0.77
   * - M2
     - 11.46
     - x 0 to 10, y 520 to 530
     - 0.77
   * - M3
     - 3.56
     - x 0 to 10, y 520 to 530
     - 0.57
   * - M4
     - 2.81
     - x 0 to 10, y 520 to 530
     - 0.66
   * - M5
     - 2.31
     - x 0 to 10, y 520 to 530
     - 0.60
   * - M6
     - 1.52
     - x 20 to 30, y 310 to 320
     - 0.24
   * - M7
     - 1.36
     - x 20 to 30, y 480 to 490
     - 0.21
   * - M8
     - 1.30
     - x 0 to 10, y 490 to 500
     - 0.20
   * - M9
     - 1.29
     - x 0 to 10, y 490 to 500
     - 0.20

From the bumps down to M5 the drop is about 2.3 mV; the rest, 9 mV, falls
between M3 and the M1 rails of one tile at the west edge, at the height of
the spine's tap 1 (524.8 um). That tile holds the tree's branch point for
the input strip: 23 clock cells lie within 15 um of the edge and 10 um of
that height in the tree stage's database, 17 of them BUFx12 (among them the branch's
buffers, its five tap-delay buffers and eight trunk buffers of clock gates
hung there by timing), all switching every cycle. The fix that follows is
to spread the delay chains and trunk starts of a branch point over their
strip rather than stacking them at the point; it has not been made.

Flat timing
-----------

``make flat-timing FLAT_CORNERS="SS FF"`` on sign-off's netlists and SPEF of
route-9's top and of signoff-4's slice (the latter extracted again by the
slice's ``parasitics`` check alone, since the whole run's folder keeps no
SPEF):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Result
   * - func, SS
     - FAIL: setup -234.2 ps (TNS -1,847.8 ps); across the slice boundary
       ``egr3_ready`` and ``egr0_ready`` into the slices' egress clock-gate
       enables at -18.3 and -17.8 ps
   * - func, FF
     - FAIL: hold -4.9 ps (TNS -84.8 ps), the port selectors'
       ``cell_data`` into slice 1's ``beat_data`` registers, which the
       slice's views show at or above zero
   * - shift, SS
     - pass
   * - shift, FF
     - FAIL: hold -0.4 ps

TT was not run.

Own checks
----------

- ``make check-floorplan-top`` on route-9's final database: 25 of 25 items
  pass, among them ``bus_heights`` (4,144 fabric and egress pins, none
  outside their FIFO's or slice's height), the pending item of route-3,
  whose row is removed; the widest channel 2.15 um; six core chains of
  2,362 or 2,363 flops and one register-port chain of 120.
- ``make clock-report LEVEL=rsq_top ODB=build/rsq_top/final.odb
  CLOCK_CORNERS="SS FF" CLOCK_MODES=func`` (on the routed extraction,
  without OCV derates): 14,217 flops of ``core_clk`` from 817.4 to
  1,008.4 ps at SS (mean 889.7 ps; 191.0 ps over the flops) and 517.7 to
  658.4 ps at FF (140.7 ps); 264 clock gates, 20 macros (569.5 to 868.3 ps
  at SS), 4,786 clock buffers; the worst tree pin's slew 245.9 ps at SS
  (``clkbalance_up_1360/A``) against the 320 ps limit; ``reg_clk`` 123
  flops, 54.9 ps at SS; 8,187 hold cells. TT and shift mode were not run.
  Sign-off's own clock check (port skew, clock-pin slew at TT) was stopped
  with its first audit session unfinished, so neither of its figures is
  known for this top.
