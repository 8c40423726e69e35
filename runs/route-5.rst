Route-5
=======

Both levels rebuilt on the supply grids of the run record Supply grids, the
root lead of the run record Top clock balancing, the delay-cell pass for
hold endpoints that hold repair gives up on (at the tree stage and, in the
slice, at global route), setup repair that keeps the tree's hold buffers,
and slews repaired 15% (slice) or 25% (top, from the tree on) under the
limit. The top's RTL has the credit outputs' reset mask held open in scan
mode (commit 2f03147). Build folder of its own, 8 threads for routing.

Slice
-----

Flow of commit 0e5aeed, RTL of commit 59d7026 (the slice is unchanged since
the freeze). Stage times: synthesis 81 s, floorplan 20 s, global placement
221 s, detailed placement 185 s, tree 67 s, tree repair 233 s, global route
918 s, detailed route 3,892 s (0 violations; machine shared with the top's
placement), final 150 s, GDS 20 s, three views 263 s: 1 h 41 min.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timing)
     - Setup WNS at SS (ps)
     - Hold WNS (ps), TNS (ps)
     - Hold buffers
   * - after the tree and its repair
     - -12.1
     - +1.0, 0
     - 2,567 and 4 delay cells
   * - after global route and repair
     - +5.4
     - -3.7, -8.6
     - 2,849 and 2 delay cells
   * - routed and extracted
     - +26.3
     - -14.1, -156.5
     - 2,849

Route-1's global route had left -56.9 ps of hold: its setup repair there
removed the tree's hold buffer on the ``scan_in[0]`` path, which hold repair
then could not put back. The slice's clock insertion in its SS view is
440.6 ps (route-1: 428.0 ps), and its LEF is byte-identical to route-1's.

