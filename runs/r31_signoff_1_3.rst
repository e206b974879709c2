r31: first whole sign-off of release 1.3
========================================

The working copy at commit afe3f19 (the destuffer fix of design review row B2,
the spare islands, the re-centre case of the chip bench and the flow clean-ups)
was built with ``make`` from release 1.2.1's build folder, all stages from
synthesis on rerun, and signed off with ``make signoff``. It decided the
configuration changes that the release needed and the mutant row; the release
itself is run r32.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make``
     - exit 0, with 59 spare islands (767 spares and 236 tie cells) and the equivalence of the synthesized and the final netlist with the RTL
   * - ``make signoff``
     - ``SIGNOFF FAIL flatiron_vtm (not signed off): 28 passed; failed: mutants, clocks, record``; ``make checks`` 0 failed; the four netlist simulations passed

Failures
--------

``clocks`` failed ``port_skew`` in shift at the three corners (15 of 15 port
registers over, such as ``gen_lane[0].u_desync_lane.frequency_e5[10]`` at 2.441 ns
against a mean of 13.94 ns). The new RTL and the islands moved the placement, and
the stitch chose new chain ends, so the chain-end table named release 1.2.1's.
``make chain-end-offsets`` rewrote it (15 added, 16 removed) in commit ba0b013,
after which ``signoff run --only clocks`` on the same layout passed 23 of 23
items and the floorplan check passed ``scan_offsets``.

``record`` failed on the figures that the new logic and the spares move, as
expected before a release records them: ``synth_cells: 40424, recorded as
38809``, ``cell_area_um2: 1.0224e+06, recorded as 9.8225e+05`` and
``wire_length_um: 3.5203e+06, recorded as 3.413e+06``.

``mutants`` failed its bar:

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

The survivors are 3, 6, 17, 22 and 32. Survivor 32 (``bip_last`` without its
reset) is back in the draw, which moved with the destuffer fix and with the
pointer generator's merged re-centre branch; release 1.2.1's draw did not hold
it. The other four are release 1.2.1's. Each was looked at again on release
1.3's RTL, and none can be caught at the pins (test plan, section Mutant
survivors). The control draw caught 17 of 20 (14 needed), with survivors 100,
102 and 105 as before. Commit 5f880c5 puts the row in ``signoff/pending``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.1 (r29)
     - this run
   * - synthesized cells
     - 38,809
     - 40,424
   * - standard-cell area
     - 982,251 um2
     - 1,022,382 um2
   * - utilization (sign-off)
     - 58.9%
     - 59.9%
   * - setup, worst
     - +0.891 ns
     - +0.914 ns (func and bist, slow)
   * - hold, worst
     - +0.102 ns
     - +0.104 ns (fast)
   * - power, workload
     - 95.24 mW
     - 97.08 mW
   * - IR drop (sign-off)
     - 0.52%
     - 0.51%
   * - IR drop (``make checks``, 1.25 times the load)
     - 0.61%
     - 0.70%
   * - shift separation
     - 2.101 ns
     - 2.075 ns (fast, groups 2 to 3)
   * - skew, insertion
     - 0.393 ns, 2.925 ns
     - 0.417 ns, 2.739 ns
   * - hold buffers
     - 3.65%
     - 3.62%
   * - coverage
     - 98.707% / 97.391%
     - 99.075% / 97.970%
   * - bench runs
     - 89 s
     - 124 s

The placed layout's timing report gave the worst lane path +1.22 ns at the slow
corner (``gen_lane[2]`` channel 0 ``position[4]``), against the 0.3 ns that the
plan asks.

Not run in this run: the kit's extra DRC rules and ``make views``.
