Top clock tree and routing
==========================

The top's first clock tree (cts-1, run record First full pass) gave about
1 ns of insertion at SS and 12,160 hold buffers, and its global route did not
converge. This run, route-2, is the top on the flow of commit cc84557 and
later (see below), the RTL of commit 59d7026, and the routed slice of route-1
as its block.

Cause
-----

The tree builder puts every sink that is not a flop on a macro tree of its
own: the four slices, the 16 FIFO macros and all 264 clock gates. It balanced
that tree against the register tree with about ten delay buffers ahead of the
registers, because the slices' views ask for 349 ps of their own tree delay.
Trials of the tree stage on the placed top (pre-repair figures, placement
parasitics) showed where the skew came from:

.. list-table::
   :header-rows: 1

   * - Tree
     - Hold misses
     - Register arrival at SS
     - Delay buffers
   * - builder's own (as cts-1)
     - 9,394
     - 437 to 1,055 ps
     - 229
   * - slices taken off
     - 8,670
     - 380 to 925 ps
     - 144
   * - slices and FIFO macros taken off
     - 4,968 (FIFO and slice pins not counted)
     - 344 to 811 ps
     - 86
   * - clock gates taken off too, their branches built after
     - 8,019 to 9,434
     - gated branches 100 to 150 ps late
     - 0

Fix
---

- The FIFO macros hang two levels above their nearest register leaf.
- Each slice's clock pin hangs where the tree's arrival plus the slice's own
  tree delay from its view matches the mean register-leaf arrival, through a
  BUFx12 trunk buffer every 80 um.
- The clock gates stay with the builder, which balances their branches better
  than hanging them did.
- No clock net has a non-default rule. The double-spaced roots of the 264
  gated branches were what the earlier global route kept stripping in the
  header strip.
- The header strip beside the FIFO column is 30.24 um (was 15.12), which
  takes placed utilization from 66.5% to 63.5%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-1
     - route-2
   * - Placed setup (ideal clocks)
     - +0.4 ps
     - +5.1 ps
   * - Placed utilization
     - 66.5%
     - 63.5%
   * - Register arrival at SS, latest
     - 1,040 ps
     - 842 ps (876 ps after global route)
   * - Slice pins' taps (arrival, distance)
     - macro tree
     - 246 to 296 ps, 169 to 350 um, 2 to 4 trunk buffers
   * - Setup after the tree and repair
     - -151.0 ps (credit outputs)
     - -161.9 ps (``scan_out`` of slice 3)
   * - Hold buffers after the tree
     - 12,160
     - 10,625
   * - Global route
     - not converged after 15 rounds (75 min)
     - no overflow after 6 rounds, 19.8% usage
   * - After global route and setup repair
     - not reached
     - setup -105.7 ps (TNS -144 ps), hold -80.3 ps (TNS -42,014 ps), 64.0%

With placement parasitics on the globally routed database, the slice clock
pins are reached at 453, 351, 371 and 519 ps at SS against targets of 358 to
360 ps. The 0.6 ps a micron that chose the taps underestimates the long
trunks of slices 0 and 3 (350 and 279 um), whose flops therefore sit 95 and
159 ps after the top's. The ``scan_out`` paths of slice 3, whose pin is 800 um
from the north edge, carry that and are the worst setup paths.
The FIFO macros' hung nets (``clkbuf_6_42`` to ``_44``) show clock
slews of up to 389 ps after global routing, over the 320 ps limit.

What failed
-----------

- Hold repair on routed parasitics in the global-route stage rewrote the
  router's pin access for the whole block after each buffer. It had not ended
  after 45 minutes, nor, without the pin access, after 70 minutes of
  rerouting the grid's dirty nets for each buffer. Run on placement
  parasitics instead, the router's incremental mode crashed in detailed
  placement (signal 11 in addDirtyNet). The top's global-route stage now
  repairs design rules and setup only, and its hold stays as repaired after
  the tree, with the -80.3 ps and 42 ns of TNS above left for the routed ECO.
- The top's global route runs without the router's pin access for the same
  reason.
- Taking the clock gates off the builder's tree and building their branches
  afterwards needs a second session (a second tree build in one session
  stops on CTS-0065), and made the gated flops 100 to 150 ps late, so it was
  not kept.

What followed
-------------

Detailed routing of route-2 was started again from its global route, on
eight threads: its first iteration ended with 46,872 violations after
33 minutes. It was stopped in the second iteration, once the slice's views
were found to carry no wire delays (run record Routed parasitics), and the
top was taken again from its clock tree as route-3.

The slice's global-route stage was run again with the changed script on its
unchanged clock-tree database. It gave the same figures as route-1 (+6.4 ps,
-56.9 ps, 2,728 hold buffers, no overflow) but not a byte-identical
database, so a rebuild from a clean checkout routes the slice again and its
views can differ slightly from route-1's.
