Integration notes
=================

Vavau-RSQ reaches the chip as one hard block, ``rsq_top``, which holds four
placed copies of the hardened slice ``rsq_slice`` (``u_slice0`` at the north
to ``u_slice3`` at the south). We hand over both levels, since the slice is
a partition with views of its own, and we hand over two revisions: the base
and the late-cell ECO.

**The design is not signed off.** The slice of the base revision is: on
the present RTL, its sign-off run in run route-18 says SIGNOFF PASS under
the release bars, from an empty build folder (slice RTL of commit a0a1a4f,
flow of commit 53e69fa). The ECO slice of route-18 has been laid out on that
slice; runs signoff-3 and signoff-4, which also said SIGNOFF PASS for the
slice, and signoff-4's ECO slice were of the RTL before commit 9ef0a42. The
views come from the best routed databases that we have, and every miss that
is still open is listed at the end of these notes with its figure and the
run that measured it. The last hand-off (run handoff-2) built both slices
from signoff-3's base slice and its layout ECO (run eco-3), of the earlier
RTL, and has not been built again from route-18. Figures below that name
handoff-1 come from the earlier hand-off of signoff-1's slice, whose pins,
outline and chain lengths are the same.

Hand-off views
--------------

``make handoff`` builds every revision into ``build/handoff/REVISION/``
(``base`` and ``eco``), a folder per level. Each level's folder holds the
files below, named after the level.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``LEVEL.gds``
     - Layout. The top's has the slice layout of the same revision merged
       in.
     - the flow's GDS stage (``flow/gds.sh``), copied; for the ECO
       revision's top, streamed again around the ECO slice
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
     - ``flow/handoff.tcl``, from the routed database
   * - ``LEVEL_scan_chains.txt``
     - Each scan chain's flops from ``scan_in`` to ``scan_out``, traced in
       the routed database
     - ``flow/handoff.tcl``

Beside the files, ``files.txt`` gives each file's size and sha256, and
``run.txt`` the run that made them: the commit (marked when the working tree
had changes), the build folder, the date, every source database and view
with its sha256, the read-back figures and the time of each step.

A few things an integrator would not expect:

- The kit's extraction rules have a single RC corner, so the three SPEF files
  of a level are one extraction. The slice's three come from its three view
  sessions and differ only in their date line. The top's are copies of its
  final stage's SPEF.
- The SDC files are not the project's constraint files. Those compute each
  port delay from the mean clock arrival at the level's own registers with
  the sign-off command's SDC helper. We read them on the routed database with
  its parasitics and the tree built, as sign-off does, and write them out
  with OpenSTA, so each port delay names the register clock pin at the mean
  arrival as its reference pin. That register is chosen once, at SS, and
  kept at every corner, where sign-off chooses it again in each session, so
  a port path read from the written SDC can differ by a few ps from
  sign-off's. Times are in ps and capacitances in fF.
- The Liberty views leave the clock port without a driving cell, because
  ``write_timing_model`` would add the driver's delay (about 25 ps) to every
  arc. The SDC files keep the ``BUFx2_ASAP7_75t_L`` driver on every input.
- The fakeram macros have typical Liberty views only, so every timing figure
  through a macro, in the Liberty views as well, is an estimate.

Building the hand-off
---------------------

``make handoff`` builds the slice of each revision first and then each top,
so that a missing level stops only its own part. Every step runs again only
when the content of its inputs changes, as the flow's stages do. Before a
level's steps start, every source database and view that it needs is looked
for, and all that are missing are named in one message. The target then
fails and names each part that it could not build.

The abstract and the Liberty views are copies of the flow's views, so they
are held to the routed database that the netlists come from. The step fails
when the abstract's outline, a pin's name, direction or any of its shapes,
or a Liberty view's pin list differs from the database.

After the files are written, each level is read back as an integrator reads
it. The logical netlist, the SPEF and the SDC of each mode are read into
OpenSTA at SS and at FF, with the kit's Liberty and, at the top, the slice
views of the same revision. The step fails when the SDC names an object
that the netlist lacks, when a driver with loads has no parasitics, when
``check_setup`` reports a problem, or when an endpoint is unconstrained in
either mode. Its slack and slew figures go to ``run.txt`` and are not
judged there.

