r19: release 1.0 signed off from a clean checkout
=================================================

Commit 1ec8298 was cloned into an empty folder with an empty build folder.
``make``, ``make views`` and ``make signoff SIGNOFF_ARGS=--record`` ran there in
turn on the machine's 15 cores, with an empty home folder. The three commands
took 50 minutes and 1 second, and the last exited with status 0. ``signoff run
signoff/flatiron_vtm.toml --release --out build/signoff/release`` followed in the
same clone. It took 28 minutes and 18 seconds and exited with status 0.

The RTL is that of r17, so the database, the DEF and the synthesized netlist
came out byte for byte as in r17, r15 and r10, and the GDS at the same size.
``--record`` wrote the same figures as r17: ``runs/signoff.csv`` did not change.
The lock check had nothing to compare in a clone outside the project's folder
and reported N/A in both runs, as in r09, r15 and r17. A second clone of
1ec8298 beside the locked limits passed ``signoff run --only lock,design``.

``make signoff``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 122 s
           note: the runs took 73 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        72 of 72 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 258 s
   PASS  power        5 of 5 items passed, 581 s
   PASS  gatesim      22 of 22 items passed, 702 s
   PASS  ir           2 of 2 items passed, 710 s
   PASS  mutants      2 of 2 items passed, 1118 s
   PASS  drc          3 of 3 items passed, 1223 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  lvs          22 of 22 items passed, 1702 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS flatiron_vtm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS clock_skew: worst skew 0.370 ns at shift slow group 3, limit 0.600 ns
   PASS clock_insertion: late insertion 2.454 ns (midpoint 2.303 ns), limit 3.500 ns
   PASS shift_separation: least separation 2.168 ns at fast group 2 to 3, limit 2.000 ns
   PASS ds1_pairs: largest pair skew 1.144 ns at slow channel 8, limit 2.000 ns
   PASS scan_balance: chains of 1010 to 1010 flops, 0.00% apart, limit 5.0%
   PASS hold_buffers: hold buffers take 3.86% of the cell area, limit 8.0%
   PASS supply_feed: 5 of 5 VDD pads, 5 of 5 VSS pads feed the core ring, each strap with its feed point
   PASS utilization: utilization 55.2%, target 54% +- 3 points
   PASS ir_drop: worst drop 0.71% on func VDD at 1.25 times the load, limit 2.0%
   checks: 0 failed, summaries in build/checks
   PASS scan_shift_tb: 3039 edges, every chain as listed
   PASS bist_tb: all 10 macros done without a failure 10256 cycles after reset
   PASS reset_tb: every output known from 0 clk cycles after release for 5 us
   PASS stagger_tb: slow corner, one rising edge a group a period, no pulse under 5.0 ns
   PASS stagger_tb: fast corner, one rising edge a group a period, no pulse under 5.0 ns
   views: 14 passed, 0 failed

``signoff run --release``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 130 s
           note: the runs took 70 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        72 of 72 items passed, 165 s
   PASS  coverage     3 of 3 items passed, 281 s
   PASS  gatesim      22 of 22 items passed, 716 s
   PASS  mutants      2 of 2 items passed, 1175 s
   PASS  drc          3 of 3 items passed, 1288 s
   PASS  lvs          22 of 22 items passed, 1691 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS flatiron_vtm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - r17 (2677060)
     - r19 (1ec8298)
   * - setup, func and bist slow
     - +0.909 ns
     - +0.909 ns
   * - hold, fast and slow
     - +0.083 ns, +0.218 ns
     - +0.083 ns, +0.218 ns
   * - mutants, whole design and control
     - 25 of 30, 15 of 20
     - 26 of 30, 15 of 20
   * - RTL coverage, lines and branches
     - 98.8%, 97.6%
     - 98.8%, 97.6%
   * - power, chip bench workload
     - 118.18 mW
     - 118.18 mW
   * - IR drop at the plain load; at 1.25 times the functional load, VDD and VSS
     - 0.61%; 0.71% and 0.53%
     - 0.61%; 0.71% and 0.53%
   * - the bench's runs as the sign-off sums them
     - 42 s, ten runs
     - 73 s and 70 s, eleven runs
   * - gatesim and mutants, seconds into the sign-off when each ended
     - 455 s and 876 s
     - 702 s and 1118 s

Not run or not judged: the kit's extra DRC rules, antennas into the output pad
cells and bond pads (the LEF gives them no gate area), and the lock check in
this clone. The IR maps in ``doc/`` were not drawn again; the drops that they
show equal r19's. The GDS has the size of r17's but was not compared byte for
byte.
