r32: release 1.3
================

Commit e9a9f46 was cloned into an empty folder beside the locked limits, with an
empty build folder and an empty home folder, on the machine's 15 cores. It is
release 1.2.1 with the destuffer's re-centre of design review rows B2, Q1 and Q2,
the spare islands of rows Q3 to Q5, the re-centre case of the chip bench, the flow
clean-ups and the generated chain-end table. Its RTL is that of run r31's working
copy (afe3f19); its later commits change the sign-off configuration, the view
check, the pending list and documents. The commands ran there in turn:

.. list-table::
   :header-rows: 1

   * - command
     - time
     - result
   * - ``make``
     - 12 min 44 s
     - exit 0: synthesis, the spare islands (59), the layout to GDS, the equivalence of the synthesized and the final netlist with the RTL
   * - ``make views``
     - 1 min 10 s
     - exit 0: ``views: 14 passed, 0 failed``
   * - ``make signoff SIGNOFF_ARGS=--record``
     - 63 min 58 s
     - exit 0: ``SIGNOFF OPEN flatiron_vtm (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record``; ``make checks`` 0 failed; the four netlist simulations passed
   * - ``signoff run signoff/flatiron_vtm.toml --release`` with its own ``--out``
     - 71 min 17 s
     - exit 1: ``SIGNOFF FAIL flatiron_vtm (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels``, record 16 of 16, gatesim 24 of 24, faults 6 of 6

``make extra-rules`` (run r33) ran beside ``make views`` and the first 40
minutes of the whole sign-off. The release sign-off ran beside a run of
``.ci/run`` on a clean clone of commit ef54119 (27 min 48 s, exit 0) from its
33rd minute on.

This is the third build of the release. The first, of an earlier commit, stopped
in ``make views``: the spare cells' open outputs have no net, and the view check
failed on the warning that asking for one gave (fixed in commit 13587f3). The
second, of commit 13587f3, was cut off with the machine during its release
sign-off, and its logs were lost with it; its ``make`` gave the same three files
as this run. Commit e9a9f46 adds only the IR maps, the layout picture and the
README's IR section to 13587f3.

Result
------

Release 1.3 is not signed off. Every check passed in both sign-offs but
``mutants``, which the bench misses with 25 of 30 against the bar of 26:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2578 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

In the release sign-off, where an open row does not count:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2697 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL flatiron_vtm (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - draw
     - r29, release 1.2.1
     - r32, release 1.3
     - bar
   * - whole design
     - 26 of 30; survivors 3, 6, 17, 22
     - 25 of 30; survivors 3, 6, 17, 22, 32
     - 26
   * - control
     - 17 of 20; survivors 100, 102, 105
     - 17 of 20; survivors 100, 102, 105
     - 14

The draw has the same seed, and it moved with the destuffer fix and with the
pointer generator's merged re-centre branch. Survivor 32 (``bip_last`` without
its reset) is back in the draw, as in release 1.2's (runs r25 and r27); it is the only
survivor that release 1.2.1's draw did not hold. Three attempts were made to
catch a survivor, none of which found a stimulus at the pins that tells a mutant
from the design:

* each of the five was looked at again on release 1.3's RTL against the
  Interface and the test plan (test plan, section Mutant survivors). Survivors
  3, 6, 17 and 32 cannot change a pin in any state that a supported input or
  reset reaches;
* survivor 22, the bank 0 arbiter's order, was measured in all twelve runs
  with both orders: no reader waits more than 2 cycles either way, and the
  order moves a DS1 clock pulse by at most one core cycle, where the
  Interface fixes no step of the gapped clock. A test that held that step
  would check what the Interface leaves free;
* the earlier releases' attempts on survivors 3, 6, 17 and 22 (records of runs
  r25, r27 and r29) still stand, since the RTL that they read did not change.

The mutant row in ``signoff/pending`` gives each survivor's reason. Coverage is
99.075% of lines (1,500 of 1,514) and 97.97% of branches (579 of 591).

The fault and the tests
-----------------------

Release 1.2.1's destuffer re-centred out of its fill window on the superframe
count of the re-centred read address, so 1 to 143 bytes written before a new V5
were read on the new count (design review row B2). ``make destuffer-unit``
fails on 1.2.1's destuffer (``fill 270, k = 100 ... position 60 ... want ...
position 59, pending 1``) and passes on 1.3's. Case ``recentres``, which run
``stuffing`` follows with, takes every channel in tracking out of its window
both ways at k = 1, 40, 41, 103, 104, 143 and 144 bytes after a new V5, with
a passed-over target above 256 (row Q2); it passes on both releases, since
release 1.2.1 sends ones while it presets and its DS1 bits were never wrong. No
case failed on 1.2.1's RTL, so ``tests/misses/list`` stays empty. ``make
gating-check`` passes its 12 units with the fix applied to release 1.1 as
``tests/gating/b2.patch``; without it lane 1 is not equivalent and lanes 0, 2
and 3 are inconclusive.

``git diff --stat c44a9f2 -- tb design.json tests/cases``, with the 60 files of
the new case folder summed into one line:

