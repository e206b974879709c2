r23: first layout of the gated RTL
==================================

The gated RTL of commit 78767c7 (96 clock gates) went through the flow of commit
f17492a to GDS in a working copy, with the flow and checks on 8 threads and
sign-off at ``-j 4``. The run decided the tree through the gates (gated trees
built before the group trees), the chain stitch that keeps each gate's flops
together and the shift constraints on the gate enables.

At global route the slow corner gave setup +0.64 ns in func and bist, hold
+0.12 ns at the fast corner, group skew 0.108 to 0.190 ns in func and hold
buffers of 4.2%. The worst path is the store bank's read data, as in release
1.1. The context loop's worst path has 1.27 ns of slack, and the gate enables at
least 2.85 ns of setup and 0.43 ns of hold.

After routing:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, r23
     - release 1.1, r22
   * - setup (func and bist, slow)
     - +0.722 ns
     - +0.904 ns
   * - hold (fast)
     - +0.097 ns
     - +0.083 ns
   * - shift skew, worst group
     - 0.408 ns (group 3)
     - 0.370 ns
   * - functional skew
     - 0.167 ns
     - 0.147 ns
   * - insertion
     - 2.947 ns
     - 2.458 ns
   * - shift separation
     - 2.049 ns
     - 2.165 ns
   * - DS1 pair skew
     - 1.098 ns
     - 1.144 ns
   * - hold buffers
     - 4.50%
     - 3.84%

Sign-off's electrical (37 of 37), slack (72 of 72) and exceptions (3 of 3)
checks passed, and ``make checks`` had no failure. The clocks check passed 23 of
26 items: the new chain heads and tails had no entry in the configuration's
offset table, which main now gives them. OpenSTA, one session a mode, timed the
GATE pins of 96 of the 97 gates in func, capture and bist and none in shift, and
clocked all 8,090 registers in shift and capture. Insertion rose 0.49 ns because a
generator row's registers lie up to 1.26 mm apart, so the delay behind a gate is
0.5 to 1.0 ns. The whole sign-off, the power check and the equivalence of this
layout were not run.
