# Vavau-RSQ

Vavau-RSQ is the egress cell resequencer of a line-card fabric interface chip.
Sixteen fabric links deliver 128-byte cells, each stamped with a 16-bit
ingress time, and each of four 400GbE egress ports receives its cells in
timestamp order. It is built in ASAP7 at 850 MHz as four copies of one
hardened slice partition (`rsq_slice`, 13 SRAM macros each) and a shared top
(`rsq_top`: link trackers, input FIFOs with 16 SRAM macros, steering). A
functional ECO of the slice (the late-cell change) is a patch and a layout
script on the routed base slice.

<img src="runs/rsq_slice_final.png" alt="rsq_slice routed" width="200">

The slice as routed and filled in run route-18 (the final stage's picture,
scaled down): the ten payload macros (eight data, two check) in two
rows, the bucket list's three macros in the west, the logic in the channels, pins on the
west and east edges. The top's last routed picture, of the earlier RTL
(route-13), is `runs/rsq_top_final.png`.

**Status: the slice is signed off on the present RTL; the ECO revision and
the top are not yet, and release 1.0 has not been made.** Commit 9ef0a42
mends faults found against the interface specification (framing
realignment in `rsq_fab_rx`, a slice flushing its overrun in lost time, the
link-time refresh and its flags in `rsq_in_fifo` and `rsq_tracker`,
outputs during a reset) and times `scan_en` in shift mode at both levels.
The bench has a run or phase for each fault, which failed before its mend
and passes after it (the plan, section Testbench).

Run route-20 (run record Route-20, flow of commit b900f94) began both levels
again from an empty build folder on a replaced build machine that runs each
stage 1.9 to 3.8 times slower than route-18's. The top now builds its tree
and routes against the slice's views of its tree stage, so that it need not
wait for the slice's route, and the routed ECO removes every wire before its
incremental global route. The slice's detailed route was clean after 8
passes (setup +15.5 ps, hold -17.2 ps). Its routed ECO added 231 cells and
read hold +10.2 ps, which proved to be a placement estimate: `repair_design`
estimates every net again over the routed SPEF, and with the routed wires
on its unchanged nets the same result reads -26.5 ps on 3 endpoints. The
ECO of commit c61a87d repairs and times on those wires, in three passes,
and reads hold +10.1 ps with 243 cells on their legal places; its route of
every net had not ended when this was written. The top's
tree reads setup -151.3 ps (one endpoint, into slice 0's clock pin) and
hold +9.2 ps with 7,919 hold buffers; its global route had not ended. The
slice signed off is therefore still route-18's (flow of commit 53e69fa),
and **the last top that passed its final stage is route-13's, on the RTL of
commit 59bce5e, which has none of the mends in the RTL of commit
9ef0a42**; both revisions' hand-off views of a top were last built from it
(run record Hand-off, section The tops of route-13).

Run route-18 (run record Route-18) laid the slice out again from an empty
build folder, RTL of commit a0a1a4f and flow of commit 53e69fa on 10
threads: its detailed route was clean after 8 passes (2,250 s), the routed
ECO repair added 291 cells, 5 of them wire buffers, and the ECO's route of
every net from its guides was clean after 8 passes (2,402 s).
`signoff run signoff/rsq_slice.toml --release` on it says **SIGNOFF PASS**
(29 checks passed, 5 not applicable): setup +12.1 ps at SS, hold +1.1 ps at FF, shift
mode +1,588 ps from `scan_en` to the scan flops' `SE` pins, port skew 46.0
ps, clock slew 28.7 ps, no pin over the slew limit (worst 316.8 ps against
320 ps), drop 0.15%, DRC clean on the 80 of 396 windows that the deck ran
on. The earlier routed ECOs of route-16 and
route-17, which routed only the nets that the repair touched, ended with
384 and 206 DRC violations (run records Route-16 and Route-17).

The ECO revision was laid out on route-18's routed slice (90 cells added,
2 removed, 0 moved; routed every net again, clean after 14 passes in 3,919
s on 6 threads). Its sign-off run says SIGNOFF OPEN: 28 checks pass (setup
+14.7 ps, hold +0.4 ps), and `equiv` is open on one ECC check bit outside
the ECO that the check's SAT limit leaves undecided, a fault of the tool
listed in `signoff/pending` (`make eco-layout-equiv` proves the routed
netlist equal to the patched RTL on all 18,509 outputs).