.. code-block:: text

   design.json                                                   |     2 +-
   tb/bench_pkg.sv                                               |     4 +-
   tb/ds1_monitor.sv                                             |    60 +-
   tb/flatiron_vtm_tb.sv                                         |    72 +
   tests/cases/floorplan/spares_flop_clock_on_tree/  (3 files)   |    43 +
   tests/cases/floorplan/spares_moved_by_repair/     (4 files)   |    58 +
   tests/cases/floorplan/spares_register_behind_macro/ (3 files) |    43 +
   tests/cases/recentres/                            (60 files)  | 788051 +
   74 files changed, 788329 insertions(+), 4 deletions(-)

The four removed lines: run ``stuffing`` in ``design.json`` gains
``+follow=recentres``; ``tb/bench_pkg.sv`` raises ``MAX_RX_WORDS`` from 64 to
128 frames and ``MAX_DS1_BITS`` from 16,384 to 32,768, since the case is longer
than any before; and ``tb/ds1_monitor.sv`` raises its ``MAX_CAPTURE`` from
16,384 to 32,768 for the same reason. Every other case folder, the workload's
among them, is unchanged.

Layout
------

.. code-block:: text

   6918ee33ea879c3f59eb7a3a97387c6ef85885b21c479de4c9319f28d7cf245c  build/synth/flatiron_vtm.v
   6af6cfb680a8a2547f9d1b49bd8309f2ef407e29e3b4a961de6ba2f552d5f63e  build/flow/final.def
   880f285a496cca3e2d8b53fb06ac5b8c32daa61587ed218f7a419f980c0cb486  build/flow/final.v

These are the files of run r31's working copy. ``--record`` wrote
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.1 (r29)
     - release 1.3 (r32)
     - change
   * - synthesized cells
     - 38,809
     - 40,424
     - +4.2%
   * - logic cells, buffers and ties aside
     - 36,204
     - 37,807
     - +4.4%
   * - standard-cell area
     - 982,251 um2
     - 1,022,382 um2
     - +4.1%
   * - utilization, placed and routed
     - 55.3%, 58.9%
     - 56.1%, 59.9%
     - +0.8 and +1.0 points
   * - setup, worst
     - +0.891 ns
     - +0.914 ns (func and bist, slow)
     - +0.023 ns
   * - hold, worst
     - +0.102 ns
     - +0.104 ns (fast)
     - +0.002 ns
   * - power, workload, typical corner
     - 95.24 mW
     - 97.08 mW
     - +1.84 mW
   * - wire length
     - 3.413 m
     - 3.520 m
     - +3.1%

``make checks``: skew 0.417 ns (shift group 3, slow), 0.205 ns in func;
insertion 2.739 ns; separation 2.075 ns (fast, groups 2 to 3); DS1 pairs 1.258
ns; hold buffers 3.62%; IR drop 0.70% VDD at 1.25 times the functional load;
utilization 56.1%; ``spares: 59 islands of 767 spares and 236 ties, fixed and
tied, where the spare stage put them; every register within 140 um of one (155
um of its centre); channel islands lane 0 3, lane 1 3, lane 2 3, lane 3 3, store
3``. The sign-off's IR check read 0.51% on VDD and 0.44% on VSS.

Of the 1.84 mW, the clock network takes 1.21 mW (0.56 mW in the top-level
trunks, most of the rest in lanes 1 and 2), combinational logic 0.56 mW and the
flip-flops 0.08 mW (``doc/power_r32.txt``, by kind and unit). Run r34 compares
it with release 1.2.1 unit by unit: the tree has 122 more cells and 1.8% more
wire.

Bench time
----------

The sign-off's note gives the runs' time: ``the runs took 134 s in all`` in the
whole sign-off, beside the extra DRC rules, and 118 s in the release
sign-off, whose bench ran before ``.ci/run`` started (r29: 89 s; r31: 124 s). The re-centre case takes run
``stuffing`` from 9.7 to 20.7 ms of simulated time. The aim of near
90 s in all is not met.

Weaknesses
----------

* One leaf buffer of the tree, ``clkbuf_leaf_10__00737_`` below trunk buffer
  ``clk_trunk_0_310343``, drives a net with no load in the final DEF. It passes
  every check and costs one buffer's switching power; why the tree builder left
  it was not analysed.
* The 59 islands stand one under the plan's largest count of 60, and the reach
  is measured to an island's nearest cell, not its centre (design review row Q3).
* The clock network's extra 1.21 mW against release 1.2.1 is traced to 122 more
  tree cells and 1.8% more clock wire (run r34), but not why the tree builder
  needed them.
* The bench weaknesses of case ``recentres`` are listed in the test plan (section
  Re-centres in tracking): ``clk`` runs off its period there, the bench does not
  check k itself, and a case that moves its re-centres out of their phases shows
  fewer than 56 slips without failing.

Not run here
------------

The lane unit benches ran on this RTL in the working copy (2 min 21 s, all
passed), not in this clone. The kit's extra DRC rules ran on this layout's GDS
in run r33.
