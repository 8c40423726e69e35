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
own layout is `runs/rsq_slice_final.png`.

**Status: not signed off.** Both levels are routed to GDS with all four
slices placed, and `signoff` has been run whole at both levels. The slice's
run (route-1) ends on the items in `signoff/pending`. The top's whole run on
route-3 took 4 h 23 min and says SIGNOFF FAIL: it passes its function,
logic, routing, DRC, LVS, power and constraint checks, has its size,
mutants, slack, slew, macros, levels and goals open on listed rows, and
failed on its static drop (13.6% against 1.5%) and its clocks (port skew
129.3 ps against 58.8 ps), both now listed. The next top (route-4) balances
its clock leaves after the tree and is built to global route. The RTL is
frozen at commit 59d7026 (the plan, section RTL freeze).

## Targets and results

Figures of the slice come from run route-1 (flow of commit b36d984 on the RTL
of commit 8bc66ef, whose synthesized slice netlist is byte-identical to that
of the frozen RTL; sign-off output in `build/signoff/rsq_slice`), unless the
run column says otherwise. Figures of the top come from run route-3 (RTL of
commit 59d7026, flow of commit 32cadad, with the slice's views of route-1
written again on that flow; its whole sign-off run with the configuration of
commit a98c40e, output in `build/signoff/rsq_top`, figures in `runs/signoff.csv`).

