# Vavau-RSQ

Vavau-RSQ is the egress cell resequencer of a line-card fabric interface chip.
Sixteen fabric links deliver 128-byte cells, each stamped with a 16-bit
ingress time, and each of four 400GbE egress ports receives its cells in
timestamp order. It is built in ASAP7 at 850 MHz as four copies of one
hardened slice partition (`rsq_slice`, 13 SRAM macros each) and a shared top
(`rsq_top`: link trackers, input FIFOs with 16 SRAM macros, steering).

<img src="runs/rsq_top_final.png" alt="rsq_top routed" width="200">

The top routed and filled in run route-3 (run record Routed parasitics): the
16 FIFO macros in the west column, the spine logic beside them, and the four
slices stacked along the east edge, drawn here as their blocks. The slice's
own layout (route-5) is `runs/rsq_slice_final.png`.

**Status: not signed off.** Both levels have been routed to GDS with all
four slices placed, and `signoff` has been run whole at both levels. The
slice (route-5) passes every sign-off check but three, each listed in
`signoff/pending` with its figure: hold (-9.3 ps on at most 10 of 17,851
endpoints, all from input ports), one pin's slew (326.5 ps against 320) and
one clock pin's slew (80.4 ps at TT against 60). The egress rate goal, open
in that run at 409.6 Gb/s, reads 435.4 since the workload offers every port
its line rate (run record Workload and fixed latencies). The slice's
static drop passes (0.35% against 0.5%). The top of route-5 routes with 0
violations, but on its extracted SPEF it had -222.1 ps of setup, -78.7 ps of
hold and slews up to 497 ps. Read from its paths and nets (run record
Route-6), those came from a FIFO read strobe with 512 loads, the scan pins'
wire down the die to slice 3, and wire estimates short of the extraction
(M7 capacitance by 49%, clock-wire resistance by more than half). Three
changes followed: the strobes in eight copies and a register at each end of
every slice scan chain (RTL, with their reports, in the plan's Changes after
the freeze), and wire estimates fitted to the extraction. Run route-6 placed
the top on them at +30.6 ps and reached -33.3 ps after the tree (route-5:
+14.8 and -100.4 ps), and routed with 0 violations to -106.8 ps of setup
(TNS -1,348 ps, against route-5's -222.1 and -29,723) and -64.8 ps of hold
on the flow's SPEF, with 69 pins over the slew limit; its routed ECO, GDS
and sign-off have not been run.
The routed ECO stage, tried on route-5's top, took hold from -78.7 to
+3.3 ps, but timed its new nets without wires and let resized cells overlap;
both are fixed in the script, which is now in the top's chain. The top's
last whole sign-off run is still route-3's (SIGNOFF FAIL, 4 h 23 min: drop,
clocks, and listed misses). The RTL is frozen at commit 59d7026, with three
changes since, each for a report (the plan, section RTL freeze).

## Targets and results

Figures of the slice come from run route-5 (flow of commit 0e5aeed on the
frozen RTL; its whole sign-off run with `--record`, output in
`build/signoff/rsq_slice`, figures in `runs/signoff.csv`; run record
Route-5), unless the run column says otherwise. Figures of the top come from run route-3 (RTL of
commit 59d7026, flow of commit 32cadad, with the slice's views of route-1
written again on that flow; its whole sign-off run with the configuration of
commit a98c40e, output in `build/signoff/rsq_top`, figures in `runs/signoff.csv`).

