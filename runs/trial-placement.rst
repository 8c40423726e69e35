Trial placement
===============

Both levels were taken through synthesis, floorplan, scan stitching, global
and detailed placement and timing repair with the project's flow
(``make place-slice``, ``make place-top``, four threads). The figures are from
the flow's own reports (``place_summary.txt``) at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rsq_slice`` place-1
     - ``rsq_slice`` place-2
     - ``rsq_top`` place-1
     - ``rsq_top`` place-2
   * - Worst setup slack
     - +7.3 ps
     - +42.7 ps
     - +2.1 ps
     - -0.3 ps
   * - Total negative slack
     - 0
     - 0
     - 0
     - -0.3 ps
   * - Utilization
     - 53.3%
     - 53.4%
     - 69.8%
     - 69.9%
   * - Placed cells
     - 33,047
     - 33,177
     - 75,361
     - 77,075
   * - SLVT share
     - 7.3%
     - 8.2%
     - 10.7%
     - 9.1%
   * - Global route overflow (estimate)
     - 0
     - 0
     - not measured
     - not measured

The slice outline is 201.74 x 185.76 um. The pointer macros form the west
column with their pins facing the enqueue logic, the data macros sit in two
rows mirrored in pairs about shared pin channels, and each check macro is at
the east end of its row beside the ECC decoder (the slice picture in runs).
The worst slice paths end at ``scan_out``, whose functional budget leaves
190 ps inside the slice; the next are from ``egr_ready`` into the egress FIFO
control, at +92 ps in place-1.

The top die is 360.72 x 756.00 um in place-2 (2.1 times as tall as wide), with
the FIFO column of 751.68 um on the west, a 90 um spine and the four slices stacked
with channels of 2.16 um. Its worst paths start at the core reset synchronizer
and end at the credit pins. Its global placement before repair read -261.5 ps.

Top place-1 used the RTL from before the hold rule against each slice's R was
added. Top place-2 used the RTL of commit 244592b, with the slice abstract of
an earlier slice run; its only miss is 0.3 ps from the core reset
synchronizer to ``fab3_credit[0]``, well inside the 5% (59 ps) aim for this
stage. The next paths, at +13.6 ps, are in the FIFO eligibility counts.

Top place-2 still has 8 max-slew violations, up to 7.3 ps over the 320 ps
limit, on inverters driving the ``cell_data`` pins of ``u_slice3``; a second
``repair_design`` after timing repair does not clear them. The flow lifts the
constraints' case analysis on ``scan_en`` and ``scan_mode`` and sets a setup
false path from those ports instead, so that the scan-enable net (8,259 SE pins
in the slice) is buffered; sign-off reads the SDC as written.

What was not run: clock tree synthesis, hold repair, global and detailed
routing, and any sign-off timing.
Nothing here rests on routed parasitics, and all SRAM timing is from
typical-only views, so every slack above is an estimate.
