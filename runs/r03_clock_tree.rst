r03: clock trees and the shift-mode removal check
=================================================

The clock tree stage placed ``clock_stagger`` beside the clk pad, ran four
trunks of six buffers to the core centre and built each group's tree from its
trunk tap with clusters of eight and a skew bound of 0.3 ns. The SRAM clock
pins were taken off before the tree and hung on the register trees after.

The first repair after the tree failed hold in shift mode at the slow corner by
-24.03 ns on 7,382 endpoints, all removal checks at the reset pins of group 3.
The path started at the core reset synchronizer and ran through the test-mode
reset bypass. Hold repair added 5,473 buffers and still missed by 19.7 ns.

The shift SDC left ``rst_n`` free. With the synchronizers bypassed, the
synchronizer output was still timed into every reset pin, three delay steps
apart. The tester holds reset released through scan test, so ``rst_n`` is now
held at 1 by case analysis in the shift and capture SDCs.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst hold, shift, slow
     - -24.03 ns
     - +0.10 ns
   * - hold buffers
     - 5,473
     - 3,679 (3.4% of cell area)
   * - worst setup, all modes
     -
     - +0.85 ns

A loop that downsizes the trunk buffers of early groups brought the four group
means within 40 ps (2.866 to 2.900 ns at placement), with a skew of 70 ps over
all registers.
