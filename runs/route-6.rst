Route-6
=======

The top rebuilt from synthesis on three changes that route-5's routed top
called for, and the routed ECO tried on route-5's top first. Build folder of
its own, the route-5 slice's views, 4 threads to global route.

Causes read from route-5
------------------------

Route-5's top routed with 0 violations, but on the flow's extracted SPEF it
had -222.1 ps of setup, -78.7 ps of hold and slews up to 497 ps, against
-80.6 ps, -28.7 ps and none at global route. Its paths and nets, read from
the routed database:

- 818 of the 880 setup endpoints below zero (down to -114.5 ps) ran from a
  FIFO's ``first_out`` register through its 512-load buffer tree (about
  380 ps from the clock pin to the bank-pair multiplexer) and down the spine
  to the port selectors' ``cell_data`` registers.
- The worst path, -222.1 ps, ran from ``scan_in[15]`` on the north edge to
  slice 3's ``scan_in[3]`` 816 um south, through seven buffers and a last
  213 um of M3 (565 ps of slew at the pin), in the 671 ps that the scan
  ports' functional budget leaves.
- The worst slews (up to 497 ps) were port-selector inverters driving a
  slice's ``cell_data`` pin over about 300 um of M7.
- 1,274 hold endpoints below zero, 837 of them fabric inputs into the
  ``in_data`` registers of groups 1 to 3, whose clocks came out later on the
  routed tree than estimated.

``scripts/layer_rc_fit.py`` fitted each layer's capacitance and resistance
per micron to the routed database and its SPEF (26,475 nets): M2, M3 and M6
within 2% of the platform's estimate values, M4 and M5 7% and 8% over, and
M7, beside the top's M7 supply straps every 5.4 um, 0.215 fF/um against the
platform's 0.147 (46% over). Resistances agree, but for the via share of
short M2 and M4 pieces.

Changes
-------

- RTL (plan, section Changes after the freeze): each FIFO's read strobes in
  eight kept copies, one a 64-bit lane (commit 6af9c12); a register at each
  end of every slice scan chain at the scan pins (commit 2cfb3a8).
- Flow: M4, M5 and M7 estimated at the fitted capacitance (commit 0845a6d).
- The project's clock report reads its extraction back (commit e94dfdc).

Route-5's top ECO
-----------------

``make eco-top`` (flow of commit bbe7836, 14 threads) on route-5's routed
top: repair on the extracted SPEF, then every signal wire taken up and the
whole top routed again along its guides.

.. list-table::
   :header-rows: 1

   * - Figure
     - routed (route-5)
     - ECO's own estimate after repair
     - after the ECO's detailed route
   * - setup WNS at SS
     - -222.1 ps
     - -222.1 ps
     - -228.4 ps (TNS -28,609 ps)
   * - hold WNS at FF
     - -78.7 ps, 1,274 endpoints
     - +25.0 ps
     - +3.3 ps, none below zero
   * - slew violations
     - 159
     - 0
     - 167, worst 681 ps at a hold buffer's output

It added 4,482 cells (4,051 hold buffers and 66 delay cells) and resized
568, gave 10,124 nets new guides, and routed to 0 violations; the stage
took 97 minutes and 31.7 GB at its peak. Two faults showed:

- The repair timed every net it changed on its pin loads alone (EST-0027),
  since only the SPEF was loaded, so its new nets' slews and delays came out
  short. Four HB4 cells, 110 to 147 ps each, went onto one shared segment
  of the FIFO credit logic, and that path (``credit_ptr`` to ``port_link``)
  fell to -228.4 ps. The stage now reads placement estimates before the
  SPEF (commit 27c9771); a trial on the route-5 slice gave no EST-0027.
- Every placed cell was locked before repair, so the 568 resized cells
  kept their places, and the final stage's placement check found 117
  overlaps. Only cells that keep their master are locked now, after repair,
  and the stage checks the placement before it routes (commit ec943fa).

The ECO's database was not carried further.

Route-6 top
-----------

