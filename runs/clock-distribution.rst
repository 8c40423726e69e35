Clock distribution
==================

Route-6's top had about 1 ns of insertion at its registers at SS, 129.3 ps
of port skew in route-3's sign-off against the specification's 58.8 ps, and
17,623 hold buffers after its tree. Its registers were balanced to the
slices' flops, which sat behind a 571 ps clock-pin target at the far end of
trunks up to 790 um from the north pin and behind the slice's own 440 ps
view. The slice's insertion was itself 500.7 ps at SS (route-5, routed),
and every clock net of both levels ran on M2 to M4, at 44 to 47 ohm/um with
their vias.

We read both trees again with the project's clock report on the flow's
current wire estimate and with a short script, not kept in the repository,
that walks each register's clock path. The slice's free registers sat
behind a chain of nine BUFx12 delay buffers (``delaybuf_42`` to
``delaybuf_50``, 200 ps at SS) that the tree builder had put ahead of the
whole register tree to meet its 12 gated branches. Its flops were 7 to 15
stages from the pin.

Changes
-------

The plan's section Clock distribution derives each level's figures. In the
flow:

- The tree builder is given its nets (``-clk_nets``): the roots and every
  clock gate's output. It then hangs the gates high and leaves two delay
  buffers ahead of the free registers (63 ps) in place of nine.
- The register target is the 75% point of the free leaves only, and the
  gated branches are moved to it.
- Every clock net is routed on M5 and above (``clock_layers``), and the
  clock wires are estimated at 25 ohm/um until a routed level is fitted.
- Every register clock pin hangs within 45 um of its driver
  (``buffer_distant_sinks``).
- The memories' clock pins hang 75 ps ahead of the registers' target at
  both levels. A hung pin's trunk ends with a buffer beside the pin, and
  delay buffers go ahead of that buffer.
- At the top, a root at the spine's mid-height and a trunk of equal
  branches to one tap at each slice's clock-pin height, with a rule of
  double width and spacing (``flow/clock_spine.tcl``). Each tap feeds its
  slice and three branch points (spine, FIFO region, input strip), each
  with a free and a gated branch behind a lead of BUFx12 of its own. The
  root lead of the run record Top clock balancing is gone.
- At the top, the spine's buffers are held on free row sites, hung pins
  take only taps within 150 um, a last round of the leaf balancing only
  adds delay, and hold is repaired to 10 ps instead of 25.

Slice
-----

The tree stage and its repair on route-5's placed slice (build folder
``/var/cache/vavau-clk/rsq_slice``, 4 threads). The tree stage's log:

.. code-block:: text

   tree nets: 1 roots (core_clk), 12 clock gate outputs
   register clock pins out of reach: 6 leaf buffers added
   register target 380.5 ps
   leaf balancing, round 3: 1145 leaves, target 380.5 ps, worst 72.7 ps off, 28 delayed (22.2 ps a buffer), 0 moved up
   u_payload.g_group\[1\].g_data\[0\].u_data.u_macro: pin at 293.1 ps, target 305.5 ps, with delay buffers
   scan chains ordered by clock leaf: 6001 hops between leaves before, 1330 after

Figures from the project's clock report (``make clock-report``, func
mode, OCV derates off, placement parasitics) on each run's ``4_cts.odb``,
and from the same walk of every clock pin for slews and port registers.
Route-5's tree is given on its own wire estimate (47.4 ohm/um, its wires on
M2 to M4) and on the new one (25 ohm/um), since its clock nets were not held
to M5 and above. Port registers are those on paths from and to the
non-scan ports, clock gates left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5, own estimate
     - route-5, new estimate
     - this run
   * - insertion at the latest register, SS / TT / FF (ps)
     - 566.0 / 437.9 / 365.6
     - 528.3 / 391.6 / not run
     - 425.2 / 316.9 / 257.6
   * - flop arrivals' spread, SS / TT / FF (ps)
     - 152.2 / 115.5 / 95.5
     - 152.4 / 111.3 / not run
     - 74.6 / 62.5 / 58.1
   * - flops beyond 58.8 ps of their mean, SS
     - not run
     - 481
     - 0
   * - port registers, spread at SS and count beyond 58.8 ps of their mean
     - not run
     - not run
     - 363.6 to 437.0, none beyond (1,576 registers; see below)
   * - the view's clock tree delay at SS (``max_clock_tree_path``, ps)
     - 440.6 (routed)
     -
     - 355.9 (tree stage)
   * - clock gates, SS (ps)
     - 268.9 to 378.7
     -
     - 187.7 to 234.8
   * - memory clock pins, SS (ps)
     - 442.7 to 561.9, on the builder's macro tree
     - 411.7 to 528.5
     - 283.7 to 308.3, against a target of 305.5
   * - worst clock slew at a flop pin, SS / TT (ps)
     - 72.6 / not run
     - 72.5 / 69.3, one pin over 60
     - 32.7 / 26.8
   * - worst clock slew at a memory pin, SS / TT (ps)
     - 102.6 / 93.6
     - 102.6 / 93.6, eight pins over 60 at SS
     - 28.7 / 20.7
   * - delay buffers ahead of the free registers
     - 9
     -
     - 2
   * - clock buffers and inverters on the tree
     - 1,344
     -
     - 1,576
   * - hold buffers after the repair
     - 2,567
     -
     - 1,544
   * - setup / hold after the repair (ps)
     - -12.1 / +1.0
     -
     - -9.6 / -1.2

