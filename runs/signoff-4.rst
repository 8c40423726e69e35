Signoff-4
=========

The fourth whole ``make signoff``, and the first with the release bars:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

at commit 7bc10b8, from an empty build folder on the present build machine
(15 cores, 48 GB), with the thread split of ``mk/signoff.mk`` and
``mk/signoff_eco.mk`` (slice flow 10 threads, top placement 4, top flow 8,
ECO layout 3, slice sign-off runs 4 cores, top sign-off 12). Beside it ran
three jobs of our own, each on cores that the run left free: the top's
mutants check alone (2 cores), a trial of routing the ECO's nets alone (4
threads, stopped), and the top's tree and global route with the flow
changes of section Top tree trial (3 threads). Each is described below.

Steps
-----

From the run's summary (``build/signoff/steps.txt``), seconds from the
run's start:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall
     - Started at
     - Last line
   * - ``top_synth``
     - pass
     - 112 s
     - 0 s
     - SLVT share 16.0% (limit 28%)
   * - ``reset_xcheck``
     - pass
     - 140 s
     - 0 s
     - XCHECK PASS rsq_top
   * - ``latency``
     - pass
     - 250 s
     - 0 s
     - 2 of the latency bad cases rejected, 0 not
   * - ``slice_place``
     - pass
     - 312 s
     - 0 s
     - place views written
   * - ``top_place``
     - pass
     - 1,337 s
     - 312 s
     - global route usage 20.82%, overflow 0
   * - ``flow_slice``
     - pass
     - 4,966 s
     - 312 s
     - views at FF written
   * - ``scan_slice``
     - pass
     - 45 s
     - 5,278 s
     - SCAN SHIFT PASS rsq_slice: 4 chains of 2064 or 2065 flops
   * - ``floorplan_slice``
     - pass
     - 9 s
     - 5,323 s
     - 27 passed, 0 failed
   * - ``clock_slice``
     - FAIL
     - 6 s
     - 5,332 s
     - ``Terminated``: killed by a ``pkill`` of ours aimed at the trial's
       slice stage, whose command line it matched; not a result of the
       design (section Clock report of the slice)
   * - ``signoff_slice``
     - pass
     - 1,972 s
     - 5,278 s
     - SIGNOFF PASS rsq_slice: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults

   * - ``eco_layout``
     - pass
     - 4,539 s
     - 5,338 s
     - 82 cells added, 2 removed, 0 moved; ECO views written (3 threads,
       beside the top's flow and the slice's sign-off run)
   * - ``scan_eco``
     - pass
     - 36 s
     - 9,877 s
     - SCAN SHIFT PASS on the ECO slice
   * - ``eco_equiv``
     - pass
     - 199 s
     - 9,877 s
     - equal to the patched RTL; the base RTL rejected on the 9 outputs of
       the select module
   * - ``signoff_eco``
     - FAIL
     - 2,223 s
     - 9,877 s
     - SIGNOFF FAIL rsq_slice_eco: 29 passed; failed: equiv (the listed
       undecided ECC bit, which the release bars do not let stand open)
   * - ``flow_top``
     - FAIL
     - 7,586 s
     - 5,278 s
     - stopped by us at the start of detailed routing (section The top)
   * - ``signoff_top``, ``bumps``, ``scan_top``, ``floorplan_top``,
       ``clock_top``, ``vt_share``
     - FAIL
     - 0 s
     - 12,864 s
     - not run, since they need ``flow_top``
   * - ``flat_timing``
     - FAIL
     - 1 s
     - 12,864 s
     - no routed top: ``inputs: 1 missing``
   * - total (wall)
     -
     - 12,865 s
     -
     -

Slice stages
------------

From ``build/rsq_slice/logs/STAGE.time`` (10 threads from the tree on):

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall
     - Peak memory
   * - synthesis, floorplan, global and detailed placement, placed views
     - 54 + 16 + 115 + 105 + 21 s
     - 1.6 GB
   * - tree and its repair
     - 87 + 102 s
     - 1.5 GB
   * - global route and repair
     - 469 s
     - 2.5 GB
   * - detailed route
     - 2,157 s
     - 22.5 GB
   * - routed ECO: repair, then detailed route
     - 92 + 1,768 s
     - 22.5 GB
   * - final stage, GDS, views at SS, TT and FF
     - 118 + 13 + 159 s
     - 1.5 GB