Flow of commit 2cfb3a8 with the M4, M5 and M7 capacitances of the first fit
in ``flow/common.tcl`` (0.203, 0.185 and 0.215 fF/um; a two-line comment
differs from that commit), the route-5 slice's views, 4 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis (258 s)
     - 61,975 logic cells (route-5: 62,005), 14,340 flip-flops (64 strobe
       copies and 32 scan stage flops more), SLVT 16.0%
   * - placement
     - worst setup +30.6 ps at SS (route-5: +14.8 ps, on the
       ``scan_in[15]`` path), 63.5% utilization; the strobe paths are gone
       from the worst ten, which start at the credit reset synchronizer,
       a tail stage flop (+58.4 ps to ``scan_out[11]``) and the FIFO macro
       addresses
   * - tree and its repair
     - -33.3 ps, TNS -138.3 ps (route-5: -100.4 ps); hold +14.5 ps with
       17,623 hold buffers; the root lead of 13 buffers moves the registers
       by 307.4 ps against 285.4 needed, and the leaf balancing ends 142.5 ps
       off its target at worst
   * - global route
     - 0 overflow after extra rounds, 21.8% usage, 2,626,699 um, 34.5
       minutes; its repair found 1,627 slew violations with the fitted
       capacitances (route-5: 558) and took about 50 minutes for 1,585
       buffers, each rerouting its nets; after it setup -63.9 ps (TNS
       -336.4 ps, worst at ``u_slice3/egr_ready``), hold -52.6 ps (TNS
       -8,821 ps) and 24 pins over the slew limit, up to 499 ps
   * - detailed route (12 threads, 96 minutes, 24.7 GB at its peak)
     - 0 violations after ten iterations (54,251 after the first; route-5:
       47,053)
   * - routed, the flow's extracted SPEF
     - setup -106.8 ps at SS, TNS -1,348 ps (route-5: -222.1 and -29,723),
       worst from ``egr3_ready`` into slice 3, then from a strobe copy
       (``g_out_lane[3].u_second_copy``) to a port selector's
       ``cell_data`` (-92.2 ps); hold -64.8 ps, TNS -14,332 ps (route-5:
       -78.7 and -17,837); slews over the limit on 69 pins, worst 557.9 ps
       (route-5: up to 497 ps)

The routed ECO, the final stage and sign-off have not been run on route-6.
The slews and hold misses are what the ECO stage, as now scripted, is for;
the ``egrP_ready`` paths into the slices are a budget between the levels.
   * - checks on the placed top
     - scan shift passes: 23 chains, the slice chains at 2,066 or 2,067
       flops (the slice's 2,064 or 2,065 and the two stage flops), 327 s;
       floorplan check 25 of 25, with the 32 stage flops counted apart

Fits of route-5's routed levels
-------------------------------

``scripts/layer_rc_fit.py`` was then made to match SPEF and database names
without their escapes (every sampled net found; the first fit had matched
26,475 of 30,000) and to give the clock nets' figures. With 30,000 sampled
nets of each level:

.. list-table::
   :header-rows: 1

   * - Layer or nets
     - top, fF/um and ohm/um
     - slice, fF/um and ohm/um
     - platform's estimate
   * - M4
     - 0.206, 28.1
     - 0.179, 30.3
     - 0.189, 20.3
   * - M5
     - 0.189, 19.3
     - 0.181, 18.7
     - 0.172, 19.3
   * - M7
     - 0.219, 12.9
     - (not used)
     - 0.147, 12.5
   * - clock nets, vias included
     - 0.180, 43.7 (3,145 nets)
     - 0.169, 47.4 (1,357 nets)
     - the flow estimated them on M5 (0.172, 19.3); the platform's own
       clock figure is 0.145, 51.4

The slice's layers agree with the platform within 7%, so only the top takes
fitted layer values; both levels take their clock figures (commit d4e0a1a).
Route-6 ran before this and estimated its clock wires on M5.

The clock report
----------------

The project's clock report ran ``extract_parasitics`` and then timed the
routed tree, but extraction does not annotate the timer, so the tree was
timed on its pin loads. Read back (commit e94dfdc), the route-5 slice gives
500.7 / 371.1 / 303.8 ps of insertion at SS/TT/FF (361.6 / 268.1 / 214.9 ps
before), 146.6 / 103.5 / 85.2 ps of skew over the flops, and 146.5 ps of
slew at SS at the input of ``clkbuf_leaf_40_u_in.data_clk``, under the SDC's
320 ps. Sign-off's 80.4 ps at ``beat_data[32]`` CLK is the same figure as
the report's on that pin; the flop hangs on a branch net whose 78 um of
wire, 48 um of it on M3, run from its BUFx12 37 um away. That is also why the report read 18.7 ps on route-3's
``reg_clk`` pins where sign-off read 120.1 ps.

Sign-off of route-5's top, drop and clocks
------------------------------------------

Route-5's routed top, filled without the ECO (final stage on its routed
database, flow of commit bbe7836), was given to ``signoff run --only
ir,clocks``. A first run that also took ``drc`` was stopped: with three
jobs and the machine shared, its DRC windows came at about one a minute,
of 612. The second had not finished its drop analysis when this record was
written, so no sign-off figure of route-5's top is given here.
