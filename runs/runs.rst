Run table
=========

Every run that decided something, newest first. Setup is at the slow corner
(SS, 0.63 V, 100 C) and hold at the fast one (FF), with 5% OCV, 35 ps setup
and 8 ps hold uncertainty, scan flops and clock gates in. Placement runs use
ideal clocks, later runs the built tree. Figures marked sign-off come from
the ``signoff`` command's own extraction, the rest from the flow's reports.
``runs/signoff.csv`` is generated: ``signoff run --record`` writes it, and
the command's record check holds later whole runs to it.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Record
   * - route-20
     - both
     - commit 9ef0a42's RTL, flow of commit b900f94, empty build folder on a
       slower build machine; slice 10 threads; top placement 4, tree and
       global route 5, against the slice's tree-stage views
     - slice: routed ECO repair; top: global route (not ended when recorded)
     - slice +15.5 after detailed route; top -151.3 after its tree
     - slice 0.0; top -151.5 after its tree
     - slice -17.2 ps after detailed route (TNS -1,435.5 ps), +10.2 ps on
       the ECO's placement estimate and -26.5 ps with the routed wires on its
       unchanged nets; top +9.2 ps after its tree (7,919 hold buffers)
     - 0 (slice)
     - slice: detailed route clean after 8 passes
     - slice 231 added by its ECO; top 79,331 placed
     - Route-20
   * - route-19
     - ``rsq_top``
     - commit 9ef0a42's RTL on route-18's build folder and slice views; the
       routed ECO of route-18's top (flow of commit cfaeb09, 12 threads),
       then the same placed top from its tree with at most two hung trunks
       a tap net (flow of commit fb965d1, 14 threads)
     - route-18's top: routed ECO; new tree: detailed route
     - route-18's top -402.9 after its routed ECO (-45.1 on its estimate);
       new tree -114.1 after its repair, -75.8 after global route,
       -94.0 after detailed route
     - new tree -150.6 after global route
     - route-18's top -49.8 ps after its routed ECO; new tree -39.4 ps
       (TNS -149.8 ps, 10,689 hold buffers) after global route,
       -42.9 ps (TNS -2,478.0 ps) after detailed route
     - 0
     - route-18's top's ECO route clean after 9 passes; new tree:
       detailed route clean after 6 passes
     - route-18's top 1,864 added by its ECO
     - Route-19
   * - route-18
     - both
     - slice: commit a0a1a4f's RTL, flow of commit 53e69fa, 10 threads, empty
       build folder; ECO revision on it, 6 threads; top: commit 9ef0a42's
       RTL, 4 and 5 threads
     - slice: signed off (also under the release bars); ECO revision:
       SIGNOFF OPEN (equiv, tool); top: detailed route
     - slice +12.1 (sign-off); ECO revision +14.7 (sign-off); top -85.7
       after its detailed route
     - 0.0 (slice)
     - slice +1.1 ps (sign-off, FF); ECO revision +0.4 ps (sign-off); top
       -87.2 ps after its detailed route (12,454 hold buffers)
     - 0
     - slice: detailed route and ECO route clean after 8 passes each; ECO
       revision's route clean after 14; top's detailed route after 10
     - slice 38,033 placed; top 79,331 placed
     - Route-18
   * - route-17
     - both
     - slice: commit a0a1a4f's RTL, route-16's stages to its detailed route,
       ECO repair of commit 0b19b80, 8 threads; top: commit 9ef0a42's RTL, 5
       threads
     - slice: GDS and views; top: tree (global route not ended); the
       build machine was replaced before the checks ended
     - slice +14.9 on the ECO repair's estimate; top +51.8 after detailed
       placement
     - 
     - slice +10.1 ps on the ECO repair's estimate (285 nets routed again)
     - 
     - slice: 206 left by the ECO route, unchanged from about pass 5 to
       pass 64; sign-off's ``routing`` check alone passed
     - slice 286 added; top 79,331 placed
     - Route-17
   * - route-16
     - ``rsq_slice``
     - commit a0a1a4f (overrun left once the slice is empty, its outputs
       cleared from the pin reset); 8 threads
     - GDS and views (ECO route 7,577 s, final stage 151 s); not signed
       off
     - +14.9 after detailed route and after the ECO repair's estimate
       (-37.6 after global route)
     - 0.0
     - -69.8 ps after detailed route (TNS -1,917.8 ps), +10.1 ps on the ECO
       repair's estimate, +6.7 ps at the final stage (setup +14.4 ps);
       2,147 hold buffers
     - 0
     - detailed route clean after 7 iterations (6,159 s); 384 after the
       ECO route's 64 iterations
     - 286 added by the ECO repair; 5 slew pins at the final stage
     - Route-16
   * - rate-1
     - bench
     - commit 9ef0a42
     - ``random_destinations`` at seeds 1 to 60
     - 
     - 
     - 
     - 
     - 
     - 
     - Route-16
   * - shift-1
     - both
     - constraints of commit 278b686 on the slice and top placed from
       commit 6d1c89d's RTL
     - placement; slice tree
     - shift mode ``scan_en``: slice +2,428.7, top +4,431.9 (``core_clk``)
       and +5,527.9 (``reg_clk``)
     - 
     - shift ``scan_en`` at FF: slice +19.4 ps, top +19.0 ps
     - 
     - 
     - unconstrained endpoints in shift: slice 12,622 to 0, top 10,755 to 0
     - Route-16
   * - route-15
     - ``rsq_top``
     - route-11's tree-stage database, flow of commit 20d945d (hold
       repaired again at global route with delay cells at the loads); 8
       threads to global route, 12 on
     - global route (3,615 s), detailed route (3,065 s, clean after 9
       passes); routed ECO repair (commit bb94cb6: 2,649 delay cells); its
       route was lost with the build machine, replaced before it ended
     - -50.9 after global route (``egr0_ready`` into slice 0 only), -99.6
       after detailed route
     - -68.2 after global route, -4,407.5 after detailed route
     - -37.1 ps after global route (TNS -210.2 ps; route-13 -54.3 ps, TNS
       -16,974.5 ps), -67.2 ps after detailed route (TNS -11,645.9 ps;
       route-13 -120.2 ps, TNS -38,511.5 ps); 10,170 hold and delay cells
     - 0
     - detailed route clean after 9 passes
     - 2,383 delay cells at global route
     - Route-14
   * - route-14
     - ``rsq_top``
     - route-13's detailed route; routed ECO, final stage and GDS of commit
       ae654d3 (hold repaired with delay cells at the loads alone); 12
       threads
     - GDS; sign-off's ``clocks`` check alone started and lost with the
       build machine before it ended
     - -878.6 on the flow's extraction after the routed ECO (-32.2 on the
       repair's estimate)
     - -38,312.5
     - -10.0 ps (10 endpoints); 12,527 hold and delay cells
     - 0
     - ECO route clean after pass 22
     - 527 slew pins, on detoured nets around FIFO group 2
     - Route-14
   * - clock-4 global route
     - ``rsq_top``
     - clock-4's tree-stage database, flow of commit 794c788; 8 threads
     - first global route (37 min 19 s, 29 rounds, no overflow); stopped in
       the slew repair after over 30 minutes
     -
     -
     -
     - 0
     -
     - wirelength 2,681,762 um (route-13: 2,627,688)
     - Route-14
   * - handoff-2
     - ``rsq_top`` and ``rsq_slice``, both revisions
     - route-13's top and signoff-4's slices; ``make handoff`` at commit
       59bce5e, 2 threads
     - hand-off of all four parts; each top 14 files, 1.7 GB, about 16
       minutes
     - -554.2 at SS, read back from the handed files of both tops
     - -45,088.9 base, -45,087.9 ECO
     - -1.7 ps at FF, read back; 10,313 hold cells
     -
     -
     - 672 slew pins at SS in the read-back
     - Hand-off
   * - route-13
     - ``rsq_top``
     - route-11's tree-stage database, flow of commit 7b8687a (no mirroring
       once routed, first global route without the resistance-aware mode,
       incremental routed ECO); 8 threads to global route, 14 on
     - routed ECO: the route of the touched nets stopped after 61 minutes
       (not converging), then every net routed again, clean after 9 passes;
       final stage and GDS; sign-off checks in groups (slack, electrical,
       ir, grid, power, placement, crossings, macros, corners, parasitics,
       levels), none a whole run; static drop passes (VDD 1.23%)
     - -554.2 sign-off (func, SS); -50.9 after global route, -91.9 after
       detailed route
     - -3,836 after detailed route, -45,088 after the routed ECO
     - -1.9 ps sign-off at FF (5 endpoints); -120.2 ps after detailed
       route (1,455 endpoints); 10,313 hold cells
     - 0
     - detailed route clean after 12 passes (2,472 s)
     - 672 slew pins after the routed ECO, 311 of them hold-cell outputs
     - Route-11
   * - route-12
     - ``rsq_top``
     - as route-11, with the resistance-aware mode asked for in the
       incremental routes too; 6 threads
     - global route and its repairs; stopped in its first incremental route
       as a duplicate of route-11
     -
     -
     -
     - 0
     -
     -
     - Route-11
   * - route-11
     - ``rsq_top``
     - signoff-4's placed top and routed slice views, flow of commit 2dc9f70
       (clock cells of a branch point spread, resistance-aware first global
       route, no mirroring once routed); 8 threads
     - tree stage, global route; stopped after its first incremental route
       (46 minutes on one thread)
     - -39.8 after the tree stage; -549.0 after the first incremental route
     -
     - +0.5 ps after the tree stage; 7,787 hold cells
     - 0
     -
     - 685 slew pins after the first incremental route
     - Route-11
   * - clock-4
     - ``rsq_top``
     - signoff-4's placed top, flow of commit 7a91c6a (lead chains out and
       back along the strip in 5 um steps, trunk starts over six steps);
       4 threads
     - tree stage and its repair only
     - -27.8
     - -42.8
     - +10.0 ps; 7,824 hold cells
     -
     -
     - register target 1,004.5 ps (route-11: 1,043.0)
     - Route-11
   * - route-10
     - ``rsq_top``
     - route-9's tree-stage database, global route with
       ``-resistance_aware``; 3 threads
     - global route and its first repairs; its first incremental route ran
       over an hour on one thread without ending
     - -6.8 (after the setup repair, before the incremental route)
     -
     -
     - 0
     -
     - 1,014 slew buffers (route-9: 2,105)
     - Route-9
   * - route-9
     - ``rsq_top``
     - signoff-4's placed top and routed slice views, flow of commit
       b27185b (the spine's rule on M6 and M7, clock cells held, slew and
       setup rounds after the incremental route); 8 threads, 14 for
       detailed routing
     - GDS; detailed route clean in 9 passes (4,117 s), the routed ECO's
       whole route clean in 10; sign-off checks in parts (slack,
       electrical, ir, grid, power, placement, crossings, macros), none a
       whole run
     - -234.2 sign-off (func, SS); -155.1 after detailed route, -14.0 after
       the ECO's repair
     - -1,649 sign-off
     - -0.48 ps sign-off at FF (2 endpoints); -96.6 ps after detailed
       route; 8,187 hold cells
     - 0
     - 0 router violations
     - 
     - Route-9
   * - route-8
     - ``rsq_top``
     - clock-3's globally routed top, flow of commit 41ff4f4; 8 threads
     - detailed route, stopped after pass 27 (2 h 23 min) as not
       converging: 123 violations, all M5/M6 rect-only on the spine's
       double-width nets
     -
     -
     -
     - 0 (clock-3)
     - 123 router violations, stopped
     -
     - Signoff-4
   * - clock-3
     - ``rsq_top``
     - signoff-4's placed top and routed slice views, flow of commit 41ff4f4
       (tree nets bounded to 120 um, slices hung 40 to 75 ps late); 3 threads
     - tree, its repair, global route and repair
     - -42.3 (after global route)
     - -185.8
     - -57.5 ps (TNS -1,509.4 ps); 7,369 hold buffers
     - 0
     -
     - 9 tree buffers added by the span bound
     - Signoff-4
   * - signoff-4
     - both, base and ECO
     - commit 7bc10b8, whole ``make signoff SIGNOFF_FLAGS=--release`` from an
       empty build folder
     - slice SIGNOFF PASS under the release bars; ECO slice SIGNOFF FAIL on
       the listed undecided ECC bit alone; top stopped at the start of its
       detailed route (12,865 s in all)
     - slice +19.3 sign-off; top -169.8 after global route
     - top -659.7
     - slice +9.0 ps sign-off at FF; top -98.0 ps after global route
     - 0
     - slice 0 router and 0 DRC violations
     - ECO 82 added, 0 moved
     - Signoff-4
   * - route-7
     - ``rsq_top``
     - clock-2's globally routed top, flow of commit 4215829; 8 threads
     - detailed route, not ended (120 violations after pass 15)
     -
     -
     -
     - 0 (clock-2)
     - 120 router violations, still routing
     -
     - Clock distribution
   * - eco-3
     - ``rsq_slice``
     - the late-cell patch on the routed base slice of signoff-3, commit
       36b512a; 4 threads
     - layout ECO to GDS and views, equivalence, scan shift, whole sign-off
       run (SIGNOFF OPEN on equiv alone, listed as a limit of the check)
     - +19.1 sign-off
     - 0
     - +9.3 ps sign-off at FF
     - 0 router violations
     - DRC passes on the sampled windows
     - 82 added, 2 removed, 0 moved
     - Late-cell layout ECO
   * - handoff-2
     - ``rsq_slice``, both revisions
     - signoff-3's base slice and eco-3's ECO slice, commit 36b512a,
       2 threads
     - hand-off of both slices (367 and 368 MB); both tops not built
     - +19.3 base, +19.1 ECO, read back
     - 0
     - +9.0 ps base, +9.3 ps ECO at FF, read back
     -
     -
     -
     - Late-cell layout ECO
   * - clock-2
     - ``rsq_top``
     - the placed top of the whole run of commit 1eb4a2e, tree stage with the
       clock spine, that run's routed slice views; 4 threads, global route
       on 3
     - global route
     - -73.3 at global route (``egr_ready`` into the slices; -71.0 after
       the tree)
     - -361.3
     - -160.1 ps at global route, TNS -31,924 ps (-34.9 after the tree);
       7,865 hold buffers (route-6: 17,623)
     - 0 (22.10% usage)
     - not run
     - 64.3% utilization
     - Clock distribution
   * - clock-1
     - ``rsq_slice``
     - route-5's placed slice, tree stage with the builder given its nets,
       memories 75 ps early, clocks on M5 and M6; 4 threads
     - tree and its repair
     - -9.6 after the repair (route-5: -12.1)
     - -13.5
     - -1.2 ps, 1,544 hold buffers (route-5: 2,567)
     - not run
     - not run
     - 54.6% utilization
     - Clock distribution
   * - eco-2
     - ``rsq_slice``
     - the late-cell patch on the routed base slice of the ``make signoff``
       run of commit 1eb4a2e, flow of commit 796c62f; 4 threads
     - layout ECO to GDS and views, whole sign-off run (SIGNOFF OPEN on
       hold, port skew and one undecided ECC register, all listed)
     - +24.5 sign-off (+23.0 in the base)
     - 0
     - -3.0 ps sign-off at FF, 5 endpoints (-2.7 ps, 4 in the base)
     - not reported; 0 router violations after 12 iterations
     - 0 router markers, DRC passes on the sampled windows
     - 82 added, 2 removed, 0 moved; 6,228.4 um2 of cells
     - Late-cell layout ECO
   * - stored-faults
     - bench
     - RTL of commit 75adf65, bench of this record
     - bench, coverage and mutants of both levels, gate-level simulation of
       signoff-1's slice netlists
     -
     -
     -
     -
     -
     - slice mutants 30 of 30 (28 before) and branches 177 of 177, top
       branches 431 of 435
     - Mutants and coverage
   * - handoff-1
     - ``rsq_slice``, both revisions
     - the slice routed by signoff-1 (commit 1eb4a2e, frozen RTL) and its
       layout ECO; ``make handoff`` of commits cac2122 and 18c0dbe,
       2 threads
     - hand-off of the base slice (14 files, 390.7 MB, 2 min 9 s) and the
       ECO slice (392.2 MB); both tops not built, none routed
     - +23.0 base, +24.5 ECO, read back from the handed files
     - 0
     - -2.7 ps base, -3.0 ps ECO at FF, read back; 1,708 hold buffers
     -
     -
     - 37,248 and 37,328 instances in the logical netlists
     - Hand-off
   * - signoff-3
     - both
     - RTL and flow of commit c32affe; signoff-2's build folder, whose stages
       with unchanged inputs were kept
     - whole ``make signoff``: slice from its routed ECO on, to SIGNOFF PASS;
       top stopped by hand in global route (20,763 hold buffers after its
       tree)
     - +19.3 (slice, sign-off)
     - 0 (slice)
     - +9.0 ps at FF (slice, sign-off); 1,709 hold buffers in the slice
     - 0 (slice)
     - 0 (slice)
     - slice 31,693 synthesized, 100 cells added by its routed ECO
     - Sign-off time
   * - signoff-2
     - both
     - RTL and flow of commit 473bd2a (pending list and record of bbfee32),
       from an empty build folder
     - whole ``make signoff``: stopped in the slice's routed ECO (DRT-1231,
       a pin name that the retry could not look up)
     - +19.3 (slice, after its routed ECO's repair)
     - 0
     - -8.6 ps before the slice's routed ECO, +10.1 ps after its repair
     - 0 (slice)
     -
     - top placed at 63.6%
     - Sign-off time
   * - signoff-1
     - both
     - RTL and flow of commit 1eb4a2e, from an empty build folder
     - whole ``make signoff``: slice to GDS and sign-off, top stopped at its
       tree stage (a missing setting)
     - +23.0 (slice, sign-off)
     - 0 (slice)
     - -2.7 ps at FF on 4 endpoints (slice, sign-off)
     - 0 (slice and top global route)
     - 0 (slice)
     - slice 31,693 synthesized, 54.9% placed; top 63.6% placed
     - Signoff-1
   * - ir-5
     - ``rsq_top``
     - route-5's routed top, with the grid and bump sources committed now
     - ``signoff run --only ir``, no new layout
     -
     -
     -
     -
     -
     - static drop 1.20% VDD, 1.35% VSS against 1.5% (sign-off)
     - Static drop by sign-off
   * - workload
     - bench
     - RTL of commit b7e61e8, bench of this record
     - bench, ``make test`` with the latency probes
     -
     -
     -
     -
     -
     - ``egress_gbps`` 435.4 (409.6 before), latency figures 1 and 4
       cycles
     - Workload and fixed latencies
   * - budgets-6
     - both, flat
     - route-6's routed top (RTL of commit 2cfb3a8) with the route-5 slice's
       routed netlist, SPEF and views
     - flat timing and the slice budget derivation, no new layout
     - -510.7 flat at SS (``cell_data`` into slice 0 through a hold buffer at
       1.61 ns of input slew); -109.6 at the top (``egr3_ready``)
     - -16,346 flat at SS
     - -102.5 ps flat at FF (TNS -64,857 ps)
     -
     -
     - 254,157 instances flat
     - Slice budgets
   * - eco-1
     - ``rsq_slice``
     - the base RTL with the late-cell patch, flow synthesis of its commit;
       3 threads
     - synthesis, bench (12 of 12 runs pass) and equivalence with the
       patched RTL; no layout
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 29,635 logic, 84 added in ``rsq_bucket_select``, no register added
     - Late-cell ECO
   * - route-6
     - ``rsq_top``
     - RTL of commit 2cfb3a8 (FIFO read strobes in eight copies, a register
       at each end of every slice scan chain), flow of commit 2cfb3a8 with
       M4, M5 and M7 estimated at a first fit of route-5's extraction; the
       route-5 slice's views; 4 threads
     - detailed route, 0 violations after ten iterations, 96 minutes on 12
       threads; ECO, final stage and sign-off not run
     - -106.8 (routed, flow's SPEF); +30.6 placed, -33.3 after the tree,
       -63.9 after global route
     - -1,348 (routed); -336.4 after global route
     - -64.8 ps routed (TNS -14,332 ps), 17,623 hold buffers; 69 pins over
       the slew limit, worst 557.9 ps
     - 0, 21.8% usage
     - 0 router markers
     - 63.5% placed, 64.4% after the tree
     - route-6
   * - route-5 ECO
     - ``rsq_top``
     - route-5's routed top, ECO stage of commit bbe7836 (repair on the
       extracted SPEF, every signal wire taken up and routed again), 14
       threads
     - routed ECO, 0 router violations in 97 minutes; the final stage
       stopped on 117 overlaps of resized cells
     - -228.4 (flow's SPEF; -222.1 before)
     - -28,609
     - +3.3 ps (-78.7 before), 4,051 more hold buffers and 66 delay cells;
       167 slew violations, worst 681 ps
     - not rerun
     - 0 router markers
     - 64.6% utilization
     - route-6
   * - route-5
     - ``rsq_top``
     - RTL of commit 2f03147, flow of commit bbe7836 (grid of the run record
       Supply grids, root lead, 25 ps hold margin at the tree, budgets read
       again after parasitics), the route-5 slice's views
     - detailed route, 0 violations after 85 minutes on 14 threads; final
       stage not run
     - -222.1 (routed, flow's SPEF; -80.6 after global route, -100.4 after
       the tree, input ports into the slices)
     - -29,723
     - -78.7 ps (TNS -17,837 ps; -28.7 ps after global route), 17,033 hold
       buffers and 3,699 delay cells
     - 0, 20.6% usage
     - 0 router markers
     - 64.5% utilization
     - route-5
   * - route-5
     - ``rsq_slice``
     - frozen RTL, flow of commit 0e5aeed (M5 straps every 2.16 um, delay
       cells after hold repair, setup repair keeping hold buffers)
     - GDS and views, whole sign-off run (SIGNOFF FAIL on a stale pending
       row alone: the drop passes at 0.35%; open slack, clocks, slew and
       the rate goal); detailed route 0 violations, 65 minutes on 8 threads
     - +26.3 (routed, flow's SPEF); +31.7 sign-off
     - 0
     - -14.1 ps in the flow, -9.3 ps sign-off (4 to 10 input-port
       endpoints), 2,849 hold buffers
     - 0, 27.9% usage
     - 0 router markers; sign-off DRC passes
     - 55.0% utilization
     - route-5
   * - route-4
     - ``rsq_top``
     - RTL of commit 59d7026, the floorplan of commit b286c0f, the tree stage
       with leaf balancing; the slice's views of route-1 written again
     - global route and repair (not routed)
     - -201.7 (global route; -278.3 after the tree, both on ``scan_out``
       ports from slice 3)
     - -689
     - -80.9 ps (TNS -26,673 ps), 7,079 hold buffers
     - 0, 20.2% usage
     - not run
     - 64.0% utilization
     - top clock balancing
   * - route-3
     - ``rsq_top``
     - RTL of commit 59d7026, flow of commit 32cadad, the slice of route-1
       with views written again on that flow
     - GDS, whole sign-off run (see below); detailed route 0 violations
       after 9 iterations, 111 minutes on 11 threads
     - -270.0 (routed, flow's SPEF; -184.5 after global route, -279.3 after
       the tree, all on ``scan_out`` ports from slice 3)
     - -2,210
     - -103.5 ps (TNS -27,122 ps), 10,902 hold buffers
     - 0 after 10 rounds, 19.8% usage
     - 0 router markers
     - 64.0% utilization
     - routed parasitics
   * - route-2
     - ``rsq_top``
     - RTL of commit 59d7026, flow of commit 6e7ac03
     - global route and repair; detailed route stopped in its second
       iteration (46,872 violations after the first), its slice views
       found without wires
     - -105.7 (``scan_out`` of slice 3)
     - -144
     - -80.3 ps (TNS -42,014 ps), 10,617 hold buffers
     - 0 after 6 rounds, 19.8% usage
     - not run
     - 64.0% utilization
     - top clock tree and routing
   * - cts-1
     - ``rsq_top``
     - flow and RTL of commit b36d984
     - clock tree and repair, then global route (stopped, not converged)
     - -151.0 (credit outputs from the reset synchronizer)
     - -1,742
     - -4.9 ps, 12,160 hold buffers
     - not converged after 15 rounds of overflow removal (75 min)
     - not run
     - 67.1% utilization
     - first full pass
   * - place-3
     - ``rsq_top``
     - commit 8bc66ef RTL
     - detailed placement on the 2.5:1 outline
     - +0.4
     - 0
     - not run
     - 0 (global route estimate)
     - not run
     - 77,878 placed, 66.5% utilization
     - first full pass
   * - route-1
     - ``rsq_slice``
     - flow and RTL of commit b36d984
     - GDS, whole sign-off run; run whole again with ``--record`` on the
       configuration of commit 93a81f8 (same figures, 39 minutes on four
       cores), which wrote ``runs/signoff.csv``
     - sign-off: met at every corner (+28.1 ps)
     - 0
     - sign-off: -75 ps, 10 to 14 endpoints; 2,728 hold buffers
     - 0
     - 0 router markers; KLayout deck clean (29,148 stock markers not judged)
     - 36,838 timed endpoints, 54.9% utilization
     - first full pass
   * - cts-1 to cts-4
     - ``rsq_slice``
     - commit 8bc66ef RTL
     - clock tree and repair
     - +0.8 to -56.0
     - 0
     - 2,566 to 5,822 hold buffers
     - not run
     - not run
     - 54.8% to 55.7% utilization
     - slice clock tree and hold repair
   * - place-2
     - ``rsq_top``
     - commit 244592b (synthesis of the working tree at that commit)
     - detailed placement, timing repair
     - -0.3
     - -0.3
     - not run
     - not measured
     - not run
     - 77,075 placed, 69.9% utilization
     - trial placement
   * - place-2
     - ``rsq_slice``
     - commit 244592b
     - detailed placement, timing repair
     - +42.7
     - 0
     - not run
     - 0 (global route estimate)
     - not run
     - 33,177 placed, 53.4% utilization
     - trial placement
   * - place-1
     - ``rsq_top``
     - working tree between commits 9b08eaf and 244592b
     - detailed placement, timing repair
     - +2.1
     - 0
     - not run
     - not measured
     - not run
     - 75,361 placed, 69.8% utilization
     - trial placement
   * - place-1
     - ``rsq_slice``
     - working tree at commit 650b9d4
     - detailed placement, timing repair
     - +7.3
     - 0
     - not run
     - 0 (global route estimate)
     - not run
     - 33,047 placed, 53.3% utilization
     - trial placement
   * - buckets
     - bench
     - commit 650b9d4, NUM_BUCKETS 256 and 128
     - bench
     -
     -
     -
     -
     -
     - 31,343 and 27,880 (slice synthesis)
     - NUM_BUCKETS
