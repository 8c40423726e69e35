Routed parasitics
=================

Runs of this record: a timing comparison on the routed slice of route-1, the
regenerated slice views, the ECO stage tried on the routed slice, and the
top's route-3, which restarts from its clock tree on those views.

Finding
-------

The flow's stages after detailed routing (the routed report, the final
report, the ECO stage) and the slice's hand-off views ran
``extract_parasitics`` and then timed the design. ``extract_parasitics``
alone does not annotate the timer: every net was timed with its pin loads
only. On the routed slice of route-1 (the same database that sign-off
judged), with the flow's own SDC and corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - flow, as it was
     - flow, extracted SPEF read back
     - sign-off, route-1
   * - Worst setup slack (SS)
     - -8.5 ps
     - +27.2 ps
     - +28.1 ps
   * - Worst hold slack
     - -103.1 ps
     - -76.1 ps
     - -75.2 ps
   * - Hold endpoints below zero
     - 623
     - 10 at SS, 17 at FF
     - 10 at SS, 14 at FF
   * - Load of the net of ``_31759_/Y`` (an inverter into
       ``u_bucket_select.bucket[2]``)
     - 2.2 fF
     - 12.2 fF
     - 9.5 fF of wire and coupling

The slice's views carried the same fault, in the other direction: its
clock tree delay as the SS view gives it (``max_clock_tree_path``) was
349.4 ps rising and 411.7 ps falling, and is 428.0 and 487.6 ps with the
wires. The top's tree of route-2 was balanced to the short figure, so every
slice was clocked about 80 ps later than the tree intended, on top of the
trunk error that run record Top clock tree and routing gives.

Fix
---

``flow/parasitics.tcl`` extracts, writes the SPEF beside the stage's
outputs and reads it back for each corner of the session. The routed,
final and ECO stages and the slice's views use it. It also sets the cut
resistances of V0 to V9 to the values that the sign-off extraction sets,
since the technology gives the cuts none. The flow's post-route figures now
agree with sign-off's within 1 ps of setup and hold on route-1's slice.

The views of the placed slice, which the top's floorplan and placement
read, come from placement estimates and were right; they came out byte
for byte the same when written again.

Top, route-3
------------

The top of route-2 was in its second detailed-routing iteration (46,872
violations after the first, 33 minutes) when the finding came; it was
stopped. Route-3 keeps route-2's placement (its stages found their inputs
unchanged) and builds the tree again against the corrected views. The taps
of the slices' clock pins moved to a target of 279.6 ps (mean register leaf
707.6 ps less the view's 428.0 ps). Route-3 ran in a copy of the build
folder while route-2's detailed route was still going, which is why the
stage hashes now name the folder as ``build/``.