``make handoff-selftest`` feeds the hand-off six bad cases from
``tests/cases``, and each must fail with its own finding:

- a pin added at the slice's centre (``pin stray_input lies on no edge of
  the die``);
- chain 1 of the slice cut open after its 1,000th flop (``the chain from
  scan_in[1] ends after 1000 flops``);
- an empty typical Liberty view in a copy of the handed-over slice (``is
  missing or empty``);
- ``egr_valid`` and ``egr_sop`` swapped in a copy of the slice's abstract
  (``the abstract's shapes of egr_sop differ from the database's``);
- constraints whose reference pin is a register that the netlist lacks
  (``pin 'no_such_register/CLK' not found``);
- the slice's ``shift`` constraints with ``scan_en`` held high, which leaves
  the registers behind the clock gates unclocked (``unconstrained
  endpoints``).

Neither target is in CI, since both need routed databases.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Revision
     - Slice from
     - Top from
   * - ``base``
     - the flow's routed slice, ``build/rsq_slice`` (``final.odb``,
       ``final.gds``, ``views/``)
     - the flow's routed top, ``build/rsq_top`` (``final.odb``,
       ``final.gds``, ``final.spef``)
   * - ``eco``
     - the layout ECO's slice, ``build/rsq_slice_eco``, laid out as the
       flow lays out a level
     - the base top's database, DEF and SPEF, which the ECO leaves as they
       are, with its GDS streamed again around the ECO slice

The top always reads the slice from the views handed over beside it in the
same revision, so the ECO revision's top views and SDC files are written
against the ECO slice's Liberty. Any source can be named on its own
(``HANDOFF_SLICE``, ``HANDOFF_SLICE_ODB``, ``HANDOFF_TOP_DEF`` and so on in
``mk/handoff.mk``), and ``make handoff-slice REVISION=NAME`` builds one part
alone.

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

The slice figures are those of the base revision's handed-over pin order
(run handoff-1). The top's come from the hand-off's script run on
signoff-1's placed top in the same run, and route-5's routed top had the
same outline and pin counts. The slice pins are frozen for the ECO, and the
slice's abstract and pin order must carry the same sha256 in both
revisions.

West and east pins are listed from north to south, north and south pins
from west to east, and each position is the pin's centre along its edge,
from the south-west corner. The slice's pin order, summarised from north to
south:

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
     - Pins
     - From (um) to (um)
   * - West
     - 1 to 92
     - ``scan_en``, the register bus (``rbus_*``), ``flushing`` and
       ``release_time``, with ``scan_in[0]`` and ``scan_out[0]`` after
       ``release_time[3]``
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
       ``core_clk`` (99.804 um) and ``core_rst_n``, beside classify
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
nets in a checkerboard, 80 pads each in an array of 8 by 20.
``scripts/bumps.tcl`` generates the sources from the top's database into
``signoff/rsq_top_bumps.toml`` (``make bumps``), where sign-off reads them
for the static drop, and ``make check-bumps`` fails when the committed
sources are not what the final database gives. The drop figures hold only
for these sources, so a chip bump plan that feeds the top in another way
needs its own drop analysis.

The 2% static drop is shared out: 0.5% within a slice and 1.5% at the top,
since the drops of the two levels add. With these sources sign-off read
1.20% on ``VDD`` and 1.35% on ``VSS`` at route-5's top (run ir-5, run record
Static drop by sign-off), and 0.19% and 0.18% in the base slice of run
signoff-3 (0.46% and 0.42% in signoff-1's), 1.39% and 1.53% together.

Clocks at the slice pins
------------------------

``core_clk`` enters at the north edge of the top. The top's tree hangs each
slice clock pin where the top's insertion, plus the slice's own clock tree
delay from its Liberty view, reaches the registers' target (the plan,
section Clock distribution). The slice's clock pin loads 21.8 fF.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - Slice clock tree path in the base view, least and most (rising edge)
     - 233.6, 377.3 ps
     - 183.3, 294.3 ps
     - 151.7, 247.7 ps
     - handoff-1
   * - The same, in route-5's slice view
     - 291.0, 440.6 ps
     - 229.5, 335.3 ps
     - 193.3, 283.1 ps
     - route-5
   * - Slice insertion at the latest register, and the flops' spread
       (``make clock-report``)
     - 411.5, 87.8 ps (437.0, 102.1 ps in signoff-1)
     -
     -
     - signoff-3
   * - The same in route-5's slice
     - 500.7, 146.6 ps
     -
     -
     - route-5
   * - Slice clock pins on route-6's routed top, against their target of
       571 ps, ``u_slice0`` to ``u_slice3``
     - 40, 48, 66 and 101 ps early
     -
     -
     - route-6 (run record Slice budgets)

