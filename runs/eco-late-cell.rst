Late-cell ECO
=============

The ECO revision stores a late cell in the bucket of the safe time instead of
dropping it. We settled its rule first in the patched interface
specification, section Slices. A late cell is stored in the bucket of ``S``
when ``S - R`` is below ``NUM_BUCKETS`` and a slot is free, and is dropped
otherwise, since past the window the bucket of ``S`` aliases an older one. It
is counted in ``SLICE_DROP_LATE`` either way, as in the base, and a cell at
``S`` itself is not late. In overrun and in lost time the flush comes first.
The reference model orders a late cell by the bucket of ``S``, and a new
bench run (``late``) covers late links in traffic, a held bucket, the window
edge, a full slice, overrun and lost time.

The whole change is in ``rsq_bucket_select``, which synthesis keeps apart:
the append register also loads a late cell that fits, and the bucket register
takes the low bits of ``S`` for it. No register is added. The first version
tested the window with ``S - R``, which the flow maps to a prefix adder, and
added 145 cells to the module. Comparing the upper bits of ``S`` and ``R`` and
taking the borrow of the lower bits added 84.

Runs
----

All in ``build/eco``, with the RTL of the patch as committed, the flow's
synthesis of this commit, Verilator for the benches and Yosys and ABC for the
equivalence, on two or three threads each.

.. code-block:: sh

   make test                       # base bench on the base RTL
   make test-eco test-eco-on-base  # ECO bench on the patched and the base RTL
   make synth-slice synth-eco-slice eco-delta eco-timing
   make eco-equiv eco-equiv-selftest

.. list-table::
   :header-rows: 1

   * - Check
     - Base revision
     - ECO revision
   * - Base bench (11 runs)
     - 11 pass, ``egress_gbps`` 409.6, ``bucket_gbps`` 435.4
     - not run; the ECO bench holds the same runs
   * - ECO bench (12 runs)
     - 11 pass, ``late`` fails (the bad case)
     - 12 pass, ``egress_gbps`` 409.6, ``bucket_gbps`` 435.4
   * - Slice cells after synthesis, without buffers and ties
     - 29,754 (31,693 in all)
     - 29,635 (31,582 in all)
   * - Flip-flops
     - 8,259
     - 8,259
   * - Cell area
     - 4,780.3 um2
     - 4,775.1 um2
   * - ``rsq_bucket_select``
     - 22 cells: 10 flip-flops, 12 gates
     - 106 cells: 10 flip-flops, 95 gates, 1 buffer
   * - Register inputs that differ from the base RTL
     -
     - 9: ``u_bucket_select.append`` and ``u_bucket_select.bucket[7:0]``

The rest of the slice came out about 200 cells smaller in the ECO's
synthesis, although its RTL is the same, because ABC maps the flattened slice
anew on every run. The module's count is therefore the estimate for the
layout ECO: 84 cells more than the base module, whose 12 gates are mapped
anew with the rest, and no register added. The run ``late`` on the ECO
revision:

.. code-block:: text

   late cells in traffic: 245 delivered with bucket 41651
   counters: ... port 0 in 1307 out 1368 late 62 window 0 full 25 flush 0;
   port 1 in 1058 out 1114 late 56 ...; port 3 in 1122 out 1191 late 70 ... flush 1
   BENCH PASS

and on the base RTL, which drops late cells:

.. code-block:: text

   BENCH ERROR at 6037000 ps: SLICE_DROP_LATE 0 after late cells in traffic (0x24)
   reads 0x0000003c, expected 0x00000000 under mask 0xffffffff

``make eco-timing`` times the select module's nine register inputs in the
synthesized netlists at SS, with ideal clocks and no wires, so these are
estimates for the layout ECO:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Base setup slack
     - ECO setup slack
     - ECO hold slack (SS)
   * - ``u_bucket_select.append``
     - 533.2 ps
     - 413.0 ps
     - 113.4 ps
   * - ``u_bucket_select.bucket[7:0]``
     - 1011.2 ps or more
     - 462.0 ps
     - 92.7 ps or more

The worst path to the append register runs from the cell's pin register
through the late test into the module, not through the window test. The
slice's worst endpoint is 251.4 ps in both netlists, in the egress FIFO.

Inputs of the module
--------------------

``make eco-delta`` traces each net that enters the select module in the
patched netlist. Besides ``store``, ``late``, the reset and the low bits of
the cell's timestamp, which the base module already takes, it reads all of
``local_safe_time``, which the base netlist carries as register outputs, all
of ``release_time``, which the base carries as the slice's output nets, and
``slot_ready``. The base netlist has no net for ``slot_ready``, which ABC
merged into the classify logic, so the layout ECO needs one gate for it from
the free map's count (``queue_count != 0``).

Equivalence
-----------

``make eco-equiv`` elaborates the RTL as the flow's synthesis does, up to its
flip-flop mapping, and reads the netlist with its cells' Liberty functions.
Every flip-flop, clock gate and macro on both sides becomes a set of ports
named after its instance, with scan flops taken behind their scan mux and
``scan_en`` held low, and ABC's ``&cec`` compares the two combinational
networks, whose 10,096 inputs and 18,509 outputs must match by name. A
differing output is listed and taken out, and the comparison repeated.

.. list-table::
   :header-rows: 1

   * - Netlist
     - RTL
     - Result
   * - patched synthesis
     - patched
     - equivalent, 127 s
   * - patched synthesis
     - base
     - fails on the 9 register inputs above, all else equal, 140 s
   * - patched synthesis, one XNOR of the select module made an XOR (``tests/cases``)
     - patched
     - fails on ``u_bucket_select.append`` alone, 131 s
   * - base synthesis
     - base
     - equivalent, 212 s (by hand, the target's two steps)

Open and unchecked
------------------

- The run ``drops`` passes on both revisions. It counts its three late cells
  in either, and only ``late`` tells the revisions apart.
- ``SLICE_DROP_LATE`` alone does not say how many late cells were stored. Once
  a slice is drained, ``SLICE_CELLS_OUT`` less ``SLICE_CELLS_IN`` does.
- The ECO bench now has twelve runs, the most that the sign-off bench takes.
- Not run on the ECO revision: gate-level simulation, coverage, mutants,
  timing at FF or with wires, and any layout.
- The equivalence check pairs registers by instance name, so a layout ECO
  that renames or clones a register fails it. Scan paths and the insides of
  macros and clock gates are not compared; which clock or gate drives each
  flip-flop is.
- The reference model knows a cell to be late only where the bench holds
  ``S`` still. A late cell elsewhere would make the accounting fail, not pass.
- The patch's bench hunks are made against the base bench of this commit.
  If the bench changes first, the branch ``eco-late-cell`` is rebased and
  ``make eco-patch`` writes the patch again, since ``make eco-src`` takes no
  fuzz.
- The layout, its timing and its sign-off are in the run record Late-cell
  layout ECO.
