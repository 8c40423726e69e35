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
- ``shift`` holds ``scan_en`` high, and at the top also ``scan_mode``, the
  test mode in which each reset pin drives its reset tree past the reset
  synchronizer (the interface specification, section Ports of rsq_top).
- Capture runs at the shift clock with ``scan_en`` low. ``func`` covers its
  data paths at a shorter period, and ``shift`` covers the reset bypass, which
  is the only path that ``scan_mode`` opens.

The clocks are ideal until the tree is built. Each SDC propagates them once
``::clock_tree_built`` is set, so the flow sources the same file again after
clock tree synthesis, with ``::clock_tree_built 1``, ahead of timing repair.
Every port delay is given through ``at_mean_arrival`` from the sign-off SDC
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
     - none
     - at most 1176 from the pin
     - at most 1176 from the pin

Slice port budgets
------------------

Every slice pin faces the top, so the slice budgets follow from what the top
places between its own registers or pins and the slice. We estimated the top's
share with OpenSTA on the slow LVT Liberty (SS, 0.63 V, 100 C), M5 at the
platform's resistance and capacitance per micron, and the 5% late derate:

- A spine register at the slice's height, a ``BUFx4`` driving 100 um to a
  ``BUFx2`` at the slice pin: 165 ps.
- A slice east pin to a top east pin through a ``BUFx4`` port buffer, 20 um of
  wire and the 10 fF load: 47 ps.
- A north scan pin to the west pins of the lowest slice, about 600 um
  repeated by ``BUFx8`` every 120 um: 430 ps.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - At the top
     - ``func`` (ps)
     - ``shift`` (ps)
   * - ``cell_valid``, ``cell_sop``, ``cell_data``, ``safe_time``,
       ``safe_valid``, ``rbus_req``, ``rbus_write``, ``rbus_addr``,
       ``rbus_wdata``, ``core_rst_n`` in, ``flushing``, ``rbus_ack``,
       ``rbus_rdata`` out
     - spine register at the slice's height
     - 300
     - 300
   * - ``egr_valid``, ``egr_sop``, ``egr_data`` out, ``egr_ready`` in
     - top east pin, 590 (40% in shift) plus 60
     - 650
     - 4060
   * - ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - top north pin, 40% plus 480
     - 950.4
     - 4480

- Spine ports. The 165 ps path, up to 30 ps between a port register and the
  mean clock arrival, and about 100 ps for detours and repair give 300 ps.
  The slice keeps 841 ps from pin to register, far more than its pin
  registers need, so the margin goes to the spine, which is the harder side.
  ``core_rst_n`` is synchronous at the slice, since it comes from a branch
  register of the top's reset tree, and takes the same budget.
- Egress ports. The egress bus runs from the slice's east registers straight
  to the top's east pins, so the slice output must meet the specification's
  590 ps plus the top's port buffer and wire (47 ps, 60 ps allowed). The slice
  keeps 491 ps from clock to pin. ``egr_ready`` is the same path reversed.
- Scan ports. The slice chains run straight to the top's north pins. In
  ``func`` the top's 470.4 ps and 480 ps of repeated wire leave the slice
  190.6 ps, enough for a chain-end register next to its pin and for the short
  path from a scan input pin to its first register, provided that the flow
  ends each chain on a register beside its pin. In ``shift`` the same wire is
  added to 4000 ps.
- Every minimum delay is 0. The top's wire only adds delay, so this is the
  conservative hold assumption at every slice pin.

These budgets stand in the slice's sign-off configuration and bind its SDCs.
The top is timed against the slice's views, not against these budgets, so a
slice that uses less than its share leaves the rest to the top.

Exceptions
----------

The slice has no exception beyond the case analysis of ``scan_en``. Every
exception of the top is listed here, and each has its reason beside it in the
SDC.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_case_analysis`` on ``scan_en``, 0 or 1
     - both
     - Defines the mode. ``scan_en`` selects the scan input of every scan
       register and opens every clock gate.
   * - ``set_case_analysis`` on ``scan_mode``, 0 or 1
     - both
     - Defines the mode. In test mode each reset synchronizer is bypassed.
   * - ``set_max_delay 1176 -ignore_clock_latency`` from ``core_rst_n`` and
       ``reg_rst_n``
     - both
     - The reset pins are asynchronous and have no input delay. The bound
       keeps the assertion within one core period of every synchronizer, and
       in test mode of every reset-tree root.
   * - ``set_false_path -hold`` from ``core_rst_n`` and ``reg_rst_n``
     - both
     - Hold has no meaning on an asynchronous pin.
   * - ``set_max_delay 1176 -ignore_clock_latency`` from ``reg_clk`` to
       ``core_clk`` and back
     - both
     - Every such path ends on a synchronizer or on a held word (see below).
       The bound replaces the clock relation, which does not exist, and keeps
       each held word settled before its qualifier can be seen.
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
       floorplan check and its self-test
   * - ``synth_top``
     - ``make synth-top``
   * - ``early_slice``
     - ``signoff run --early`` on the slice's placed database
   * - ``early_top``
     - ``signoff run --early`` on the top's synthesized netlist

``CI_MUTANTS=1`` adds the mutant check to both bench steps. It is off until
the testbench passes.
