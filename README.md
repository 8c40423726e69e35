# Vavau-RSQ

Vavau-RSQ is the egress cell resequencer of a line-card fabric interface chip.
Sixteen fabric links deliver 128-byte cells, each stamped with a 16-bit
ingress time, and each of four 400GbE egress ports receives its cells in
timestamp order. It is built in ASAP7 at 850 MHz as four copies of one
hardened slice partition (`rsq_slice`, 13 SRAM macros each) and a shared top
(`rsq_top`: link trackers, input FIFOs with 16 SRAM macros, steering).

<img src="runs/rsq_slice_final.png" alt="rsq_slice routed" width="300">

The slice routed and filled in run route-1 (run record First full pass):
pointer macros in the west column, data macros in two mirrored rows facing
their pin channels, check macros at the east end beside the ECC decoder.

**Status: not signed off.** The slice has been taken to GDS and through a
whole `signoff` run, which fails on the items in `signoff/pending`. The top
has a new clock tree and a global route without overflow on a 2.40:1 outline
(run route-2, run record Top clock tree and routing); its detailed routing,
GDS and sign-off run are not done yet. The RTL is frozen at commit 59d7026
(the plan, section RTL freeze).

## Targets and results

Figures of the slice come from run route-1 (flow of commit b36d984 on the RTL
of commit 8bc66ef, whose synthesized slice netlist is byte-identical to that
of the frozen RTL; sign-off output in `build/signoff/rsq_slice`), unless the
run column says otherwise. Figures of the top come from run route-2 (RTL of
commit 59d7026, flow of commit 6e7ac03).

| Target | Goal | Measured | Run | State |
|---|---|---|---|---|
| Testbench, 11 runs | all pass | 11 pass | sign-off bench, route-1 | closed |
| Coverage, lines and branches | 90% | slice 100% and 100%, top 99.6% and 99.1% | run record Mutants and coverage | closed |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | slice 28 and 20; top 24 and 17 | run record Mutants and coverage; CI on commit cc84557 (signoff 1.6d) gave the top 24 of 30 again | slice closed, top open (tool) |
| Egress rate, slowest port (`egress_gbps`) | 435 Gb/s | 409.6 Gb/s | bench `test=workload` | open |
| Slice setup, every mode and corner | no negative slack | +28.1 ps | route-1 | met |
| Slice hold | no negative slack | -75 ps, 10 to 14 of 17,851 endpoints (input ports) | route-1 | open |
| Slice slew | 320 ps | 15 pins over, worst 365 ps | route-1 | open |
| Slice port skew | within the limit | 1 of 1,127 port registers over (68 against 58.8 ps) | route-1 | open |
| Slice static IR drop | 0.5% | 0.68% VDD, 1.03% VSS | route-1 | open |
| Slice DRC, LVS, routing, equivalence, crossings | clean | clean | route-1 | closed |
| Slice power at the workload | reported | 62.2 mW | route-1 | reported |
| Gate-level simulation | every run passes | slice: all 88 runs pass (synthesized and route-1 netlists, three random starts and all ones); top: not run | `signoff run --only gatesim` on route-1 with the bench of commit 59d7026 | slice closed, top open |
| Top setup after the clock tree | no negative slack | -161.9 ps on four `scan_out` ports from slice 3 (-151.0 ps in cts-1, credit outputs) | route-2 (top) | open |
| Top hold buffers | reported | 10,625 (12,160 in cts-1) | route-2 (top) | reported |
| Top global route | no overflow | no overflow after 6 rounds, 19.8% usage (cts-1: not converged) | route-2 (top) | met |
| Slice hold buffers | reported | 2,728 | route-1 | reported |
| Slice clock insertion, SS/TT/FF | reported | 361.6 / 268.1 / 214.9 ps | `make clock-report`, route-1 | reported |
| Slice clock skew over the flops, SS/TT/FF | reported | 191.0 / 142.4 / 114.9 ps | `make clock-report`, route-1 | reported |
| Clock-path slew | 320 ps | 41.9 ps worst (TT) | `make clock-report`, route-1 | met |
| Slice cells (plan estimate) | about 23,000 | 29,754 logic, 31,693 with buffers | synthesis | over, see the plan, section NUM_BUCKETS |
| Top cells (sign-off bar 57,000 logic) | about 19,000 planned | 61,783 logic | synthesis of commit 59d7026 | open |
| Slice utilization | 52% | 52.6% after scan and taps, 54.9% routed | route-1 | met |
| Channels between slices | at most 12 um | 2.15 um | place-3 (top) | met |
| SLVT share | at most 28% | slice 7.3%, top 7.7%, all 7.5% | `make vt-share`, route-1 and cts-1 | met |
| Top outline | about 2.5:1 | 353.81 x 847.80 um (2.40:1), the header strip widened after cts-1 | route-2 (top) | met |
| Scan shift, every chain | shifts clean | slice 4 chains (route-1), top 23 chains (route-2 after its tree) | `make scan-shift` | routed top open |
| Four-state reset check | no unknown control output | pass at both levels | `make reset-xcheck` | closed |
| Flat timing across the hierarchy | no negative slack | not run: the top has no sign-off run | `make flat-timing` | open |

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
- the flow from synthesis to GDS, run whole for the slice, which routes
  clean and passes DRC and LVS in sign-off;
- the project's own checks (floorplan and scan, scan shift, four-state reset,
  clock tree, SLVT share, flat timing), each with a bad case it rejects;
- gate-level simulation of the slice from random and all-ones starts;
- RTL freeze, at commit 59d7026.

Open (each in `signoff/pending` with its figure):
- the egress rate of the workload, 409.6 against 435 Gb/s;
- the top's size, 61,783 logic cells against the bar of 57,000;
- the top's detailed routing, GDS and every sign-off check of the top, with
  the flat timing across the hierarchy that reads them, and its setup after
  the tree (-161.9 ps on the `scan_out` ports of slice 3);
- the slice's last hold, slew, port-skew and IR misses, for which the routed
  ECO stage does not work yet;
- the top's mutant bar (six survivors, three of whose proofs time out).

## Use

The tools are those on the machine: `signoff` (the project's sign-off
command, which only a SIGNOFF PASS signs off), Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, with the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs
rumur (Debian package `rumur`).

| Command | What it does | Time |
|---|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the slice through global placement with the floorplan check, and the early checks of both levels | 17 min 12 s on a clean clone (commit cc84557, machine shared with an 8-thread global route) |
| `make test` | the testbench alone | about 4 minutes |
| `make views-slice` | the slice to GDS and its hand-off views | about 1 h 30 min on 8 threads (route-1), 52 min of it detailed routing |
| `make gds-top` | the top to GDS | not yet completed |
| `make signoff` | every level to GDS, `signoff` at each level and the own checks | not yet completed; the slice's sign-off run alone took 61 minutes on 4 threads |
| `make reset-xcheck`, `make scan-shift LEVEL=...` | the four-state and scan checks | about 1 to 6 minutes each |
| `make clock-report LEVEL=... ODB=...`, `make vt-share`, `make flat-timing` | the clock tree, SLVT and flat timing checks | 1, 1 and 13 minutes |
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
