Route-16
========

The RTL changed in both levels after route-15 to mend faults found against
the interface specification, and the shift mode now times ``scan_en``. This
record holds the first layout on the mended RTL (route-16, the slice so
far), the shift-mode constraints on placed databases (shift-1) and the
random-destination rate over seeds (rate-1).

What changed
------------

- ``rsq_fab_rx``: a beat waits in the realignment register only when it
  arrives in the wrong phase for its banks, and a first half whose cell has
  failed is dropped from the register. Before, a first half followed at once
  by another first half left the realigned stream one beat off, and first
  halves were written while banks 0 and 1 were read.
- ``rsq_release``: overrun clears once the slice is empty, also while its
  safe time is not valid, so lost time that meets a slice flushing its
  overrun ends.
- ``rsq_in_fifo`` and ``rsq_tracker``: each link is refreshed every fourth
  slot, and its valid and member flags change only with its time. The
  tracker holds and loads ``S`` only while every enabled link is valid in
  the minimum.
- ``rsq_top``, ``rsq_reg_cdc`` and the slice: ``egrP_valid`` and ``reg_ack``
  are masked by reset synchronizers beside their pins, and the slice clears
  ``egr_valid``, ``rbus_ack`` and ``flushing`` from its pin reset.
- Shift mode holds only ``scan_mode`` (at the top), and ``scan_en`` is free.
  After global placement the flow reads each mode's own SDC and stops on an
  unconstrained endpoint in either.

Each fault has a bench run or phase that failed on the earlier RTL with its
own message and passes on commit 9ef0a42 (``make test``: 12 of 12 runs, both
latency bad cases rejected). The bench's design file holds at most 12 runs,
so the new checks are phases of existing runs (the plan, section Testbench).

Shift-1
-------

The constraints of commit 278b686 on the slice and the top placed from the
earlier RTL, and on the slice after its tree. OpenSTA with the SS and FF
libraries as the flow loads them.

.. list-table::
   :header-rows: 1

   * - Level and database
     - Unconstrained endpoints in shift, before and after
     - ``scan_en`` setup (SS) and hold (FF)
   * - slice, after its tree
     - 12,622 to 0
     - +2,428.7 ps (``egr_data[479]/SE``), +19.4 ps
   * - top, placed
     - 10,755 to 0
     - ``core_clk`` +4,431.9 ps and +19.0 ps (14,469 SE pins);
       ``reg_clk`` +5,527.9 ps and +65.8 ps (120 SE pins)

The budget is 4,480 ps at the slice and 4,000 ps at the top. The func mode
reads no unconstrained endpoint at either level. Repair buffers ``scan_en``
in the slice as a chain of about 60 ``BUFx16f`` cells (2.85 ns at SS), now
the slice's worst shift path. The new check found three endpoints of the
top's reset bypass that were never constrained, and ``scan_en`` at the
``reg_clk`` chain under a 1,176 ps crossing bound (-3,261.1 ps); both are
mended in the top's shift SDC.

Route-16
--------

The slice from synthesis on, RTL and flow of commit a0a1a4f, 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall
     - Setup (SS)
     - Hold (FF)
   * - global route and repair
     - 1,618 s
     - -37.6 ps
     - -104.1 ps (TNS -5,849.8 ps)
   * - detailed route (clean after 7 iterations)
     - 6,159 s
     - +14.9 ps
     - -69.8 ps (TNS -1,917.8 ps), 26 slew pins
   * - routed ECO repair (estimate)
     - 189 s
     - +14.9 ps
     - +10.1 ps, 6 slew pins; 286 cells added, 2,363 nets routed again

   * - routed ECO route (64 iterations)
     - 7,577 s
     - 
     - 384 DRC violations left
   * - final stage
     - 151 s
     - +14.4 ps
     - +6.7 ps, 2,147 hold buffers, 5 slew pins (worst ``wire8497/A``,
       484.8 ps against 320 ps)

The detailed route took 6,159 s against route-5's 3,892 s on the earlier
build machine. The routed ECO's route started at 6,855 violations in its
first pass and stopped at 384 after 64 iterations:

::

    [ERROR DRT-1231] Pin u_egress.entry\[1424\]$_DFF_P_/SE does not have access point
    221 Metal Spacing, 114 Lef, 43 Short, 6 Recheck (5_eco_drc.rpt)

Most violations name ``VSS`` or ``VDD`` with a clock net
(``clknet_0_u_payload.encode_clk``, ``clknet_0_u_in.data_clk``). The
access-point error is the case in which the ECO's route must first remove
the wires of the nets on the pins it cannot reach; the slice's ECO stage
does not do that yet, and we have not read which of the 384 follow from it.
The final stage, GDS and the hand-off views were written on this database.
Not run on route-16: the ECO revision's layout and every sign-off check. The top has not been laid out on the
mended RTL.

Rate-1
------

``random_destinations`` at seeds 1 to 60 with the bench of commit 9ef0a42
and its 10,000-cycle window. The slowest port reads 396.5 Gb/s (seed 8) to
422.5 Gb/s, 405.3 at seed 1. The same sweep on commit 6d1c89d read 397.8 to
416.9 Gb/s, 409.6 at seed 1.
