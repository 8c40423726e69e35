Integration notes
=================

Vavau-RSQ reaches the chip as one hard block, ``rsq_top``, which holds four
placed copies of the hardened slice ``rsq_slice`` (``u_slice0`` at the north
to ``u_slice3`` at the south). We hand over both levels, since the slice is
a partition with views of its own. ``make handoff`` builds every view of one
revision into ``build/handoff/REVISION/``, a folder per level, with a list of
the files and a record of the run that made them.

**The design is not signed off.** The base revision comes from the best
routed databases that we have, and every miss that is still open is listed
at the end of these notes with its figure.

Hand-off views
--------------

Each level's folder holds the files below, named after the level (``rsq_slice``
or ``rsq_top``).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``LEVEL.gds``
     - Layout. The top's has the slice layout merged in, the same as
       ``rsq_slice.gds``.
     - the flow's GDS stage (``flow/gds.sh``), copied
   * - ``LEVEL.v``
     - Routed netlist without fill and tap cells, and without supply pins,
       for timing and simulation
     - ``flow/handoff.tcl``
   * - ``LEVEL_physical.v``
     - Routed netlist with every instance, fill and taps included, and the
       supply pins connected, for LVS
     - ``flow/handoff.tcl``
   * - ``LEVEL.lef``
     - Abstract, with obstructions over the whole outline on each layer
       that the level blocks
     - ``flow/views.tcl``, in its SS session
   * - ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Liberty timing views, written with the clock port undriven
     - ``flow/views.tcl``, one corner a session
   * - ``LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Extracted parasitics of the routed level
     - the flow's extraction (``flow/parasitics.tcl``)
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode
     - ``flow/handoff_sdc.tcl``
   * - ``LEVEL_pin_order.txt``
     - Every signal pin with its direction, edge, layer and position, in
       order along each edge
     - ``flow/handoff.tcl``
   * - ``LEVEL_scan_chains.txt``
     - Each scan chain's flops from ``scan_in`` to ``scan_out``
     - the flow's tree stage (``flow/scan_order.tcl``), copied

``files.txt`` beside the level folders gives each file's size and sha256, and
``run.txt`` the commit, the date, the source databases with their sha256 and
the time of each step.

Some things an integrator would not expect:

- The kit's extraction rules have a single RC corner, so the three SPEF files
  of a level are one extraction. The slice's three come from its three view
  sessions and differ only in their date line. The top's are copies of its
  final stage's SPEF.
- The SDC files are not the project's constraint files. Those compute each
  port delay from the mean clock arrival at the level's own registers with
  the sign-off command's SDC helper. We read them on the routed database with
  its parasitics and the tree built, as sign-off does, and write them out
  with OpenSTA, so each port delay names the register clock pin at the mean
  arrival as its reference pin. Times are in ps and capacitances in fF.
- The Liberty views leave the clock port without a driving cell, because
  ``write_timing_model`` would add the driver's delay (about 25 ps) to every
  arc. The SDC files keep the ``BUFx2_ASAP7_75t_L`` driver on every input.
- The fakeram macros have typical Liberty views only, so every timing figure
  through a macro, in the Liberty views as well, is an estimate.

Revisions
---------

``make handoff`` takes the base revision by default, from the flow's own
databases in ``build/rsq_slice`` and ``build/rsq_top``. It builds none of them
(``make views-slice gds-top`` does), and a missing one stops it. The ECO
revision's databases come from their own runs:

.. code-block:: shell

   make handoff REVISION=eco HANDOFF_SLICE=FOLDER HANDOFF_TOP=FOLDER

