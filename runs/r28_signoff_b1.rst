r28: whole sign-off of the fix of design review row B1
======================================================

Commit 834fde4 (the fix of row B1 in the pointer interpreter and generator, the
changed case ``new_pointers``, the clock-gate check's patch of release 1.1) was
cloned into an empty folder with an empty build folder and an empty home
folder, on the machine's 15 cores, and built as a release would be. It decided
the two configuration changes of commit 45fea11; the release itself is run r29.

.. list-table::
   :header-rows: 1

   * - command
     - time
     - result
   * - ``make``
     - 12 min 5 s
     - exit 0: synthesis, the layout to GDS, the equivalence of the synthesized and the final netlist with the RTL
   * - ``make views``
     - 1 min 11 s
     - exit 0
   * - ``make signoff SIGNOFF_ARGS=--record``
     - 57 min 30 s
     - exit 1: ``SIGNOFF FAIL flatiron_vtm (not signed off): 28 passed; failed: mutants, clocks``; ``make checks`` 0 failed; the four netlist simulations passed

A build of the same RTL in the working copy, made beside it, gave the same
synthesized netlist, final DEF and final netlist, byte for byte.

The two failures
----------------

``clocks`` failed three items, one a corner:

.. code-block:: text

   fail port_skew/shift/slow_1p08V_125C/clk: 11.553 ns (at most 1.2),
     u_core.gen_lane[0].u_desync_lane.u_bist_integ.read_data[21]$_DFF_PN0_/CLK at 2.636,
     mean 14.19; 15 of 15 port registers over

The RTL change moved the placement, and the scan stitch by location chose 15 new
chain heads and tails. The configuration's offset table still named release
1.2's, so the check held the new ones to the mean arrival of shift, where each
group is clocked a stagger step apart. ``make floorplan-check`` failed on the
same list (``scan_offsets: flatiron_vtm.toml gives no offset to 15 chain ends``).
Commit 45fea11 names the 16 chain ends of the new stitch, which the floorplan
check then passed; ``signoff run --only clocks`` on the same layout then passed
23 of 23 items.

``mutants`` failed only its pending item: ``nothing fails under the pending row
flatiron_vtm:mutants:all: remove the row``. Both draws met their bars:

.. code-block:: text

   all      86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
   control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)

Commit 45fea11 empties ``signoff/pending``. The bar is met because the draw
moved with the RTL, not because a new test catches one of release 1.2's
survivors (test plan, section Mutant survivors): the draw of this RTL holds a new
mutant 27 in the generator's re-centre near a new V5 (bit 4 of its read phase
stuck at 1), which run ``random`` catches, and no longer holds release 1.2's
mutant 32 (``bip_last`` without reset). Survivors 3, 6, 17 and 22 are release
1.2's ``armed[19]``, bank 1 ``A_MEN``, lane 1 request and bank 0 arbiter order
mutants; control survivors 100, 102 and 105 are 1.2's.

Every other check passed: slack 72 of 72 (setup +0.891 ns, func and bist, slow;
hold +0.102 ns, fast), faults 6 of 6, gatesim 24 of 24, bench 17 of 17 (``the
runs took 90 s in all``), coverage 98.707% of lines and 97.391% of branches,
power 95.24 mW. ``make checks``: skew 0.393 ns (shift group 0, slow), insertion
2.925 ns, separation 2.101 ns, DS1 pairs 1.019 ns, hold buffers 3.65%, IR drop
0.61%.
