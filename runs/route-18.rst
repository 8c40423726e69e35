Route-18
========

Both levels again from an empty build folder on the replaced build
machine: the slice from synthesis, RTL of commit a0a1a4f (unchanged
since), flow of commit 53e69fa, 10 threads, the thread count of the slice
in ``make signoff``; the top from synthesis on 1 thread and through
placement on 4, RTL of commit 9ef0a42.

What changed in the flow
------------------------

- The slice's routed ECO routes every net again from its guides (commit
  ad93288), as the top's has since route-11: route-16's and route-17's ECO
  routes of the touched nets alone stopped at 384 and 206 violations on
  wires that the router did not clear (run record Route-17).
- The routed ECO gives a signal net whose load pins the routed parasitics
  put over the slew limit a buffer half way to those loads (commit
  53e69fa). On this run's global route, in a trial that read the global
  route's parasitics as the ECO reads the routed ones, 17 such buffers took
  the slew pins from 41 to 9, the rest on clock nets.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall
     - Figures
   * - synthesis
     - 66 s
     - 31,381 cells (29,707 without buffers and ties), 8,259 registers, 12
       clock gates, 13 macros; SLVT 10.7%
   * - floorplan, global placement, mode checks
     - 15 s, 124 s, 9 s and 10 s
     - no unconstrained endpoint in func or shift
   * - detailed placement
     - 126 s
     - setup +76.7 ps, utilization 53.5%, 33,258 cells, SLVT 7.0%
   * - tree and its repair
     - 114 s and 125 s
     - setup +5.6 ps, hold +8.4 ps, 1,352 hold buffers, utilization 54.8%
   * - global route and repair
     - 940 s
     - setup -37.6 ps (TNS -40.0 ps), hold -104.1 ps (TNS -5,849.8 ps),
       1,892 hold buffers, 41 slew pins; no overflow
   * - detailed route (clean after 8 passes; 22.7 GB)
     - 2,250 s
     - setup +14.9 ps, hold -69.8 ps (TNS -1,917.8 ps, 155 endpoints),
       26 slew pins
   * - routed ECO repair (estimate)
     - 94 s
     - 5 wire buffers; setup +14.9 ps, hold +10.1 ps, 1 slew pin; 291 cells
       added, 3 resized, 346 rewired; every one of 38,830 routed nets
       routed again from its guides
   * - routed ECO route (clean after 8 passes; 22.8 GB)
     - 2,402 s
     - setup +12.1 ps, hold +1.1 ps, 0 slew pins
   * - final stage, GDS, views
     - 103 s, 16 s; views 52 s (SS), 42 s (TT), 40 s (FF)
     - utilization 55.3%, 2,147 hold buffers

The global route and the detailed route read the same figures as
route-16's on the earlier build machine; the detailed route took 2,250 s
on 10 threads against route-16's 6,159 s on 8.

Slice sign-off
--------------