Each folder is laid out as the flow lays out a level (``final.odb``,
``final.gds``, ``final.spef``, ``scan_chains.txt`` and, for the slice, the
``views/`` that ``flow/views.tcl`` writes). Any file can also be named on its
own with ``HANDOFF_SLICE_ODB``, ``HANDOFF_SLICE_GDS``, ``HANDOFF_SLICE_VIEWS``,
``HANDOFF_SLICE_CHAINS``, ``HANDOFF_TOP_ODB``, ``HANDOFF_TOP_GDS``,
``HANDOFF_TOP_SPEF`` and ``HANDOFF_TOP_CHAINS``. Without the folders, or
each file named, a revision other than base stops at once. The top always reads the slice from
the views handed over beside it in the same revision. Each step runs again
only when the content of its inputs changes, like the flow's stages.

The base revision was built from run route-5: the slice of the run record
Route-5 (flow of commit 0e5aeed on the frozen RTL), and route-5's routed top
(RTL of commit 2f03147, flow of commit bbe7836), filled by the final stage
without the routed ECO, whose database was not carried further (run record
Route-6). That top has no scan stage registers, which came with commit
2cfb3a8.

We ran ``make handoff`` on these databases from an empty hand-off folder,
with two threads and the machine shared with other jobs, at commit 87d9de6.
It took 24 min 54 s, 16.5 min of it the top's three view sessions, each of
which extracts the top again. Run again with nothing changed, it took 16 s,
all of it hashing inputs and files. The largest session peaked at 5.5 GB.
The slice's steps, run once more as a revision of another name on the same
database, wrote byte-identical netlists, SDC files and pin order.

.. list-table::
   :header-rows: 1

   * - File
     - ``rsq_slice`` (MB)
     - ``rsq_top`` (MB)
   * - GDS
     - 92.5
     - 497.6
   * - logical netlist
     - 4.9 (37,606 instances)
     - 13.9 (101,809 instances)
   * - physical netlist
     - 33.2 (7,065 taps and 418,190 fill cells more)
     - 232.7 (24,664 taps and 3,316,158 fill cells more)
   * - LEF
     - 0.18
     - 0.68
   * - Liberty, SS / TT / FF
     - 0.94 each
     - 3.59 / 3.56 / 3.56
   * - SPEF, each corner
     - 81.4
     - 290.0
   * - SDC, ``func`` / ``shift``
     - 0.47 / 0.48
     - 1.94 / 1.91
   * - pin order, scan chains
     - 0.08, 0.29
     - 0.29, 0.75
   * - all
     - 379.1
     - 1,630.3

.. list-table::
   :header-rows: 1

   * - Step
     - ``rsq_slice`` (s)
     - ``rsq_top`` (s)
   * - copies of the layout, views and parasitics
     - 0.5
     - 2.0
   * - netlists and pin order
     - 10.5
     - 83.4
   * - SDC, ``func`` / ``shift``
     - 49.3 / 46.3
     - 142.5 / 145.4
   * - abstract and Liberty, SS / TT / FF
     - the flow's views, copied
     - 357.7 / 310.5 / 323.6

``make handoff-selftest`` rejects both of its bad cases in 11 s: a pin added
at the slice's centre (``pin stray_input lies on no edge of the die``) and an
empty typical Liberty view in a copy of the revision (``is missing or
empty``). The target is not in CI, since it needs routed databases and takes
far longer than a minute.

Nothing in the hand-off was read back by another tool: no LVS on the physical
netlist, no timing of the top against the written views, and no comparison of
the written SDC with the project's constraints beyond reading them through.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Signal pins
     - Supply pins
   * - ``rsq_slice``
     - 179.712 x 208.710
     - 1,146 on M4: 631 on the west edge, 515 on the east edge
     - ``VDD`` and ``VSS`` on M6, 39 straps each across the width
   * - ``rsq_top``
     - 353.808 x 847.800
     - 4,271: 2,084 on the west edge and 2,060 on the east edge on M4, 127
       on the north edge on M5
     - ``VDD`` and ``VSS`` on M9, 65 straps each along the height

