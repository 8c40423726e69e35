Timing constraints and sign-off configuration
=============================================

Vavau-RSQ is timed as two hardened levels, the slice partition ``rsq_slice``
(placed four times) and the top ``rsq_top``, each in a functional mode
(``func``) and a scan-shift mode (``shift``). Every level and mode has its own
SDC in ``constraints/``, and every level has a sign-off configuration in
``signoff/`` that names those SDCs, its macros, its clock-domain crossings and
its scan ports. The SDCs are in ps and fF, the units of the ASAP7 Liberty
files.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - ``func``
     - ``shift``
     - Relation
   * - ``core_clk``
     - top and slice
     - 1176 ps (850 MHz)
     - 10000 ps
     -
   * - ``reg_clk``
     - top
     - 10000 ps
     - 10000 ps
     - asynchronous to ``core_clk``

Every clock has 35 ps of setup and 8 ps of hold uncertainty in both modes.

- ``func`` holds ``scan_en`` and ``scan_mode`` low.
- ``shift`` holds ``scan_mode`` high at the top, the test mode in which each
  reset pin drives its reset tree past the reset synchronizer (the interface
  specification, section Ports of rsq_top). ``scan_en`` is free, because a
  test shifts and captures on the same 10 ns clock. Every scan flop is timed
  from its scan input and from its data input, every clock gate passes the
  clock to its registers, and ``scan_en`` is timed to the ``SE`` pins of the
  scan flops and clock gates against its port budget.

The flow builds with the ``func`` SDC and frees both test controls, so that
repair buffers their nets and repairs hold on the shift paths. It takes the
setup of both out of repair, since ``shift`` times ``scan_en`` at 10 ns and
sign-off holds ``scan_mode`` in both modes. After global placement it reads
each mode's own SDC on the placed design, as sign-off does, and stops on an
unconstrained endpoint in either.

The clocks are ideal until the tree is built. Each SDC propagates them once
``::clock_tree_built`` is set, so the flow sources the same file again after
clock tree synthesis, with ``::clock_tree_built 1``, ahead of timing repair.
Every port budget is given through ``at_mean_arrival`` from the sign-off SDC
helper, which before the tree names only the clock and after it adds the
register nearest the mean clock arrival as the reference pin. A port budget
therefore always counts from the mean arrival at the level's own registers.
Sourcing the file several times in one session is safe, because the port
delays never change clock.

On-chip variation
-----------------

- 5% early and late on every cell and net delay.
- 10% early and late on the cell delays of the fakeram macros, whose Liberty
  is typical only. Every figure on a path through a macro is an estimate.
- At the top, ``rsq_slice`` is read from its own slow, typical and fast views
  and takes the 5% derate.

Port environment
----------------

Every input, clocks included, is driven by ``BUFx2_ASAP7_75t_L`` and every
output drives 10 fF. The hand-off views must be written with
``::writing_views`` set to 1, which leaves the clock ports undriven, because
``write_timing_model`` adds the clock driver's delay (about 25 ps) to every
arc of the view and the top would then read hold at the slice pins too
optimistically.

Top port budgets
----------------