.. list-table::
   :header-rows: 1

   * - Stage (flow's figures)
     - route-2
     - route-3
   * - After the tree: setup, hold buffers
     - -161.9 ps, 10,625
     - -279.3 ps (TNS -1,152 ps), 10,907
   * - Global route
     - no overflow after 6 rounds
     - no overflow after 10 rounds, 19.8% usage
   * - After global route and repair: setup, hold
     - -105.7 ps, -80.3 ps
     - -184.5 ps (TNS -662 ps), -91.1 ps (TNS -27,997 ps)
   * - Detailed route
     - stopped in the second iteration
     - 46,316, 10,859 and 9,382 violations after the first three
       iterations, 0 after the ninth; 111 minutes on 11 threads, 22.9 GB
   * - Routed, with the SPEF read back: setup, hold
     - not reached
     - -270.0 ps (TNS -2,210 ps), -103.5 ps (TNS -27,122 ps)
   * - Final stage, GDS
     - not reached
     - 10 and 2 minutes; GDS of 485 MB with the slices' GDS merged

Every worst setup path runs from slice 3's last scan flop through its
``scan_out`` pins to the top's ``scan_out`` ports on the north edge, about
800 um away, against the 40% budget that the specification gives scan
ports in the functional mode too. With the view's longer clock-to-output the
miss grew from -162 to -279 ps. Moving each slice's scan pins to its own
height on the east edge, as its egress pins are, is the fix for the next
pass; it changes the top's floorplan.

Slice ECO stage
---------------

The ECO stage (``make eco-slice``, not yet in the chain) was rewritten for
the routed database: hold repair, then a delay cell in front of each
endpoint that repair leaves (RSZ-0064), where its setup slack allows; then
new guides for the touched nets, every signal wire taken up, and one
detailed route of the whole block along its guides. Its first trials on
route-1's slice failed twice and taught two rules, now in the script:
``remove_buffers`` with one instance's name took out the hold buffers that
the same session had just inserted, so no cell is taken out again; and a
path object read after ``insert_buffer`` crashed the timer (signal 11), so
the paths are read out before any cell goes in.

The third trial ran the stage whole (``make eco-slice``, four threads,
commit 32cadad) in the copy of the build folder. Its repair left the worst hold
slack at -3.7 ps (3 endpoints below zero, all scan inputs whose setup slack
has no room for a delay cell: ``reset_n``, ``beat_data[163]`` and
``beat_data[278]`` SI) and 10 slew violations of 15, with 123 cells added
and 250 nets given new guides; no net was left without guides. Its detailed
route reached 90% of the first iteration (7,202 violations, 18.7 GB) and
was stopped because it and the top's detailed route together left 7 GB of
memory free. The routed result of the ECO is therefore not measured yet.

Sign-off run of route-3
-----------------------

``signoff run signoff/rsq_top.toml -j 12`` on route-3 (configuration of
commit 061a1ae) ran for 3 h 36 min and was stopped in its power check. Its
timing audits run one mode and corner at a time, about 15 minutes each. By
then:

- passed: lock, design, structure, bench, equivalence, coverage, gate-level
  simulation (22 of 22), RTL match, placement, grid, crossings, parasitics,
  corners, DRC (612 windows of the merged GDS, 75 minutes), LVS, SDC,
  constraints and exceptions;
- failed, each in the pending list: size (61,783 cells), mutants (24 of
  30), slack and slew (figures in the README), and macros, on the slice's
  LEF obstructions as the trial on route-2 had shown;
- no result: routing, power, drop, clocks, levels, goals and record.

Flat timing (``make flat-timing``, 11 minutes) read the same run's netlist
and SPEF of the top with route-1's of the slice: setup -173.3 ps at SS
(slice 3's ``scan_out``), hold -75.6 ps at FF (14.3 ns in all), and in
shift mode the same reset-bypass path to the credit outputs as sign-off.
On the one boundary path compared, slice 3's ``scan_out[12]``, sign-off
through the slice's views reads -237.9 ps and flat timing -173.3 ps at SS.
The other boundary paths were not compared; flat timing lists its worst
twenty in ``build/checks/flat``.

Whole sign-off run of route-3
-----------------------------

The same database was run again whole, ``signoff run signoff/rsq_top.toml
-j 11 --record`` (configuration of commit a98c40e), and ended after
4 h 23 min with SIGNOFF FAIL: every check has a result. Its timing audits
took about 40 minutes each on a shared machine, and the routing check
rechecked the spine's strips at a second tile size before passing.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, structure, bench, equiv, coverage, gatesim, rtl,
       crossings, placement, grid, parasitics, corners, sdc, constrained,
       exceptions
     - pass
     - coverage 99.6% of lines, 99.1% of branches
   * - routing
     - pass
     - 0 opens, shorts or rule violations on 98,489 nets
   * - drc, lvs
     - pass
     - DRC on 612 of 3,060 windows
   * - power
     - pass
     - 354.4 mW at SS on the workload, each slice counted at 62.2 mW
   * - ir
     - fail
     - 13.6% on VDD and 13.3% on VSS against 1.5%, worst at slice 0
   * - clocks
     - fail
     - port skew 129.3 ps at SS against 58.8 (658 of 2,096 port registers);
       clock slew 120.1 ps at TT against 60 on 13 ``reg_clk`` pins
   * - slack
     - open
     - setup -237.9 ps (``scan_out[12]``) and -104.0 ps (FIFO to port
       selector) in func at SS; hold -75.6 ps at FF; shift -3.42 ns
   * - electrical
     - open
     - 498 slew pins over 320 ps at SS, worst 428.5 ps
   * - size, mutants, macros, levels, goals
     - open
     - 61,783 cells; 24 of 30 mutants; the slice's LEF obstructions; the
       slice's run says FAIL; 409.6 Gb/s
   * - record
     - not compared
     - 15 figures of the top written to ``runs/signoff.csv``

The top's drop is new information. Its voltage file lists each slice's
supply as one node at the slice's centre, slice 0's 85.7 mV below the
supply. Away from the slices, west of x = 160 um, the top's own 3.26
million supply pins sit 5.3% below on average and 7.9% at worst, so the
grid itself falls short too: each bump is one 1.6 um source point on a
1.6 um M9 strap, and sign-off takes M7 to M9 at 0.4 ohm a square. No
layer-by-layer map of the drop has been made. The check also found the
``reg_clk`` flop pins' clock slew at 120.1 ps at TT, where the project's
clock report reads at most 18.7 ps from the flow's SPEF. Both give that
leaf net 5.26 kohm and 22.5 fF, so they differ in how a far load's slew is
taken; the net itself, a ``reg_clk`` leaf with no leaf buffers, is what
needs the change. The two failures are now pending rows with their
figures. (Later finding, run record Route-6: the project's report had
extracted the routing without reading it back, so it timed the tree on its
pin loads; that, not the slew model, is the difference.)
