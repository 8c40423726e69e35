Slice budgets
=============

Route-6's routed top missed setup by 106.8 ps from ``egr3_ready`` into
slice 3, the route-5 slice missed hold by 9.3 ps at its scan inputs, and
flat timing of route-3 put the top's ``cell_data`` registers 157.8 ps short
into slice 0. All three cross the slice boundary, so we measured both sides
of every slice port on route-6 and set the slice budgets from them. Inputs
were route-6's routed top (``5_route.odb`` and the flow's SPEF, netlist
written from the database) and the route-5 slice (``final.odb``, its SPEF
and views), in ``build/flat-route6`` and ``build/checks``.

Causes
------

- The slices are clocked ahead of the top. The tree stage hung each slice's
  clock pin within 7 ps of its 571 ps target on wires estimated on M5, and
  the top's registers kept their 1011.6 ps late mean once routed, but the
  slice pins arrive 40, 48, 66 and 101 ps early on the routed top, since
  their long trunks routed faster. With about 60 ps of on-chip variation on
  the clock paths that a top register and a slice pin do not share, which
  the slice's constraints cannot see, the slices' references at SS run 74,
  81, 97 and 129 ps ahead of the top's registers. At FF the offset is 3 to
  11 ps.
- ``egr3_ready`` carries the specification's 590 ps and 44 ps of port path
  at the top, and slice 3's offset of 128.5 ps, which presents 762.7 ps to a
  slice that takes 681.7 ps on this pin. Its path ends on the enables of the
  egress clock gates, whose clocks run about 170 ps ahead of the slice's
  mean, so the slice cannot take more.
- The top's repair never saw the slice pins, since the views carry no slew
  limit on them. Route-6 left 1,157 slice pins over 320 ps at SS, up to
  2,395 ps. The views are scalar, so the top's own timing ignores those
  slews.
- The slice's hold repair, with a minimum input delay of 0, put hold
  buffers at its input pins, two ``HB4xp67`` at ``cell_data[55]``. Flat,
  behind the top's 72.5 fF wire at 1.61 ns of slew, the first of them took
  599 ps.

Flat timing at SS, ``func``::

    Fanout    Cap   Slew  Delay   Time   Description
         1   72.5   33.2   52.5 1195.0 v place34119/Y (BUFx3_ASAP7_75t_L)
                  1610.1  532.2 1727.2 v u_slice0/hold9199/A (HB4xp67_ASAP7_75t_R)
         1    1.2  116.8  598.8 2326.1 v u_slice0/hold9199/Y (HB4xp67_ASAP7_75t_R)
                                -510.7   slack (VIOLATED)

From the budget session at SS (ps)::

    group      copy     dir slice_pin reference top_clock top_delay     slew   budget  startpoint -> endpoint
    egr_ready  u_slice3 in     417.1    883.1   1011.6    634.2     39.9    762.7  egr3_ready -> u_slice3/egr_ready (slack -109.6)
    rbus_in    u_slice3 in     417.1    883.1    975.2    535.8   2394.8    627.9  rbus_wdata[0]$_DFFE_PP_/QN -> u_slice3/rbus_wdata[0] (slack 207.4)

Fixes
-----

- The slice's constraints now give spine inputs 500 ps with a 25 ps
  minimum, ``flushing`` and ``release_time`` 400 ps, the register bus returns
  800 ps, the egress pins 680 ps, and ``scan_in`` and ``scan_out`` 600 ps from
  the top's stage registers with a 25 ps minimum at the inputs (commit
  0d17732). The derivation is in Timing constraints and sign-off
  configuration, section Slice port budgets.
- The top's constraints set the kit's 320 ps slew limit on the whole design
  (commit c77ef6e), which brings the slice pins under repair.
- ``egr3_ready`` needs the tree. No budget closes it while the slices run
  ahead of the top, and slice clock pins moved 26, 33, 50 and 81 ps later
  would close it on route-6. The outputs allow at most 42, 99, 114 and
  115 ps, so each slice's registers should sit 13 to 28 ps after the top's,
  midway between early and late.

Route-5's slice timed with the new constraints (same database):

