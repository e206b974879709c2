r04: first routing
==================

Global routing on Metal2 to Metal5, with layer adjustments of 0.65, 0.5, 0.15
and 0.15, left three edges over by one track each. Detailed routing reached
zero violations in three passes, and antenna repair left no violation.

Setup in capture mode at the slow corner fell from +3.68 ns to -0.75 ns after
the hold repair on global routes. The path ran from the ``rx_data[4]`` pad
through about 60 hold buffers. Hold on those inputs had over 1 ns of slack in
every mode, yet with all four modes loaded the repair put 88 to 143 buffers on
each of ``rx_data[3]`` to ``rx_data[7]``. The input pad nets are now left
alone by that repair, and the hold margin behind the tree went from 0.10 to
0.15 ns.

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - func
     - +0.95
     - +0.12
     - +6.04
     - +0.05
   * - shift
     - +0.95
     - +0.12
     - +9.66
     - +0.05
   * - capture
     - +3.57
     - +0.12
     - +7.12
     - +0.05
   * - bist
     - +0.19
     - +0.12
     - +5.59
     - +0.05

Slack in ns, from the flow's own extraction. Hold buffers took 3.9% of the
cell area. The clock trees gave 282 ps of skew over all registers at the slow
corner, 89 to 165 ps within the groups, and the latest register 3.58 ns from
the pad (3.80 ns late), over the 3.5 ns target. Routing the clock on Metal4 and
Metal5 gained 5 ps and was not kept.

The kit's Activ and poly fill ran for over 20 minutes at 21 GB on this die and
was stopped; the GDS carries metal fill only.