The pin-order table is made from the routed database by ``flow/handoff.tcl``
for both levels. West and east pins are listed from north to south, north and
south pins from west to east, and each position is the pin's centre along its
edge, from the south-west corner. The pin order of the slice, summarised from
north to south:

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
     - Pins
     - From (um) to (um)
   * - West
     - 1 to 92
     - ``scan_en``, the register bus (``rbus_*``), ``flushing`` and
       ``release_time``, with ``scan_in[0]`` and ``scan_out[0]``
     - 206.556 to 177.036
   * - West
     - 93 to 292
     - ``cell_data[18]`` to ``cell_data[215]`` in bit order, with
       ``scan_in[1]`` and ``scan_out[1]`` after bit 161
     - 176.700 to 112.140
   * - West
     - 293 to 331
     - the header bits ``cell_data[0]`` to ``cell_data[17]``,
       ``cell_valid``, ``cell_sop``, ``safe_time``, ``safe_valid``,
       ``core_clk`` and ``core_rst_n``, beside classify
     - 111.804 to 99.468
   * - West
     - 332 to 631
     - ``cell_data[216]`` to ``cell_data[511]``, with the scan pins of
       chains 2 and 3 after bits 277 and 433
     - 99.180 to 2.172
   * - East
     - 1 to 256
     - ``egr_data[0]`` to ``egr_data[255]``
     - 206.508 to 105.132
   * - East
     - 257 to 259
     - ``egr_valid``, ``egr_sop``, ``egr_ready``
     - 104.748 to 103.980
   * - East
     - 260 to 515
     - ``egr_data[256]`` to ``egr_data[511]``
     - 103.548 to 2.220

The top's fabric buses enter on the west edge at their FIFOs' heights, link
group 0 at the north, each as ``credit``, ``data``, ``idle``, ``link``,
``sop`` and ``valid``. Each egress bus leaves on the east edge in line with
its slice. On the north edge the register port runs from ``reg_clk`` at
10.860 um, with five scan pin pairs among its pins, followed by ``core_clk``
(113.100 um), ``core_rst_n``, ``scan_en``, ``scan_mode`` and the remaining
scan pins up to 158.940 um.

Supply pins and bumps
---------------------

The slice brings ``VDD`` and ``VSS`` out on M6 straps across its whole width,
0.288 um wide and 5.4 um apart on each net. The top joins them from its M7
straps and carries its own grid up to an M8 and M9 mesh (the plan, section
Power). Its supply pins are the M9 straps, 2.0 um wide and 5.4 um apart on
each net, running the full height of the die.

The top is fed from a bump array 43.2 um square, with 16 um pads and the two
nets in a checkerboard, 80 pads each. ``scripts/bumps.tcl`` generates the
sources from the top's database into ``signoff/rsq_top_bumps.toml`` (``make
bumps``), where sign-off reads them for the static drop. ``make check-bumps``
fails when the committed sources are not what the final database gives, and
its self-test rejects the stale sources of route-3. On the base revision's top
it passes (80 pads of each net, an array of 8 by 20). The static drop figures
hold only for these sources, so a chip bump plan that feeds the top in
another way needs its own drop analysis.

The 2% static drop is shared out: 0.5% within a slice and 1.5% at the top,
since the drops of the two levels add.

Clocks at the slice pins
------------------------

``core_clk`` enters at the north edge of the top. The top's tree hangs each
slice clock pin where the top's insertion, plus the slice's own clock tree
delay from its Liberty view, reaches the registers' target (the plan,
section Clock tree). The figures below come from the views of the base
revision and from the run records.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Slice clock tree path, least and most (rising edge), SS/TT/FF
     - 291.0 and 440.6 / 229.5 and 335.3 / 193.3 and 283.1 ps
     - the slice's Liberty views of the base revision
   * - Slice insertion and skew over the flops, SS/TT/FF, routed wires
     - 500.7 and 146.6 / 371.1 and 103.5 / 303.8 and 85.2 ps
     - ``make clock-report`` on route-5's slice (run record Route-6,
       section The clock report)
   * - Top registers' target after the tree
     - 1,003.4 ps, behind 13 buffers of root lead
     - run record Route-5, top
   * - Top ``core_clk`` clock tree path, least and most (rising edge),
       SS/TT/FF
     - 458.3 and 1,033.7 / 368.5 and 807.4 / 302.1 and 678.6 ps
     - the top's Liberty views of the base revision
   * - Slice clock pins against their target of 562.8 ps, ``u_slice0`` to
       ``u_slice3``
     - 570.1, 562.0, 554.7 and 559.9 ps
     - run record Route-5, top, after the tree on placement parasitics