The tree builder has been given the slice's roots and gate outputs since
route-5 (the plan, section Clock distribution), and the base slice of
handoff-1 has 63.3 ps less insertion at SS. A top balanced to route-5's views
would therefore clock the new slices about 63 ps early. The top's tree must
be built against the views handed over here, and no routed top has been
built on them yet.

On route-6's routed top the slice pins spread over 61 ps at SS, and the
slices' registers sit 13 to 71 ps before the top's. On-chip variation on the
clock paths that a top register and a slice pin do not share adds about
60 ps at SS, which no balancing removes (Timing constraints and sign-off
configuration, section Clock offset between the levels).

Port budgets
------------

The top's port budgets are the specification's limits: 470 ps on the fabric
buses, 590 ps on the egress buses, 4.5 ns on the register port and 40% of
the period on the scan pins, each with a minimum of 0. The slice's budgets
are derived from what the top places between its registers or pins and the
slice, on route-6's routed top (Timing constraints and sign-off
configuration, section Slice port budgets). Every budget counts from the mean
clock arrival at the level's own registers.

.. list-table::
   :header-rows: 1

   * - Slice pins
     - Faces at the top
     - Budget in ``func``, max / min (ps)
   * - ``cell_*``, ``safe_*``, ``rbus_*`` inputs, ``core_rst_n``
     - selector, safe-time, register-bus and reset-tree registers at the
       slice's west edge
     - 500 / 25
   * - ``flushing``, ``release_time``
     - the FIFOs' registers beside the spine
     - 400 / 0
   * - ``rbus_ack``, ``rbus_rdata``
     - ``rsq_regs`` at the north end
     - 800 / 0
   * - ``egr_*``
     - the top's east pin through buffers, then the specification's 590
     - 680 / 0
   * - ``scan_in``, ``scan_out``
     - the scan stage registers at the north scan pins
     - 600 / 25 in, 600 / 0 out
   * - ``scan_en``
     - the north scan pin
     - held low by case analysis

In ``shift`` the egress pins take 4,000 ps plus the same 90 ps, ``scan_en``
takes 4,480 / 0 ps, and the other pins keep their ``func`` figures. The top
is timed against the slice's views, not against these budgets, so a slice
that uses less than its share leaves the rest to the top.

Two budgets are missed on route-6's routed top, the only top that has been
timed against them. The ``egrP_ready`` inputs present up to 762.7 ps against
680 (slice 3), which no budget closes, since the specification's 590 ps is
fixed. Hanging the slice clock pins 26 to 81 ps later closes it. The
``cell_data`` inputs of slice 0 present 789.4 ps against 500, because of a
1.6 ns slew at the slice pin, which the top's 320 ps slew limit closes.

Scan chains
-----------

Every scan flop is an ``SDFH`` that drives ``QN``, so each stage of a chain
inverts. Shift runs at 100 MHz on both clocks with ``scan_en`` and
``scan_mode`` high, and the chains are assigned to the scan pins as the
interface specification gives in section Scan. The synchronizer flops are
left off the chains.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Chains
     - Top ``scan_in`` bits
     - Flops a chain
     - Run
   * - ``rsq_slice``, each copy
     - ``core_clk``
     - 4
     - 4P to 4P + 3 for ``u_sliceP``
     - 2,064 (chain 0), 2,065 (chains 1 to 3)
     - handoff-1, base revision
   * - ``rsq_top``, through the slices
     - ``core_clk``
     - 16
     - 0 to 15
     - the slice chain with one stage flop at each end, 2,066 or 2,067
     - handoff-1, on signoff-1's placed top
   * - ``rsq_top``
     - ``core_clk``
     - 6
     - 16 to 21
     - 2,363 (16), 2,362 (17 to 21)
     - handoff-1, on signoff-1's placed top
   * - ``rsq_top``
     - ``reg_clk``
     - 1
     - 22
     - 120
     - handoff-1, on signoff-1's placed top