These are the specification's limits. Every clocked port also has a minimum
delay of 0, so it keeps its hold check against its clock.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` (ps)
     - ``shift`` (ps)
   * - ``fab*`` in and out
     - ``core_clk``
     - 470
     - 4000 (40%)
   * - ``egr*`` in and out
     - ``core_clk``
     - 590
     - 4000 (40%)
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - ``reg_clk``
     - 4500
     - 4500
   * - ``scan_en``, ``scan_mode``, ``scan_in[21:0]``, ``scan_out[21:0]``
     - ``core_clk``
     - 470.4 (40%)
     - 4000 (40%)
   * - ``scan_in[22]``, ``scan_out[22]``
     - ``reg_clk``
     - 4000 (40%)
     - 4000 (40%)
   * - ``core_rst_n``, ``reg_rst_n``
     - none in ``func``, their own in ``shift``
     - at most 1176 from the pin
     - at most 1176 from the pin, with an input delay of 0

Slice port budgets
------------------

Every slice pin faces the top, which launches or captures the same signal on
its own register or pin. A slice budget counts from the slice's own register
mean, with the clock ideal at the slice pin, so the top's share of a path is
its register's or pin's delay to the slice pin plus the offset between the
top's clock at that register and the slice's. We derive the budgets from the
placed and routed paths of route-6's top (the flow's SPEF, the route-5
slice's views) with ``make slice-budgets``, which runs
``scripts/slice_budgets.tcl`` on both levels:

- On the slice it measures the register mean behind the clock pin, less
  the clock's arrival at the pin. Route-5's slice gives 466.0 ps late and
  408.6 ps early at SS, 276.2 and 242.8 ps at FF.
- On the top it takes, for each port group of each slice copy, the worst
  setup path at SS and the worst hold path at FF, and reads the clock at the
  slice pin and at the top register, the top's cell and wire delay to or from
  the slice pin, the slew there, and the delay that this presents to the
  slice.

With ``BUDGET_TOP_ODB`` naming a placed database and ``BUDGET_TOP_SPEF=estimate``
it times the top on the flow's wire estimates instead.

The slice's constraints launch an input late from their reference and
capture early, so a setup check into the slice is no looser than the top's
own when the reference is the slice pin's early arrival plus the slice's
late register mean. A hold check pairs the late pin arrival with the early
mean, and an output check the other way round. The presented delay is the
arrival at the slice pin less that reference for an input, and the period
less setup uncertainty, the pin's arrival and the path's slack for an output.
At FF the same figures are the largest minimum delays that the slice may
assume.

Budgets and route-6
~~~~~~~~~~~~~~~~~~~

Figures are in ps, for the worst of the four copies (named), setup at SS and
hold at FF. The slice keeps the period less 35 ps of uncertainty less its
budget. The margin is what the budget leaves beyond route-6's presented
delay, and the slice's own slack is route-5's slice under the new budgets.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Top path
     - Clock at slice reference, top register (SS)
     - Top cell and wire delay, SS / FF
     - Budget, max / min
     - Slice keeps
     - Route-6 presents, max / min
     - Margin, max / min
     - Slice slack, SS / FF
   * - ``cell_*``
     - port selector ``cell_data`` register at the slice's height
     - 937.9, 1002.3 (slice 0)
     - 724.9 (slew 1661) / 38.8
     - 500 / 25
     - 641
     - 789.4 (slice 0) / 33.5 (slice 1)
     - -289.4 / +8.5
     - +181.7 / +17.5
   * - ``safe_*``
     - ``safe_last`` register of the slice's selector
     - 883.1, 1060.1 (slice 3)
     - 338.1 (slew 689) / 39.1
     - 500 / 25
     - 641
     - 515.1 (slice 3) / 33.5 (slice 1)
     - -15.1 / +8.5
     - +340.5 / +25.8
   * - ``rbus_*`` in
     - register bus stage in ``rsq_regs``, north end
     - 883.1, 975.2 (slice 3)
     - 535.8 (slew 2395) / 69.2
     - 500 / 25
     - 641
     - 627.9 (slice 3) / 60.9 (slice 1)
     - -127.9 / +35.9
     - +343.9 / +36.8
   * - ``core_rst_n``
     - branch register of the core reset tree
     - 883.1, 1058.8 (slice 3)
     - 352.7 (slew 709) / 47.3
     - 500 / 25
     - 641
     - 528.4 (slice 3) / 43.9 (slice 1)
     - -28.4 / +18.9
     - +362.4 / +53.9
   * - ``flushing``, ``release_time``
     - ``flushing_seen`` and the FIFOs' ``hold_release`` registers
     - 939.7, 882.8 (slice 0)
     - 257.1 / 68.0
     - 400 / 0
     - 741
     - 312.1 (slice 0) / -56.8 (slice 2)
     - +87.9 / -56.8
     - +307.8 / +80.1
   * - ``rbus_ack``, ``rbus_rdata``
     - ``merged_rdata`` in ``rsq_regs``, north end
     - 939.7, 880.9 (slice 0)
     - 707.1 / 72.8
     - 800 / 0
     - 341
     - 758.3 (slice 0) / -12.1 (slice 2)
     - +41.7 / -12.1
     - +168.9 / +59.5
   * - ``egr_valid``, ``egr_sop``, ``egr_data``
     - port buffer to the top's east pin, then the specification's 590
     - 939.7, 892.5 (slice 0, the top's early mean)
     - 81.8 / 21.5
     - 680 / 0
     - 461
     - 593.7 (slice 0) / 5.5 (slice 2)
     - +86.3 / +5.5
     - +172.3 / +43.8
   * - ``egr_ready``
     - the top's east pin after the specification's 590, input buffer
     - 883.1, 1011.6 (slice 3, the top's mean)
     - 44.2 after the 590 / 27.4
     - 680 / 0
     - 461
     - 762.7 (slice 3) / 30.3 (slice 0)
     - -82.7 / +30.3
     - +1.7 / +7.7
   * - ``scan_in``
     - ``u_scan_head``, at the north scan pins
     - 883.1, 1049.1 (slice 3)
     - 409.7 (slew 685) / 52.8
     - 600 / 25
     - 541
     - 575.6 (slice 3) / 44.0 (slice 1)
     - +24.4 / +19.0
     - +382.1 / +15.7
   * - ``scan_out``
     - ``u_scan_tail``, at the north scan pins
     - 931.6, 867.9 (slice 1)
     - 339.9 / 123.9
     - 600 / 0
     - 541
     - 399.2 (slice 1) / -23.9 (slice 2)
     - +200.8 / -23.9
     - +382.4 / +27.5

``scan_en`` comes from the top's pin and is timed in ``shift`` only. Its
budget is the specification's 40% of the period plus 480 ps of wire down the
die, 4480 ps in ``shift``. In ``shift`` every other budget is the same
register path at a 10 ns period, so the scan and spine figures stay as in
``func``, and the egress pins take the specification's 4000 ps plus the
same 90 ps.

How the budgets follow:

- Spine inputs. The top's delay from a selector, bus or reset register is
  87 to 357 ps wherever the wire into the slice is buffered (slew under
  520 ps), and we allow 350 ps plus 50 ps of clock offset and 100 ps of
  margin. The slice's worst spine input, ``cell_valid`` into the enable of
  its data clock gate, still has 181.7 ps at 500.
- Spine and register-bus outputs. ``release_time`` is captured at the top's
  FIFOs beside the spine (at most 257 ps), and the register bus returns to
  ``rsq_regs`` at the north end (707 ps from slice 0), so they get 400 and
  800 ps.
- Egress. The specification's 590 ps, the top's port path (44 ps in, 82 ps
  out) and 46 ps of clock offset give 680 ps. ``egr_ready`` cannot take more,
  since it gates the enables of the egress clock gates, whose clocks run
  about 170 ps ahead of the slice's mean, and at 680 the slice keeps 1.7 ps.
- Scan. The scan pins now face the stage registers, so the budget is the
  register's path to the lowest slice (410 ps) plus the clock offset, 600 ps
  in place of the 950 ps that the top's pin budget and its wire needed.
- Hold. Every spine and scan input leaves a top register, and the least
  presented minimum is 33.5 ps (slice 1, clock to output and a short wire),
  so the slice assumes 25 ps. Route-5's slice then meets hold at every input
  (it missed by 9.3 ps at ``scan_in[2]`` with 0 ps). ``egr_ready`` comes
  from a top pin and keeps 0. The outputs keep 0, since the top captures
  them in its own registers and pads its own hold paths. The negative
  minima above are hold misses of route-6's top, which has had no hold
  repair on its SPEF yet.

The budgets stand in the slice's sign-off configuration, whose port entries
hold both SDCs to them. The top is timed against the slice's views, not
against these budgets, so a slice that uses less than its share leaves the
rest to the top.

Clock offset between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The offset has two parts. One is how far the tree hangs each slice from the
top's registers, taken midway between early and late arrivals. The other is
on-chip variation on the clock paths that a top register and a slice pin do
not share, about 60 ps at SS, which the slice's constraints cannot see, since
they take the clock as ideal at the pin. No balancing removes the second
part, so the budgets carry it.

.. list-table::
   :header-rows: 1

   * - Slice
     - Clock pin, early / late (SS)
     - Slice reference for inputs (SS)
     - Offset from the top's late mean, 1011.6 (SS)
     - Of which the tree, midway (SS)
     - Offset (FF)
   * - 0
     - 471.9 / 531.1
     - 937.9
     - 73.7
     - 13.3 early
     - 2.8
   * - 1
     - 464.9 / 523.0
     - 930.9
     - 80.7
     - 20.8 early
     - 7.2
   * - 2
     - 448.4 / 505.2
     - 914.4
     - 97.2
     - 38.0 early
     - 11.0
   * - 3
     - 417.1 / 469.9
     - 883.1
     - 128.5
     - 71.3 early
     - 6.8

The tree stage hung every slice pin within 7 ps of its 571 ps target, the
registers' 1011.6 ps less the view's clock tree delay of 440.6 ps. On the
routed top the registers' late mean is still 1011.6 ps, but the slice pins
arrive 40, 48, 66 and 101 ps before the target, since their long trunks of
``BUFx12`` buffers, estimated on M5, routed faster. The routed figures also
bound where each slice may hang. Moving a slice later lowers what its inputs
present and raises what its outputs need, one for one at SS. ``egr_ready``
needs slices 0 to 3 moved 26, 33, 50 and 81 ps later, and the outputs allow
42 (slice 0's register-bus return), 99, 114 and 115 ps. In midway terms
each slice's registers should sit 13 to 28 ps after the top's, where route-6
has them 13 to 71 ps before.

Misses on route-6
~~~~~~~~~~~~~~~~~

- ``egr3_ready`` into slice 3, -106.8 ps in the flow's report (-109.6 ps in
  the budget session). The specification's 590 ps, the top's 44 ps port
  path and slice 3's 128.5 ps clock offset present 762.7 ps, and the slice
  takes at most 681.7 ps. No budget closes it, since the specification's part
  is fixed and the slice has 1.7 ps left, and the 60 ps of on-chip
  variation alone would exceed it with a balanced tree. Moving slice 3's
  clock pin 81 ps later closes it, and slices 0 to 2 need 26, 33 and 50 ps,
  which delay buffers on each slice trunk give (section Clock offset between
  the levels). A register at the top's east pin would also close it, at one
  more beat in the ready loop, which the slice's credit count does not allow
  for. On route-6's database after the tree, with today's fitted wire
  estimates, the four ``egr_ready`` pins present 676 to 762 ps.
- The slice's scan inputs. The 950 ps budget is replaced by 600 ps from the
  stage registers, and the -9.3 ps hold miss at ``scan_in[2]`` closes with
  the 25 ps minimum (+15.7 ps on route-5's slice).
- ``cell_data`` into slice 0's ``beat_data``, -157.8 ps in flat timing of
  route-3 and -510.7 ps in flat timing of route-6 at SS (-230.4 at TT,
  -20.6 at FF). The top drives ``cell_data[55]`` from a ``BUFx3`` over a net
  of 72.5 fF that reaches the slice pin with 1.61 ns of slew and 532 ps of
  wire delay. The first cell inside is one of two ``HB4xp67`` hold buffers,
  which the slice's hold repair added at the pin with its 0 ps minimum, and
  at that slew it takes 599 ps. The slice's scalar view hides this, so the
  top's own timing read +22.8 ps there. The 320 ps slew limit at the slice
  pins and slice 0's 64 ps clock offset close it, since the ``cell_data``
  paths with under 520 ps of slew present at most 423 ps against 500. The
  slew is there from placement. On route-6's database after the tree, slice
  0's cell inputs already present 580.0 ps at 875 ps of slew.
- The 25 ps minimum does not keep every hold buffer off the slice's input
  pins. ``cell_data[501]`` has none and reads +17.5 ps at FF, above the
  slice flow's 10 ps hold margin, but ``cell_data[55]`` reads -0.2 ps
  without its two buffers, so a rebuilt slice can still place one there.
  Behind 320 ps of slew its delay is smaller than the 599 ps above, but we
  have not measured it. Keeping hold cells off nets that an input port
  drives, or a tighter slew limit at the slice pins, would remove the
  hazard.

The top's constraints gain one line, the kit's 320 ps slew limit set on the
whole design, which the slice views' pins otherwise lack. On route-6 it
lists 1,157 slice pins over the limit at SS, worst 2,395 ps at slice 3's
``rbus_wdata[17]``.

Flat timing of route-6
~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` ran on route-6's routed top (the flow's SPEF and a
netlist written from its database) with the route-5 slice's routed netlist
and SPEF, one SPEF for every corner. Figures in ps, with the constraints of
commit b7e61e8, before these budgets.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - ``func``
     - SS
     - -510.7
     - -16,346
     - -88.6
     - -2,821
   * - ``func``
     - TT
     - -230.4
     - -1,739
     - -89.0
     - -19,626
   * - ``func``
     - FF
     - -20.6
     - -29
     - -102.5
     - -64,857
   * - ``shift``
     - SS
     - +651.8
     - 0
     - -58.9
     - -724
   * - ``shift``
     - TT
     - +774.6
     - 0
     - -66.4
     - -5,819
   * - ``shift``
     - FF
     - +852.3
     - 0
     - -83.2
     - -31,140