The slice pins therefore arrive within 8.1 ps of their target, and within
15.4 ps of each other, on the flow's estimate after the tree. The routed top
of route-5 has not been timed by sign-off, so no routed figure at the slice
pins is given. The top's own view spreads its clock tree paths over 575 ps at
SS, and we have not read which pins give the least figure.

Port budgets
------------

The top's port budgets are the specification's limits, and the slice's are
derived from what the top places between its pins or registers and the
slice. Both, with their derivation, are in the constraint notes (Timing
constraints and sign-off configuration), sections Top port budgets and Slice
port budgets. Every budget counts from the mean clock arrival at the level's
own registers, and every minimum delay is 0. The top is timed against the
slice's Liberty views, not against the slice's budgets, so a slice that uses
less than its share leaves the rest to the top.

Two budgets between the levels are not met on route-5's routed top: the
``egrP_ready`` inputs reached the slices up to 68.9 ps late for their setup,
and the slice's own scan inputs keep too little of the period in ``func``
mode, which gives the slice's listed hold misses.

Scan chains
-----------

Every scan flop is an ``SDFH`` that drives ``QN``, so each stage of a chain
inverts. Shift runs at 100 MHz on both clocks with ``scan_en`` and
``scan_mode`` high (the plan, section Clocks and modes), and the chains are
assigned to the scan pins as the interface specification gives in section
Scan. The synchronizer flops are left off the chains.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Chains
     - Top ``scan_in`` bits
     - Flops a chain (base revision)
   * - ``rsq_slice``, each copy
     - ``core_clk``
     - 4
     - 4P to 4P + 3 for ``u_sliceP``
     - 2,064 (chain 0), 2,065 (chains 1 to 3)
   * - ``rsq_top``
     - ``core_clk``
     - 6
     - 16 to 21
     - 2,352 (16 to 18), 2,351 (19 to 21)
   * - ``rsq_top``
     - ``reg_clk``
     - 1
     - 22
     - 120

In the base revision the slice chains run from the top's scan pins through
buffers alone, so they are as long at the top's pins as in the slice. From
RTL commit 2cfb3a8 on, each slice chain passes one stage register at the top
at each end and is two flops longer at the top's pins (2,066 or 2,067 on
route-6's placed top).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Level
     - Kind
     - Minimum length
     - Timing
   * - ``core_rst_n``
     - top
     - asynchronous, active low, into its own reset synchronizer
     - 16 ``core_clk`` cycles, the clock running
     - at most 1176 ps from the pin (``set_max_delay``), no hold check
   * - ``reg_rst_n``
     - top
     - asynchronous, active low, into its own reset synchronizer
     - 4 ``reg_clk`` cycles, the clock running
     - as ``core_rst_n``
   * - ``core_rst_n``
     - slice
     - synchronous to ``core_clk``, from a register of the top's reset tree
     - 16 cycles, held by the top
     - the spine budget of 300 ps

With ``scan_mode`` high each reset pin drives its reset tree past the
synchronizer. What every port does during each reset, and after it, is
given in the interface specification, sections Resets and The rsq_slice
partition.

The ECO revision
----------------

