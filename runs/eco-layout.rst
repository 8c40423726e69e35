Late-cell layout ECO
====================

The late-cell ECO (run record Late-cell ECO) is patched into the routed base
slice as a netlist change, without a new placement or tree. The flow's
synthesis of the patched RTL gives the new logic. ``flow/eco_cones.tcl``
traces the fan-in cone of each register of ``rsq_bucket_select`` in that
netlist back to registers, macros, input ports and nets that the routed
database also has, and writes the cone as a list of cells and registers.
``flow/eco_late_cell.tcl`` then applies the list to the routed slice:

- a cell whose inputs are all database nets is first matched to a database
  gate of the same function on the same nets, and a buffer stands for its
  input net;
- the rest take a spare of their function from the cluster beside the
  module, or else are new cells, legalized at the free sites with every
  other cell locked;
- each register takes its new cone on D, and the old cone is swept back from
  its D net while a gate drives nothing;
- every filler is removed, and each net on a new or reused cell, a rewired
  register pin or a spare's freed tie input loses its wires and gets a new
  guide from the incremental global route.

The detailed route, fill, names and the final database are the base's own
ECO route and final stages, run on the patched guides in
``build/rsq_slice_eco``. ``make eco-layout-views`` runs the whole chain to
GDS and the three timing views, each stage rerun only when its inputs
change.

Run eco-2
---------

