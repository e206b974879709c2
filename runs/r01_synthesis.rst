r01: first synthesis at four lanes
==================================

The whole RTL was synthesized at the slow corner with registers kept, at
``LANES`` = 4.

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - r01
   * - logic cells, buffers and ties aside
     - 31,000
     - 35,829
   * - all cells
     -
     - 38,511
   * - registers
     -
     - 8,076
   * - worst setup slack, layout estimate
     -
     - +0.16 ns
   * - worst setup slack, ideal clocks, no repair
     -
     - -1.99 ns

The count is 16% over the plan. The lanes take about 19,000 cells, against the
plan's 16,000, because each lane keeps the E2 to E6 pipeline of 32-bit words
(about 440 registers) and the per-channel destuffer state. The ceiling that
sign-off applies is 1.5 times the locked 62,000, so the size check passes.

``LANES`` stays at 4. It is the only value that gives both ten SRAMs and a
7-cycle step, and at 3 lanes a channel steps every 10 cycles, which misses the
throughput target.

The ten worst paths of the synthesis report all end in the lanes. The longest
are the preset conversion (a shift by the window, a subtraction and a 32-bit
clamp in E4 to E5, -1.99 ns) and the integrator update (an add with saturation,
-1.51 ns). Placement repair closed them (r02), so the RTL was left as it is.