| Target | Goal | Measured | Run | State |
|---|---|---|---|---|
| Testbench, 12 runs | all pass | 12 pass | `signoff run --only lock,design,bench` at both levels (run record Workload and fixed latencies); the eleven runs before it passed in route-5's whole run | closed |
| Coverage, lines and branches | 90% | slice 100% and 100%, top 99.6% and 99.1% | run record Mutants and coverage | closed |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | slice 28 and 20; top 24 and 17 | run record Mutants and coverage; CI on commits cc84557 and d4e0a1a (signoff 1.6d) and route-3's whole run gave the top 24 of 30 again | slice closed, top open (tool) |
| Egress rate, slowest port (`egress_gbps`) | 435 Gb/s | 435.4 Gb/s with every port offered its line rate (433.2 to 435.4 over seeds 1 to 12); 409.6 with random destinations (`egress_gbps_random`) | bench `test=workload` and `test=random_destinations` | met at seed 1 |
| Safe-time update (`safe_update_cycles`) | 1 cycle | 1 cycle at every update | `make test`, latency probes | met |
| First beat on the east pins after the select (`release_first_beat_cycles`) | at most 6 cycles | 4 cycles at every timed release | `make test`, latency probes | met |
| Slice setup, every mode and corner | no negative slack | +31.7 ps | route-5 | met |
| Slice hold | no negative slack | -9.3 ps at FF, 4 to 10 of 17,851 endpoints, all from input ports (scan chain heads and three `cell_data` bits); -75 ps in route-1 | route-5 | open |
| Slice slew | 320 ps | 1 pin over, 326.5 ps (15 pins, worst 365 ps, in route-1) | route-5 | open |
| Slice clocks (port skew, clock slew) | 58.8 ps, 60 ps | port skew passes (1 register over in route-1); clock slew 80.4 ps at TT on 1 of 8,259 clock pins | route-5 | open |
| Slice static IR drop | 0.5% | 0.35% VDD, 0.30% VSS (0.68% and 1.03% in route-1) | route-5 | met |
| Slice DRC, LVS, routing, equivalence, crossings, macros, grid | clean | clean | route-5 | closed |
| Slice power at the workload | reported | 62.4 mW | route-5 | reported |
| Gate-level simulation | every run passes | slice: all 88 runs pass (synthesized and route-1 netlists, three random starts and all ones), and 22 of 22 items in route-5's whole run; top: 22 of 22 items pass | slice: `signoff run --only gatesim` on route-1 with the bench of commit 59d7026; top: whole run on route-3 | closed |
| Top setup, sign-off, func SS | no negative slack | -104.0 ps, 74 of 35,141 endpoints (FIFO `first_out` into the port selectors' `cell_data`); output setup -237.9 ps on `scan_out[12]` | route-3, whole sign-off run | open |
| Top hold, sign-off, SS / FF | no negative slack | -74.8 ps (13 endpoints, `fabN_idle` inputs) / -75.6 ps (1,107 endpoints, 17.6 ns in all) | route-3, whole sign-off run | open |
| Top, shift mode | no negative slack | output setup -3.42 ns from `core_rst_n` through the reset synchronizer's scan bypass to the `fab3_credit` outputs (16 endpoints) | route-3, whole sign-off run | open |
| Top DRC, sign-off deck | clean | pass, 612 windows of the merged GDS | route-3, whole sign-off run | closed |
| Top LVS, SDC, constraints, exceptions | each passes | pass | route-3, whole sign-off run | closed |
| Top macros | views agree | the slice's LEF differs from the one the top was made with in its obstructions (0.9 um at the south edge); fixed in the views for the next pass | route-3, whole sign-off run | open |
| Top routing | no open, short or rule violation | pass, 98,489 nets | route-3, whole sign-off run | closed |
| Top power at the workload | reported | 354.4 mW at SS, each slice at 62.2 mW | route-3, whole sign-off run | reported |
| Top static IR drop | 1.5% | 13.6% VDD, 13.3% VSS, worst at slice 0; 10.4% at the top's own cells. Sign-off's bump sources then were for an outline 92 um shorter; with sources for the whole outline and route-5's grid rebuilt on route-3's database, the same solver reads 1.20% (not a sign-off figure) | route-3, whole sign-off run; run record Supply grids | open |
| Top clocks (port skew, clock slew) | 58.8 ps, 60 ps | 129.3 ps at SS (658 of 2,096 port registers over); 120.1 ps at TT on 13 `reg_clk` pins | route-3, whole sign-off run | open |
| Top levels | the slice's own run passes | the slice's run says FAIL | route-3, whole sign-off run | open |
| Top slew | 320 ps | 498 pins over at SS, 260 at FF, worst 428.5 ps | route-3, whole sign-off run | open |
| Top setup in the flow (routed, extracted) | no negative slack | -270.0 ps (TNS -2,210 ps), on `scan_out` ports from slice 3; -279.3 ps after the tree | route-3 (top) | open |
| Top hold in the flow (routed, extracted) | no negative slack | -103.5 ps (TNS -27,122 ps) | route-3 (top) | open |
| Top hold buffers | reported | 10,902 (10,625 in route-2, 12,160 in cts-1) | route-3 (top) | reported |
| Top global route | no overflow | no overflow after 10 rounds, 19.8% usage | route-3 (top) | met |
| Top detailed route | no violation | 0 after 9 iterations (111 min on 11 threads) | route-3 (top) | met |
| Top clock insertion at the latest register, SS/TT/FF | reported | 516.8 / 385.1 / 311.2 ps | `make clock-report`, route-3 | reported |
| Top clock skew over the flops, SS/TT/FF | reported | 172.4 / 127.2 / 101.4 ps | `make clock-report`, route-3 | reported |
| Top register clock arrivals after the tree, 1% to 99% point at SS | reported | 113.0 ps with the leaves balanced (172.6 ps in route-3's tree), 7,079 hold buffers; setup after global route -201.7 ps on slice 3's outputs, whose clock pin is about 285 ps late | route-4 to global route, flow of commit 6529ac3 (run record Top clock balancing) | reported |
| Top slice clock pins against their target, after the tree | reported | 570.1 / 562.0 / 554.7 / 559.9 ps against 562.8 ps, behind 13 buffers of root lead (registers' target 1,003.4 ps at SS) | route-5 (run record Route-5) | reported |
| Top timing after global route (flow's estimate) and routed (flow's SPEF) | no negative slack | global route: setup -80.6 ps (TNS -581 ps, input ports into slices), hold -28.7 ps (TNS -2,589 ps), no slew violation, no overflow; routed (0 router violations): setup -222.1 ps (TNS -29,723 ps), hold -78.7 ps (TNS -17,837 ps), slews up to 497 ps; 17,033 hold buffers and 3,699 delay cells | route-5, not finished or signed off | open |
| Top routed ECO (repair on the extracted SPEF, whole top routed again along its guides) | no negative slack after it | on route-5: hold -78.7 to +3.3 ps (4,051 hold buffers, 66 delay cells), setup -222.1 to -228.4 ps, slew violations 159 to 167 (worst 681 ps), 0 router violations in 97 minutes; its new nets were timed without wires and 117 resized cells overlapped, both fixed in the script since (run record Route-6) | route-5, flow of commit bbe7836 | open |
| Top of route-6, placement to detailed route (flow's estimates, fitted wires) | no negative slack | placed +30.6 ps at 63.5% utilization; after the tree and its repair -33.3 ps (TNS -138.3 ps), hold +14.5 ps, 17,623 hold buffers; after global route (0 overflow, 21.8% usage) and its repair -63.9 ps (TNS -336.4 ps), hold -52.6 ps (TNS -8,821 ps); routed with 0 violations (96 minutes on 12 threads): setup -106.8 ps (TNS -1,348 ps; worst `egr3_ready` into slice 3), hold -64.8 ps (TNS -14,332 ps), 69 pins over the slew limit, worst 557.9 ps | route-6 (RTL of commit 2cfb3a8), flow's SPEF | open |
| Top clock-path slew | 320 ps (SDC), 60 ps (sign-off's clock bar) | 62.3 ps worst (SS), 0 tree pins over the SDC's limit, on the flow's SPEF; sign-off's own extraction reads 120.1 ps at TT on 13 `reg_clk` flop pins, where this check read at most 18.7 ps: until commit e94dfdc it timed the routed tree on its pin loads alone, without reading its extraction back | `make clock-report`, route-3; whole sign-off run | open |
| Top floorplan check (macros, orientation, channels, pin sides and heights, layers, chains) | every item | 25 of 25 on route-6's placed top, with the 32 scan stage flops counted apart; route-3's final database failed `bus_heights` (the first pin of each fabric bus reached 0.024 um above its FIFO group), which the floorplan script fixed | `make check-floorplan-top` on route-6's placed database | met on the placed top; a final database to judge |
| Late-cell layout ECO, cells added and moved | at most 150 and 400 | 82 added, 0 moved, 2 removed; routed ECO slice equal to the patched RTL; its whole sign-off run is OPEN on the base slice's hold and port skew misses and one undecided ECC register, all listed | eco-2 (run record Late-cell layout ECO) | goals met; sign-off open |
| Slice hold buffers | reported | 2,849 (2,728 in route-1) | route-5 | reported |
| Slice clock insertion, SS/TT/FF | reported | 500.7 / 371.1 / 303.8 ps with the routed wires read back (361.6 / 268.1 / 214.9 ps as the report stood before commit e94dfdc, which timed the tree on its pin loads) | `make clock-report`, route-5, report of commit e94dfdc | reported |
| Slice clock skew over the flops, SS/TT/FF | reported | 146.6 / 103.5 / 85.2 ps (191.0 / 142.4 / 114.9 ps before commit e94dfdc) | `make clock-report`, route-5, report of commit e94dfdc | reported |
| Slice clock-path slew | 320 ps (SDC), 60 ps (sign-off's clock bar at register pins) | 146.5 / 141.1 / 140.8 ps worst at SS/TT/FF, at a leaf buffer's input (`clkbuf_leaf_40_u_in.data_clk/A`), 0 pins over 320 ps; memory clock pins up to 97.8 ps; sign-off reads one register pin over its bar (80.4 ps at TT). Before commit e94dfdc the report read 41.9 ps at most, with no wires | `make clock-report`, route-5, report of commit e94dfdc | SDC limit met; sign-off bar open |
| Slice cells (plan estimate) | about 23,000 | 29,754 logic, 31,693 with buffers | synthesis | over, see the plan, section NUM_BUCKETS |
| Top cells (sign-off bar 57,000 logic) | about 19,000 planned | 61,975 logic (61,783 at route-3's sign-off) | synthesis of route-6 (RTL of commit 2cfb3a8) | open |
| Slice utilization | 52% | 52.6% after scan and taps, 55.0% routed | route-5 | met |
| Channels between slices | at most 12 um | 2.15 um | `make check-floorplan-top`, route-3 | met |
| SLVT share | at most 28% | slice 7.3%, top 8.4%, all 7.7% | `make vt-share`, route-1 and route-3 | met |
| Top outline | about 2.5:1 | 353.81 x 847.80 um (2.40:1), the header strip widened after cts-1 | route-2 and route-3 (top) | met |
| Scan shift, every chain | shifts clean | slice 4 chains (route-5, 59 s); top 23 chains on route-6's placed database, the slice chains two flops longer through the scan stage registers (2,066 or 2,067), 327 s | `make scan-shift` | closed |
| Four-state reset check | no unknown control output | pass at both levels | `make reset-xcheck` | closed |
| Flat timing across the hierarchy, setup (func SS/TT/FF) | no negative slack | -173.3 / -59.3 / +9.8 ps; worst path slice 3's last scan flop to `scan_out[12]`, then the top's `cell_data` registers into slice 0's `beat_data` (-157.8 ps at SS) | `make flat-timing` on the sign-off outputs of route-1 (slice) and route-3 (top) | open |
| Flat timing across the hierarchy, hold (func SS/TT/FF) | no negative slack | -22.3 / -55.7 / -75.6 ps (TNS at FF -14,281 ps); across the slice boundary the worst is -10.0 ps (`egr3_ready` into slice 3) at SS | as above | open |
| Flat timing, shift mode | no negative slack | setup -3,415 / -3,286 / -3,211 ps on `core_rst_n` to the `fab3_credit` outputs, through the reset synchronizer's scan bypass; hold as in func | as above | open |

NUM_BUCKETS is 256. The cell rule would pick 128, but at 128 the workload lost
8% of its rate and 92% load lost cells (run record NUM_BUCKETS).

## What is closed and what is open

Closed:
- the interface specification, the plan and the review table (`doc/`);
- two Murphi models of the ordering protocol and the bucket-list pipeline
  (`make model`);
- the full RTL of both levels, with the design-review assertions;
- a testbench of twelve runs with a reference model, all passing, with
  coverage over 99% and mutants of both levels in CI, and probes of the two
  fixed latencies beside it in `make test`, each with a bad case it rejects;
- the flow from synthesis to GDS, run whole at both levels: the slice
  routes clean and passes DRC, LVS and its static drop in sign-off
  (route-5), the top (route-3) routes with no router violation and has its
  GDS with the slices merged;
- whole `signoff` runs at both levels, every miss listed with its figure,
  the top's passing routing, DRC, LVS, power and constraint checks;
- the project's own checks (floorplan and scan, scan shift, four-state reset,
  clock tree, SLVT share, flat timing), each with a bad case it rejects;
- gate-level simulation at both levels from random and all-ones starts;
- scan shift through all 23 chains of the routed top;
- RTL freeze, at commit 59d7026.

The late-cell ECO is specified, patched and tested at RTL level (run
record Late-cell ECO): its bench passes on the patched RTL and its run `late`
fails on the base, and its synthesized netlist is proved equal to the patched
RTL. Its layout ECO on the routed base slice (run eco-2, run record Late-cell
layout ECO) adds 82 cells and moves none, and the routed ECO slice is proved
equal to the patched RTL. Its whole sign-off run says SIGNOFF OPEN, on the
base slice's own hold (-3.0 ps) and port skew (65.3 ps) misses and on one
undecided ECC register outside the ECO, all three listed. The top has not
been built with the ECO slice.

Open (each failing check in `signoff/pending` with its figure):
- the top's size, 61,783 logic cells against the bar of 57,000;
- the top of route-6 (RTL of commit 2cfb3a8: the FIFO strobe copies and
  the scan stage registers; wire estimates fitted to route-5's extraction):
  its routed ECO (setup -106.8 ps, hold -64.8 ps and 69 slew pins on the
  routed SPEF), GDS and a whole sign-off run; it ran before the fitted clock-wire estimate and the 200 um
  wire bound were committed. Until then the top's listed misses are route-3's: drop,
  clocks, slack, slew, the slice LEF in its macros check, flat timing (setup
  -173.3 ps, hold -75.6 ps) and the shift-mode miss, whose RTL cause (the
  reset bypass into the credit outputs) commit 2f03147 removes;
- the routed ECO stage as now scripted (estimates under the SPEF, only
  unchanged cells locked): not yet run; it still routes the whole top again,
  97 minutes on route-5;
- the slice port budgets, derived from route-6's routed top (run record
  Slice budgets) and in both levels' constraints, but with no level rebuilt
  on them yet: `egr3_ready` into slice 3 (-106.8 ps) needs each slice's
  registers hung 13 to 28 ps after the top's, where route-6's tree has them
  13 to 71 ps before, and flat timing of route-6 reads -510.7 ps at SS, from
  1.61 ns of top slew into a slice hold buffer at `cell_data[55]`;
- the slice's last hold (-9.3 ps), slew (one pin) and clock slew (one pin)
  misses; commit 5bb026a (constraints read again after each stage's
  parasitics) and the slice's fitted clock-wire estimate (commit d4e0a1a)
  have not been run on the slice, whose routed tree has leaf-buffer inputs
  at up to 146.5 ps of slew at SS;
- the top's mutant bar (six survivors, three of whose proofs time out);
- `make signoff` whole in one go.

The workload with seeds other than its own is also open, though it is not a
sign-off item. Four of seeds 1 to 12 read below 435 Gb/s (433.2 at worst),
because the steering can keep the cell that holds the safe time waiting for
30 to 60 cycles (the plan, section Throughput).

## Use

The tools are those on the machine: `signoff` (the project's sign-off
command, which only a SIGNOFF PASS signs off), Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, with the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs
rumur (Debian package `rumur`).

| Command | What it does | Time |
|---|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, `make test` with the latency probes, the slice through global placement with the floorplan check, and the early checks of both levels | 17 min 21 s on a clean clone (commit d4e0a1a, machine shared with a sign-off run and the top's global route), before `make test` joined its slice bench lane; not run since |
| `make test` | the testbench with the latency probes, and their bad cases | about 3 to 4 minutes (3 min 18 s on 3 threads, most of it the build) |
| `make test-eco`, `make test-eco-on-base` | the late-cell ECO's bench on its patched RTL, and on the base RTL, where its run `late` must fail | about 4 minutes each |
| `make eco-delta`, `make eco-timing`, `make eco-equiv`, `make eco-equiv-selftest` | the ECO's cells in its select module against the base synthesis, and their slack before layout; a netlist (`ECO_NETLIST`, by default the patched synthesis) proved against the patched RTL; two bad netlists rejected | under 1, 1, about 2 and about 5 minutes |
| `make eco-layout-views`, `make eco-layout-equiv`, `make eco-layout-equiv-base` | the late-cell ECO patched into the routed base slice (`ECO_BASE_ODB`, by default `build/rsq_slice/final.odb`) and taken to GDS and views in `build/rsq_slice_eco`; the routed ECO netlist proved against the patched RTL, and rejected against the base RTL | 50 minutes on 4 threads (eco-2), 43 of them detailed routing at 20 GB; about 3 minutes for each proof |
| `make views-slice` | the slice to GDS and its hand-off views | 1 h 41 min on 8 threads (route-5, the machine shared with the top's placement), 65 min of it detailed routing |
| `make gds-top` | the top to GDS, through its routed ECO | 3 h 16 min as its stages' times added up before the ECO joined the chain (route-2's placement on 8 threads, route-3's tree to GDS on 8, with detailed routing on 11 threads taking 1 h 51 min); the ECO took 97 minutes on route-5 (14 threads) |
| `make signoff` | every level to GDS, `signoff` at each level and the own checks (with `make check-bumps`) | not yet run whole in one go; the slice's flow took 1 h 41 min and its whole sign-off run 43 minutes on four cores (route-5), the top's flow steps add up to about 3 h 30 min (route-3's routing, route-5's placement and tree) and its whole sign-off run took 4 h 23 min on eleven cores (route-3) |
| `make reset-xcheck`, `make scan-shift LEVEL=...` | the four-state and scan checks | about 1 to 6 minutes each |
| `make clock-report LEVEL=... ODB=...`, `make vt-share`, `make flat-timing` | the clock tree, SLVT and flat timing checks | 1, 1 and 11 minutes |
| `make slice-budgets` | the slice port budgets from the top's routed paths, both modes at SS and FF (`BUDGET_TOP_ODB`, `BUDGET_TOP_SPEF=estimate` for a placed top); `make slice-budgets-selftest` rejects a missing SPEF and a missing slice latency | about 17 minutes on two threads |
| `make bumps`, `make check-bumps` | write the top's bump sources for sign-off from its floorplan; check that the committed ones are what its final database gives (`make check-bumps-selftest` rejects the stale sources of route-3) | about 1 minute each |
| `make model` | the protocol models (outside CI) | about 3 minutes |
| `make handoff` | the hand-off of both revisions, base and ECO, into `build/handoff/base` and `build/handoff/eco`: GDS, netlists, LEF, Liberty and SPEF for each corner, SDC for each mode, pin order and scan chains of both levels, each held to its database and read back, with a file list and run record; a missing routed level is named and fails the target while the other parts are built (integration notes); `make handoff-selftest` feeds it five bad cases | each slice in about 2 min 10 s on 2 threads, 4.5 s with nothing changed (run handoff-1); the tops not built, since no routed top exists for the present flow |

`build/` holds every output and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with SRAM, clock-gate and synchronizer wrappers |
| `models/` | behavioural models of the SRAM macros and the clock-gate cell |
| `tb/` | the testbench, its reference model and the benches of the own checks |
| `constraints/` | one SDC per level and mode |
| `flow/`, `mk/` | the Yosys and OpenROAD flow, one script per stage, and the make files |
| `scripts/` | the own checks (floorplan and scan, reset, scan shift, clock tree, SLVT share, flat timing) and the bump-source generator |
| `model/` | the Murphi models |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the plan, the interface specification, constraints, models, review, integration notes |
| `runs/` | the run table and the run records |