Across the slice boundaries, the worst setup paths in ``func`` are all
selector ``cell_data`` registers into ``beat_data`` of slice 0 (-510.7 to
-202.0 ps at SS) and one of slice 3 (-242.7 ps), each through hold buffers
at the slice pin. The worst hold paths are slice 2's last scan flops into
``u_scan_tail`` (-58.3 ps at FF) and its ``release_time`` into the FIFOs'
``hold_release`` (-31.5 ps). ``egr3_ready`` reads -59.8 ps flat, against
-106.8 ps at the top, because flat timing averages the port reference over
the slices' registers as well, and their early clocks pull it 59 ps earlier.
In ``shift`` the worst setup path is the register-port crossing under its
1176 ps bound (+651.8 ps).

Exceptions
----------

The slice has no exception beyond the case analysis of ``scan_en`` in
``func``. Every exception of the top is listed here, and each has its reason
beside it in the SDC.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - ``func``
     - Defines the mode. Every scan register takes its data input, and every
       clock gate follows its functional enable.
   * - ``set_case_analysis`` on ``scan_mode``, 0 or 1
     - both
     - Defines the mode. In test mode each reset synchronizer is bypassed.
   * - ``set_max_delay 1176 -ignore_clock_latency`` from ``core_rst_n`` and
       ``reg_rst_n``
     - both
     - The reset pins are asynchronous. The bound keeps the assertion within
       one core period of every synchronizer, and in test mode of every
       reset-tree root. In ``shift`` each pin also has an input delay of 0 on
       its own clock, because through the bypass it is a register's data
       input, which OpenSTA counts as unconstrained behind a pin with no
       input delay.
   * - ``set_false_path -hold`` from ``core_rst_n`` and ``reg_rst_n``
     - both
     - Hold has no meaning on an asynchronous pin.
   * - ``set_max_delay 1176 -ignore_clock_latency`` from ``reg_clk`` to
       ``core_clk`` and back
     - both
     - Every such path ends on a synchronizer or on a held word (see below).
       The bound replaces the clock relation, which does not exist, and keeps
       each held word settled before its qualifier can be seen. In ``shift``
       the bounds start at the registers of each clock, so that ``scan_en``
       is timed at the ``SE`` pins of the ``reg_clk`` chain against the
       ``reg_clk`` edge of the same tester cycle, with its hold from a
       minimum input delay of 0 on ``reg_clk``.
   * - ``set_false_path -hold`` between ``reg_clk`` and ``core_clk``
     - both
     - Hold has no meaning between asynchronous clocks.

