r25: release 1.2 from a clean checkout
======================================

Commit a3a8a6d was cloned into an empty folder beside the locked limits, with an
empty build folder and an empty home folder, on the machine's 15 cores. The
commands ran there in turn:

.. list-table::
   :header-rows: 1

   * - command
     - time
     - result
   * - ``make``
     - 11 min 29 s
     - exit 0: synthesis, the layout to GDS, the equivalence of the synthesized and the final netlist with the RTL
   * - ``make views``
     - 1 min 2 s
     - exit 0: ``views: 14 passed, 0 failed``
   * - ``make signoff SIGNOFF_ARGS=--record``
     - 42 min 25 s
     - exit 0: SIGNOFF OPEN (mutants), ``make checks`` 0 failed, the four netlist simulations passed
   * - ``signoff run signoff/flatiron_vtm.toml --release --out build/signoff/release``
     - 33 min 8 s
     - exit 1: ``SIGNOFF FAIL flatiron_vtm (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels``

The release sign-off passed every check it ran, the record against the new
``runs/signoff.csv`` included, and failed only the mutant bar, since a release lets
no item stay open.

The first clean checkout, of commit 47cc369, built the same database byte for
byte, and its sign-off failed the clocks check: the lanes' gate enables of commit
1bda03b had moved the scan stitch, and 16 new chain heads and tails had no entry
in the configuration's offset table, so the check held them to the mean arrival
in shift (11.6 ns at the slow corner). Commit a3a8a6d lists them, the clocks check
then passed on that build with ``--only clocks``, and the run above started again
from a fresh clone. Both builds gave these files:

.. code-block:: text

   cbbfd9e325a0f74c582272e5a09155c5137b86a931f67bcda7ec0ee43e01d317  build/synth/flatiron_vtm.v
   645185cc3cf69022a92da3bf7af11b043f456152abdb6275bb0fe6d55c15c988  build/flow/final.def
   73d1c5b8e6bba8d5a25f64f0be438f49d7a391f97ba486be9052faf7571e63c9  build/flow/final.v

The whole sign-off with ``--record``:

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  crossings    12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        72 of 72 items passed
   PASS  bench        17 of 17 items passed
   PASS  clocks       23 of 23 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          22 of 22 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       6 of 6 items passed
   SIGNOFF OPEN flatiron_vtm (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record

``make checks`` and the netlist simulations on the same layout:

.. code-block:: text

   PASS clock_skew: worst skew 0.419 ns at shift slow group 0, limit 0.600 ns
   PASS clock_insertion: late insertion 2.809 ns (midpoint 2.640 ns), limit 3.500 ns
   PASS shift_separation: least separation 2.213 ns at fast group 2 to 3, limit 2.000 ns
   PASS ds1_pairs: largest pair skew 1.188 ns at slow channel 9, limit 2.000 ns
   PASS scan_balance: chains of 1010 to 1010 flops, 0.00% apart, limit 5.0%
   PASS hold_buffers: hold buffers take 3.46% of the cell area, limit 8.0%
   PASS utilization: utilization 55.3%, target 54% +- 3 points
   PASS ir_drop: worst drop 0.68% on func VDD at 1.25 times the load, limit 2.0%
   checks: 0 failed, summaries in build/checks
   PASS scan_shift_tb: 3039 edges, every chain as listed
   PASS bist_tb: all 10 macros done without a failure 10256 cycles after reset
   PASS reset_tb: every output known from 0 clk cycles after release for 5 us

Figures: setup +0.593 ns (func and bist, slow), shift +3.52 ns, capture +9.74 ns;
hold +0.093 ns (fast), +0.346 ns (slow); power 95.87 mW at the typical corner;
IR drop 0.48% at the plain load; utilization 58.9% routed; 36,187 logic cells,
8,080 registers and 97 clock gates; coverage 98.7% of lines and 97.4% of
branches. The functional skew is 0.278 ns and the IR load 80.2 mW in the core.
Setup is 0.13 ns below r23's layout of the first gated RTL, on the store bank's
read data as before.

The mutant draw caught 24 of 30 (26 needed) and 15 of 20 in the control draw. The
six survivors of the whole draw are release 1.0's four (runs r16 and r18), the
interpreter's ``armed[19]`` held at 0 on a lost frame, which the realignment that
leaves LOP sets again before it is read, and the sample condition of lane 3 channel
5's C2 count held at 1, which its gate hides except when the channel pops,
realigns or meets a window edge, and which shows at the pins only with a slow DS1
on VT 24 or 26. The bench, its runs and its cases are locked, the design and the
draw may not change to remove a survivor, and an extra bench does not count at a
release, so the bar cannot be reached on this bench. ``signoff/pending`` lists the
item with these reasons, and release 1.2 is not signed off.

The power breakdown of this run is ``doc/power_r25.txt``, and ``doc/power_compare.txt``
compares it with release 1.1's run r22. ``make ir-maps`` drew the IR maps of the
README from this layout, and ``make picture`` its layout picture (drawn from the
database of the first clean checkout, which is byte for byte the same).
