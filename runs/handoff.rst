Hand-off
========

Run handoff-1 is the first ``make handoff`` that builds both revisions in one
target. It ran on 2 threads, on a machine shared with run signoff-1, which
had routed the base slice that it hands over. The base slice was built at
commit cac2122 from an empty hand-off folder, and the ECO slice at commit
18c0dbe once the layout ECO had written it, with the base's steps then
finding their inputs unchanged.

Sources
-------

The base slice is signoff-1's routed slice (commit 1eb4a2e), copied into the
build folder: ``final.odb``, ``final.gds`` and the three views that ``make
views-slice`` wrote, one corner a session. The flow's final report of that
slice:

.. code-block:: text

   worst setup slack (SS)         23.0 ps
   total negative slack (SS)       0.0 ps
   worst hold slack               -2.7 ps
   total negative hold slack      -5.9 ps
   utilization                    54.9 %
   hold buffers                   1708

Its sign-off (run record Signoff-1) passed setup, slew, clock slew, DRC,
LVS and the static drop, and missed hold by 2.7 ps at FF on 4 of 17,851
endpoints and port skew by 6.4 ps. No routed top exists, since signoff-1's
top stopped at its tree stage.

The ECO slice is the layout ECO's, made on a copy of the same base
database (the same sha256) by the ECO's own stages, on 4 threads, and
copied into ``build/rsq_slice_eco``: its ``final.odb``, ``final.gds`` and
three views. Its summary and final report:

.. code-block:: text

   patch cells 138: 45 matched to database gates, 11 spares reused, 82 new cells
   registers rewired 10
   cells added 82, removed 2, moved 0, resized 0 (fillers apart)
   nets routed again 142
   worst setup slack (SS)         23.0 ps
   worst hold slack               -3.0 ps
   total negative hold slack      -6.9 ps

Its route of the changed nets took 2,565 s. Its equivalence and its own
sign-off run are not part of this record.

Result
------

.. code-block:: text

   handoff base rsq_top: missing or empty: build/rsq_top/final.odb build/rsq_top/final.gds build/rsq_top/final.spef
   handoff eco rsq_top: missing or empty: build/rsq_top/final.odb build/rsq_top/final.def build/rsq_top/final.spef
   handoff: build/handoff/base/rsq_slice
   handoff: build/handoff/eco/rsq_slice
   handoff: FAILED, not built: base:top eco:top

.. list-table::
   :header-rows: 1

   * - Part
     - Result
     - Time on 2 threads
   * - base, ``rsq_slice``
     - built, 14 files, 390.7 MB
     - 2 min 9 s from nothing, 4.5 s with nothing changed
   * - eco, ``rsq_slice``
     - built, 14 files, 392.2 MB
     - 2 min 16 s, the base's steps included
   * - base and eco, ``rsq_top``
     - not built, no routed top
     -

The largest step, writing the ``func`` SDC, peaked at 1.2 GB.

.. list-table::
   :header-rows: 1

   * - File of the base slice
     - MB
     - Contents
   * - GDS
     - 94.7
     -
   * - logical netlist
     - 5.0
     - 37,248 instances
   * - physical netlist
     - 33.3
     - 7,065 taps and 419,423 fill cells more
   * - LEF
     - 0.18
     - 179.712 x 208.710 um, 1,146 signal pins, ``VDD`` and ``VSS`` on 39
       M6 straps each
   * - Liberty, SS / TT / FF
     - 0.94 each
     - clock tree path 233.6 to 377.3 / 183.3 to 294.3 / 151.7 to 247.7 ps
   * - SPEF, each corner
     - 84.5
     - one extraction
   * - SDC, ``func`` / ``shift``
     - 0.48 / 0.50
     -
   * - pin order, scan chains
     - 0.08, 0.29
     - 4 chains of 2,064 or 2,065 flops