The ECO revision changes the handling of a late cell, one whose timestamp is
already behind the safe time. The base drops it and counts it. The ECO
enqueues it into the bucket of the safe time, so that it leaves at once, and
counts it in the same counter. A late cell whose bucket would alias an older
one, because the safe time is ``NUM_BUCKETS`` or more past the release time,
is still dropped. The change rewrites the enqueue bucket select
(``rsq_bucket_select``) that addresses the head and tail pointer macros, and
is made by a script on the routed slice from the spare gates and free sites
kept beside that module. It adds at most 150 cells and moves at most 400. New
flops join existing clock leaves and scan chains.

The macros, the slice pins, the clock tree and the top are frozen, so the
slice's outline, abstract and pin order stay those of the base revision, and
their files should carry the same sha256 in both revisions' ``files.txt``.
The slice's layout, netlists, Liberty views, parasitics and scan chain list
change. The top changes only in its layout, through the merged slice, and in
any timing that crosses the slice pins.

Open misses
-----------

These stand in ``signoff/pending`` or in the README's table of results, each
with the run that measured it. The top's sign-off figures are route-3's,
since route-5's top has not had a whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Run
   * - Egress rate, slowest port (both levels)
     - 409.6 Gb/s
     - 435 Gb/s
     - testbench workload
   * - Slice hold
     - -9.3 ps at FF, 4 to 10 of 17,851 endpoints, all from input ports
     - no negative slack
     - route-5, sign-off
   * - Slice slew
     - 326.5 ps on one pin
     - 320 ps
     - route-5, sign-off
   * - Slice clock slew
     - 80.4 ps at TT on 1 of 8,259 clock pins
     - 60 ps
     - route-5, sign-off
   * - Top size
     - 61,783 logic cells
     - 57,000
     - synthesis of the frozen RTL
   * - Top levels
     - no sign-off run of the slice says PASS; route-5's says FAIL on a
       stale pending row, with the four slice misses above
     - PASS
     - route-5 slice, sign-off
   * - Top mutants
     - 24 of 30 caught, listed as a fault of the command: three proofs stop
       at its time limit
     - 26 of 30
     - CI and route-3
   * - Top setup, ``func`` at SS
     - -104.0 ps on 74 endpoints; -237.9 ps of output setup on
       ``scan_out[12]``
     - no negative slack
     - route-3, sign-off
   * - Top hold, SS and FF
     - -74.8 ps and -75.6 ps (1,107 endpoints at FF)
     - no negative slack
     - route-3, sign-off
   * - Top, ``shift`` mode
     - -3.42 ns of output setup from ``core_rst_n`` to the ``fab3_credit``
       outputs, whose RTL cause commit 2f03147 removes
     - no negative slack
     - route-3, sign-off
   * - Top slew
     - 498 pins over at SS, worst 428.5 ps
     - 320 ps
     - route-3, sign-off
   * - Top clocks
     - port skew 129.3 ps at SS; clock slew 120.1 ps at TT on 13 ``reg_clk``
       pins
     - 58.8 ps; 60 ps
     - route-3, sign-off
   * - Top static drop
     - 13.6% on VDD, 13.3% on VSS
     - 1.5%
     - route-3, sign-off
   * - Top macros
     - the slice's abstract differs from the one the top was built with, by
       0.9 um of obstruction at the south edge; route-5's top was built with
       the views handed over here, which no sign-off run has compared
     - views agree
     - route-3, sign-off
   * - Top floorplan, ``bus_heights``
     - the first pin of each fabric bus 0.024 um above its FIFO group
     - inside the group
     - route-3, ``make check-floorplan-top``
   * - Flat timing across the levels, SS / FF
     - setup -173.3 ps, hold -75.6 ps
     - no negative slack
     - ``make flat-timing`` on route-1's slice and route-3's top
   * - Routed top of the base revision, the flow's SPEF
     - setup -222.1 ps (TNS -29,723 ps), hold -78.7 ps (TNS -17,837 ps),
       slews up to 497 ps
     - no negative slack, 320 ps
     - route-5, top
