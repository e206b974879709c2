r24: first whole sign-off of release 1.2
========================================

``make`` on main at commit 37f3a94 built the gated RTL of 78767c7 with the flow of
f17492a to GDS, the layout of run r23, in 10 min 38 s (synthesis was up to date).
The equivalence of the final netlist with the RTL passed. The whole sign-off then
ran on that build with ``-j 8`` into a folder of its own, in 60 min 28 s:

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  crossings    12 of 12 items passed
   PASS  coverage     3 of 3 items passed
   PASS  slack        72 of 72 items passed
   PASS  clocks       23 of 23 items passed
   PASS  power        5 of 5 items passed
   PASS  lvs          22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       6 of 6 items passed
   FAIL  record       12 of 16 items passed
   SIGNOFF FAIL flatiron_vtm (not signed off): 29 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, levels

The record failed because runs/signoff.csv still held release 1.1's figures, which
the gating moves by more than 2% (power, cell area, clock figures). Mutants caught
24 of 30 (85% needed) and 14 of 20 in the control draw, as in the bench group of
the earlier runs, with the survivors that ``signoff/pending`` lists. Two control
survivors (101 and 110) drop the realignment term from a generator row's gate
enable. The locked bench does not see them, and ``make gating-check`` fails on
exactly that change, which is what the check is for.

The power check gave 96.16 mW against the goal of at most 100 mW and the plan's
94.5 mW (92.1 to 97.6 mW). By kind, against release 1.1's run r22:

.. list-table::
   :header-rows: 1

   * - kind
     - r22 (1.1)
     - r24 (1.2)
   * - context macros
     - 48.121 mW
     - 48.115 mW
   * - flip-flops
     - 33.363 mW
     - 18.047 mW
   * - clock network
     - 21.579 mW
     - 14.738 mW
   * - combinational logic
     - 4.854 mW
     - 4.961 mW
   * - pads and store banks
     - 10.298 mW
     - 10.299 mW
   * - all
     - 118.214 mW
     - 96.160 mW

The interpreter saved 8.40 mW (8.56 planned), the generator 5.86 mW (6.57) and the
four lanes 5.85 mW (7.71). The lanes fall short because a window edge opens every
channel, and the generator because its rows stay open while a VT is out of NORM.
Setup was +0.722 ns (func and bist, slow), hold +0.097 ns (fast), IR drop 0.53% at
the plain load, utilization 59.1%, 36,097 logic cells and 8,080 registers.

``scripts/power_breakdown.py`` first refused the sign-off's power table, since the
kit's antenna cell has a negative internal power (-4.7e-14 W); the script now takes
a negative internal figure and still refuses negative switching and leakage.

The run decided the release: everything but the record and the mutant bar passed on
the first gated layout. The lanes' gates were then made to open in reset (commit
1bda03b) for the reset unit benches, and release 1.2 was built from a clean
checkout in run r25.
