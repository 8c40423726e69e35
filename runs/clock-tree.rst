Slice clock tree and hold repair
================================

The first clock tree runs of ``rsq_slice`` (runs cts-1 to cts-4) were made on
the placement of commit 797dcc0 with the 206.55 um core, at 8 threads (cts-3
and cts-4 at 4). Hold is repaired at FF with a 10 ps margin, setup at SS, in
one session. The fakeram inputs need 50 ps of hold at every corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Macro clock pins
     - Chain order
     - Hold endpoints below zero before repair
     - Hold buffers
     - Setup after repair (ps)
     - Hold after repair (ps)
   * - cts-1
     - hung one level above the nearest register leaf
     - placement
     - not reached (the repair hit its buffer limit)
     - over 8,271 (no HB cells)
     - not reached
     - not reached
   * - cts-2
     - the tree builder's macro tree
     - placement
     - 5,006
     - 5,822
     - +0.8
     - -21.2
   * - cts-3
     - as cts-2, with ``-no_insertion_delay``
     - placement
     - 5,663
     - 5,317
     - -56.0
     - -28.7
   * - cts-4
     - as cts-2
     - by clock leaf
     - 2,205
     - 2,566
     - +1.7
     - -64.6

Findings:

- Hung above the leaves, the macros far from any register leaf got long
  unbuffered clock wires. The check macro of group 0 saw 615 ps of latency
  against about 300 for the flops, and the worst hold was -159 ps. The macros
  now stay on the tree builder's own macro tree, and the plan's Clock tree
  section says so.
- In cts-2, 3,335 of the 5,822 hold buffers drove SI pins. The chains kept
  their placement order, so 5,973 hops ran between clock leaves, and each
  carried the skew between two branches into the shift hold check. The tree
  builder also delays the whole register tree by nine buffers (about 140 ps
  at FF) to meet the clock-gate branches, which leaves the gated flops up to
  94 ps early.
- OpenROAD's ``-delay_buffer_derate`` flag is not applied by this build (its
  Tcl tests a malformed condition), and setting the derate directly did not
  change the 51 delay buffers, which come from the clock-gate latency
  balancing. ``-no_insertion_delay`` saved 500 buffers but lost 56 ps of setup.
- Reordering each chain by clock leaf after the tree, with its ends kept,
  cut the hops to 1,293 and the hold buffers to 2,566 (cts-4). The flow now
  does this (``flow/scan_order.tcl``) and repairs in a fresh session.

The endpoints left below zero after cts-4 are the four ``scan_in`` ports,
whose first flops sit on a late branch, about 35 ps at FF. The routed ECO
stage repairs them.