Both bounds equal the specification's limit on any maximum delay, 1176 ps.
No false path or clock group removes a bound.

Register-port crossing
----------------------

The register port is carried into ``core_clk`` once, in ``rsq_reg_cdc``:

- ``request`` (``reg_clk``) reaches the core side through a two-flop
  ``rsq_sync``, and ``acknowledge`` (``core_clk``) returns the same way.
- ``hold_write``, ``hold_addr`` and ``hold_wdata`` are loaded with the rising
  request and stay until the acknowledge returns. The core side copies them
  under ``take_request``, which follows from the synchronized request, at
  least two core edges after the request can first be sampled.
- ``read_hold`` is loaded in the core cycle that raises ``acknowledge`` and is
  copied into ``reg_rdata`` under the synchronized acknowledge.

The 1176 ps bound is shorter than either qualifier's delay, so each held word
is settled when it is copied. The crossing entries of the top are:

.. list-table::
   :header-rows: 1

   * - Scheme
     - Modes
     - From
   * - ``other``
     - ``shift``
     - ``core_rst_n``, ``reg_rst_n`` (bypassed in test mode)
   * - ``reset``
     - ``func``
     - ``core_rst_n``, ``reg_rst_n``
   * - ``synchroniser``
     - all
     - ``request``, ``acknowledge``
   * - ``qualified``
     - all
     - ``hold_write``, ``hold_addr``, ``hold_wdata``, ``read_hold``

