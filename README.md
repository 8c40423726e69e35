# Vavau-RSQ

Vavau-RSQ is the egress cell resequencer of a line-card fabric interface chip.
Sixteen fabric links deliver 128-byte cells, each stamped with a 16-bit
ingress time, and each of four 400GbE egress ports receives its cells in
timestamp order. It is built in ASAP7 at 850 MHz as four copies of one
hardened slice partition (`rsq_slice`, 13 SRAM macros each) and a shared top
(`rsq_top`: link trackers, input FIFOs with 16 SRAM macros, steering).

<img src="runs/rsq_slice_place.png" alt="rsq_slice placed" width="300">

The slice as placed in run place-2 (run record Trial placement): pointer macros
in the west column, data macros in two mirrored rows, check macros at the east
end beside the ECC decoder.

**Status: not signed off.** The design is in its trial-netlist stage. Every
unit and macro is in the RTL at full size, all eleven testbench runs pass,
and both levels have been placed. Nothing has been routed yet, and no whole
`signoff` run has been made. The open items are listed in `signoff/pending`.

## Targets and results

| Target | Goal | Measured | Run | State |
|---|---|---|---|---|
| Testbench, 11 runs | all pass | 11 pass | CI on commit 38325c2 | closed |
| Egress rate, slowest port (`egress_gbps`) | 435 Gb/s | 409.6 Gb/s | bench `test=workload`, commit 38325c2 | open |
| One cell per bucket, slowest port | 435 Gb/s | 435.4 Gb/s | bench `test=load92`, commit 38325c2 | closed |
| 92% load with no drop | no drop | no drop | bench `test=load92`, commit 38325c2 | closed |
| Slice placed setup slack at SS | -59 ps or better | +42.7 ps | place-2, commit 244592b | met at placement |
| Top placed setup slack at SS | -59 ps or better | -0.3 ps | place-2, commit 244592b | met at placement |
| Slice cells (plan estimate) | about 23,000 | 29,754 logic, 31,693 with buffers | place-2 synthesis | over, see the plan, section NUM_BUCKETS |
| Top cells (sign-off bar 57,000 logic) | about 19,000 planned | 62,125 logic | synthesis of commit 244592b | open |
| Slice utilization | 52% | 53.4% | place-2 | met |
| Channels between slices | at most 12 um | 2.16 um | place-2 (top) | met |
| SLVT share | at most 28% | 8.2% slice, 9.1% top | place-2 | met |
| Top outline | about 2.5:1 | 360.72 x 756.00 um (2.1:1) | place-2 (top) | open, derived at RTL freeze |
| Scan shift, every chain | shifts clean | slice 4 chains of 2,064 pass; top not run | `make scan-shift` on place-1 (slice) | open for the top |
| Four-state reset check | no unknown control output | pass at both levels | `make reset-xcheck`, commit 244592b | closed |
| Clock skew, insertion, hold, IR drop, DRC, LVS | specification | not run | | open |

NUM_BUCKETS is 256. The cell rule would pick 128, but at 128 the workload lost
8% of its rate and 92% load lost cells (run record NUM_BUCKETS).

## What is closed and what is open

Closed at this landing:
- the interface specification, the plan and the review table (`doc/`);
- two Murphi models of the ordering protocol and the bucket-list pipeline,
  which found four faults in the written rules, now fixed (`make model`);
- the full RTL of both levels, with the design-review assertions;
- a testbench of eleven runs with a reference model, all passing;
- constraints for both levels and modes, and the trial placement of both
  levels.

Open:
- the egress rate of the workload, 409.6 against 435 Gb/s;
- the top's size, 62,125 logic cells against the bar of 57,000;
- mutants, coverage and gate-level simulation: the bench passed whole for the
  first time at this landing, so mutants have not yet joined CI;
- clock trees, routing, GDS and every sign-off check after placement;
- the top's scan-shift run, and 8 max-slew misses of up to 7.3 ps at the top after placement.

## Use

The tools are those on the machine: `signoff` (the project's sign-off
command), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog
and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`make model` also needs rumur (Debian package `rumur`).

| Command | What it does | Time |
|---|---|---|
| `make ci` | the test command: bench at both levels, the slice through global placement with the floorplan check and its self-test, and the early checks of both levels | 8 min 38 s on a clean clone (commit 38325c2) |
| `make test` | the testbench alone | about 4 minutes |
| `make place-slice`, `make place-top` | the flow through detailed placement | about 13 and 35 minutes on 4 threads |
| `make reset-xcheck`, `make scan-shift LEVEL=rsq_slice` | the project's own four-state and scan checks | a few minutes each |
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
| `scripts/` | the floorplan, reset and scan checks |
| `model/` | the Murphi models |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the plan, the interface specification, constraints, models, review |
| `runs/` | the run table and the run records |
