r02: first placement
====================

The flow ran from the synthesized netlist of r01 through floorplan, scan flop
swap, macro placement, power grid, global placement, chain stitching and
placement repair.

.. list-table::
   :header-rows: 1

   * - figure
     - after global placement
     - after repair
   * - worst setup slack, slow corner, ideal clocks
     - -3.705 ns
     - +1.142 ns
   * - total negative slack
     - -762.5 ns
     - 0
   * - utilization
     - 54.0%
     - 55.3%

Slack includes 5% derates and 300 ps of setup uncertainty, with parasitics
estimated from placement. Before repair the worst paths were lane 3's store
requester (``held_pos`` and ``rd_addr``), deep logic that repair sized up.
After repair the worst path is the store read data register
``gen_bank[0].u_bank.read_data[17]``, which takes the bank's read data straight
from its pins as planned, so the 7.5 ns read of the store banks fits.

The die came out 2,706 um square, larger than the 2.4 mm of the plan, because
the kit's pad cells have no bond opening. A 70 um bond pad stands outside each
pad cell, and 70 um more is kept for the seal ring. The core is
1,964 um x 1,966 um.

Global routing on a trial run showed 40 overflowed tracks at the mouths of the
channels between the macros. Soft blockages there brought it to one track.