The top's chains are reordered by clock leaf after its tree, which keeps
each chain's flops and both its ends, so the lengths stand for the routed
top.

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
     - the spine budget, 500 ps max and 25 ps min

With ``scan_mode`` high each reset pin drives its reset tree past the
synchronizer. What every port does during each reset, and after it, is
given in the interface specification, sections Resets and The rsq_slice
partition.

The ECO revision
----------------

The ECO changes the handling of a late cell, one whose timestamp is already
behind the safe time. The base drops it and counts it. The ECO enqueues it
into the bucket of the safe time, so that it leaves at once, and counts it in
the same counter (``SLICE_DROP_LATE``). A late cell whose bucket would alias
an older one, because the safe time is ``NUM_BUCKETS`` or more past the
release time, or that finds no free slot, is still dropped. The change
rewrites the enqueue bucket select (``rsq_bucket_select``) that addresses
the pointer macros, and adds no register. At RTL it adds 84 cells to that
module (run eco-1, run record Late-cell ECO).

It is made by a script on the routed base slice, from the spare gates and
free sites kept beside that module, and may add at most 150 cells and move
at most 400. The macros, the slice pins, the clock tree and the top are
frozen, so against the base revision:

- the slice's abstract and pin order are the same files;
- the slice's layout, netlists, Liberty views, parasitics and SDC files
  change;
- the slice's scan chains keep their flops and order, since the ECO adds no
  flop;
- the top's netlists, SPEF and pin order are the same files, and its GDS,
  Liberty views and SDC files change through the slice.

In run handoff-1 the layout ECO added 82 cells and removed 2, moved none,
and routed 142 nets again. The ECO slice's abstract, pin order and scan
chain table came out with the same sha256 as the base's. Its read-back gave
24.5 ps of setup at SS and -3.0 ps of hold at FF (base: 23.0 and -2.7 ps).

Open misses
-----------

Each miss is given with the run that measured it. The slice of run
route-18, on the present RTL, says SIGNOFF PASS in its whole sign-off run
under the release bars, as those of runs signoff-3 and signoff-4 did on the
earlier RTL. The last whole
sign-off run of the top is route-3's; signoff-4's top was stopped at the
end of its global route (run record Signoff-4).

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Run
   * - Top levels
     - no top built with the signed-off slice of signoff-3 has been signed
       off
     - PASS
     - route-3
   * - Top mutants
     - 24 of 30 caught, listed as a fault of the command: three proofs stop
       at its time limit
     - 26 of 30
     - route-3, sign-off, and CI
   * - Top setup, ``func`` at SS
     - -104.0 ps on 74 endpoints; -237.9 ps of output setup on
       ``scan_out[12]``
     - no negative slack
     - route-3, sign-off
   * - Top setup and hold, flow's SPEF
     - setup -106.8 ps (TNS -1,348 ps), worst ``egr3_ready`` into slice 3;
       hold -64.8 ps
     - no negative slack
     - route-6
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
   * - Top macros
     - the slice's abstract differs from the one the top was built with, by
       0.9 um of obstruction at the south edge
     - views agree
     - route-3, sign-off
   * - Top floorplan, ``bus_heights``
     - the first pin of each fabric bus 0.024 um above its FIFO group
     - inside the group
     - route-3, ``make check-floorplan-top``
   * - Flat timing across the levels, SS / FF
     - setup -510.7 ps (``cell_data`` into slice 0), hold -102.5 ps
     - no negative slack
     - budgets-6 (run record Slice budgets)
   * - ECO slice equivalence in sign-off
     - one ECC check bit outside the ECO undecided at the check's limit;
       ``make eco-layout-equiv`` proves all 18,509 outputs equal
     - proved
     - eco-3
   * - Hand-off of the top, both revisions
     - not built: no routed top exists for the present flow
     - built
     - handoff-1