``signoff run signoff/rsq_slice.toml --record -j 4`` on this database
(commit 53e69fa's flow, 2,152 s for its longest check, ``mutants``):
**SIGNOFF PASS**, 28 checks passed, 6 not applicable (frozen, antenna,
rebuilt, levels, faults, record), and the 15 figures of ``runs/signoff.csv``
written from it. A second run under the release bars
(``--release``, commit 6bc81e0, 4 jobs beside the ECO revision's layout)
also said **SIGNOFF PASS**: 29 checks passed, 5 not applicable, its record
check holding the 17 recorded figures. Its ``drc`` check ran the deck on 80
of the die's 396 windows, as it draws them. Excerpts of the first run's
report:

::

    slack setup/func/SS   +12.1 ps  u_bucket_list.u_head.u_macro/rd_out[2] to u_payload.g_group[0].u_check.u_macro/addr_in[1]
    slack hold/func/FF    +1.1 ps   beat_data[419]$_DFF_P_/QN to u_payload.g_group[0].g_data[3].u_data.wdata[35]$_DFF_P_/D
    slack setup/shift/SS  +1,588 ps scan_en to u_egress.entry[3056]$_DFF_P_/SE
    clocks port_skew/func/SS  46.0 ps (at most 58.8), 0 of 1,128 port registers over
    clocks slew/func/TT       28.7 ps (at most 60)
    electrical slew/func/SS   0 pins over; worst clkbalance_up_556/A 316.8 ps (at most 320)
    ir drop/VDD 0.153 %, drop/VSS 0.147 % (at most 0.5)
    drc deck  258 rules, 0 violations; routing 0 opens, 0 shorts, 0 rule violations

Shift mode times ``scan_en`` into every scan flop's ``SE`` pin, and the
worst of them is the shift mode's worst setup path. Thin margins, left as
they are: hold +1.1 ps at FF, after the whole route again from the guides
took 9 ps of the ECO repair's +10.1 ps estimate; and the slew at
``clkbalance_up_556/A`` (316.8 ps against 320 ps at SS), a load at the far
end of the 13-pin root net of the ``u_payload.encode_clk`` tree
(``clknet_0_u_payload.encode_clk``, one ``BUFx12`` over about 150 um),
which the routed ECO leaves to the tree.

ECO revision
------------

The late-cell patch on route-18's routed slice (``make eco-layout-views``,
6 threads, beside the slice's two sign-off runs and the top's tree).

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall
     - Figures
   * - cones and patch
     - 4 s and 34 s
     - 143 patch cells: 42 matched to the database's gates, 11 spares
       reused, 90 new; 2 removed, 0 moved, 10 registers rewired
   * - ECO route (every net from its guides; clean after 14 passes)
     - 3,919 s
     - 39,367 nets routed again
   * - final stage, GDS, views
     - 116 s, 9 s; views 51 s (SS), 58 s (TT), 56 s (FF)
     - setup +14.7 ps, hold +0.4 ps, 0 slew pins

``signoff run signoff/rsq_slice_eco.toml --record -j 4`` (commit 6bc81e0,
2,244 s for its longest check): **SIGNOFF OPEN**, 28 checks passed,
``equiv`` open on its pending row, 14 figures written to
``runs/signoff.csv``. Setup +14.7 ps at SS, hold +0.4 ps at FF (the same
endpoint as the base's), port skew 45.6 ps, clock slew 28.8 ps, worst slew
318.7 ps at ``clkbalance_up_556/A``; ``goals``: 90 cells added (at most
150), 0 moved (at most 400). The open item:

::

    error registers: 1 of 8259 registers' next states are undecided: u_payload.g_group[0].u_check.wdata[49]

``make eco-layout-equiv`` proves the routed netlist equal to the patched
RTL on all 18,509 outputs (92 s), and ``make eco-layout-equiv-base``
rejects it against the base RTL on the 9 outputs of the select module.

Top
---

RTL of commit 9ef0a42, flow of commit 53e69fa; synthesis on 1 thread,
placement on 4, the tree and global route on 5 against route-18's slice
views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall
     - Figures
   * - synthesis
     - 125 s
     - 67,607 cells (62,027 logic), 14,408 registers, 264 clock gates, 16
       macros, 4 slices; SLVT 16.3%
   * - floorplan, global placement
     - 34 s, 703 s
     - no unconstrained endpoint in func or shift
   * - detailed placement
     - 777 s
     - setup +51.8 ps, utilization 63.5%, 79,331 cells, SLVT 9.4%
   * - tree and its repair
     - 664 s and 559 s
     - setup -102.0 ps (TNS -1,440.1 ps), hold -3.4 ps, 9,378 hold
       buffers, utilization 64.1%
   * - global route, repairs and hold cells (5 threads)
     - 6,389 s (the first route 51 min)
     - setup -58.5 ps (TNS -195.2 ps), hold -59.7 ps (TNS -4,315.7 ps),
       12,454 hold buffers (3,076 delay cells in three rounds), 31 slew
       pins; no overflow, 2,565,070 um after the first route
   * - detailed route (clean after 10 passes; 25.0 GB; 12 threads beside
       a CI run)
     - 3,631 s
     - setup -85.7 ps (TNS -8,101.4 ps), hold -87.2 ps (TNS -9,956.7 ps);
       the stage's report lists 35 pins over the slew limit, the worst
       (1,276 ps) on the tie cell's net below

The top's routed ECO, its final stage and its sign-off were not run. The
worst slew pins of the top's global route, 1,568 ps at the ``D`` and
``SETN`` pins of ``u_reg_reset_sync.stage1``, are the loads of one
``TIEHIx1`` (``_111128_``) whose net reaches 30 pins of the reset
synchronizers across the die: a constant net, which no repair step of the
flow splits. The setup endpoints that hold cells could not serve
(``g_group[1].u_in_fifo.pick_mask[7]``, hold -52.1 ps with setup -7.7 ps)
are listed in the stage's report of delay cells.
