Signoff-1
=========

The first whole ``make signoff`` from an empty build folder, at commit
1eb4a2e, on a new build machine (15 cores, 48 GB). The steps ran side by
side as ``mk/signoff.mk`` sets them: the slice's flow on 10 threads, the
top's placement on 4 beside it, then the slice's sign-off run on 4 cores
and its own checks. It stopped at the top's tree stage, and everything that
needs the routed top was not run.

Steps
-----

.. code-block:: text

   top_synth        pass     92 s  from      0 s
   reset_xcheck     pass    106 s  from      0 s
   latency          pass    109 s  from      0 s
   slice_place      pass    281 s  from      0 s
   top_place        pass   1306 s  from    281 s  global route: usage 20.82%, overflow 0
   flow_slice       pass   2833 s  from    281 s
   scan_slice       pass     22 s  from   3115 s  SCAN SHIFT PASS rsq_slice: 4 chains of 2064 or 2065 flops
   floorplan_slice  pass      6 s  from   3137 s  27 passed, 0 failed
   flow_top         FAIL     56 s  from   3115 s  make[2]: *** [mk/flow.mk:188: cts-top] Error 1
   clock_slice      pass     98 s  from   3143 s
   signoff_slice    FAIL   1456 s  from   3115 s  SIGNOFF FAIL rsq_slice (not signed off): 25 passed; failed: electrical, record; open: slack, clocks
   total (wall)       4571 s

Stage times, from each stage's ``logs/STAGE.time``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice (10 threads)
     - Top (4 threads)
   * - synthesis
     - 46 s
     - 92 s
   * - floorplan
     - 10 s
     - 24 s
   * - global placement
     - 108 s
     - 640 s
   * - detailed placement
     - 96 s
     - 642 s
   * - tree and its repair
     - 85 + 99 s
     - stopped after 57 s
   * - global route and repair
     - 461 s
     - not run
   * - detailed route
     - 1,953 s (22.2 GB peak)
     - not run
   * - final stage, GDS, views at SS, TT and FF
     - 92 + 9 + 47 + 46 + 40 s
     - not run

This machine ran the slice's flow in 47 minutes, where route-5 took 1 h 41
min on 8 threads of the old one, and the slice's whole sign-off run in 24
minutes (43 in route-5).

The top
-------

.. code-block:: text

   Error: cts.tcl, 126 can't read "clock_leaf_reach": no such variable

The tree stage reads the reach of register clock pins from the level's
route settings, and only the slice's had it. Commit 473bd2a gives the top
the same 45 um. The top's tree stage on signoff-1's placed top then ran past
that point to its leaf balancing (target 889.2 ps at SS, 1,580 leaves) in a
separate check, stopped there.

The slice
---------

.. code-block:: text

   FAIL  electrical   fail pending/*: nothing fails under the pending row rsq_slice:electrical: remove the row
   OPEN  slack        fail hold/func/FF: -0.002735 ns, u_payload.g_group[0].g_data[2].u_data.wdata[19]$_DFF_P_/QN
                      to u_payload.g_group[1].g_data[2].u_data.u_macro/wd_in[19]; 4 of 17851 endpoints miss
   OPEN  clocks       fail port_skew/func/SS/core_clk: 0.065212 ns (at most 0.0588),
                      local_safe_time[1]$_DFF_P_/CLK at 0.427, mean 0.3618; 13 of 1128 port registers over
   FAIL  record       fail power_mw: 63.849, recorded as 62.435 (within 1.25)
   PASS  ir           VDD 0.46 %, VSS 0.42 %
   SIGNOFF FAIL rsq_slice (not signed off): 25 passed; failed: electrical, record; open: slack, clocks

Setup passed in every mode and corner (+23.0 ps at SS in func mode), as did
slew (the pending row was stale), clock slew, DRC, LVS, drop, equivalence,
gate-level simulation, coverage and mutants (28 and 20 caught).

The 13 late port registers are the 16 ``local_safe_time`` registers, which
capture the slice's safe-time inputs. We read their clock paths in the
routed database with a short script, not kept. Their leaves
(``clkbuf_leaf_18``, ``_19`` and ``_22``) hang on ``clkbalance_up_489``, a
BUFx12 that the leaf balancing had added to move late leaves up a level.
It drove 55 leaf buffers over the slice's west edge, and its load put those
leaves at 453 to 455 ps at SS, against 410 ps for the three registers on a
moved-up buffer with four loads and a flop mean of 369 ps. The balancing
groups late leaves that share a net above them by 40 um squares, and gave
each group one buffer however many leaves it held. Commit 296dcc2 splits a
group into bands of rows with at most twelve leaves a buffer
(``max_up_fanout``).

The hold miss is a payload write register of group 0 into the data pin of a
macro in group 1, 2.7 ps short after detailed routing (the global route
stage had +3.2 ps). The slice's chain now takes the routed ECO stage, which
repairs hold on the routed stage's extraction and routes only the nets that
it changed, as the top's already did.

The record check holds the whole run to ``runs/signoff.csv``, which held
route-5's figures. Power moved by 2.3% with the new tree. Its figure was
recorded again from this run (``--only power --record``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5
     - signoff-1
   * - setup at SS, func
     - +31.7 ps
     - +23.0 ps
   * - hold at FF
     - -9.3 ps, 4 to 10 endpoints, all from input ports
     - -2.7 ps, 4 endpoints, all internal
   * - slew over 320 ps
     - 1 pin
     - none
   * - clock slew over 60 ps at TT
     - 1 pin (80.4 ps)
     - none
   * - port skew
     - passes
     - 65.2 ps on 13 of 1,128 port registers
   * - insertion at the latest register, SS (``make clock-report``)
     - 500.7 ps
     - 437.0 ps
   * - flop arrivals' spread, SS
     - 146.6 ps
     - 102.1 ps
   * - hold buffers
     - 2,849
     - 1,708
   * - static drop, VDD / VSS
     - 0.35% / 0.30%
     - 0.46% / 0.42%
   * - power at the workload
     - 62.4 mW
     - 63.8 mW

Not run
-------

Everything after the top's tree stage: the top's route, GDS and sign-off
run, the bump check, the top's scan, floorplan and clock checks, SLVT share
over both levels and flat timing.
