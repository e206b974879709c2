r09: make signoff from a clean checkout
=======================================

Commit 5c21252 (the r08 design with the locked die outline goal) was cloned
into an empty folder with an empty build folder, and ``make signoff
SIGNOFF_ARGS=--record`` ran from there end to end on the machine's 15 cores:
synthesis, both equivalence checks, every layout stage, the GDS, the sign-off,
``make checks`` and ``make netlist-sims``. It took 40 minutes and 16 seconds.

Every stage rebuilt to the same layout as r08, and every sign-off figure came
out as r08 had recorded it, so ``--record`` left ``runs/signoff.csv``
unchanged. The verdict was OPEN: what failed stood in ``signoff/pending``.
The lock check had nothing to compare in a clone outside the project's own
folder, and reported N/A.

.. code-block:: text

   SIGNOFF OPEN flatiron_vtm (not signed off): 25 passed; open: mutants, drc, slack;
     not applicable: lock, frozen, rebuilt, levels, faults, record
   fail setup/func/slow_1p08V_125C: -0.015614 ns (at least 0), u_core.u_vt_pointer_gen.column[2]$_DFFE_PN0P_/Q
     to u_core.u_vt_pointer_gen.slot_pending_addr[1]$_DFFE_PN0P_/D; 1 of 9083 endpoints miss
   FAIL clock_skew: worst skew 0.875 ns at shift slow group 0, limit 0.600 ns
   checks: 1 failed, summaries in build/checks
   PASS scan_shift_tb: 3039 edges, every chain as listed
   PASS bist_tb: all 10 macros done without a failure 10256 cycles after reset
   PASS reset_tb: every output known from 0 clk cycles after release for 5 us
   PASS stagger_tb: fast corner, one rising edge a group a period, no pulse under 5.0 ns

``make signoff`` exited with status 2, because ``make checks`` failed on the
shift group skew, which stood open in ``signoff/pending`` as ``clock_skew``.

.. list-table::
   :header-rows: 1

   * - figure
     - r08, working build folder
     - r09, clean checkout
   * - setup, func and bist slow
     - -0.016 ns
     - -0.016 ns
   * - hold, fast
     - +0.039 ns
     - +0.039 ns
   * - skew within shift group 0
     - 0.875 ns
     - 0.875 ns
   * - IR drop at 1.25 times the functional load
     - 1.78%
     - 1.78%
   * - BIST done after reset
     - 10,256 cycles
     - 10,256 cycles

The mutant check found the same 22 of 30 as before. The layout of r08 is
therefore rebuilt from the committed files alone, with no result of an earlier
session.