The port registers were counted after the databases of this run were
lost with the old build machine, on the tree stage of the whole run of
commit 1eb4a2e, which builds the same tree on its own placement of the
slice: 1,576 registers with a mean of 388.7 ps, the worst 48.4 ps from it
(``local_safe_time[1]``). Route-5's port registers were not counted.

Three trials came first. Hung after the tree by timing, like the
memories, the clock gates could not be reached early enough from the pin
115 um away, and their registers came about 100 ps late. With the builder's
``-no_insertion_delay`` the gates hung at leaf level and their registers
came up to 356 ps late. A BUFx12 at the clock pin, ahead of the tree,
changed the builder's balance of the gates, and the leaf balancing then
ended 230 ps off, since a gate that must move within a few levels of the
pin finds no buffer to move to. All three were dropped. The memories'
first trunks left 64 um of wire before a 25 fF clock pin (152 ps of slew
at SS), and a BUFx2 delay buffer driving such a pin took about 60 ps, so
two memories came 40 ps late. The trunks now end beside the pin.

Top
---

The top's runs take the placed top of the whole run of commit 1eb4a2e,
copied into the build folder ``/var/cache/vavau-clk``, through the tree
stage and its repair on 4 threads, with the slice's views from that run's
routed slice (``max_clock_tree_path`` 377.3 ps at SS). That whole run
itself stopped at the top's tree stage (``can't read "clock_leaf_reach"``),
since the top's settings lacked the reach that the slice's tree change
had brought; these settings have it. No route-6 database was left to
compare on the new estimate, so the top's figures before are route-6's
and route-3's own.

Four trials came before the run below, each on the same placement:

- The first spine reached its taps at 604 to 641 ps instead of the plan's
  450. A BUFx12 stage over 86 um takes 56 ps on the 25 ohm/um estimate,
  40 ps of it in the buffer. The builder moved the tap buffers up to 72 um
  west when it legalized its own, so the slices' trunks grew to 84 and
  162 um. Its own balance of the gated branches found no paths (1,001
  ``CTS-0179`` warnings) and added nothing, the gated registers came 150
  to 250 ps late, 190 gates were hung by timing on taps up to 625 um away,
  and the registers' target came to 1,176 ps.
- A free and a gated branch at each tap, each behind its own lead, gave a
  target of 1,045.1 ps, but two slices took the root, 361 um away, where
  the trunk's estimate erred least, and the fabric input registers on
  leaves up to 116 um from the spine lay up to 69.9 ps from the port
  registers' mean (173 beyond 58.8 ps).
- A branch point in the FIFO region left 181 port registers beyond, the
  input strip's registers still on the FIFO region's tree.
- A branch point in the input strip and a last round that only adds
  delay brought every port register within 44.6 ps of the mean. Its repair
  stopped at the placement check, since the held spine buffers sat on tap
  cells and end caps, so the spine's sites are now chosen clear of held
  cells and macros.

The run (clock-2 in the run table) also took the limit of twelve leaves
on a moved-up buffer (commit 296dcc2). Its tree stage printed:

.. code-block:: text

   clock spine at x 118.8 um, root at 419.4 um, taps at 735.7 524.8 313.9 103.1 um
   clock spine: 53 nets, 5777 clock pins on four taps
   tap clknet_spine_tap3_2: u_slice3 needs the registers at 1063.4 ps (tap at 610.0 ps, 45.2 um, view 377.3 ps)
   branch clknet_spine_spine_free0_1: registers at 767.4 ps, 12 delay buffers toward 1063.6 ps
   branch clknet_spine_fifo_gates1_1: registers at 968.3 ps, 4 delay buffers toward 1063.6 ps
   register target 1065.7 ps
   late clock gates hung by timing: 105
   leaf balancing, round 1: 1615 leaves, target 1065.7 ps, worst 80.9 ps off, 64 delayed (20.6 ps a buffer), 0 moved up
   u_slice3: pin at 689.4 ps, target 688.4 ps
   scan chains ordered by clock leaf: 10711 hops between leaves before, 2267 after