The slice's routed ECO repaired 16 hold endpoints (worst -8.6 ps before,
+10.1 ps after, 100 cells added, 1,393 nets routed again) and its route took
82% of the full route's time, as in signoff-2 and signoff-3. The top's tree
stage waits for the slice's routed views, so the slice's routed ECO delays
the top by its whole length.

Slice sign-off under the release bars
-------------------------------------

The slice's run says SIGNOFF PASS with ``--release``: nothing is open. Its
figures are those of signoff-3, from the same commit's flow on an empty
build folder: setup +19.3 ps at SS (func), hold +9.0 ps at FF, shift mode
+5.43 ns setup, port skew 53.4 ps, clock slew 36.9 ps, static drop 0.19%,
power 63.82 mW, 0 router and 0 DRC violations, utilization 54.9%.

Clock report of the slice
-------------------------

The run's ``clock_slice`` step was killed after 6 s by our own ``pkill``
(its make recipe held the string we matched). The same command was then run
by hand in the run's checkout and build folder, after the run's step had
failed:

.. code-block:: text

   make clock-report LEVEL=rsq_slice ODB=build/rsq_slice/final.odb     # 2 min 3 s

Every mode and corner passed: 8,259 flops, 2,142 clock buffers, 12 clock
gates, worst tree slew 195.5 ps at SS against 320 ps, insertion 411.5 ps at
SS (305.2 ps at TT, 247.4 ps at FF), skew over the flops 87.8 ps at SS, 1,709
hold buffers. The run's summary keeps the FAIL.

The top
-------

Top stages (8 threads from the tree on; placement on 4 beside the slice):

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall
     - Peak memory
   * - synthesis, floorplan, global and detailed placement
     - 112 + 26 + 634 + 678 s
     - 4.9 GB
   * - tree and its repair (from the slice's routed views)
     - 486 + 454 s
     - 3.4 GB
   * - global route (50 min 4 s of routing) and repair
     - 6,549 s
     - 6.3 GB

The top's tree stage started at 5,278 s, when the slice's routed views were
written, and its global route ended at 12,817 s. Its summaries:

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree's repair
     - After global route and repair
   * - worst setup slack, SS
     - -57.5 ps (``egr3_ready`` into slice 3; all four ``egr_ready`` pins
       miss)
     - -169.8 ps (``g_group[0]``'s out lane 5 into ``g_port[2]``'s
       ``cell_data[322]``); ``egr_ready`` -57.8 to -58.1 ps
   * - total negative setup slack, SS
     - -333.0 ps
     - -659.7 ps
   * - worst hold slack
     - +4.1 ps
     - -98.0 ps (TNS -2,531.6 ps; the global route repairs no hold)
   * - hold buffers
     - 7,835 (984 added by the tree's repair)
     - 7,835
   * - worst slew against 320 ps
     - 533.2 ps at a FIFO macro's ``addr_in[3]``
     - 972.3 ps at ``_064688_/B``
   * - register target of the tree
     - 1,034.9 ps, set by the four slices (1,035.5 ps each: tap at 610.1 ps,
       45.2 um of trunk, view 349.2 ps)
     -

With setup 170 ps short, hold 98 ps short and slews three times the limit,
the top was stopped as its detailed route began (the routed ECO would have
had to mend all of it, and at 84% of a full route's time a routed ECO of the
top does not fit the time either). Its machine went to the detailed route
of the top of section Top tree trial, which reached global route with
better figures. The run therefore measured the slice and ECO parts whole
and the top up to global route.

Where the time goes
-------------------

The run's critical chain to the top's detailed route was: the slice's
placement (312 s), the slice's flow (4,966 s, of which the routed ECO 1,860
s), the top's tree and its repair (940 s), the top's global route (6,549 s).
That is 3 h 32 min before the top's detailed route, against the 6 h 30 min
that the whole run may take. The top's detailed route took 1 h 35 min to 120
violations in route-7, and its routed ECO, rerouting the whole top as the
slice's does, would take about as long again. Two causes stand out:

- The slice's routed ECO route (1,768 s, 82% of the full route) for 16 hold
  endpoints at -8.6 ps. The top waits for the slice's routed views, so this
  delays the whole top.
- The top's global route (50 minutes of routing in overflow rounds, then
  the repair). The trial below, with the same placement, routed in 15 min
  49 s on 3 threads without overflow rounds.

