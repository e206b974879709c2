r06: second pass to a whole sign-off
====================================

The layout was rebuilt from synthesis with the mode SDCs as committed (rst_n
held in shift and capture), and went through the whole sign-off. The verdict
was SIGNOFF OPEN: 25 checks passed and five stayed open in
``signoff/pending``.

Clock insertion was the main layout change. A trace from the clk pad showed
0.32 ns in the group multiplexer driving 280 um of wire to the first trunk
buffer, 0.16 to 0.25 ns in each small buffer of the trees, and a balance loop
that overshot by up to 0.28 ns. A buffer now stands beside each multiplexer,
the trunk steps every 600 um, the trees use only the two strongest buffers,
and the balance moves one size at a time.

.. list-table::
   :header-rows: 1

   * - figure, slow corner, func
     - r04
     - r06
   * - latest register from the clk pad, late arrival
     - 3.80 ns
     - 3.35 ns
   * - skew over all registers, midpoint
     - 0.282 ns
     - 0.206 ns
   * - skew within the groups
     - 89 to 165 ps
     - 69 to 139 ps

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
   * - func
     - +1.108
     - +4.557
     - +6.398
   * - bist
     - +1.108
     - +4.557
     - +6.345
   * - shift
     - +3.443
     - +10.370
     - +10.139
   * - capture
     - +10.379
     - +10.105
     - +9.962

Slack in ns from sign-off's extraction, total negative slack 0 everywhere.
Hold was +0.168 ns at the slow corner and +0.038 ns at the fast one in every
mode. Routing had no violation, open, short or antenna fault. Hold buffers took
3.4% of the cell area, utilization was 57.2% after the trees and repair, power
117.6 mW, and the drop 1.227% on VDD and 0.808% on VSS against 1.6%.

Open at the end of the run:

* mutants: 23 of 30 caught.
* rtl: 116 registers of eight per-VT flags, which synthesis re-encodes. They are
  now listed as retimed, since the equivalence check proves the netlists.
* crossings, reset scheme: rst_n reached every reset pin through a consensus
  term that synthesis added to the test-mode bypass. The bypass is now a kit
  multiplexer (r08).
* drc: the Metal2 to Metal5 density of three 800 um windows over the store and
  the lanes was 22 to 24% against 25%. The kit's metal fill finds few gaps in
  the routed core between the memories, and a gap fill of 1.2 um squares added
  only 0.05 mm2 in 3 minutes a layer, so it was not kept.
* record: no row in ``runs/signoff.csv`` yet.

The grid is strapped to the pad ring only on the west and east sides, so three
VDD and three VSS pads feed it (three and six strap points), while the north and
south supply pads stand unconnected. The drop figures use those real feed
points. This misses the requirement of five VDD and five VSS feeding pads and
stays open.