The top has been placed and routed on the mended RTL against route-18's
slice views, but not closed or signed off. Route-18's routed top (setup
-85.7 ps, hold -87.2 ps after its detailed route) lost its timing on one
branch of its tree: the tree stage had hung 16 clock gates' trunks on one
net of that branch's tap delay chain, and its 2,000 registers came about
130 ps after the median once routed. Its routed ECO (route-19) read setup
-45.1 ps and hold -44.3 ps on its estimate but setup -402.9 ps, hold
-49.8 ps and 158 slew pins after routing every net again, on hold cells
whose rerouted nets detoured. The tree stage now hangs at most two trunks
on a tap net; from that tree the same placed top reads, after its global
route, setup -75.8 ps (TNS -150.6 ps) and hold -39.4 ps (TNS -149.8 ps,
against -4,315.7 ps) with 10,689 hold buffers, and after its detailed
route, clean after 6 passes, setup -94.0 ps (TNS -2,750.6 ps, against
route-18's -8,101.4 ps) and hold -42.9 ps (TNS -2,478.0 ps, against
-9,956.7 ps) (run record Route-19). Its routed ECO, final stage and
sign-off have not been run on it. The top's routed figures in the table marked
route-9 and route-13 to route-15 are of the earlier RTL; they are in the
run records Route-11 and Route-14.

## Targets and results

One row for each target of the specification. Each figure names its run;
`runs/runs.rst` lists the runs and their records, `signoff/pending` every
open sign-off item with its figure.

