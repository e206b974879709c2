r10: supply feed from all ten core supply pads
===============================================

The r08 grid reached the core ring from the west and east pads only. Sign-off
and the own analysis fed it at three VDD and three VSS points, and the north and
south supply pads carried no core current, though the plan counts on five and
five.

Cause. Every pad cell carries the core rails through the pad ring, vdd on
TopMetal1 and TopMetal2 (TopMetal2 only in the VDD pad) at 140 to 158 um into
the cell and vss on TopMetal1 at 160 to 178 um, nearer the core. On the west and
east sides the grid builder runs TopMetal2 straps across the vertical TopMetal1
ring. Along the north and south sides the ring is horizontal TopMetal2, so a
strap must run vertically. A VDD strap on TopMetal1 would cross the VSS rail,
and the VDD pad's own TopMetal2 is blocked to the router up to 156.5 um, so the
grid builder found no strap there and said nothing.

Fix. The power grid stage draws both straps on each north and south VSS pad,
found by query: VSS on TopMetal1 from its rail, under the VDD ring, onto the
inner ring with a TopVia2 array, and VDD on TopMetal2 from a TopVia2 array on the
pad's TopMetal1 VDD rail, over the VSS rail, into the outer ring. The VDD pad
beside it feeds that rail through 86 um of the pad ring. A first try drew the VDD
strap on the VDD pad's own TopMetal2 rail; the router reported it as a short
with the pad's blockage on TopMetal2, so it was moved. The sign-off feed points
now name all 13 straps, one each, and the new layout check ``supply_feed`` holds
the layout and that list to each other (it fails on r08's feed points).

.. code-block:: text

   Strapped VSS of u_pad_vss_north0 to the ring on TopMetal1 at x 1277.00 to 1297.00 um
   Strapped VDD of u_pad_vss_north0 to the ring on TopMetal2 at x 1277.00 to 1297.00 um
   PASS supply_feed: 5 of 5 VDD pads, 5 of 5 VSS pads feed the core ring, each strap with its feed point
   note: static, with ideal supplies: VDD at the 5 points of power.sources; VSS at the 8 points of power.sources
   PASS  ir           2 of 2 items passed

Static drop at 1.25 times the load (own analysis, typical corner, ``make
checks``):

.. list-table::
   :header-rows: 1

   * - load and rail
     - r08, 3 pads a rail
     - r10, 5 pads a rail
   * - functional, VDD
     - 1.78%
     - 0.71% (8.53 mV)
   * - functional, VSS
     - 1.56%
     - 0.53% (6.32 mV)
   * - shift at 50% toggle, VDD
     - 0.47%
     - 0.20% (2.45 mV)
   * - shift at 50% toggle, VSS
     - 0.44%
     - 0.17% (1.98 mV)

Share of each rail's current by pad at 1.25 times the load, from the current of
every wire piece that leaves a feed point:

.. list-table::
   :header-rows: 1

   * - pad
     - functional (100.17 mA)
     - shift (27.5 mA)
   * - ``vdd_west0``
     - 15.46 mA (15%)
     - 4.49 mA (16%)
   * - ``vdd_west1``
     - 13.24 mA (13%)
     - 3.85 mA (14%)
   * - ``vdd_north0``
     - 26.87 mA (27%)
     - 7.16 mA (26%)
   * - ``vdd_east0``
     - 18.75 mA (19%)
     - 5.33 mA (19%)
   * - ``vdd_south0``
     - 25.86 mA (26%)
     - 6.70 mA (24%)
   * - ``vss_west0``
     - 17.65 mA (18%)
     - 5.04 mA (18%)
   * - ``vss_west1``
     - 13.69 mA (14%)
     - 4.12 mA (15%)
   * - ``vss_north0``
     - 22.90 mA (23%)
     - 6.04 mA (22%)
   * - ``vss_east0``
     - 21.24 mA (21%)
     - 6.12 mA (22%)
   * - ``vss_south0``
     - 24.70 mA (25%)
     - 6.23 mA (23%)

The north and south pads now carry the largest shares, since they stand
nearest the store banks in the middle of the die. The first count of the VSS
shares summed to 54 of 100 mA: the own solver ties a source to the net's top
layer, TopMetal2, and found none over a TopMetal1 strap, so that current entered
the ring where the count did not look. The own analysis now feeds those straps
where they meet the ring and leaves their 60 um of TopMetal1 out. Sign-off's
solver took the TopMetal1 points as given and drove 16 mA along each strap.
The pads' own resistance and the bond wires are not modelled by either
analysis.
