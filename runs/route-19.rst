Route-19
========

The top only, on the build folder of route-18, which came back with the
replaced build machine: first route-18's routed top through its routed ECO,
then the same placed top again from its tree stage with the bound on hung
trunks. RTL of commit 9ef0a42 at the top and route-18's slice views; 12
threads for the ECO, 14 from the second tree on. The slice and its ECO
revision were not laid out again: their layouts and sign-off runs are
route-18's.

Routed ECO of route-18's top
----------------------------

Flow of commit cfaeb09 (the ECO's wire split gives a tie cell's net a tie
cell at each load over the slew limit), from route-18's detailed route
(setup -85.7 ps, hold -87.2 ps, 35 slew pins).

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall
     - Figures
   * - routed ECO repair (estimate)
     - 620 s
     - 18 tie cells on the reset synchronizers' tie net; 1,513 delay cells
       in three rounds; 1,864 cells added, 216 resized, 2,980 rewired;
       setup -45.1 ps, hold -44.3 ps (122 endpoints), 1 slew pin; the
       incremental global route ended congested after its 10 rounds
   * - routed ECO route (every one of 105,616 nets from its guides; clean
       after 9 passes; 25.1 GB)
     - 3,787 s
     - setup -402.9 ps (TNS -9,251.6 ps), hold -49.8 ps (TNS -443.3 ps,
       72 endpoints), 158 slew pins, 13,967 hold buffers

No reset-synchronizer pin is over the slew limit after the ECO. The routed
ECO lost 358 ps of setup against its estimate: the worst path runs from
``fab2_data[122]`` through a hold cell (``hold46758``, ``HB4xp67``) whose
routed net to the ECO's new delay cell at the register came to 52.3 fF,
1,257 ps of slew, and the slew list is headed by the outputs of such hold
and delay cells. Its final stage and sign-off were not run.

Where route-18's top lost its timing
------------------------------------

Read from route-18's detailed route (its SPEF, SS and FF) with a short
session that is not kept in the repository: the worst setup path
(-85.7 ps, into ``g_port[2].u_select.cell_data[476]``) was launched by a
register of FIFO group 0 reached at 1,335.5 ps at SS and captured at
867.4 ps; the worst hold endpoints (-87.2 ps at FF) were the fabric input
registers of FIFO group 1 (``u_fab_rx.in_data``), captured at 856.6 ps
against their port budget's reference at 596.9 ps. Both lie below the tap
delay chain of the branch ``clknet_spine_fifo_free1_1``, whose stages 6
and 4 took 103.1 and 118.1 ps at SS against about 50 for the others. The
nets ahead of those stages carried 16 and 6 trunks of the FIFO header
gates that the tree stage hangs by timing after the leaf balancing, on
top of the next chain stage. Over the 14,301 registers of ``core_clk``
at SS, the median arrival was 1,040 ps and group 1's input registers
averaged 1,172 ps (up to 1,330 ps).

The tree stage now lets no tap net take more than two hung trunks of the
gates and memories (``max_tap_trunks``, commit fb965d1). On the same
placement, timed on the tree stage's placement estimate at SS:

.. list-table::
   :header-rows: 1

   * - Tree
     - Register arrivals, 1% to 99% (ps)
     - Group 1 input registers (ps)
     - After the tree's repair
   * - route-18
     - 1,060 to 1,262
     - 1,097 to 1,274, mean 1,137
     - setup -102.0 ps (TNS -1,440.1 ps), hold -3.4 ps, 9,378 hold buffers
   * - route-19 (at most two trunks a tap net)
     - 1,051 to 1,138
     - 1,075 to 1,129, mean 1,100
     - setup -114.1 ps (TNS -183.1 ps), hold -1.8 ps, 8,271 hold buffers

The worst setup path after route-19's tree runs from the port selectors
into slice 0's clock pin, whose trunk hangs 40 ps later than the
registers' target where the other slices' hang 75 ps later.

Top from the tree again
-----------------------

Flow of commit fb965d1, route-18's placed top.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall
     - Figures
   * - tree and its repair (14 threads)
     - 563 s and 428 s
     - setup -114.1 ps (TNS -183.1 ps), hold -1.8 ps, 8,271 hold buffers,
       utilization 64.1%
   * - global route, repairs and hold cells (14 threads)
     - 5,643 s (the first route 47 min)
     - setup -75.8 ps (TNS -150.6 ps), hold -39.4 ps (TNS -149.8 ps),
       10,689 hold buffers (2,418 delay cells in two rounds); no overflow,
       2,561,906 um after the first route; the stage's report lists 31
       slew pins, 27 of them on the reset synchronizers' tie net
   * - detailed route (14 threads)
     - 3,404 s (clean after 6 passes; 25.5 GB)
     - setup -94.0 ps (TNS -2,750.6 ps, the worst into FIFO group 1's
       ``scan_stamp`` registers), hold -42.9 ps (TNS -2,478.0 ps); the
       stage's report lists 19 slew pins, 18 of them on the reset
       synchronizers' tie net and one clock buffer input
       (``clkbuf_span_3743102/A``, 381.7 ps)

Against route-18's global route of the same placement (setup -58.5 ps, TNS
-195.2 ps; hold -59.7 ps, TNS -4,315.7 ps; 12,454 hold buffers), hold TNS
fell to 3.5% and the hold buffers by 1,765; against route-18's detailed
route (setup -85.7 ps, TNS -8,101.4 ps; hold -87.2 ps, TNS -9,956.7 ps,
after 10 passes in 3,631 s), setup TNS fell to 34% and hold TNS to 25%. The worst setup paths after
the global route run into slice 0's clock pin (the source register at
1,134.3 ps, the slice's pin at 674.3 ps). The routed ECO, the final stage
and sign-off were not run on this tree.
