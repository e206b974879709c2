Runs
====

Each row is a run that decided something. Slack is the worst setup slack at
the slow corner over all modes, hold the worst hold slack over both corners,
both in ns; area is the standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01
     - synthesis
     - +0.16 (estimate)
     - 0
     -
     -
     -
     -
     - ``r01_synthesis.rst``
   * - r02
     - placement and repair
     - +1.14
     - 0
     -
     - 1 track (trial)
     -
     - 783,692
     - ``r02_placement.rst``
   * - r03
     - clock tree and repair
     - +0.85
     - 0
     - +0.10
     -
     -
     -
     - ``r03_clock_tree.rst``
   * - r04
     - detailed route, GDS
     - +0.19
     - 0
     - +0.05
     - 3 edges by 1 track
     - 0
     -
     - ``r04_routing.rst``
   * - r05
     - whole sign-off
     -
     -
     - -22.8 (removal, shift)
     -
     - not finished
     -
     - ``r05_signoff_first.rst``
   * - r06
     - whole sign-off, OPEN
     - +1.108
     - 0
     - +0.038
     - 3 edges by 1 track
     - 0 router; density 10 windows
     - 918,186
     - ``r06_second_pass.rst``
   * - r07
     - bench mutants
     -
     -
     -
     -
     -
     -
     - ``r07_mutants.rst``
   * - r08
     - whole sign-off with ``--record``, FAIL
     - -0.016
     - -0.016
     - +0.039
     - 2 edges by 1 track
     - 0 router; density 10 windows
     - 924,401
     - ``r08_third_pass.rst``
   * - r09
     - clean-checkout make signoff of r08's design, OPEN
     - -0.016
     - -0.016
     - +0.039
     - 2 edges by 1 track
     - 0 router; density 10 windows
     - 924,401
     - ``r09_clean_checkout.rst``
   * - r10
     - supply straps on all ten pads; whole sign-off in the working build, FAIL (since fixed: fill spacing, netlist bench, stale rows)
     - +0.909
     - 0
     - +0.083
     -
     - 0 router; 138 fill spacing, fixed in r13
     - 917,796
     - ``r10_supply_feed.rst``
   * - r11
     - setup: flow timing against sign-off, margins and ECO stage (r10 layout)
     - +0.909
     - 0
     - +0.083
     -
     -
     - 917,796
     - ``r11_setup.rst``
   * - r12
     - skew within the shift groups (r10 layout)
     -
     -
     -
     -
     -
     -
     - ``r12_shift_skew.rst``
   * - r13
     - metal fill top-up, DRC only (r10 layout)
     -
     -
     -
     -
     - 0
     -
     - ``r13_density.rst``
   * - r14
     - bench mutants, second pass: 24 of 30
     -
     -
     -
     -
     -
     -
     - ``r14_mutants.rst``
   * - r15
     - ``make``, ``make views`` and ``make signoff`` from a clean checkout of 212d674, OPEN on mutants only
     - +0.909
     - 0
     - +0.083
     - 3 edges over the adjusted capacity, with free tracks
     - 0
     - 917,796
     - ``r15_clean_checkout.rst``
   * - r16
     - bench mutants, third pass: 25 of 30
     -
     -
     -
     -
     -
     -
     - ``r16_mutants.rst``
   * - r17
     - release 1.0: ``make``, ``make views`` and ``make signoff`` from a clean checkout of 2677060, OPEN on mutants only (25 of 30)
     - +0.909
     - 0
     - +0.083
     - 3 edges over the adjusted capacity, with free tracks
     - 0
     - 917,796
     - ``r17_release.rst``
   * - r18
     - bench only: the core alone in reset in run ``resets``, run ``uptime``, their cost and a run-by-run mutant and coverage table; mutants 26 of 30
     -
     -
     -
     -
     -
     -
     - ``r18_core_reset_uptime.rst``
   * - r19
     - release 1.0: ``make``, ``make views``, ``make signoff`` and ``signoff run --release`` from a clean checkout of 1ec8298, SIGNOFF PASS in both sign-offs
     - +0.909
     - 0
     - +0.083
     - 3 edges over the adjusted capacity, with free tracks
     - 0
     - 917,796
     - ``r19_release.rst``
   * - r20
     - release 1.1: ECO 1 on 1.0's final layout, its whole sign-off (record missing), own checks, netlist simulations and views
     - +0.904
     - 0
     - +0.083
     - none (incremental routing of 753 nets)
     - 0
     - 920,988
     - ``r20_eco1.rst``
   * - r21
     - the kit's extra DRC rules on the 1.1 GDS of r20, alone: PASS in 28 min 36 s, 1,347 recommended pad-exit markers inside the kit's pad cells listed
     -
     -
     -
     -
     - 0
     -
     - ``r21_extra_rules.rst``
   * - r22
     - release 1.1: ``make``, ``make views``, ``make signoff`` and the ECO's ``signoff run --release`` from a clean checkout of 9c2f0bc
     - +0.904
     - 0
     - +0.083
     - none (incremental routing of 753 nets)
     - 0
     - 920,988
     - ``r22_release.rst``
   * - r23
     - release 1.2's gated RTL (78767c7) routed with the flow of f17492a, and sign-off's slack, electrical, exceptions and clocks checks
     - +0.722
     - 0
     - +0.097
     - none
     - 0
     - not read
     - ``r23_gated_layout.rst``
   * - r24
     - release 1.2's first whole sign-off, on the layout of r23: all passed but the record (1.1's figures) and the mutant bar (24 of 30); power 96.16 mW
     - +0.722
     - 0
     - +0.097
     - none
     - 0
     - 990,991
     - ``r24_signoff_gated.rst``
   * - r25
     - release 1.2: ``make``, ``make views``, ``make signoff`` and ``signoff run --release`` from a clean checkout of a3a8a6d, SIGNOFF FAIL on the mutant bar alone (24 of 30); a first clean checkout of 47cc369 had failed the clocks check on 16 unlisted chain ends
     - +0.593
     - 0
     - +0.093
     - none
     - 0
     - 983,595
     - ``r25_release.rst``
   * - r26
     - the kit's extra DRC rules on the 1.2 GDS (``make extra-rules``): PASS in 35 min 33 s, no marker in the project's own geometry
     -
     -
     -
     -
     - 0
     -
     - ``r26_extra_rules.rst``
   * - r27
     - release 1.2 with the bench of its sign-off: ``make``, ``make views``, ``make signoff`` and ``signoff run --release`` from a clean checkout of 43b73a1; r25's layout byte for byte, mutants 25 of 30 and 17 of 20, SIGNOFF FAIL on the mutant bar alone
     - +0.593
     - 0
     - +0.093
     - none
     - 0
     - 983,595
     - ``r27_release_signoff.rst``
   * - r28
     - whole sign-off of the fix of design review row B1 (commit 834fde4, clean checkout): SIGNOFF FAIL on the chain ends of the new stitch (clocks) and on the stale mutant row, with mutants 26 of 30 and 17 of 20 on the moved draw
     - +0.891
     - 0
     - +0.102
     - none
     - 0
     - 982,251
     - ``r28_signoff_b1.rst``
   * - r29
     - release 1.2.1 (commit c44a9f2): ``make``, ``make views``, ``make signoff`` and ``signoff run --release`` from a clean checkout, SIGNOFF PASS in both sign-offs; mutants 26 of 30 and 17 of 20
     - +0.891
     - 0
     - +0.102
     - none
     - 0
     - 982,251
     - ``r29_release_1_2_1.rst``
   * - r30
     - the kit's extra DRC rules on the 1.2.1 GDS (``make extra-rules``): PASS in 33 min 38 s, no marker in the project's own geometry
     -
     -
     -
     -
     - 0
     -
     - ``r30_extra_rules.rst``
   * - r31
     - first whole sign-off of release 1.3 (working copy at afe3f19): SIGNOFF FAIL on mutants (25 of 30), clocks (stale chain-end table, regenerated in ba0b013) and record (figures before release)
     - +0.914
     - 0
     - +0.104
     - none
     - 0
     - 1,022,382
     - ``r31_signoff_1_3.rst``
   * - r32
     - release 1.3 (commit e9a9f46): ``make``, ``make views``, ``make signoff`` and ``signoff run --release`` from a clean checkout; SIGNOFF FAIL in the release sign-off on mutants alone (25 of 30 against 26; 17 of 20), the rest passed; not signed off
     - +0.914
     - 0
     - +0.104
     - none
     - 0
     - 1,022,382
     - ``r32_release_1_3.rst``
   * - r33
     - the kit's extra DRC rules on the 1.3 GDS (``make extra-rules``): PASS in 41 min 38 s, no marker in the project's own geometry
     -
     -
     -
     -
     - 0
     -
     - ``r33_extra_rules.rst``
   * - r34
     - release 1.2.1 rebuilt from c44a9f2 (r29's three files) and its power check alone, to compare power by kind and unit with release 1.3: the clock network's 1.21 mW more is 122 more tree cells (+0.98 mW internal) and 1.8% more clock wire (+0.23 mW)
     -
     -
     -
     -
     -
     - 982,251
     - ``r34_power_1_2_1.rst``
   * - r35
     - release 1.3.1 (commit 73ea321): ``make``, ``make views``, ``make signoff`` and ``signoff run --release`` from a clean checkout; SIGNOFF FAIL in both on faults (the clock-gate check lacked the re-base's patch, added in 3c235ef) and mutants (25 of 30 against 26; 17 of 20), the rest passed; not signed off
     - +0.717
     - 0
     - +0.065
     - none
     - 0
     - 1,021,527
     - ``r35_release_1_3_1.rst``
   * - r36
     - the faults check alone at commit c375b3d on run r35's layout: PASS, 8 of 8, in 53 min 32 s; the clock-gate check without a fault passed its 12 units
     -
     -
     -
     -
     -
     -
     - ``r35_release_1_3_1.rst``
   * - r37
     - release 1.3.1's layout byte for byte with the sign-off configuration of commit 7e95d32, which reads the pads' views at the 1.2 V core supply alone: ``make signoff SIGNOFF_ARGS=--record`` SIGNOFF OPEN (29 passed, open: mutants 25 of 30), rule ``liberty`` PASS; against the configuration of ac575ab, which also read the 1.5 V views and took the pads from them, output setup slack at slow falls by up to 0.56 ns and power from 96.83 to 96.79 mW
     - +0.717
     - 0
     - +0.065
     - none
     - 0
     - 1,021,527
     - ``r37_pad_liberty.rst``
