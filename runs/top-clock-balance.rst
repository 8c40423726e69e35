Top clock balancing
===================

Route-3's whole sign-off run failed the top's timing mostly through its
clock tree. The FIFOs' ``first_out`` registers were clocked 161 ps after
the port selectors that capture from them (setup -104.0 ps at SS), 658 of
2,096 port registers lay more than 58.8 ps from their mean arrival, and
slice 3's clock pin was reached about 260 ps after its target, so that its
scan outputs missed by 237.9 ps. We read the tree after the clock tree
stage of route-3 with a short exploratory script, not kept in the
repository, that times every register clock pin at SS on placement
parasitics and groups the pins by tree leaf and clock root. The hold counts
below come from a second such script (``report_checks -path_delay min`` at
FF, grouped by endpoint).

.. list-table::
   :header-rows: 1

   * - Register group (route-3, after the tree)
     - Registers
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - ungated, on ``core_clk``
     - 5,417
     - 677.2
     - 719.2
     - 844.4
   * - behind the FIFO header gates
     - 4,608
     - 658.7
     - 725.9
     - 744.5
   * - behind the realignment gates
     - 2,048
     - 650.7
     - 678.3
     - 711.3
   * - behind the port selectors' gates
     - 2,048
     - 688.0
     - 717.4
     - 747.1

Findings:

- Within a leaf the registers agree to 0.4 ps on average. The spread comes
  from the H-tree above the leaves: their inputs are reached between 648 and
  784 ps, over branches of 16 to 20 buffers and several long-wire repairs.
- OpenROAD's ``-balance_levels`` changed nothing here, and larger sink
  clusters (30 sinks, 80 um) widened the spread to 926 ps at the latest.
- Of route-3's 5,487 hold endpoints below zero at FF before repair (timed
  alone, 0 ps margin), 2,749 were the FIFO macros' write data and 2,177
  register D pins, most of them the fabric input registers (``in_data``),
  which sit in a column along the whole west edge.

Fix (``flow/clock_balance.tcl``, called from the tree stage): the register
leaves of ``core_clk`` are balanced after the tree to the 75% point of their
arrivals, in three rounds with the timer updated between them. Early leaves
get BUFx2 delay buffers (23 ps each at SS). Late leaves that share a net
higher in the tree and lie in one 40 um square move onto a new BUFx12 driven
from that net, and so does a clock gate whose registers are late as a
whole. The last round only adds delay. The FIFO macros are no longer hung a
fixed two levels above their nearest leaf, which had given some of them a
long unbuffered clock wire (401 ps of slew at one macro) and four HB4 hold
cells on their write data. They are hung like the slices, after the leaves,
on a tap and trunk chosen by timing, 60 ps ahead of the registers' target,
and every trunk starts with a buffer at its tap.

Route-4's placement (the floorplan of commit b286c0f) with each version of
the tree stage, at SS on placement parasitics after the tree and on global
route parasitics after global route. Hold endpoints are counted at FF with
no margin before repair.

.. list-table::
   :header-rows: 1

   * - Tree
     - Register arrivals, 1% to 99% point (ps)
     - Hold endpoints below zero before repair
     - Hold buffers
     - Setup after the tree, WNS / TNS (ps)
     - Setup after global route (ps)
     - Hold after global route (ps)
   * - route-3 (its own placement)
     - 658.8 to 831.4 (172.6)
     - 5,487
     - 10,907
     - -279.3 / -1,151.9
     - -184.5
     - -91.1
   * - leaves balanced, macros two levels above their nearest leaf
     - not measured
     - not measured
     - 11,386
     - -254.5 / -8,349.5
     - not run
     - not run
   * - leaves balanced, then macros (40 ps early) and slices on timed taps
     - 682.5 to 779.3 (96.8)
     - 4,139
     - 7,152
     - -232.2 / -928.4
     - -90.8 / -382.1
     - -81.5
   * - taps and trunks first, then the leaves
     - 660.1 to 800.3 (140.2)
     - 5,710
     - not run
     - not run
     - not run
     - not run
   * - leaves first, every trunk buffered at its tap, macros 60 ps early
       (route-4)
     - 666.7 to 779.6 (113.0)
     - 4,764
     - 7,083
     - -278.3 / -1,262.2
     - -201.7 / -689.1
     - -80.9 (TNS -26,673)

The worst setup after the tree and after global route is in every row on
slice 3's outputs (``scan_out[12:15]``, ``egr3_valid``), whose clock pin
is late. Balanced after the trunks, the leaves moved the realignment
registers that write the FIFO macros to within 20 ps of the macros' clock,
and hold repair took 2,571 of the macros' write data pins, against 1,287
with the leaves balanced first. Unbuffered at their taps, the trunks loaded
the upper tree and made the registers 50 ps later than the target they had
just been balanced to.

Root lead (commit ec54f05), on route-4's placement with the tree stage run
alone: after the leaves are balanced, the flow estimates each slice's
arrival from the root's first buffer (31.4 ps) at 0.6 ps a micron of trunk
plus 30 ps for its first buffer. Slice 3, 785 um away, needed 270.9 ps more
than its target allowed, slice 2 144.4 ps, slice 1 17.9 ps. A chain of 12
BUFx12 after the root's first buffer moved the registers' target by 282.5 ps,
to 980.0 ps, and the slices' pins then came to 566.5, 561.6, 549.4 and 559.8
ps against their target of 551.9 ps (slice 3 on a trunk from the root, the
others from taps in the chain or the tree, three with delay buffers). The
register arrivals' 1% to 99% spread was 109.8 ps (951.7 to 1,113.7 ps in
all), the FIFO macros' pins 906 to 948 ps against their 920 ps. In a first
trial one FIFO macro took a tap in the chain, 812 um away; the macros now
take taps behind the chain only.

Left open:

- Before the root lead, slices 2 and 3 still reached their pins 146 and 285 ps after their target
  (267 ps, the registers' 695 ps less the slice's own 428 ps). The nearest
  taps to them are already at 375 ps or later, and a BUFx12 trunk costs
  about 0.6 ps a micron on the flow's M5 estimate. Bigger trunk buffers
  (BUFx16f every 120 um, BUFx24 every 150 um) gained nothing on that
  estimate. A faster trunk needs its wires held to M6 and M7, which the flow
  cannot yet ask of the router for single nets. Slice 3's outputs
  (``scan_out[12:15]``, down to -201.7 ps after route-4's global route,
  and ``egr3_valid``) follow from it.
- In the second row, two leaf buffers had 359 ps of input slew after global
  route, from late leaves moved onto one new buffer from far apart. The
  moves are now grouped by 40 um square.
- About 2,000 ``in_data`` hold endpoints remain: the input delay counts from
  the mean port register, and these registers are clocked after it at FF.
- Route-5 took the root lead to global route (run record Route-5); nothing of
  this has been routed, extracted or judged by ``signoff``.
