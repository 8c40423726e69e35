Static drop by sign-off
=======================

The top's last whole sign-off run (route-3) read 13.6% of static drop on
VDD against the specification's 1.5% share for the top. That run fed the
grid from bump sources generated for an outline 92 um shorter, and its grid
was the stock one (run record Supply grids). The grid (M8 and M9 every
5.4 um, M7 every 5.4 um, M6 to M7 cuts at 0.078 um) and the sources along
every strap under each pad were judged since only by the flow's own solver
(1.20%), which is not a sign-off figure. We therefore ran the sign-off
command's drop check alone on route-5's routed top, which carries that grid,
with the committed sources for the whole outline:

.. code-block:: text

   signoff run signoff/rsq_top.toml --only ir -j 3 --out <own folder>

It took 4,770 s, most of it the power analysis that feeds the drop.

Result
------

.. code-block:: text

   ir/VDD   drop 1.2011%  (7.57 mV at u_slice3 (253.692,107.841))   limit 1.5  pass
   ir/VSS   drop 1.3478%  (8.49 mV at u_slice0 (253.692,740.049))   limit 1.5  pass
   power    358 mW total, 1920 source points per net

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - VDD
     - VSS
     - Share of the 2% budget
   * - ``rsq_top``
     - route-3, whole sign-off run
     - 13.60%
     - 13.30%
     - 1.5%
   * - ``rsq_top``
     - route-5, ``--only ir``
     - 1.20%
     - 1.35%
     - 1.5%
   * - ``rsq_slice``
     - route-5, whole sign-off run
     - 0.35%
     - 0.30%
     - 0.5%
   * - both levels added
     - route-5
     - 1.55%
     - 1.65%
     - 2%

Where the drop lies
-------------------

In a short script, not kept in the repository, we binned the check's node voltages (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``) into tiles of 44.2 x 53.0 um, eight across and
sixteen up the die, and took the worst M1 node of each tile. The worst
tiles are the four slice supply nodes (7.1 to 8.5 mV), because the solver
draws a hardened slice's whole current at one node a pin on the slice's
centre line, as the run record Supply grids found. The top's own cells
read at most 3.9 mV on VDD and 6.6 mV on VSS, the latter in the west FIFO
column (x from 44 to 88 um), where the 16 input FIFO macros and the link
registers draw most of the top's own current.

Not done
--------

- A layer-by-layer map of the worst drop. ``scripts/ir_layer_map.tcl``
  writes one heat map a layer (M1 to M9) from the same solver with sign-off's
  layer resistances, instance powers and bump sources. Its first run, on
  route-5's top, was cut off when the build machine was replaced, and
  route-5's databases went with it. It is a diagnostic map and no check.
- A sign-off drop figure for a top built on the present flow. The figures
  above are route-5's, whose grid and sources are those committed now.