The slice has one clock and no asynchronous input, so it has no crossing
entry.

Scan
----

The RTL declares the scan ports and leaves them unconnected, and the flow
swaps and stitches the scan registers after synthesis. Both configurations
list the scan ports under ``[[inserted]]`` at stage ``layout`` and hold
``scan_en`` at 0 (and ``scan_mode`` at 0 at the top), so equivalence and gate
simulation compare the functional netlist.

Structure
---------

Only ``SLICE_CTRL`` bits 1 and 0 take write data, so ``rbus_wdata`` bits 31 to
2 are unread inputs of the slice and are listed under ``[[allow]]``. A netlist
from before scan stitching also shows unread scan inputs, constant scan
outputs and undriven scan-input pins. These go once the chains are stitched,
so they are not listed.

Slice views at the top
----------------------

At the top ``rsq_slice`` is a hardened block. Its views are read from the
slice's build folder, where the flow must write them:

.. list-table::
   :header-rows: 1

   * - View
     - Path
   * - Abstract
     - ``build/rsq_slice/views/rsq_slice.lef``
   * - Layout
     - ``build/rsq_slice/final.gds``
   * - Liberty, slow, typical and fast
     - ``build/rsq_slice/views/rsq_slice_ss.lib``, ``_tt.lib``, ``_ff.lib``

