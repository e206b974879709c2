r17: release 1.0 from a clean checkout
======================================

Commit 2677060, which holds the bench case of r16, was cloned into an empty
folder with an empty build folder, and ``make``, ``make views`` and ``make
signoff SIGNOFF_ARGS=--record`` ran there in turn on the machine's 15 cores,
with an empty home folder. The three commands took 40 minutes and 55 seconds, and the last
exited with status 0.

The database, the DEF and the synthesized netlist came out byte for byte as in
r15 and r10, and the GDS at the same size. The sign-off ended OPEN with the
mutant check as its only open item, now at 25 of 30, and ``--record`` wrote the
same 14 figures as r15. ``signoff run --release`` was not run, since it needs
nothing open. The lock check had nothing to compare in a clone outside the
project's folder and reported N/A, as in r09 and r15.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 82 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        72 of 72 items passed, 147 s
   PASS  gatesim      20 of 20 items passed, 455 s
   OPEN  mutants      1 of 2 items passed, 876 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 1087 s
   PASS  lvs          22 of 22 items passed, 1385 s
   SIGNOFF OPEN flatiron_vtm (not signed off): 27 passed; open: mutants;
     not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS clock_skew: worst skew 0.370 ns at shift slow group 3, limit 0.600 ns
   PASS clock_insertion: late insertion 2.454 ns (midpoint 2.303 ns), limit 3.500 ns
   PASS shift_separation: least separation 2.168 ns at fast group 2 to 3, limit 2.000 ns
   PASS ds1_pairs: largest pair skew 1.144 ns at slow channel 8, limit 2.000 ns
   PASS hold_buffers: hold buffers take 3.86% of the cell area, limit 8.0%
   PASS supply_feed: 5 of 5 VDD pads, 5 of 5 VSS pads feed the core ring, each strap with its feed point
   PASS ir_drop: worst drop 0.71% on func VDD at 1.25 times the load, limit 2.0%
   checks: 0 failed, summaries in build/checks
   views: 14 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - r15 (212d674)
     - r17 (2677060)
   * - setup, func and bist slow
     - +0.909 ns
     - +0.909 ns
   * - hold, fast and slow
     - +0.083 ns, +0.218 ns
     - +0.083 ns, +0.218 ns
   * - mutants, whole design and control
     - 24 of 30, 15 of 20
     - 25 of 30, 15 of 20
   * - power, chip bench workload
     - 118.18 mW
     - 118.18 mW
   * - IR drop at 1.25 times the functional load, VDD and VSS
     - 0.71% and 0.53%
     - 0.71% and 0.53%, maps identical to r15's
   * - view checks
     - 14 passed
     - 14 passed

Final-netlist simulations
-------------------------

``make netlist-sims`` wrote the netlist of the final database and ran scan, BIST
and reset without delays, and the stagger bench with the SDF delays of the slow
corner (maximum) and the fast corner (minimum). The scan bench shifted through
all eight chains of 1,010 flops. The closing lines of each log:

.. code-block:: text

   scan:     chain 7: 0 pin and 0 flop mismatches
             PASS scan_shift_tb: 3039 edges, every chain as listed
   bist:     [103.6 us] cycle 10256: done
             PASS bist_tb: all 10 macros done without a failure 10256 cycles after reset
   reset:    outputs all known from 0.000 us, 0.0 ns after rst_n fell
             PASS reset_tb: every output known from 0 clk cycles after release for 5 us
   stagger:  group 3: shortest low 9.01 ns at u_core.u_tx_bus_if.bus_word[8]$_DFF_PN0_
             PASS stagger_tb: slow corner, one rising edge a group a period, no pulse under 5.0 ns
             PASS stagger_tb: fast corner, one rising edge a group a period, no pulse under 5.0 ns

Not checked here
----------------

The bench's ten runs took 42 s in the sign-off, beside its other checks, over
the 40 s that it asks for, and 38.0 s one after another on an idle machine
(r16). The kit's extra DRC rules were not run (over an hour on this
die). The antenna check notes that the kit's LEF gives no gate area for the
inputs of ``sg13g2_IOPadOut30mA`` and the bond pad, so nets into them were not
judged.