Whole ``signoff`` run of the slice (``-j 4 --record``, output in
``build/signoff/rsq_slice``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, equiv, rtl, crossings, bench (14
       items), coverage (100% of lines and branches), gatesim (22 items),
       mutants (28 of 30, all 20 control)
     - pass
   * - placement, macros, grid, routing (0 router markers, 522,285 um of
       wire), DRC (80 of the die's 396 windows, the command's default
       sample), LVS, parasitics, corners, sdc, constrained, exceptions
     - pass
   * - power
     - pass, 62.4 mW at the workload
   * - ir
     - 0.35% on VDD and 0.30% on VSS, under the 0.5% limit (route-1: 0.68%
       and 1.03%); the check failed only because the pending list still
       had a row for the drop, now removed. Run again with the new list
       (``--only ir,slack,electrical,clocks``, output in
       ``build/signoff/rsq_slice_pending``) it passes
   * - slack
     - setup +31.7 ps; hold -9.3 ps at FF (-9.0 at SS), 4 to 10 of 17,851
       endpoints in each mode and corner, all from input ports: the scan
       chain heads (``scan_in[2]`` to ``beat_data[278]`` SI, ``scan_in[0]``
       to ``reset_n`` SI) and ``cell_data[501]``, ``[502]`` and ``[511]``
       (listed)
   * - electrical
     - 1 pin over the 320 ps slew limit at SS, ``row[425]`` D at 326.5 ps
       (listed)
   * - clocks
     - port skew passes; clock slew 80.4 ps at TT (limit 60) on one clock
       pin, ``beat_data[32]`` CLK (listed)
   * - goals
     - ``egress_gbps`` 409.6 against 435 (listed)

The verdict line read SIGNOFF FAIL, on the stale pending row alone. The own
checks on the same database: ``make scan-shift LEVEL=rsq_slice`` passes (4
chains of 2,064 or 2,065 flops, 59 s), ``make check-floorplan-slice`` on the
final database passes 27 of 27 items, and ``make clock-report`` passes
(insertion 361.6 ps at SS, clock-path slew at most 61.1 ps at SS against
the SDC's 320 ps).

The commit 5bb026a that followed reads the constraints again after each
stage's parasitics (the port budgets were measured with no wire in the
clock tree). It changes the slice's repairs from the tree on, and the slice
has not been rebuilt on it.

Top
---

RTL of commit 2f03147 (the credit mask), flow of commit bbe7836, the top's
grid of the run record Supply grids, placed against the
route-5 slice's placed views and built from the tree on against its routed
views (insertion 440.6 ps at SS in the view, route-1's 428.0 ps). Synthesis:
62,005 logic cells (61,783 at the freeze; the mask is four OR gates, the
rest is the mapper's), SLVT 17.6% of cells. Stage times: synthesis 180 s,
floorplan 45 s, global placement 1,434 s (4 threads, machine shared with the
slice's routing), detailed placement 517 s, tree 461 s, tree repair 1,150 s,
global route 1,250 s (14 threads).

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timing)
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS (ps)
     - Cells added for hold
   * - placed (ideal clocks)
     - +14.8 / 0
     - not timed
     - none; 63.6% utilization, 77,725 cells
   * - after the tree and its repair (port budgets measured on placement
       parasitics)
     - -100.4 / -369.7, on input ports into slices (``scan_in[15]`` to slice
       3's ``scan_in[3]``, ``egr2_ready`` to slice 2)
     - +17.2 / 0 (25 ps margin)
     - 17,033 hold buffers (17,733 endpoints under the margin) and 3,699
       delay cells; 64.5% utilization
   * - after global route and repair (port budgets measured on global-route
       parasitics)
     - -80.6 / -581.1
     - -28.7 / -2,589
     - as above; no slew violation, no overflow (20.6% usage)

The tree: the leaves balanced to 695.6 ps (1,450 leaves, three rounds), then
13 BUFx12 of root lead moved the registers' target to 1,003.4 ps, against
the 282.3 ps more that slice 3 (786.5 um from the root's first buffer)
needed. The slices' pins then came to 570.1, 562.0, 554.7 and 559.9 ps
against their target of 562.8 ps. Route-4, without the lead, had reached
slice 3's pin 285 ps late, with -201.7 ps of setup after global route.

A first global route of this top (the flow of commit 5bb026a) had 90
clock pins over the slew limit, up to 379 ps: the leaf balancing had hung 60
moved leaves on one BUFx12's net. With at most 12 inputs a net, the global
route above has none. That first global route also read -103.3 ps of setup
and -38.8 ps of hold.

Detailed routing on 14 threads ended with 0 violations after 5,086 s
(route-3's took 111 minutes on 11 threads); its first iteration left 47,053
violations, against route-3's 46,316, so the denser M7 straps did not crowd
the router. On the flow's routed SPEF at SS the top reads setup -222.1 ps
(TNS -29,723 ps) and hold -78.7 ps (TNS -17,837 ps), far worse than global
route had estimated, and slews up to 497 ps (limit 320 ps) on long nets
such as the port selectors' outputs, which global route had read under the
limit with the 25% margin: the routed long wires are much slower than the
estimate. The final stage (fill, GDS) was not run, and nothing of the
routed top has been judged by ``signoff``; the top's last sign-off run is
route-3's.

Left open:

- The input paths into the slices miss setup by up to 80.6 ps at global
  route: the top's wire from the north scan pins to slice 3 takes more than
  the 480 ps that the slice's constraints leave it, and ``egrP_ready``
  reaches the slices late for their budget. The budgets between the levels
  need to be set again from these routes.
- Hold at global route, -28.7 ps (TNS -2,589 ps), and -78.7 ps routed, go
  to the routed ECO.
- The routed slews (up to 497 ps) and setup (-222.1 ps): which layers the
  long nets took, against the global router's estimate, is not yet read.
- The slice's own constraints give the scan inputs 950 ps of the period in
  func mode, which leaves its chain heads a window of a few picoseconds
  between hold and setup (the slice's listed hold misses).