and its repair:

.. code-block:: text

   [INFO RSZ-0046] Found 4821 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7865 hold buffers.

Figures at SS on placement parasitics without derates, from the project's
clock report (``make clock-report`` on ``4_cts.odb``) and, for the port
registers and the clock pins' slew, from a short script, not kept in the
repository, that walks the registers on the non-scan ports' paths and
reads every register, gate and macro clock pin. Route-6's and route-3's
figures are from their own records.

.. list-table::
   :header-rows: 1

   * - Figure
     - plan
     - before (run)
     - clock-2
   * - pin to each tap (ps)
     - about 450
     - no spine
     - 610.0 to 610.1
   * - registers' target (ps)
     - about 890
     - 1,011.6 (route-6)
     - 1,065.7
   * - flops' insertion, SS / TT / FF (ps)
     -
     - about 1 ns at SS (route-6)
     - 993.2 to 1,100.2 / 765.1 to 846.9 / 627.1 to 706.1
   * - slices' clock pins against their target (ps)
     -
     - slice 3 about 260 late (route-3)
     - 689.4 to 689.5 against 688.4
   * - FIFO macros' clock pins against their target (ps)
     - within 10
     -
     - 8.8 early to 40.1 late
   * - port registers: worst from their mean at SS / TT / FF, and count
       beyond 58.8 ps
     - within 58.8
     - 129.3 at SS, 658 of 2,096 (route-3 sign-off)
     - 54.7 / 36.0 / 37.9, none of 2,088
   * - worst clock-pin slew at TT (ps)
     - under 60
     - 120.1 on 13 ``reg_clk`` pins (route-3 sign-off)
     - 53.0 (a header gate's CLK), none over 60
   * - worst slew on the tree at SS (ps)
     -
     -
     - 261.0 at a moved-up buffer's input (limit 320)
   * - leaf balancing, worst leaf off the target (ps)
     - about 60
     - 142.5 (route-6)
     - 80.9
   * - hops between leaves on the scan chains
     - about 2,000
     -
     - 2,267
   * - clock buffers (``core_clk`` / ``reg_clk``)
     -
     -
     - 4,851 / 40
   * - hold buffers
     - about 2,500
     - 17,623 (route-6)
     - 7,865
   * - setup / hold after the repair (ps)
     -
     - -33.3 / +14.5 (route-6)
     - -71.0 / -34.9
   * - utilization
     -
     - 63.6% placed
     - 64.1%

Port skew and clock slew meet the plan on the estimate. The insertion and
the hold buffers do not:

- The spine takes 610 ps to its taps, not 450, because the plan took 44 ps
  a stage where the estimate gives 56. The slices then need the registers
  at 1,063.6 ps (tap, 45 um of trunk and the 377.3 ps view), and every
  branch waits for them behind 4 to 12 BUFx12. The spine is common to all
  registers, and the estimate takes 25 ohm/um for its double-width M7.
- Of the 7,865 hold buffers, 2,105 sit on fabric input nets and 918
  behind other hold cells. The scan hops take 1,308: 941 on the 1,073 hops
  between two gates' branches, most of them the 256 FIFO header gates'
  small ones, and none on the 12,016 hops within one leaf, which the old
  margin of 25 ps would have taken. The plan counted at ideal clocks. A
  fabric input's hold is timed from the register nearest the mean
  (``at_mean_arrival``) to its own register, with 5% derates on both
  clock paths and no credit for the part that they share, so about 65 ps
  of the 650 ps insertion at FF goes to on-chip variation. Every fabric
  input then needs two or three cells.

After the repair 33 endpoints stayed below zero once the cells were
legalized, down to -34.9 ps on scan inputs of ``hold_release``, and the
four slices' ``egr_ready`` pins miss setup by 71.0 ps, as route-6's
``egr3_ready`` did by 109.6 ps.

Global route
~~~~~~~~~~~~

The tree stage's database went to global route on 3 threads. The clock
nets held to M5 to M7 and the spine's double-width rule routed without
overflow after extra rounds (route-6: 34.5 minutes):

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M5             3467182        837071           24.14%             0 /  0 /  0
   M6             2451847        373620           15.24%             0 /  0 /  0
   M7             2179600        226896           10.41%             0 /  0 /  0
   Total         19136441       4229810           22.10%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2685077 um
   [INFO GRT-0303] Global routing runtime = 00:52:47

Its repair then added 2,482 buffers on 1,654 nets for slew and long
wires and left setup where the tree stage had it. The stage took 106
minutes and 6.3 GB at its peak. Its summary, on global-route parasitics:

.. code-block:: text

   worst setup slack (SS)        -73.3 ps
   total negative slack (SS)    -361.3 ps
   worst hold slack             -160.1 ps
   total negative hold slack  -31923.8 ps
   utilization                    64.3 %
   clkbalance_up_1406/A                  320.00  521.17 -201.17 (VIOLATED)
   clkbuf_1_1_0_g_group[1].u_fab_rx.realign_clk/A  320.00  509.32 -189.32 (VIOLATED)

Hold fell from -34.9 ps to -160.1 ps, and 612 endpoints lie below zero at
FF, 304 of them ``realign_data`` of FIFO group 1. Those come from one
clock net: the top net of that group's realignment gate, whose BUFx12
drives 12 buffers spread over 42 by 158 um of the FIFO region. The tree
stage estimated it at 61.8 fF (45.1 fF of wire). Its global route runs
partly on M4 and out to x = 107.7 um in the spine, 100.4 fF, and the next
buffer takes 209.3 ps at FF, with 509.3 ps of input slew, so the group's
registers come late and their short paths from the fabric input
registers fail hold. The other clock pins over the slew limit are inputs
of buffers that the leaf balancing moved up. Setup misses where it did
after the tree, at the slices' ``egr_ready`` pins and in ``u_steer``.

The global route thus confirms the clock layers and the spine's rule
(no overflow), but not the 10 ps hold margin as it stands: the loss comes
from a few long clock nets that the tree stage estimates short, not from
the leaves. A tree net's span, like a register pin's reach, needs a bound
before the margin can be judged.

What is left open
-----------------

- Sign-off's port skew and clock-slew checks have not been run on either
  level's new tree, since neither has been routed and signed off with it.
  The figures above rest on placement parasitics, and those of the port
  registers and the clock pins' slew on a script that the repository does
  not keep. The worst port register (``fab_credit[7]``, 54.7 ps from the
  mean at SS) has 4.1 ps to spare, which routing can take.
- The top's hold buffers (7,865) miss the plan's first figure of about
  2,500, and its insertion (target 1,065.7 ps) the plan's first 890 ps;
  the plan now says why. The fabric inputs' share falls only with the
  top's insertion. The scan hops between the header gates' small branches
  (941 cells) and the 105 gates hung by timing after the leaf balancing
  are the next causes to take on.
- After the repair's legalization 33 hold endpoints are below zero (worst
  -34.9 ps), and after global route 612 (worst -160.1 ps, TNS
  -31,923.8 ps), which the top's global route does not repair. Half of
  them come from the long clock net above, and the routed ECO was not run
  on them.