The ECO slice's abstract, pin order and scan chain table carry the same
sha256 as the base's, so its chains keep their flops and order. Its logical
netlist has 37,328 instances, 80 more, and its SS view's clock tree path is
234.6 to 378.4 ps, 1.0 and 1.1 ps more than the base's.

Checks on the handed files
--------------------------

The abstract and the three Liberty views fit the database (``views fit the
database: 1148 pins in the abstract, 1146 in each Liberty view``). The
read-back of the handed netlist, SPEF and SDC gives exactly the flow's final
figures in ``func``:

.. code-block:: text

   rsq_slice func  SS  setup     23.0 ps (TNS        0.0)  hold      0.7 ps (TNS        0.0)  slew violations    0  unconstrained endpoints      0
   rsq_slice func  FF  setup    197.5 ps (TNS        0.0)  hold     -2.7 ps (TNS       -5.9)  slew violations    0  unconstrained endpoints      0
   rsq_slice shift SS  setup   5410.4 ps (TNS        0.0)  hold     26.1 ps (TNS        0.0)  slew violations    0  unconstrained endpoints  12622
   rsq_slice shift FF  setup   5599.6 ps (TNS        0.0)  hold      5.5 ps (TNS        0.0)  slew violations    0  unconstrained endpoints  12622

The ECO slice reads back:

.. code-block:: text

   rsq_slice func  SS  setup     24.5 ps (TNS        0.0)  hold      8.1 ps (TNS        0.0)  slew violations    0  unconstrained endpoints      0
   rsq_slice func  FF  setup    204.2 ps (TNS        0.0)  hold     -3.0 ps (TNS       -6.9)  slew violations    0  unconstrained endpoints      0
   rsq_slice shift SS  setup   5410.0 ps (TNS        0.0)  hold     26.1 ps (TNS        0.0)  slew violations    0  unconstrained endpoints  12614
   rsq_slice shift FF  setup   5599.4 ps (TNS        0.0)  hold      5.5 ps (TNS        0.0)  slew violations    0  unconstrained endpoints  12614

Its hold equals the ECO's final report. Its setup at SS is 1.5 ps better,
on the same path (``egr_ready`` into an egress clock gate), because the
written SDC fixes as reference pin the register nearest the mean arrival at
SS when it is written: ``u_egress.entry[2146]`` in the base, and
``u_egress.entry[21]`` in the ECO, whose rerouted nets moved the mean. The
flow and sign-off choose the register again in each session.

The 12,622 endpoints in ``shift`` sit behind the clock gates, whose scan
enable is held there, so OpenSTA gives them no clock. These figures are
OpenSTA's on the flow's extraction, not sign-off's.

``make handoff-selftest`` rejected each of its five bad cases in 26 s:

.. code-block:: text

   tests/cases/handoff_pin_off_edge.tcl: rejected, Error: handoff.tcl, 136 pin stray_input lies on no edge of the die, at (89.976, 104.367) um
   tests/cases/handoff_chain_cut.tcl: rejected, Error: handoff.tcl, 229 the chain from scan_in[1] ends after 1000 flops, at the net _06202_
   tests/cases/handoff_empty_liberty.txt: rejected, handoff: build/handoff/selftest/rsq_slice/rsq_slice_tt.lib is missing or empty
   tests/cases/handoff_swapped_pins.sed: rejected, Error: the abstract's shapes of egr_sop differ from the database's
   tests/cases/handoff_stale_reference.sdc: rejected, Warning 363: handoff_stale_reference.sdc line 3, pin 'no_such_register/CLK' not found.

Chain tables and the top's steps
--------------------------------

The hand-off now traces each chain in the database, since the layout ECO
writes no chain list of its own. The flow's own tracer follows buffers only
and stops on the routed slice, where hold repair left ``HB4xp67`` delay cells
ahead of 849 of the 8,259 SI pins, so the hand-off follows every cell with
one input and one output. On signoff-1's placed slice the traced table
listed the same flops in the same order as the flow's ``scan_chains.txt``.