The start is the routed base slice of the ``make signoff`` run of commit
1eb4a2e (``final.odb``, its SPEF, GDS, views and synthesized netlist, copied
into the ECO run's own build folder). The flow is that of commit 796c62f, on 4 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - cones
     - 4 s
     - 0.7 GB
   * - patch and incremental global route
     - 31 s
     - 2.5 GB
   * - detailed route (base's ECO route stage)
     - 2,565 s
     - 20.1 GB
   * - fill and final database
     - 104 s
     - 3.1 GB
   * - GDS, then views at SS, TT and FF, one corner a session
     - 10 s, 47 s, 42 s, 41 s
     - 1.5 GB

From the patch stage's report:

.. code-block:: text

   patch cells 138: 45 matched to database gates, 11 spares reused, 82 new cells
   registers rewired 10
   cells added 82, removed 2, moved 0, resized 0 (fillers apart)
   nets routed again 142

The ten registers are the nine whose logic changes (``append`` and
``bucket[7:0]``) and ``late_flag``, whose cone the patched synthesis mapped
anew with the same function. The two removed cells are the base's AND2x4
gates on ``late_flag`` and ``append``. The legalizer moved each of the 82 new
cells at most 2.4 um from the middle of the free sites. The router started from 977 violations and
ended at 0 after twelve iterations. Each iteration walked the whole slice,
about 10 to 13 minutes each at first.

Sign-off measures the change against the base's final database:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, frozen check)
     - ECO
     - Goal
   * - ``cells_added``
     - 82
     - at most 150
   * - ``cells_moved``
     - 0
     - at most 400
   * - ``cells_removed``, ``cells_resized``
     - 2, 0
     -
   * - ``nets_rerouted``
     - 292
     -

The frozen check keeps ports, pins, pin order, outline and the clock tree
(its cells, places and sinks), and passes all five. No register was added,
so no flop joined a clock leaf or a scan chain, and the chains are the
base's.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base slice (same build)
     - ECO slice
   * - Setup WNS at SS, sign-off
     - +23.0 ps
     - +24.5 ps
   * - Hold WNS at FF, sign-off
     - -2.7 ps, 4 endpoints
     - -3.0 ps, 5 endpoints
   * - Port skew at SS, sign-off (limit 58.8 ps)
     - 65.2 ps, 13 registers
     - 65.3 ps, same 13 registers
   * - Hold WNS and TNS at FF, flow's report
     - -2.7 ps, -5.9 ps
     - -3.0 ps, -6.9 ps
   * - Power at the workload, sign-off
     - 63.85 mW
     - 63.86 mW
   * - Cell area, sign-off
     - 6,220.4 um2
     - 6,228.4 um2
   * - Wire length, sign-off
     - 517,350 um
     - 519,033 um

The select module's nine register inputs, timed on each final database
with its flow extraction, one corner a session, in ``func`` mode. These
sessions were run by hand and are not a make target:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Base setup at SS
     - ECO setup at SS
     - Base hold at FF
     - ECO hold at FF
   * - ``u_bucket_select.append``
     - 281.3 ps
     - 46.8 ps
     - 60.9 ps
     - 95.1 ps
   * - ``u_bucket_select.bucket[7:0]``
     - 826.1 ps or more
     - 50.9 ps or more
     - 8.6 ps or more
     - 40.9 ps or more

The synthesized netlist had given ``append`` 413.0 ps with ideal clocks and
no wires. The routed ECO keeps 46.8 ps, because the new cells sit at the
free sites beside the module, and ``local_safe_time`` and ``release_time``
come to them from their registers across the slice.

The sign-off hold misses are not in the ECO's cone. Four are the base's
own, each 0.1 to 0.3 ps worse, and the fifth (``egr_data[254]`` into
``u_egress.entry[259]``) was +1.4 ps in the base. The detailed router took
up 292 nets where the patch had freed 142, neighbours among them, and the
clock latency at ``beat_valid`` moved from 412.9 to 414.5 ps at SS in the
flow's report. The tree's cells and places are unchanged, but some of its
wires are not.

Equivalence
-----------

.. list-table::
   :header-rows: 1

   * - Netlist
     - RTL
     - Result
   * - routed ECO slice (``make eco-layout-equiv``)
     - patched
     - equivalent, all 18,509 outputs, 153 s
   * - routed ECO slice (``make eco-layout-equiv-base``)
     - base
     - fails on the 9 inputs of ``append`` and ``bucket[7:0]`` alone, 170 s

The first attempt stopped in Yosys, since the routed netlist holds tap and
filler cells with no Liberty view. The check now reads them as empty boxes
and deletes them.

Sign-off
--------

``signoff run signoff/rsq_slice_eco.toml -j 4 --record``, output in
``build/signoff_runs/whole``, 28 minutes:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 334 s
         fail hold/func/FF: -0.003018 ns (at least 0), u_payload.g_group[0].g_data[2].u_data.wdata[19]$_DFF_P_/QN
         to u_payload.g_group[1].g_data[2].u_data.u_macro/wd_in[19]; 5 of 17851 endpoints miss, by 0.006932 ns in all
   ERROR equiv        5 of 6 items passed, 484 s
         error registers: 1 of 8259 registers' next states are undecided: u_payload.g_group[0].u_check.wdata[17]
   FAIL  clocks       9 of 10 items passed, 1112 s
         fail port_skew/func/SS/core_clk: 0.065277 ns (at most 0.0588), local_safe_time[1]$_DFF_P_/CLK at 0.4287,
         mean 0.3634; 13 of 1128 port registers over
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL rsq_slice_eco (not signed off): 26 passed; failed: equiv, slack, clocks; not applicable: antenna,
   rebuilt, levels, faults, record

Every other check passed, among them frozen, rtl (the nine changed registers
proved, and 4,701 of 26,810 compare points elsewhere on random cycles),
bench (12 runs), coverage, mutants (2 survivors in ``rsq_ecc_dec`` and
``rsq_slice_regs``, within the bar), gatesim, LVS, DRC on the command's
default sample, grid, IR drop and electrical. Antenna is not applicable,
since the kit has no antenna rules. The figures went into
``runs/signoff.csv``.

The undecided register is an ECC check bit outside the ECO. The routed
netlist keeps the base synthesis's XOR tree for it, and ``files.synth``, the
patched RTL synthesized again, maps it differently. It stayed undecided at
the check's 50,000 conflicts with ``patience = 4`` as well. The three misses
stand in ``signoff/pending`` with their figures, the equivalence one as a
tool limit with ``make eco-layout-equiv`` standing in. A second whole run
with those rows (``-j 4``, output in ``build/signoff_runs/whole2``, 30
minutes) gives the same figures, and its record check passes against the
first:

.. code-block:: text

   SIGNOFF OPEN rsq_slice_eco (not signed off): 27 passed; open: equiv, slack, clocks; not applicable:
   antenna, rebuilt, levels, faults

``make scan-shift`` on the ECO slice's final database:

.. code-block:: text

   SCAN SHIFT PASS rsq_slice: 4 chains of 2064 or 2065 flops, each traced as reported, 128 bits seen at
   every scan_out after exactly its length (20.8 s)

Open and unchecked
------------------

- Hold at FF misses by 3.0 ps on five endpoints and port skew by 6.5 ps, as
  in the base. The ECO has no hold repair of its own.
- The detailed route took 43 minutes and 20 GB for 142 nets, and rerouted
  150 more. Holding every other net as special wiring in a scratch session
  from the DEF, and splicing the new wiring back, was not tried.
- ``make signoff`` runs the ECO as steps of its own (``mk/signoff_eco.mk``),
  but no whole ``make signoff`` has run with them yet. This run was made by
  hand from a copy of another build's routed slice.
- The slice's design file for the ECO leaves out the base bench run
  ``random_destinations``, since the patched bench has thirteen runs and
  sign-off takes twelve. ``make test-eco`` runs all thirteen (13 pass), and
  ``make test-eco-on-base`` fails ``late`` alone, as it must.
- The top has not been built or signed off with the ECO slice's views.

Eco-3, on the closed base
-------------------------

The same scripts on the base slice of signoff-3, whose own sign-off run says
SIGNOFF PASS (build folder of its own, commit 36b512a, whose slice and ECO
scripts are those of c32affe; 4 threads).

.. code-block:: text

   patch cells 138: 45 matched to database gates, 11 spares reused, 82 new cells
   registers rewired 10
   cells added 82, removed 2, moved 0, resized 0 (fillers apart)
   nets routed again 142
   after: setup 19.1 ps, hold 9.3 ps, 0 endpoints below zero hold slack, 0 slew violations
   eco equiv: PASS, all 18509 outputs equal
   equiv-base-rtl: rejected on 9 outputs of the select module
   SCAN SHIFT PASS rsq_slice: 4 chains of 2064 or 2065 flops (35.3 s)
   SIGNOFF OPEN rsq_slice_eco (not signed off): 29 passed; open: equiv; not applicable: antenna,
   rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-2 (base of signoff-1)
     - eco-3 (base of signoff-3)
   * - cells added, moved
     - 82, 0
     - 82, 0
   * - setup at SS, sign-off
     - +24.5 ps
     - +19.1 ps
   * - hold at FF, sign-off
     - -3.0 ps on 5 endpoints
     - +9.3 ps
   * - port skew
     - 65.3 ps
     - passes
   * - ECO route
     - 2,565 s, 20.1 GB
     - 2,754 s, 20.2 GB
   * - verdict
     - SIGNOFF OPEN: equiv, slack, clocks
     - SIGNOFF OPEN: equiv alone (the ECC check bit, as in eco-2)

Every other check passes, among them frozen (5 of 5 items), goals (82 cells
added against 150, none moved against 400), slack, clocks, DRC, LVS, drop,
gate-level simulation and mutants. The one open item is the undecided ECC
check bit of eco-2, a limit of the check, listed in ``signoff/pending``
with ``make eco-layout-equiv`` standing in.

The hand-off of both slices (run handoff-2) from this build (``make handoff``, 2 threads)
wrote 367 MB for the base slice and 368 MB for the ECO slice, 16 files each,
read back at +19.3 and +19.1 ps of setup at SS and +9.0 and +9.3 ps of hold
at FF. The target failed, as it must, on the two tops, for which no routed
database exists.