- 58 pins exceed the 320 ps slew limit after global route, among them
  clock buffer inputs at up to 521.2 ps.
- Setup misses by 71.0 ps at the slices' ``egr_ready`` pins, a budget
  between the levels, as in route-6.
- The worst slew on the top's tree is 261.0 ps at SS, at the input of a
  buffer that the leaf balancing moved up, under the 320 ps limit but far
  above the 60 ps that the clock pins must meet.
- The slice's tree was not run again here. Its figures are clock-1's on
  route-5's placement, and the port registers' count is from the whole run
  of commit 1eb4a2e.

Route-7
-------

Clock-2's top after global route (``5_grt.odb``) was taken into detailed
routing on 8 threads, in a build folder of its own, with the flow of commit
4215829 and the routed slice views and GDS of the whole run of commit
1eb4a2e. The router's first passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 60567.   (pass 0, 25 min, 22.9 GB peak)
   [INFO DRT-0199]   Number of violations = 16991.   (pass 1, 26 min, 23.9 GB peak)
   [INFO DRT-0199]   Number of violations = 14841.   (pass 2, 14 min)
   [INFO DRT-0199]   Number of violations = 1766.    (pass 3, 8 min)
   [INFO DRT-0199]   Number of violations = 120.     (pass 15, 1 to 3 min a pass since pass 5)

The route had not ended when these notes were written (pass 16 running, 1 h
35 min in), so neither the routed ECO, the final stage nor any sign-off
check has been run on this tree. From pass 5 on, the count fell by a few a
pass. Route-6's top, on the earlier tree and machine, routed to 0
violations in 96 minutes on 12 threads.
