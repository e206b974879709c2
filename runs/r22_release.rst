r22: release 1.1 from a clean checkout
======================================

Commit 9c2f0bc was cloned into an empty folder beside the locked limits, with an
empty build folder and an empty home folder, on the machine's 15 cores. The
commands ran there in turn:

.. list-table::
   :header-rows: 1

   * - command
     - time
     - result
   * - ``make``
     - 20 min 15 s
     - exit 0: both layouts, both GDS, the equivalence checks of both releases
   * - ``make views``
     - 1 min 1 s
     - exit 0: 14 view checks passed on the ECO layout
   * - ``make signoff SIGNOFF_ARGS=--record``
     - 74 min 54 s
     - exit 0: SIGNOFF PASS for both configurations, ``make checks`` and the four netlist simulations passed on both layouts
   * - ``signoff run signoff/flatiron_vtm_eco1.toml --release --out build/signoff/eco1_release``
     - 43 min 48 s
     - exit 0: ``SIGNOFF PASS flatiron_vtm_eco1: 32 passed; not applicable: rebuilt, levels``

Release 1.0's database came out byte for byte as in r19 and r20, and release
1.1's as in r20:

.. code-block:: text

   b0516e223166b30e129822d7702fe07bf54df99b9d0710d28fb541be96b8bed3  build/flow/final.def
   9b497be5a7ff077f7c8f773fde44aa9df4b538ae4feafe4a5ab048963deaa42d  build/flow/final.v
   b3cd3a55fe8f543289c4acbb3a65dfb2ac77173b673ac4eab6cbdc011aad0b19  build/synth/flatiron_vtm.v
   cd82a48b44addb74cba679bb30045f8354b0dd0f3891f4a09c385d57a42966d1  build/eco1/flow/final.def
   14328c9855fbf727711d745f7b8011eb6b0ec3530d76c334c8f4bab6749e0cf7  build/eco1/flow/final.v
   36c62e6b9c875deba9588750cfc9721c00417a20612ad2e1e554b8a1f3cc8b37  build/eco1/synth/flatiron_vtm.v

The 1.1 GDS has r20's size (204,520,998 bytes) and differs from it in its
header, which carries the time of writing; its content was not compared shape
by shape.

Release 1.0's sign-off:

.. code-block:: text

   SIGNOFF PASS flatiron_vtm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release 1.1's sign-off, after ``make checks`` and ``make netlist-sims`` of 1.0
(0 failed, four simulations passed):

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 187 s
   PASS  slack        72 of 72 items passed, 134 s
   PASS  lvs          22 of 22 items passed, 1522 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 657 s
   SIGNOFF PASS flatiron_vtm_eco1: 31 passed; not applicable: rebuilt, levels, record
   PASS clock_skew: worst skew 0.370 ns at shift slow group 3, limit 0.600 ns
   PASS clock_insertion: late insertion 2.458 ns (midpoint 2.307 ns), limit 3.500 ns
   PASS shift_separation: least separation 2.165 ns at fast group 2 to 3, limit 2.000 ns
   PASS hold_buffers: hold buffers take 3.84% of the cell area, limit 8.0%
   PASS ir_drop: worst drop 0.71% on func VDD at 1.25 times the load, limit 2.0%
   checks: 0 failed, summaries in build/eco1/checks

Its figures equal r20's: setup +0.904 ns, hold +0.083 ns, 406 cells added, 44
removed, none moved, 753 nets rerouted, IR drop 0.61% at the plain load, mutants
26 of 30 and 15 of 20, coverage 98.8% and 97.6%. The four netlist simulations
passed on the ECO layout too.

``--record`` wrote 14 figures of each configuration to ``runs/signoff.csv``. The
rows of ``flatiron_vtm`` are r19's. Those of ``flatiron_vtm_eco1`` are new, and
the release run compared its figures with them.

Not run or not judged: antennas into the output pad cells and bond pads, whose
LEF gives no gate area; the 1,347 recommended pad exit markers inside the pad
cells, which the DRC check leaves out (run r21); the kit's extra DRC rules, run
once in r21 on the same layout and not again here.
