Supply grids
============

Route-3's whole sign-off run failed the top's static drop (13.6% on VDD
against 1.5%) and route-1's the slice's (1.03% on VSS against 0.5%). We read
the sign-off run's own drop scripts and outputs (``ir/VDD.tcl``,
``VDD.voltage.csv``, ``VDD.current.csv``) and then ran the same solver
(OpenROAD's ``analyze_power_grid``) in a short exploratory script, not kept
in the repository, on the databases that sign-off had judged: with
sign-off's layer resistances, 0.63 V, the instance powers that its power
check gave, and the supply fed at points like sign-off's (1.6 um squares on
M9). Where the grid changes, the script removes the database's grid
(``pdngen -ripup``) and builds the new one on it. Rebuilt unchanged, the
top's grid read exactly what the unchanged database read (4.46%, rows C and
G0), and the slice's exactly what sign-off read (1.03%, row S0).

Findings:

- The committed bump sources had been generated for an outline 92 um
  shorter than the top's: the array ended at y = 745 um on a die 847.8 um
  tall, so the north slice had no bump above it, and the highest current in
  the grid (13.8 mA on one M9 strap) ran north from the last row of bumps.
  ``make check-bumps`` now regenerates the sources from the top's database
  and fails when they differ from the committed ones; the old file is its
  bad case (``tests/cases/bumps_stale.toml``).
- The solver draws a hardened slice's current at one node on each of its M6
  supply pins, at the slice's centre line (x = 253.69 um), not spread over
  the slice. So the current of 62 mW enters the top's grid through the M7
  straps and the M6 to M7 cuts nearest that line, and the drop at the slices
  follows the grid around that line.
- Each bump fed one 1.6 um square on its strap. Points along the straps
  under the whole 16 um pad, as the pad itself would connect, halve the
  drop at the top's own cells.
- In the slice, the worst points are two clock buffers at the start of rows
  beside a payload macro's halo (x = 61.3 um), whose nearest M5 strap with
  cuts down to the rails stood 4.4 um away on the M1 and M2 rails.

Top, VDD (route-3's final database and powers, 354 mW):

.. list-table::
   :header-rows: 1

   * - Row
     - Sources
     - Grid
     - Worst drop
     - Top's own cells, 99.9% point
   * - sign-off, route-3
     - committed (stale outline), one point a bump
     - route-3's
     - 13.60% (85.7 mV, slice 0)
     - not read
   * - C
     - whole outline, pads fed along their straps
     - route-3's
     - 4.46% (28.1 mV, at the slices)
     - 10.5 mV
   * - G0
     - as C
     - route-3's, rebuilt
     - 4.46%
     - as C
   * - G1
     - as C
     - M8 and M9 2.0 um wide every 10.8 um
     - 2.64%
     - not read
   * - G2
     - as C
     - M8 and M9 2.0 um wide every 5.4 um
     - 1.60% (at the slices)
     - 2.56 mV
   * - G3
     - as C
     - G2, and M6 to M7 cuts at the via rule's 0.078 um pitch (from
       0.34 by 0.08 um)
     - 1.36%
     - not read
   * - G4
     - as C
     - G3, and M7 straps every 5.4 um (from 10.8)
     - 1.20%
     - not read

A run of the exploratory script with one point a bump on the whole outline
was stopped to free memory, and is not in the table.

Slice (route-1's final database, 62.2 mW, fed over its M6 pins as sign-off
feeds it):

.. list-table::
   :header-rows: 1

   * - Row
     - M5 strap pitch
     - VSS
     - VDD
   * - S0 (route-1's grid, rebuilt)
     - 5.4 um
     - 1.03%
     - 0.68% in sign-off
   * - S1
     - 2.7 um
     - 0.43%
     - 0.29%
   * - S2
     - 1.8 um
     - 0.24%
     - not run
   * - S3
     - 2.16 um
     - 0.31%
     - 0.36%

Decisions: the top takes grid G4 and sources along every strap under each
pad, generated for its own outline; the slice takes M5 straps every 2.16 um
(S3), which leaves about a third of the 0.5% budget for the new layout's
changes. Each is judged again by ``signoff`` on the route-5 layouts.

Left open:

- The solver's single node a pin at the slice's centre line stands in for
  current that the slice spreads over its whole area; the figures at the
  slices are that model's. The slice's own drop (0.31% to 0.36%) adds to the
  top's, and the two budgets (0.5% and 1.5%) are the plan's split of 2%.
- The M6 to M7 cut pitch of 0.078 um follows the technology's via rule and
  the deck's 45 nm cut spacing; the deck has not yet been run on a layout
  that has it.
