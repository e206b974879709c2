r13: metal density in the windows over the memories
====================================================

r08 failed the kit's local density rule on Metal2 to Metal5 in three 800 um
windows, against 25% in every window:

.. code-block:: text

   fail rule/M2Fil.h: 3 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any
     800.0 x 800.0 um2 chip area [%]: 25.00' at (800.00, 1200.00), (2000.00, 1200.00), (2000.00, 1600.00)
   window_bbox_um (400.000,800.000) - (1200.000,1600.000)   ratio_percent 22.020

``scripts/density_windows.py`` splits the metal of a window into what lies
inside the memories, the routed wires outside them, the fill, and the room in
which the kit's smallest fill square (1 um, 0.42 um from other metal) would
still fit. For the three failing windows of r08:

.. list-table::
   :header-rows: 1

   * - window (lower left, um)
     - layer
     - density
     - memory area
     - metal in memories
     - routed outside
     - fill
     - room left for fill
   * - 400, 800
     - Metal2
     - 22.02%
     - 117,165 um2
     - 50,653 um2
     - 51,987 um2
     - 38,286 um2
     - 143,563 um2
   * - 400, 800
     - Metal5
     - 22.72%
     - 117,165 um2
     - 46,465 um2
     - 29,431 um2
     - 69,505 um2
     - 309,837 um2
   * - 1600, 800
     - Metal4
     - 21.88%
     - 67,362 um2
     - 32,005 um2
     - 36,595 um2
     - 71,403 um2
     - 308,324 um2
   * - 1600, 1200
     - Metal3
     - 24.33%
     - 126,992 um2
     - 57,010 um2
     - 56,264 um2
     - 42,406 um2
     - 199,211 um2

The memories cover 11 to 20% of these windows and their metal fills 43% of
their outlines, more than the windows need, so neither wider channels nor
Metal5 over the memories is what is short. Every window held two to four times
the missing 7,600 to 20,000 um2 as room that fill could still reach: the kit's
fill lays 3.5 um and 1 um squares on fixed grids of 5 and 2.5 um, and between
routed wires most gaps are narrower than its grid's step. The fix chosen from
these numbers is fill within the kit's rules where the kit's fill leaves room,
in the windows that need it.

Fix. After the kit's fill, the GDS step sums each metal in 400 um tiles, and
every 800 um window under 27% gets squares of 1 um, 0.42 um from wires and
other fill, laid three times on grids offset by half a pitch. It took 3.5
minutes on this die.

.. list-table::
   :header-rows: 1

   * - attempt
     - lowest window after it (Metal2 at 400, 800)
     - kept
   * - 1 um squares, 0.6 um apart, one grid
     - 25.66%
     - no: 0.66 points of margin
   * - 2 um squares first, then 1 um in what was left
     - 24.70%
     - no: the 2 um grid took the room that the 1 um squares would have filled
   * - 1 um squares, 0.42 um apart, three offset grids
     - 27.25%
     - yes
   * - the same, shapes just outside the window counted in its spacing
     - 27.25%
     - yes: the first kept version left 138 squares within 0.42 um of wires that
       crossed a tile edge (MxFil.c at x or y = 1,600 um)

After (r10 layout):

.. list-table::
   :header-rows: 1

   * - window (lower left, um)
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - 400, 800
     - 22.02 to 27.25%
     - 22.35 to 28.82%
     - 22.77 to 33.98%
     - 22.72 to 34.73%
   * - 1600, 800
     - 23.81 to 30.03%
     - 22.72 to 30.64%
     - 21.88 to 34.70%
     - 25.50 to 37.12%
   * - 1600, 1200
     - 24.53 to 30.59%
     - 24.33 to 31.80%
     - 24.12 to 36.74%
     - 26.36 to 37.78%

The r10 layout is a new routing, so its windows do not hold exactly the wires
of r08; the figures left of "to" are r08's.