| Target | Goal | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS with OCV | 850 MHz (1.176 ns), no negative slack | slice +12.1 ps (sign-off, func, route-18); route-20, on the flow's extraction: slice +15.5 ps after detailed route, top -151.3 ps (TNS -151.5 ps) after its tree against the slice's tree-stage views; top on the mended RTL, on the flow's extraction: -75.8 ps (TNS -150.6 ps) after global route and -94.0 ps (TNS -2,750.6 ps) after detailed route (route-19's tree), -402.9 ps after the routed ECO of route-18's top (route-19); top, on the earlier RTL: -554.2 ps (sign-off's slack check alone, route-13; 426 endpoints, after a routed ECO whose hold cells drive nets far over the slew limit) and -234.2 ps in route-9; on the flow's extraction: -50.9 ps after global route in route-13 and route-15 (`egr0_ready` into slice 0 only), -91.9 ps after route-13's detailed route, -878.6 ps after route-14's routed ECO | slice route-18, route-20; top route-20, route-19, route-13, route-9, route-14, route-15 | slice met (route-18); top open |
| Hold, every mode at SS and FF | no negative slack | slice +1.1 ps at FF (sign-off, route-18; +10.1 ps on the ECO repair's placement estimate before its route of every net); route-20: slice -17.2 ps (TNS -1,435.5 ps) after detailed route, and after the routed ECO of commit b900f94 +10.2 ps on its placement estimate and -26.5 ps (3 endpoints) with the routed wires on its unchanged nets, top +9.2 ps after its tree (7,919 hold buffers); top on the mended RTL, on the flow's extraction: -39.4 ps (TNS -149.8 ps, 10,689 hold buffers) after global route and -42.9 ps (TNS -2,478.0 ps) after detailed route (route-19's tree), -49.8 ps after the routed ECO of route-18's top (route-19); top, on the earlier RTL: -1.9 ps at FF in both modes (5 endpoints; sign-off's slack check alone, route-13), -0.48 ps in route-9; route-13's detailed route -120.2 ps (1,455 endpoints) before its routed ECO added 3,120 cells; route-15's global route -37.1 ps (TNS -210.2 ps) after 2,383 delay cells there, its detailed route -67.2 ps (TNS -11,645.9 ps) | slice route-18, route-20; top route-20, route-19, route-13, route-9, route-15 | slice met (route-18); top open |
| Register-port clock and scan-shift mode | 100 MHz, asynchronous; shift at 100 MHz | slice shift mode +1,588 ps setup at SS, its worst path from `scan_en` to a scan flop's `SE` pin, +1.1 ps hold (sign-off, route-18); top, on the earlier RTL and with `scan_en` then held by case analysis: shift mode setup met at every corner, so route-3's -3.42 ns path from `core_rst_n` to `fab3_credit` is gone (RTL of commit 2f03147), shift hold -1.9 ps at FF (route-13; route-9 -0.48 ps) | slice route-18; top route-13 and route-9 (slack check alone) | slice met; top open |
| Uncertainty | 35 ps setup, 8 ps hold | in every mode's constraints; sign-off's `sdc` and `constrained` checks pass | slice route-18; top route-3 | met |
| Port budgets at the top | 470 ps into the west buses, 590 ps out of the east, 4.5 ns on the register port | route-3: hold -74.8 ps at SS from the `fabN_idle` inputs, output setup -237.9 ps on `scan_out[12]`; the other budgets met | route-3, whole sign-off run | open |
| Slice port budgets (the team's, `doc/constraints.rst`) | no negative slack at the slice pins, flat timing passes | slice pins met in the slice's own run; flat timing of route-13 (SS and FF): func setup -554.2 ps (across the boundary `egr0_ready` into slice 0's egress clock-gate enable -40.4 ps), func hold -7.2 ps at SS and -6.3 ps at FF (`egr1_ready` into slice 1's `egr_sop`), shift mode passes at SS and FF | slice route-18; `make flat-timing` on route-13 (earlier RTL) | open |
| Partition utilization | 52% | 52.0% planned, 55.3% routed with scan, taps, the tree and the ECO's cells (sign-off's figure) | `make check-floorplan-slice`, route-18 | met |
| Channels between partitions | at most 12 um | 2.15 um | `make check-floorplan-top`, route-3 | met |
| SLVT share | at most 28% of cells | slice 7.0% placed (route-18); top 9.4% placed (route-18), 8.4% (route-3), all 7.7% (route-3) | slice and top route-18; `make vt-share` on route-1 and route-3 | met |
| Static IR drop | 2% a rail, shared 0.5% slice and 1.5% top | slice 0.15% VDD, 0.15% VSS (route-18); top 1.23% VDD and 1.38% VSS (sign-off's `ir` check alone on route-13, with the clock cells of each branch point spread; route-9 read 1.85% on VDD at a stack of 17 clock BUFx12) | slice route-18; top route-13 | slice met; top met in the check alone, not yet in a whole run |
| Routing layers | slice M1 to M6, top to M7, M8 and M9 for power | sign-off's `routing` check passes at both levels | slice route-18; top route-3 | met |
| Egress rate, slowest port | 435 Gb/s | 435.4 Gb/s with every port offered its line rate (`egress_gbps`, bench at commit 9ef0a42); with random destinations (`egress_gbps_random`) at least 396.5 Gb/s over seeds 1 to 60 with the bench's 10,000-cycle window (405.3 at seed 1; run rate-1, commit 9ef0a42), below, since a port with a backlog holds the safe time through the hold rule (the plan, section Throughput) | bench `workload` (commit 9ef0a42); `random_destinations` over seeds 1 to 60, run rate-1 | line rate met at the run's seed (4 of seeds 1 to 12 read 433.2 to 434.7 at signoff-4); random destinations below |
| Safe-time update | one cycle | 1 cycle at every update | `make test` with its latency probes (CI), and the bench in route-18's sign-off | met |
| First beat after the select | at most 6 cycles | 4 cycles at every timed release | `make test` with its latency probes (CI), and the bench in route-18's sign-off | met |
| Outline | about 2.5:1, slices stacked north to south | 353.81 x 847.80 um (2.40:1), slice 179.50 x 208.71 um (37,463 um2); `die_area_um2` goals 300,000 and 37,510 | top route-3; slice route-18 (`goals` passes) | met |
| Size | slice about 23,000 cells and 13 macros, top planned 44,000 (bar 66,000) and 16 macros, 68 macros in all | slice 29,707 logic cells (31,381 with buffers); top 62,027 logic cells (67,607 with buffers); 68 macros | synthesis in route-18; `signoff --only size` | met against the bars; the slice is over its estimate (the plan, section NUM_BUCKETS) |
| Testbench, coverage, mutants | every run passes, 90% coverage, 26 of 30 and 14 of 20 mutants caught | slice 15 of 15 bench items, coverage pass, mutants 100% of both draws caught (route-18's sign-off); top 24 of 30 caught (tool: three survivors' proofs time out; the same six survivors again at commits 7bc10b8, 7c950c1 and b900f94). `rsq_in_fifo`, the top's largest unit, draws no mutants (`mutants.keep`: Yosys and Verilator disagree on its part-select writes) | slice route-18; top CI, route-3 and the mutants check alone at 7bc10b8, 7c950c1 and b900f94 | slice met; top open |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars on the mended RTL: 29 checks passed, 5 not applicable, the record check holding the figures to `runs/signoff.csv`; port skew 46.0 ps (at most 58.8), clock slew 28.7 ps, 0 pins over the slew limit (worst 316.8 ps against 320), DRC clean on the 80 of 396 windows that the deck ran on | route-18 (slice flow of commit 53e69fa, `signoff run --release` at commit 6bc81e0) | closed |
| Top sign-off | SIGNOFF PASS | FAIL (route-3, the last whole run): drop (with stale sources), clocks, slack, slew, macros, levels; route-13 (flows of 7b8687a and 59bce5e), checks run in groups: slack and electrical open; ir, levels, grid, power, placement, crossings, macros, corners, parasitics pass (ir and levels once their pending rows go); clocks, sdc, constrained and exceptions stopped before they ended; routing, drc and lvs not run on it; route-14 (route-13's detailed route with a new routed ECO): `clocks` alone not ended when this was written | route-3; route-13; route-14 | open |
| ECO revision | at most 150 cells added and 400 moved, proved equivalent, SIGNOFF PASS on the base outline | on the mended RTL: 90 cells added, 2 removed, 0 moved (sign-off's `goals` pass); routed slice equal to the patched RTL on 18,509 outputs and unequal to the base RTL on the 9 changed registers (`make eco-layout-equiv`, `make eco-layout-equiv-base`); sign-off: SIGNOFF OPEN, 28 checks passed and equiv open (tool: one ECC check bit outside the ECO, `wdata[49]`, undecided at the SAT limit, as `wdata[17]` was in signoff-4), setup +14.7 ps, hold +0.4 ps, port skew 45.6 ps, worst slew 318.7 ps against 320; the top with the ECO slice not run on the mended RTL | route-18 (run record Route-18) | slice open (tool); top open |
| `make signoff` whole | SIGNOFF PASS at every level within 6 h 30 min | not run whole on the mended RTL; route-20's parts by hand, on a machine 1.9 to 3.8 times slower a stage: slice synthesis to the end of its detailed route 4 h 11 min, the top's placement ended 2 h 16 min from the start and its tree (against the slice's tree-stage views) 42 min later; route-18 ran its parts by hand: slice flow 109 min and its sign-off 36 min, the ECO revision's layout 71 min and its sign-off 41 min (both beside other runs), the top's stages to the end of its global route 2 h 35 min; signoff-4 (commit 7bc10b8, empty build folder, release bars): slice, ECO slice and their checks whole; the top reached the end of global route at 3 h 34 min and was stopped there. Route-13's top took about 3 h 52 min from its tree to the end of its routed ECO (tree 13 min, global route 53, detailed route 41, ECO repair 22, the stopped route of the touched nets 61 and the whole route 41), 2 h 51 min without the stopped route, against route-9's 4 h 1 min from its tree to its GDS (run record Route-9); with the slice's 1 h 28 min before it and a whole top sign-off run of about 4 h 18 min after it (route-3) the chain is still over 9 h. Route-15's global route with its hold repair took 60 min and its detailed route 51 min on 12 threads; route-14's routed ECO of 4,740 delay cells took 54 min to repair and 65 to route | route-20; signoff-4; route-13, route-14, route-15 (run records Route-20, Signoff-4, Sign-off time, Route-11, Route-14) | open |

## What is open

- The layouts on the mended RTL: the ECO revision's sign-off on
  route-18's slice (below), and the top from its routed ECO on (route-19's
  tree reached the end of its detailed route; route-20's top, on the
  present flow, its global route, which had not ended when this was
  written); then the top's sign-off and the top with the ECO slice. The
  top's sign-off figures in the table are of the earlier RTL. No top on the
  mended RTL has been timed in shift mode after routing, so `scan_en` is
  not yet timed in a routed top.
- The present flow's slice (route-20) is not signed off: its routed ECO's
  route had not ended when this was written.
- Up to route-20, the routed ECO repaired a block timed on placement
  estimates alone: `repair_design` estimates every net again, over the
  routed SPEF that the stage had read, so that every later repair and every
  "after repair" figure was of the estimate (run record Route-20, section
  Routed ECO of the slice). On route-20's slice the ECO's result read hold
  +10.2 ps on the estimate and -26.5 ps (3 endpoints) with the routed
  wires on its unchanged nets. The ECO now reads the SPEF of its unchanged
  nets again after each such repair and after legalization, and repairs in
  three passes: on route-20's slice, hold -10.2 ps and -3.5 ps on one
  endpoint after the first two passes' legalization and +10.1 ps after the
  third's, with 243 cells; not yet routed.
- The top's tree and routes read the slice's views of its tree stage, and
  only its routed ECO the routed slice's views. The slice's insertion
  differs between the two: the worst setup path's launching register in
  the slice reads a source latency of 445.6 ps at its tree stage and
  424.8 ps after its detailed route (SS, route-20); the difference at the
  top has not been measured.
- Route-20's slice global route did not read route-18's figures on the same
  inputs (setup -3.3 ps and hold -5.7 ps in 3,557 s, against -37.6 ps and
  -104.1 ps in 940 s); the cause was not found.
- The chain from an empty build folder to a signed-off top has not been
  run whole on the mended RTL: on route-20's machine, stage for stage 1.9
  to 3.8 times slower than route-18's, the slice took 4 h 11 min to the
  end of its detailed route and the top 2 h 16 min to the end of its
  placement, and the top's first global route ran over 80 minutes, where
  route-19's took 47.
- The slice's thin margins in route-18's sign-off: hold +1.1 ps at FF,
  after the route of every net from its guides took 9 ps of the ECO
  repair's +10.1 ps, a placement estimate (see above), and a slew of 316.8 ps against 320 ps at
  `clkbalance_up_556/A`, a far load of the 13-pin root net of the
  `u_payload.encode_clk` tree (one `BUFx12` over about 150 um), which the
  routed ECO leaves to the tree.
- The slice's routed ECO routes every net again from its guides: 40 of the
  slice's 109 minutes and 65 of the ECO revision's 71. Routing only the
  touched nets stopped at 384 and 206 violations in route-16 and route-17
  (run record Route-17), and the cause of the violations on wires that kept
  their routes has not been found.
- Shift mode: repair buffers the slice's `scan_en` as a long chain (about
  60 `BUFx16f` cells in run shift-1, not counted in route-18), whose end is
  route-18's worst shift path (+1,588 ps at SS); `scan_en` is not yet timed
  in a routed top.
- `rsq_fab_rx`'s write-data select into the FIFO macros now passes one more
  gate (from `realign_valid`, `realign_second` and `in_sop`) on the path
  that was the top's worst in route-9; not yet timed in a layout.
- The interface specification gives `flushing` high in the cycle after
  `safe_valid` falls, for one cycle at least. Read from the RTL (no bench
  run checks it), the slice raises it two cycles later at the earliest, and
  not at all when it is already empty. Not yet settled in either.
- The random-destination rate, at least 396.5 Gb/s over seeds 1 to 60
  (run rate-1), against 435 Gb/s.
- The top: no top on the present flow has been signed off (the last is
  route-3). On the mended RTL, route-19's tree (at most two hung trunks a
  tap net) reads setup -114.1 ps (TNS -183.1 ps) and hold -1.8 ps with
  8,271 hold buffers after its repair, setup -75.8 ps and hold -39.4 ps
  with 10,689 hold buffers after its global route, and setup -94.0 ps
  (TNS -2,750.6 ps) and hold -42.9 ps (TNS -2,478.0 ps) after its
  detailed route; its worst setup paths run into slice 0's clock pin after
  the global route and into FIFO group 1's `scan_stamp` registers after the
  detailed route. The
  worst slews before the routed ECO are on one tie cell's net to 30 reset
  synchronizer pins, which the routed ECO's wire split now gives a tie
  cell each (18 in route-19's ECO of route-18's top). That ECO lost 358 ps
  of setup between its estimate and its route of every net, on hold cells
  whose nets the congested incremental global route detoured (run record
  Route-19); the rest of this item is of the earlier RTL. Hold is the block: 7,787 hold cells at the tree stage against
  the plan's 2,500, and after the detailed route 1,455 endpoints below zero
  (route-13), lost in the routing of the clock nets, whose estimate at the
  tree stage misses single nets by up to 53 ps (run record Route-14). A
  routed ECO of thousands of cells does not close it (route-13: setup
  -554.2 ps; route-14: -878.6 ps, slews on detoured nets in the FIFO
  strip). Route-15 repairs hold again at global route (hold -37.1 ps there,
  10,170 hold and delay cells), and its detailed route reads hold -67.2 ps
  (TNS -11,645.9 ps, 70% below route-13's); its routed ECO is not yet
  read. The delay cells are picked by their delay at SS and give about half
  of it at FF, so endpoints take two to four of them. Of the tree stage's
  hold, 2,111 fabric inputs need about 100 ps each at FF, 61 ps of it the
  5% derates on about 610 ps of insertion (run record Route-9); the figure
  falls only with the top's insertion. `egr0_ready` into slice 0 misses
  setup by 25 to 51 ps at every stage: a budget between the levels (run
  record Route-11).
- Budgets between the levels: the table is in `doc/constraints.rst` and the
  slice's constraints; flat timing has not been run on a top built on them.
- The top's sign-off checks not judged on route-13 or route-14: `clocks`
  (port skew and clock slew; route-14's check alone had not ended its
  func-mode audit at SS after an hour when this was written), `sdc`,
  `constrained` and `exceptions`; `routing`, `drc` and `lvs`;
  the function checks; and a whole run of the top at all.
- A whole `make signoff` within 6 h 30 min that reaches the top's sign-off
  run. Signoff-4 reached the end of the top's global route in 3 h 34 min.
  Route-13's top took 2 h 51 min from its tree to the end of its routed ECO
  without its stopped route of the touched nets (global route 53 min, down
  from route-9's 1 h 31 min; detailed route 41 min, down from 1 h 9 min),
  and the top's last whole sign-off run took 4 h 18 min (route-3), most of
  it timing sessions that the command runs one after another, so the chain
  is still over 9 h (run record Route-11, the `make signoff` row above).
- The ECO revision: its undecided ECC bit in sign-off (tool; `wdata[49]` in
  route-18, again in a run of the check alone on the same build with
  signoff 1.6d, 388 s), which fails under the release bars, and its hold of +0.4 ps at
  FF; the top with the ECO slice's views
  (`signoff/rsq_top_eco.toml`) not yet judged by sign-off, though `make
  handoff` has built its GDS and both revisions' hand-off views of
  route-13's top (run record Hand-off, section The tops of route-13).
  Release 1.0 has not been made.
- The top's mutant bar, a fault of the tool (`signoff/pending`).
- The top's static drop passes sign-off's `ir` check on route-13 (VDD
  1.23%, VSS 1.38%) since the clock cells of each branch point are spread;
  it has not yet passed in a whole run. Clock-4's tree (chains at 5 um
  steps, own solver 0.97% at the tree stage) made the first global route
  take 37 minutes over 29 rounds, and the flow's tree is route-11's again
  (run record Route-14).
- The workload with seeds other than its own, which is not a sign-off item:
  four of seeds 1 to 12 read below 435 Gb/s, since the steering can keep the
  cell that holds the safe time waiting for 30 to 60 cycles.

## Use

The tools are those on the machine: `signoff` (the project's sign-off
command, which only a SIGNOFF PASS signs off), Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, with the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs
rumur (Debian package `rumur`).

| Command | What it does | Time |
|---|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, `make test`, the slice through global placement with the floorplan check, and the early checks of both levels | 1,052 s in the CI run that landed commit 9c0df78; on clean clones at the lowest priority beside layout and sign-off runs, 16 min 6 s at commit fb965d1 (beside the top's global route), 15 min 38 s at commit 4bc26aa and 27 min 14 s at commit e8542d6 (9 of 9 steps pass); 28 min 26 s on a clean clone of commit 7c950c1 at the lowest priority beside three layout runs (`mutants_top` 1,701 s, the longest step; `latency`, that is `make test`, 242 s); 43 min 5 s at commit d2ce24c, whose `latency` step took 1,974 s in the compiler on one 194,000-line function of the bench at -Os (now built at -O0, its runs four at a time) |
| `make test` | the testbench with the latency probes, and their bad cases | about 2 minutes |
| `make signoff` | every level to GDS, both revisions, `signoff` at each level and the own checks, side by side on pinned thread counts | signoff-4: slice flow 83 min, its sign-off run 33 min, ECO layout 76 min on 3 threads and its sign-off run 37 min, top to the end of global route 3 h 34 min from the start; `SIGNOFF_FLAGS=--release` applies the release bars at every level; the top's part not yet run whole |
| `make cts-views-slice` | the slice's views of its tree stage, which the top's tree and routes read | 98 s (route-20) |
| `make views-slice`, `make gds-top` | one level to GDS and its views | slice 109 min on 10 threads from an empty build folder, 40 of them the routed ECO's route of every net (route-18); the ECO revision's layout on the routed slice 71 min on 6 threads beside two sign-off runs (route-18) |
| `make test-eco`, `make eco-equiv`, `make eco-layout` | the late-cell ECO's bench on its patched RTL, its equivalence, its layout on the routed base slice | a few minutes each |
| `make handoff` | the hand-off of both revisions into `build/handoff/base` and `build/handoff/eco`: GDS, netlists, LEF, Liberty and SPEF for each corner, SDC for each mode, pin order and scan chains, each held to its database and read back, with a file list and run record (`doc/integration.rst`); a missing routed level fails the target while the other parts are built; `make handoff-selftest` feeds it five bad cases | each slice about 2 min 10 s on 2 threads (run handoff-1); each top about 16 minutes on 2 threads (handoff-2, route-13's tops, which are not closed) |
| `make reset-xcheck`, `make scan-shift LEVEL=...`, `make clock-report LEVEL=... ODB=...`, `make vt-share`, `make flat-timing`, `make slice-budgets`, `make check-bumps` | the project's own checks, each with a `-selftest` target that feeds it a bad case | 1 to 17 minutes each |
| `make model` | the protocol models (outside CI) | about 3 minutes |

`build/` holds every output and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with SRAM, clock-gate and synchronizer wrappers |
| `models/` | behavioural models of the SRAM macros and the clock-gate cell |
| `tb/` | the testbench, its reference model and the benches of the own checks |
| `constraints/` | one SDC per level and mode |
| `flow/`, `mk/` | the Yosys and OpenROAD flow, one script per stage, and the make files |
| `scripts/` | the own checks and the bump-source generator |
| `eco/` | the late-cell ECO as a patch on the sources |
| `model/` | the Murphi models |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the plan, the interface specification, constraints, models, review, integration notes |
| `runs/` | the run table and the run records |
