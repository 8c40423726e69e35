Route-17
========

Route-16's slice taken on from its detailed route with the ECO repair of
commit 0b19b80, and the top placed and given its tree on the mended RTL.
Slice RTL of commit a0a1a4f (unchanged since), flows of commits 0b19b80
and 9c0df78, 8 threads for the slice and 5 for the top. The build machine
was replaced before the run's checks ended, and its build folder went
with it: the figures below were read from the stage logs and reports while
the run went on, and the stage times that were not read then are not
known.

Slice
-----

Synthesis to the detailed route were route-16's (their inputs unchanged).
The ECO repair of commit 0b19b80 unroutes, for a cell that kept its master
and place and had one pin moved to another net, only that pin's old and
new nets.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - routed ECO repair (194.5 s)
     - before: setup +14.9 ps, hold -69.8 ps (155 endpoints), 26 slew
       pins; after, on its estimate: setup +14.9 ps, hold +10.1 ps, 6 slew
       pins; 286 cells added, 3 resized, 341 rewired; 285 nets routed again
       (route-16: 2,363)
   * - routed ECO route (64 passes)
     - first attempt: 1,795 violations after pass 0 (about 22 minutes a
       pass on 8 threads, since the router visits the whole block), 206
       after pass 1, then an access-point error (DRT-1231) on
       ``u_egress.entry[1424]$_DFF_P_/SE``; that pin's net lost its wires
       and the route began again: 2,002, 412, 386, 214, then 206 from
       about pass 5 to pass 64
   * - final stage
     - utilization 55.3%, 2,147 hold buffers, 7 pins over the slew limit
       (worst ``wire8497/A``, 484.3 ps against 320 ps)
   * - GDS and views
     - GDS 20 s; views 97 s (SS), 91 s (TT) and 88 s (FF), one corner a
       session

Of the 206 violations left, 131 involve clock nets, most of them clock
root nets (``clknet_0_*``, which carry a non-default rule) against ``VDD``
or ``VSS`` on M1 and M2, on nets that kept their wires; the other 75 are on
the nets of new ECO cells (outputs of ``HB4xp67`` hold cells and of
``BUFx16f`` wire buffers), shorts to ``VDD`` among them. The router kept
the wires of nets that the repair did not touch and did not clear these
in 59 passes. The slice's own detailed route had ended clean.

Sign-off's ``routing`` check alone (``signoff run --only drc,routing``,
4 jobs) passed in 593 s on this database; the kit deck's ``drc`` had not
ended when the machine was replaced, and no other check was run.

From commit ad93288 the slice's routed ECO routes every net again from its
guides, as the top's has since route-11.

Top
---

The top's RTL of commit 9ef0a42, from synthesis.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis (201 s)
     - 67,607 cells (62,027 logic), 14,408 registers, 264 clock gates, 16
       macros and 4 slices; SLVT 16.3%
   * - placement
     - 79,331 cells, utilization 63.5%, SLVT 9.4%; setup -470.4 ps after
       global placement before repair
       (``g_group[3].u_fab_rx.realign_data[500]`` to
       ``g_group[0].u_fab_rx.in_data[351]``), +51.8 ps after detailed
       placement (worst ``egr3_valid`` through the new egress reset
       synchronizer)
   * - tree (1,164 s)
     - on the slice views of route-16, not route-17's
   * - global route
     - not ended when the machine was replaced