The top's part of ``flow/handoff.tcl`` was tried on signoff-1's placed top,
since no routed one exists. Its 23 chains matched the flow's list, with each
slice chain entered at its ``scan_in`` pin and left at its ``scan_out`` pin:

.. code-block:: text

   scan chain  0:     2 flops on core_clk through u_slice0 scan_in[0]
   scan chain 16:  2363 flops on core_clk
   scan chain 17:  2362 flops on core_clk
   scan chain 22:   120 flops on reg_clk

Its pin order had 2,084 west, 2,060 east and 127 north pins on a die of
353.808 x 847.800 um. The top's three Liberty views and abstract, written by
``flow/views.tcl`` on that placed top against the handed-over slice views,
fit the database (``4273 pins in the abstract, 4271 in each Liberty view``).

The ECO top's GDS is streamed from the top's DEF linked into a folder of the
hand-off. ``flow/gds.sh`` was run the same way on the base slice's DEF, and
its GDS equalled the flow's own in every record but the dates of the library
and its 161 structures, with the same four warnings.

The tops of route-13 (handoff-2)
--------------------------------

``make handoff`` on 2 threads, on route-13's final top (run record
Route-11) and signoff-4's slices, in route-13's build folder, at commit
59bce5e with ``scripts/check_floorplan.tcl`` as in commit 102c039 (which the
hand-off does not read), beside sign-off's audit sessions of the same top.
The slices' parts found their inputs unchanged from the same target's run a
few minutes before; each top took about 16 minutes, most of it the three
Liberty views (159 to 182 s each) and the two SDC steps (71 to 78 s each).

The base top's folder holds the 14 files of ``files.txt`` (1.7 GB: the GDS
520 MB, the physical netlist 233 MB, one SPEF copied for each corner,
329 MB each, since the flow extracts once). Its abstract and three Liberty
views fit the database (``4273 pins in the abstract, 4271 in each Liberty
view``; the pin order lists 4,273 pins), and the read-back of the handed
netlist, SPEF and SDC gives:

.. code-block:: text

   rsq_top   func  SS  setup   -554.2 ps (TNS   -45088.9)  hold     11.4 ps (TNS        0.0)  slew violations  672  unconstrained endpoints      0
   rsq_top   func  FF  setup     14.8 ps (TNS        0.0)  hold     -1.7 ps (TNS       -1.7)  slew violations  442  unconstrained endpoints      0
   rsq_top   shift SS  setup    747.3 ps (TNS        0.0)  hold     24.9 ps (TNS        0.0)  slew violations  672  unconstrained endpoints  10755
   rsq_top   shift FF  setup    912.7 ps (TNS        0.0)  hold      1.0 ps (TNS        0.0)  slew violations  442  unconstrained endpoints  10755

These are the flow's final figures of route-13 (setup -554.2 ps, hold
-1.7 ps, 672 slew pins at SS): the hand-off carries a top that is not
closed, and its views carry its misses.

The ECO top is the same database and SPEF with the ECO slice's views and
GDS; its GDS, streamed again with the ECO slice merged, is 520,528,130 bytes
(the base's 520,214,380). Its views fit the database as the base's do, and
its read-back, timed against the ECO slice's views, gives the same figures
within 1 ps (func SS setup -554.2 ps, TNS -45,087.9 ps; shift SS hold
25.2 ps against 24.9). All four parts were built (``handoff:
build/handoff/{base,eco}/{rsq_slice,rsq_top}``).

Not done
--------

- A closed top of either revision: the tops handed over in handoff-2 are
  route-13's, which misses setup by 554.2 ps.
- A SIGNOFF PASS of the ECO slice: signoff-4's run of it fails under the
  release bars on one undecided point of its equivalence check.
- LVS of the physical netlist, and a comparison of the written SDC with the
  project's constraints beyond reading them on the netlist.