A trial of routing only the ECO's nets
--------------------------------------

The router reroutes the whole block in a routed ECO: its first pass takes as
long as a full route's (8 min 37 s on 10 threads for the slice's ECO), and
ends with 4,021 violations. We tried the way that the sign-off command's
closing notes (``signoff help closing``) describe: every net that keeps its wires becomes a special
net with its wires as special shapes and without its guides, so that only
the ECO's nets are routed, and the kept wires are put back afterwards
(``dbWire`` detach and attach). On a copy of this run's
``rsq_slice/5_eco_guides.odb`` on 4 threads, 37,267 nets were held in 5 s,
and 1,791 nets were left to route. The router's first pass still visited
every tile: 9 min 35 s on 4 threads (36 min 51 s of CPU against 80 min 25 s
for the stock ECO route), with 1,915 violations, and its second pass had run
for over 7 minutes when we stopped it to free the cores for the run. The
trial saves about half of the first pass's work, not the order of magnitude
that a routed ECO of the top needs, and it is not in the flow.

Top tree trial
--------------

Run clock-3: the top's tree stage and global route with the flow of commit
41ff4f4, from this run's placed top (``3_place.odb``) and routed slice
views, on 3 threads beside the run. Two changes, each at a cause that
clock-2 and this run showed:

- Tree nets of the builder's own buffers span at most 120 um in x plus y
  (``clock_net_span``): a longer net's loads are split across its box's
  longer side and each part gets a ``BUFx12`` at its centre. Clock-2's FIFO
  group 1 realignment net had spread 12 buffers over 42 by 158 um, and its
  routed 100 fF gave 509 ps of slew. Here three nets were split (128 to 139
  um), with 9 buffers.
- The slices hang later than the registers' target (``block_pin_late``):
  slice 0 by 40 ps, slices 1 to 3 by 75 ps. ``egr_ready`` into the slices'
  egress clock-gate enables needs the slice late, and the slices' outputs
  bound how late (route-6: 42 ps for slice 0's register-bus return, 99 to
  115 ps for the others; section Clock offset between the levels of the
  constraints). Since the slices' pins no longer set the registers' target
  alone, it fell from 1,034.9 to 995.8 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Signoff-4's top
     - Clock-3
   * - register target of the tree
     - 1,034.9 ps
     - 995.8 ps
   * - hold buffers
     - 7,835
     - 7,369
   * - setup after the tree's repair
     - -57.5 ps (``egr_ready``, four slices), TNS -333.0 ps
     - -11.4 ps (``egr0_ready`` only), TNS -11.4 ps
   * - hold after the tree's repair
     - +4.1 ps
     - -36.2 ps (TNS -366.4 ps)
   * - global route's routing, overflow rounds
     - 50 min 4 s (8 threads), rounds to remove overflow
     - 15 min 49 s (3 threads), no overflow rounds
   * - setup after global route
     - -169.8 ps, TNS -659.7 ps; ``egr_ready`` -58 ps
     - -42.3 ps, TNS -185.8 ps (out lanes into the port selectors'
       ``cell_data``); ``egr0_ready`` -13.1 ps
   * - hold after global route
     - -98.0 ps, TNS -2,531.6 ps
     - -57.5 ps, TNS -1,509.4 ps
   * - worst slew after global route
     - 972.3 ps
     - 541.4 ps
   * - wall time of the global-route stage
     - 6,549 s (8 threads)
     - 4,220 s (3 threads)

