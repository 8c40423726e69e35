First full pass
===============

Slice
-----

``rsq_slice`` was taken from synthesis to GDS on the 2.5:1 outline
(``make views-slice``, eight threads). Every stage's inputs equal those of
commit b36d984, whose final stage renames the spare tie net that shared its
instance's name. The run is route-1. The sign-off command then ran whole on
it (``signoff run signoff/rsq_slice.toml -j 4 --out build/signoff/rsq_slice``).

Flow figures
~~~~~~~~~~~~

Slack is the flow's own (SS for setup, FF for hold, 5% OCV).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
     - Utilization
     - Time
   * - placement
     - +53.5
     - not timed
     - 0
     - 53.4%
     - 4.3 + 2.6 min
   * - clock tree and repair
     - +2.4
     - -62.7
     - 2,566
     - 54.8%
     - 1 + 3.3 min
   * - global route and repair
     - +6.4
     - -56.9
     - 2,728
     - 54.9%
     - 12 min
   * - detailed route, extracted
     - -8.5
     - -103.1
     - 2,728
     - 54.9%
     - 52 min, 20.6 GB

Global routing had no overflow (25.8% usage). The detailed router ended with
no violation after 7 iterations (12,516 after the first).

The flow's own extraction shows 1,041 hold misses after routing, 532 of
them on macro inputs (the macro tree's delay buffers put the macro clocks up
to 60 ps after the gated flops that launch their data). The sign-off command's
extraction does not show those (below), so the two differ on the clock
wiring, and the cause is not found yet.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup, every mode and corner
     - met
   * - hold
     - 10 to 14 of 17,851 endpoints miss, worst -75 ps at SS: the ``scan_in``
       and ``cell_data`` ports into flops on late leaves, against the
       ports' zero minimum input delay
   * - electrical
     - 15 pins over the 320 ps slew limit, worst 365 ps
   * - clocks
     - 1 of 1,127 port registers 68 ps from the mean arrival (limit 58.8)
   * - placement, macros, grid, routing, equivalence, crossings, LVS,
       parasitics, corners, constraints, exceptions, SDC, coverage
     - pass

The clock report of the project (``make clock-report``) gives, on the routed
database with extracted parasitics and without OCV, an insertion delay of
361.6 ps at SS, 268.1 at TT and 214.9 at FF, and a skew over the flops of
191.0, 142.4 and 114.9 ps. The worst clock-path slew is 41.9 ps at TT against
320. The tree has 1,344 clock buffers and 12 clock gates.

What did not work
~~~~~~~~~~~~~~~~~

An ECO stage on the routed database (``flow/eco.tcl``) was tried for the
last hold and slew misses. Its incremental global route found congestion, and
its detailed route then worked on every net of the slice again (nearly a
million markers in the first pass), so it was stopped. It is not in the
chain. The known way, from the routed database with every signal wire
destroyed and the guides kept, costs a full detailed route and is the next
step.

Top
---

``rsq_top`` was placed on the 2.5:1 outline against views of the placed
slice (place-3: +0.4 ps, 66.5% utilization, die 338.69 x 847.80 um) and
then given its clock tree against the routed slice's views (cts-1).

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-1
   * - Setup after repair
     - -151.0 ps, TNS -1,742 ps
   * - Hold after repair
     - -4.9 ps
   * - Hold buffers
     - 12,160
   * - Delay buffers from the tree builder's balancing
     - 229
   * - Scan hops between clock leaves
     - 10,343 before ordering, 1,838 after
   * - Utilization
     - 67.1%

The tree is poor. The clock port on the north edge reaches the root through
four long-wire buffers (150 ps at SS), the register tree is 12 levels deep
over the 848 um height, and the builder adds ten delay buffers (250 ps) ahead
of it to meet the slices' insertion delay from their views. The top's flops
then see about 1 ns of insertion at SS. The worst setup paths run from the
core reset synchronizer, late on that tree, through the credit gating to
``fab3_credit`` against its 470 ps output budget. The plan's trunk down the
spine, rooted at mid-height, and credit outputs registered after the gating
(an RTL change) are the fixes.

The 12,160 hold buffers sit mostly on the 4,224 FIFO macro inputs, which the
macro tree clocks with the flops, and on scan hops. Global routing (eight
threads) then needed overflow removal rounds of about four minutes each, and
was stopped after 15 of them and 75 minutes without converging. The
placement's own global-route estimate had shown no overflow. A second global
route of the same database with congestion allowed (not finished either)
kept taking the clock tree's non-default rule off clock nets to relieve
congestion, all of them header clocks of group 1's input FIFO and the
realignment clocks of groups 1 to 3. The hot spot is therefore the FIFO
header and realignment logic between the FIFO column and the spine, where the
hold buffers of the FIFO macro inputs also sit. Of the 12,160 hold buffers,
11,671 are HB4 cells, 1,147 drive macro or slice pins directly and 565 drive
SI pins. Clocking the FIFO macros early, as the plan first intended, and a
wider FIFO logic strip are the next trials.