.. list-table::
   :header-rows: 1

   * - Figure
     - old constraints
     - new constraints
   * - hold, ``cell_data[501]`` (FF)
     - -7.5 ps
     - +17.5 ps
   * - hold, ``scan_in[2]`` (FF)
     - -9.3 ps
     - +15.7 ps
   * - setup, ``egr_ready`` (SS)
     - +31.7 ps at 650
     - +1.7 ps at 680
   * - setup, ``cell_valid`` (SS)
     - +381.7 ps at 300
     - +181.7 ps at 500
   * - setup, ``scan_in`` (SS, func)
     - +31.7 ps at 950
     - +382.1 ps at 600

Sign-off's own timing of route-5's slice with the new constraints
(``signoff run signoff/rsq_slice.toml --only slack``, its own extraction,
output in ``build/signoff/rsq_slice_slack``) has no miss left at an input
port. Its one hold miss is inside the slice, in both modes::

    OPEN  slack        34 of 36 items passed, 305 s
            fail hold/func/FF: -0.005125 ns (at least 0), beat_data[146]$_DFF_P_/QN to u_payload.g_group[0].g_data[1].u_data.wdata[18]$_DFF_P_/D; 1 of 17851 endpoints miss, by 0.005125 ns in all
    figures: period_ns=1.176 setup_slack_ns=0.001701 hold_slack_ns=-0.005125

.. list-table::
   :header-rows: 1

   * - Sign-off figure, route-5's slice
     - old constraints (whole run)
     - new constraints
   * - hold, worst at FF
     - -9.3 ps, 4 to 10 endpoints, all at input ports
     - -5.1 ps, 1 endpoint, ``beat_data[146]`` to a payload write register
   * - setup, worst at SS
     - +31.7 ps
     - +1.7 ps, ``egr_ready`` into an egress clock gate's enable

Flat timing of route-6 with the constraints before these (``make
flat-timing``, 11 minutes on three threads):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - func SS
     - -510.7 / -16,346
     - -88.6 / -2,821
   * - func TT
     - -230.4 / -1,739
     - -89.0 / -19,626
   * - func FF
     - -20.6 / -29
     - -102.5 / -64,857
   * - shift SS
     - +651.8 / 0
     - -58.9 / -724
   * - shift TT
     - +774.6 / 0
     - -66.4 / -5,819
   * - shift FF
     - +852.3 / 0
     - -83.2 / -31,140

Shift mode
----------

On route-6's routed top in ``shift`` (the top's constraints, the slice
views), OpenSTA finds no path from ``core_rst_n`` to any ``fabN_credit``
output, constrained or not, so the RTL of commit 2f03147 removed the
-3.42 ns path of route-3. The worst shift setup path is the register-port
crossing under its 1176 ps bound, ``u_reg_cdc.hold_addr[5]`` to
``access_addr[5]`` at +651.8 ps, and the worst on ``core_clk`` is
``egr3_ready`` into slice 3 at +5,294.6 ps (+852.3 ps worst at FF). Shift
hold is -22.5 ps at SS (``fab2_idle`` into ``in_idle``, TNS -86.5 ps) and
-64.8 ps at FF (FIFO macro write data, TNS -19,945 ps), top hold misses that
the routed ECO has not yet repaired.

Not checked
-----------

- No level was rebuilt on the new constraints, so no figure here comes
  from a slice that was implemented to them or a top repaired under the
  slew limit.
- Flat timing used the flow's SPEF of the top, not sign-off's extraction,
  and one SPEF for every corner. Its port budgets count from the mean over
  all registers, the slices' included, which puts ``egr3_ready`` at
  -59.8 ps flat against -106.8 ps at the top.
- In ``shift`` the timer leaves the registers behind the held-open clock
  gates unclocked, so the derivation's shift figures count from a later
  reference than sign-off's. The shift budgets follow ``func``.
- The slice latency is a plain mean over its flip-flops, which the
  constraints' reference register only approximates, within a few ps.
- With slice 0's clock on target, the register-bus return from slice 0
  (707 ps of top wire to ``merged_rdata``) would present about 832 ps
  against its 800 ps budget.
