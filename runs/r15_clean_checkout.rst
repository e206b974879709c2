r15: the r10 flow from a clean checkout
=======================================

Commit 212d674 was cloned into an empty folder with an empty build folder, and
``make``, ``make views`` and ``make signoff SIGNOFF_ARGS=--record`` ran there in
turn on the machine's 15 cores, with an empty home folder: synthesis, both
equivalence checks, every layout stage with the ECO stage, the GDS with its
fill, the hand-off views and their checks, the whole sign-off, ``make checks``
and ``make netlist-sims``. The three commands took 45 minutes and 52 seconds,
and the last exited with status 0.

The placed and routed database, the DEF and the synthesized netlist came out
byte for byte as the r10 layout of the working build folder, and the GDS at the
same size. The sign-off gave the verdict OPEN with the mutant check as the only
open item, which ``signoff/pending`` lists. Every own check and every netlist
simulation passed. The lock check had nothing to compare in a clone outside the
project's folder and reported N/A, as in r09.

.. code-block:: text

   PASS  slack        72 of 72 items passed, 126 s
   PASS  drc          3 of 3 items passed, 1263 s
   PASS  lvs          22 of 22 items passed, 1591 s
   OPEN  mutants      1 of 2 items passed, 1014 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN flatiron_vtm (not signed off): 27 passed; open: mutants;
     not applicable: lock, frozen, rebuilt, levels, faults, record
   checks: 0 failed, summaries in build/checks
   PASS scan_shift_tb: 3039 edges, every chain as listed
   PASS bist_tb: all 10 macros done without a failure 10256 cycles after reset
   PASS reset_tb: every output known from 0 clk cycles after release for 5 us
   PASS stagger_tb: slow corner, one rising edge a group a period, no pulse under 5.0 ns
   PASS stagger_tb: fast corner, one rising edge a group a period, no pulse under 5.0 ns

``--record`` rewrote ``runs/signoff.csv`` with the figures of this run. Setup
and hold were already r10's. Cell area, power and wire length had still held
r08's, and moved by under 1%.

.. list-table::
   :header-rows: 1

   * - figure
     - before (r08 or r10, working build)
     - r15, clean checkout
   * - setup, func and bist slow
     - +0.909 ns (r10)
     - +0.909 ns
   * - hold, fast
     - +0.083 ns (r10)
     - +0.083 ns
   * - cell area
     - 924,401 um2 (r08)
     - 917,796 um2
   * - power, chip bench workload
     - 118.27 mW (r08)
     - 118.18 mW
   * - wire length
     - 3.1708 m (r08)
     - 3.1747 m
   * - IR drop at 1.25 times the functional load, VDD and VSS
     - 0.71% and 0.53% (r10)
     - 0.71% and 0.53%
   * - BIST done after reset, netlist
     - 10,256 cycles (r08)
     - 10,256 cycles

Final-netlist simulations
-------------------------

``make netlist-sims`` wrote the netlist of the final database and ran the four
netlist benches on it: scan, BIST and reset without delays, and the stagger
bench twice with the delays that the timer wrote as SDF at the slow corner
(maximum) and the fast corner (minimum). The closing lines of each log:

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

The scan bench shifted through all eight chains of 1,010 flops and compared
every flop and every scan-out pin. Each of these benches was seen to fail on its
bad input when it was written (run r08).

Not checked here
----------------

The sign-off's bench check noted that its ten runs took 42 s in all, over the
40 s that the bench should keep to. The sign-off ran them beside its other
checks on a loaded machine, and the same runs took 35.3 s in turn on an idle
machine in r14. The kit's extra DRC rules were not run, as in every whole run
of this design (over an hour on this die).