Both changes are in the flow from commit ed252a0 and have not been through a
whole run. The hold misses after global route lie in FIFO group 2's header
registers and scan inputs and in the link registers of group 1 (worst -48.3
ps at FF, ``g_group[2].u_in_fifo.g_header[26].header_stamp[4]``), which the
routed ECO is to repair. The worst slews (541.4 ps) lie on placement
buffers that carry one FIFO bank's read data to the four port selectors:
``place33605`` (BUFx3) drives the ``cell_data`` logic of all four ports
from ``g_group[0]``'s bank 0, and its far loads see 541 ps. The stage
repairs slew before its setup repair and incremental reroute and not after
them; whether those add the slew has not been checked. The out-lane setup
paths (-42.3 ps) cross the same span from the FIFO column to the port
selectors.

Other checks run beside it
--------------------------

- The top's mutants check alone, ``signoff run signoff/rsq_top.toml --only
  mutants`` on 2 cores (1,487 s): 24 of 30 caught, the same six survivors as
  the listed tool row.
- The shift-mode path from ``core_rst_n`` to the ``fab3_credit`` outputs,
  in OpenSTA on this run's synthesized top (``synth.v``, with the placed
  slice's SS view and the shift-mode constraints): ``report_checks -from
  core_rst_n -to fab*_credit* -unconstrained`` finds no path, and none to
  any output, while the same command finds the paths from ``core_rst_n`` to
  the reset synchronizers' registers. This is the flow's timer on the
  netlist before scan insertion, not the sign-off confirmation that the
  specification's item asks for.

Route-8
-------

Clock-3's globally routed top went into detailed routing on 8 threads at
06:18 (after signoff-4's top was stopped), with the flow of commit 41ff4f4.
Pin access took about 6 minutes, pass 0 30 min 29 s (22.8 GB peak) and pass
1 31 min 55 s (23.5 GB). The router's violations after each pass:

.. code-block:: text

   60698 16746 15182 1830 568 328 243 220 209 196 190 166 154 139 124

124 remained after pass 14, 1 h 52 min into the route, as route-7 had 120
after pass 15 on clock-2's top. The next 13 passes stayed between 123 and
213 (last: 123, 123, 213, 130, 129), so the route was stopped after pass 27,
at 2 h 23 min, as not converging. Its DRC report after pass 24
(``5_route_drc.rpt-24.rpt``) holds 123 violations, all of type ``Rect
Only``, 120 on M5 and 3 on M6, on 18 nets: the spine's trunk nets
(``clknet_spine_*``, 63) and the tap delay chains (``clknet_tapdelay_*``,
54), both on the spine's double-width rule, which ``insert_buffer`` passes
to the nets it adds, and 6 on other nets. The rule's M5 width (0.048 um)
is what the router cannot draw as plain rectangles at the trunks' turns and
vias; route-7's residue of 120 is likely the same, which has not been
checked. Taking M5 out of the rule (the trunk on M6 and M7, as the plan
draws it) and giving the delay chains no rule is the next change, not yet
tried. Routed timing was not read.

The ECO revision's top
----------------------

Its configuration (``signoff/rsq_top_eco.toml``, commit a469079) was read
by the command on its own (``--only design,lock``): the first design file,
the patched top's own with 13 bench runs, failed the design check (``13
runs (at most 12)``). ``make eco-top-design`` now takes the bench runs of
the ECO slice's design file, the 12 of the ECO slice's sign-off, and the
design check passes. ``--only bench`` on 2 cores then passed 16 of 16 items
in 160 s on the patched RTL at the top (egress 435.4 Gb/s). The generator
(``scripts/eco_design.py``) stops on a design file that names a path
missing from the patched copy: fed the top's design file with
``rtl/nothing.sv`` added, it failed with ``not in the copy``. Nothing else of
it has run, since it needs a routed top.

What is open
------------

- A whole run that reaches the top's sign-off run; at the present stage
  times it does not fit 6 h 30 min while the routed ECOs reroute whole
  blocks.
- The ECO revision's top (``signoff/rsq_top_eco.toml``, from commit a469079)
  has not been run.
- The ``clock_slice`` step's FAIL is ours, and its rerun by hand passed.
