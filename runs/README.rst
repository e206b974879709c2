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