Each Liberty view is written in a session with that corner alone, because with
several corners loaded the fast view takes the slow clock-to-output and hides
hold at the top. The folder is the configuration's variable ``slice``, so a
run of the top can be pointed at other views with ``-D slice=FOLDER``, for
example to judge the paths across the slice pins in an early run.

Continuous integration
----------------------

``make ci`` runs these steps, each to the end even after an earlier one has
failed, and prints the time of each. A ``signoff`` step fails on a non-zero
exit or on a last line other than a PASS, OPEN or PARTIAL verdict. The slice
flow runs in one lane and the other steps in a second lane beside it, each
tool with four threads, once the unpacked Liberty cache that both lanes read
has been made.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
   * - ``libraries``
     - the flow's unpacked Liberty cache
   * - ``bench_top``, ``bench_slice``
     - ``signoff run --only lock,design,bench`` at each level
   * - ``latency``
     - ``make test``: the bench runs with the latency probes, and their bad
       cases
   * - ``flow_slice``
     - ``make ci-flow``: the slice through global placement, with the
       unconstrained-endpoint check in both modes, the floorplan check and
       both checks' self-tests
   * - ``synth_top``
     - ``make synth-top``
   * - ``early_slice``
     - ``signoff run --early`` on the slice's placed database
   * - ``early_top``
     - ``signoff run --early`` on the top's synthesized netlist

``CI_MUTANTS=1`` adds the mutant check to both bench steps. It is off until
the testbench passes.