| Target | Goal | Measured | Run | State |
|---|---|---|---|---|
| Testbench, 11 runs | all pass | 11 pass | sign-off bench, route-1 | closed |
| Coverage, lines and branches | 90% | slice 100% and 100%, top 99.6% and 99.1% | run record Mutants and coverage | closed |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | slice 28 and 20; top 24 and 17 | run record Mutants and coverage; CI on commit cc84557 (signoff 1.6d) and route-3's whole run gave the top 24 of 30 again | slice closed, top open (tool) |
| Egress rate, slowest port (`egress_gbps`) | 435 Gb/s | 409.6 Gb/s | bench `test=workload` | open |
| Slice setup, every mode and corner | no negative slack | +28.1 ps | route-1 | met |
| Slice hold | no negative slack | -75 ps, 10 to 14 of 17,851 endpoints (input ports) | route-1 | open |
| Slice slew | 320 ps | 15 pins over, worst 365 ps | route-1 | open |
| Slice port skew | within the limit | 1 of 1,127 port registers over (68 against 58.8 ps) | route-1 | open |
| Slice static IR drop | 0.5% | 0.68% VDD, 1.03% VSS | route-1 | open |
| Slice DRC, LVS, routing, equivalence, crossings | clean | clean | route-1 | closed |
| Slice power at the workload | reported | 62.2 mW | route-1 | reported |
| Gate-level simulation | every run passes | slice: all 88 runs pass (synthesized and route-1 netlists, three random starts and all ones); top: 22 of 22 items pass | slice: `signoff run --only gatesim` on route-1 with the bench of commit 59d7026; top: whole run on route-3 | closed |
| Top setup, sign-off, func SS | no negative slack | -104.0 ps, 74 of 35,141 endpoints (FIFO `first_out` into the port selectors' `cell_data`); output setup -237.9 ps on `scan_out[12]` | route-3, whole sign-off run | open |
| Top hold, sign-off, SS / FF | no negative slack | -74.8 ps (13 endpoints, `fabN_idle` inputs) / -75.6 ps (1,107 endpoints, 17.6 ns in all) | route-3, whole sign-off run | open |
| Top, shift mode | no negative slack | output setup -3.42 ns from `core_rst_n` through the reset synchronizer's scan bypass to the `fab3_credit` outputs (16 endpoints) | route-3, whole sign-off run | open |
| Top DRC, sign-off deck | clean | pass, 612 windows of the merged GDS | route-3, whole sign-off run | closed |
| Top LVS, SDC, constraints, exceptions | each passes | pass | route-3, whole sign-off run | closed |
| Top macros | views agree | the slice's LEF differs from the one the top was made with in its obstructions (0.9 um at the south edge); fixed in the views for the next pass | route-3, whole sign-off run | open |
| Top routing | no open, short or rule violation | pass, 98,489 nets | route-3, whole sign-off run | closed |
| Top power at the workload | reported | 354.4 mW at SS, each slice at 62.2 mW | route-3, whole sign-off run | reported |
| Top static IR drop | 1.5% | 13.6% VDD, 13.3% VSS, worst at slice 0; 10.4% at the top's own cells | route-3, whole sign-off run | open |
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
| Top clock-path slew | 320 ps (SDC), 60 ps (sign-off's clock bar) | 62.3 ps worst (SS), 0 tree pins over the SDC's limit, on the flow's SPEF; sign-off's own extraction reads 120.1 ps at TT on 13 `reg_clk` flop pins, where this check reads at most 18.7 ps from the same parasitics of that net (5.26 kohm, 22.5 fF), so they differ in how a far load's slew is taken | `make clock-report`, route-3; whole sign-off run | open |
| Top floorplan check (macros, orientation, channels, pin sides and heights, layers, chains) | every item | 24 of 25; `bus_heights` fails: the first pin of each fabric bus, `fabN_credit[0]`, starts on its FIFO group's top edge and reaches 0.024 um above it | `make check-floorplan-top` on route-3's final database | open |
| Slice hold buffers | reported | 2,728 | route-1 | reported |
| Slice clock insertion, SS/TT/FF | reported | 361.6 / 268.1 / 214.9 ps | `make clock-report`, route-1 | reported |
| Slice clock skew over the flops, SS/TT/FF | reported | 191.0 / 142.4 / 114.9 ps | `make clock-report`, route-1 | reported |
| Clock-path slew | 320 ps | 41.9 ps worst (TT) | `make clock-report`, route-1 | met |
| Slice cells (plan estimate) | about 23,000 | 29,754 logic, 31,693 with buffers | synthesis | over, see the plan, section NUM_BUCKETS |
| Top cells (sign-off bar 57,000 logic) | about 19,000 planned | 61,783 logic | synthesis of commit 59d7026 | open |
| Slice utilization | 52% | 52.6% after scan and taps, 54.9% routed | route-1 | met |
| Channels between slices | at most 12 um | 2.15 um | `make check-floorplan-top`, route-3 | met |
| SLVT share | at most 28% | slice 7.3%, top 8.4%, all 7.7% | `make vt-share`, route-1 and route-3 | met |
| Top outline | about 2.5:1 | 353.81 x 847.80 um (2.40:1), the header strip widened after cts-1 | route-2 and route-3 (top) | met |
| Scan shift, every chain | shifts clean | slice 4 chains (route-1), top 23 chains on its routed database (route-3, 512 s) | `make scan-shift` | closed |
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
- a testbench of eleven runs with a reference model, all passing, with
  coverage over 99% and mutants of both levels in CI;
- the flow from synthesis to GDS, run whole at both levels: the slice
  routes clean and passes DRC and LVS in sign-off, the top (route-3)
  routes with no router violation and has its GDS with the slices merged;
- whole `signoff` runs at both levels, every miss listed with its figure,
  the top's passing routing, DRC, LVS, power and constraint checks;
- the project's own checks (floorplan and scan, scan shift, four-state reset,
  clock tree, SLVT share, flat timing), each with a bad case it rejects;
- gate-level simulation at both levels from random and all-ones starts;
- scan shift through all 23 chains of the routed top;
- RTL freeze, at commit 59d7026.

Open (each failing check in `signoff/pending` with its figure):
- the egress rate of the workload, 409.6 against 435 Gb/s;
- the top's size, 61,783 logic cells against the bar of 57,000;
- the top's static drop (13.6%) and clocks (port skew, `reg_clk` slew), the
  slice LEF that its macros check rejects, and its timing: the flow reads
  -270.0 ps of setup (the `scan_out` ports of slice 3, 800 um from their
  pins) and -103.5 ps of hold on the routed top, and flat timing misses setup
  by 173.3 ps and hold by 75.6 ps. In route-4 the leaves are balanced, but
  slices 2 and 3 still reach their clock pins 150 to 290 ps late on the
  flow's estimate;
- the top's shift-mode miss (-3.42 ns), which the reset bypass makes a
  logic path from `core_rst_n` to the credit outputs: the specification's
  bound of 1176 ps on a maximum delay less the outputs' 4 ns shift budget
  can't be met, and the specification gives `core_rst_n` no port budget for
  an input delay;
- the top's floorplan check, which finds each fabric bus's first pin
  0.024 um above its FIFO group: the pin placer moves pins to their tracks
  by up to 0.2 um. The floorplan script now keeps pins 1 um inside their
  spans, and a trial floorplan of the top passes the check; the routed top
  has not been rebuilt on it;
- the slice's last hold, slew, port-skew and IR misses: the routed ECO
  stage now repairs all but three scan inputs in trials, and its detailed
  route has not been run to the end;
- the top's mutant bar (six survivors, three of whose proofs time out).

## Use

The tools are those on the machine: `signoff` (the project's sign-off
command, which only a SIGNOFF PASS signs off), Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, with the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs
rumur (Debian package `rumur`).

| Command | What it does | Time |
|---|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the slice through global placement with the floorplan check, and the early checks of both levels | 15 min 17 s on a clean clone (commit e8e58eb, machine shared with the top's sign-off run) |
| `make test` | the testbench alone | about 4 minutes |
| `make views-slice` | the slice to GDS and its hand-off views | about 1 h 30 min on 8 threads (route-1), 52 min of it detailed routing |
| `make gds-top` | the top to GDS | 3 h 16 min as its stages' times add up (route-2's placement on 8 threads, route-3's tree to GDS on 8, with detailed routing on 11 threads taking 1 h 51 min) |
| `make signoff` | every level to GDS, `signoff` at each level and the own checks | not yet run whole in one go; its flow steps add up to 4 h 45 min (the slice's route-1 stages, whose global route a rebuild repeats but not byte for byte, and the top's route-3), the slice's whole sign-off run took 39 minutes on four cores, and the top's 4 h 23 min on eleven (route-3, this machine shared with route-4's flow) |
| `make reset-xcheck`, `make scan-shift LEVEL=...` | the four-state and scan checks | about 1 to 6 minutes each |
| `make clock-report LEVEL=... ODB=...`, `make vt-share`, `make flat-timing` | the clock tree, SLVT and flat timing checks | 1, 1 and 11 minutes |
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
| `scripts/` | the own checks (floorplan and scan, reset, scan shift, clock tree, SLVT share, flat timing) and the bump-source generator |
| `model/` | the Murphi models |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the plan, the interface specification, constraints, models, review |
| `runs/` | the run table and the run records |
