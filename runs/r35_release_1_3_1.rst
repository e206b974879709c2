r35: release 1.3.1
==================

Commit 73ea321 was cloned into an empty folder beside the locked limits, with an
empty build folder and an empty home folder, on the machine's 15 cores. It is
release 1.3 with the pointer interpreter's re-base of a steady pointer word
(design review row B3), the SRAM wrappers' idle-rule assertion that leaves out a
switch made by the core reset (row B4), the two new parts of bench run ``bist``
and their faults, the keep-out rule on the final DEF and GDS, the timing views
of the ``scan_en`` and ``bist_mode`` changes (row G7), and the clock checks
judged late against early with the common clock path removed. The commands ran
there in turn, the two sign-offs side by side and beside a run of ``.ci/run``:

.. list-table::
   :header-rows: 1

   * - command
     - time
     - result
   * - ``make``
     - 22 min 14 s
     - exit 0: synthesis, the spare islands (59), the layout to GDS, the equivalence of the synthesized and the final netlist with the RTL
   * - ``make views``
     - 1 min 42 s
     - exit 0: ``views: 14 passed, 0 failed``
   * - ``make signoff SIGNOFF_ARGS=--record``
     - 182 min 26 s
     - exit 2: ``SIGNOFF FAIL flatiron_vtm (not signed off): 28 passed; failed: faults; open: mutants; not applicable: frozen, rebuilt, levels, record``; ``make checks`` 0 failed; the four netlist simulations passed
   * - ``signoff run signoff/flatiron_vtm.toml --release`` with its own ``--out``
     - 162 min 33 s
     - exit 1: ``SIGNOFF FAIL flatiron_vtm (not signed off): 29 passed; failed: mutants, faults; not applicable: frozen, rebuilt, levels``, record 16 of 16, gatesim 24 of 24

The machine ran far past its cores while both sign-offs and ``.ci/run`` shared
it (a load of 31 to 37 on 15 cores), so these times are not comparable with run
r32's.

Result
------

Release 1.3.1 is not signed off. Two checks failed:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 7893 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   ERROR faults       7 of 8 items passed, 1908 s
           error gate_follow: the command fails without the fault: make[1]: *** [tools/gating.mk:98: gating-unit-vt_pointer_interp] Error 1

The mutant draw holds release 1.3's five survivors (3, 6, 17, 22 and 32) and
release 1.3's 17 of 20 in the control draw; the new parts of run ``bist`` catch
none of them. Each survivor's reason was read again against the changed RTL:
survivor 3 (``armed[19]`` cleared on a lost frame) still needs a realignment to
leave LOP, and the re-base acts only in NORM; survivor 6 (bank 1 ``A_MEN`` stuck
at 1) lies in a wrapper whose change is an assertion; survivors 17, 22 and 32 lie
in files that did not change. Coverage is 99.08% of lines and 97.98% of branches.

Fault ``gate_follow`` runs ``make gating-check`` without its patch first, and
that failed: the clock-gate check compares ``vt_pointer_interp`` with release
1.1's, which the re-base changes, and ended with ``INCONCLUSIVE (exit 2):
unmatched-registers report_byte[0] differs``. ``.ci/run`` on commit 849918e,
which adds one Interface sentence to 73ea321, failed the same way (55 min 38 s). Commit 3c235ef adds the re-base at release 1.1's lines as
``tests/gating/b3.patch`` and commit c57a565 applies it; with it all 12 units
pass. Neither changes RTL, constraints, layout scripts, the bench or the sign-off
configuration, so the faults check was run again on this layout (run r36 below)
rather than the whole release. Its ``make gating-check`` without a fault printed
``gating: 12 units pass``.

Run r36: the faults check at commit c375b3d
-------------------------------------------

A clean clone of commit c375b3d took run r35's synthesis, layout and equivalence
folders and ran ``signoff run signoff/flatiron_vtm.toml --only faults``:

.. code-block:: text

   PASS  faults       8 of 8 items passed, 3212 s
   SIGNOFF PARTIAL flatiron_vtm (not signed off): 1 passed; not run: lock, design, bench, ...

The faults and the tests
------------------------

Both faults of release 1.3 are caught by run ``bist`` of the chip bench, in two
parts added at its end (test plan, sections Lost receive bytes and BIST cut short
by a reset). Each fails on release 1.3's RTL and passes on 1.3.1's, with the
simulator:

.. list-table::
   :header-rows: 1

   * - RTL
     - run ``bist``
   * - release 1.3's pointer interpreter
     - ``BENCH FAIL``, ``bist: 8 errors (bench 2, pointer events 0, transmit 2, DS1 4)``: ``VT 26 sent no new pointer with NDF within 1850 us of losing a byte`` (and VT 27), ``only 166 DS1 bits matched the case, 1880 expected`` (channels 26 and 27), ``VT 27: run of 145 bytes from V5 matches the case for 0 bytes only (case byte 70)``
   * - release 1.3's SRAM wrappers
     - the run stops at the reset, 3576.3 us: ``ERROR: rtl/sram_2p_1024x32.sv:79: [ProcAssertFail] concurrent assertion failed`` in ``gen_bank[0].u_bank.u_sram.bist_switch_idle``
   * - release 1.3.1
     - ``BENCH PASS``; VT 26 sends its new pointer 1.08 ms after the loss and VT 27 1.58 ms after it

The sign-off's faults ``steady_no_rebase`` and ``bist_reset_idle`` put release
1.3's code back and must fail run ``bist``; both did in both sign-offs of this
run, in the sign-off's own build of the bench:

.. code-block:: text

   steady_no_rebase pass caught by bench:run/test=bist: BENCH FAIL, after: [   7474.9 us] ERROR bench: VT 26 sent no new pointer with NDF within ...
   bist_reset_idle pass caught by bench:run/test=bist: %Error: sram_2p_1024x32.sv:83: Assertion failed in flatiron_vtm_tb.dut.u_core.u_elastic_s...

The twelve bench runs passed on 1.3.1's RTL with the simulator before the
new parts were added, and the lane unit benches passed on 1.3.1's RTL in the
working copy (4 min 13 s).

The checks
----------

Each new or widened check failed on its bad inputs: ``make check-cases`` (clocks
18 of 18, layout 7 of 7, IR 5 of 5, GDS keep-out 3 of 3, switching 6 of 6) and
``make floorplan-cases`` (19 of 19), in ``.ci/run``. On this layout ``make
checks`` printed ``checks: 0 failed``:

.. code-block:: text

   PASS clock_skew: worst skew 0.530 ns at func slow clock clk, limit 0.600 ns
   PASS clock_insertion: late insertion 3.039 ns at u_core.u_vt_pointer_gen.v2_byte[6][0]$_DFFE_PN0P_/CLK, limit 3.500 ns
   PASS shift_separation: least separation 2.748 ns at fast group 2 to 3, limit 2.000 ns
   PASS ds1_pairs: largest pair skew 1.596 ns at slow channel 24, limit 2.000 ns
   PASS keepout: keep-out 200 x 200 um empty and blocked
   PASS keepout: no shape from Activ to TopMetal2 in the 200 x 200 um keep-out
   PASS switching: worst slack 0.057 ns (scan_shift fast hold)

The first ``keepout`` line is the floorplan check's rule on the final DEF, the
second the GDS check on ``final.gds``. The worst ``switching`` slack is an
ordinary path that the view times again (into a context macro's ``B_DIN`` at the
fast corner); the changes themselves have at least +0.217 ns of setup
(``bist_mode`` to ``tx_data[3]``, slow) and +2.922 ns of hold. Before release
1.3.1 the memories' clock pins were printed only; their latest arrival is 2.970
ns.

Layout
------

.. code-block:: text

   21179c8046c9879e553181f60f69592ceda97f7d460d04205420720011837da6  build/synth/flatiron_vtm.v
   943d7f9663cfca371c2aefb52a956aede44e203d7d6e706794c2663cb5d910be  build/flow/final.def
   24b76e9dbe95fc87f6bf0f63c9519f5b873318cff27a8e58d4ef528abe61d240  build/flow/final.v

These are the files of the working copy's build. ``--record`` wrote
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r32)
     - release 1.3.1 (r35)
     - change
   * - synthesized cells
     - 40,424
     - 40,295
     - -0.3%
   * - standard-cell area
     - 1,022,382 um2
     - 1,021,527 um2
     - -0.1%
   * - utilization, routed
     - 59.9%
     - 59.9%
     - 0
   * - setup, worst
     - +0.914 ns
     - +0.717 ns (func and bist, slow)
     - -0.197 ns
   * - hold, worst
     - +0.104 ns
     - +0.065 ns (fast)
     - -0.039 ns
   * - power, workload, typical corner
     - 97.08 mW
     - 96.83 mW
     - -0.25 mW
   * - wire length
     - 3.520 m
     - 3.780 m
     - +7.4%
   * - IR drop, sign-off, VDD and VSS
     - 0.51% and 0.44%
     - 0.50% and 0.43%
     - 

Weaknesses
----------

* The wire length grew by 7.4% for 0.3% fewer cells, and the insertion delay
  from 2.739 to 3.039 ns on the same check; neither was traced.
* The re-base acts on a pointer word equal to the pointer in use. A VT whose
  next word after a loss is a justification stays off until the word after it,
  and a loss inside a pending realignment's countdown is corrected one
  superframe later (Interface, section Receive bus).
* The bench's lost-byte part takes one loss of two bytes in one place (test
  plan, section Lost receive bytes); its other limits are listed there.
* The ``switching`` rule's ``bist_mode`` setup into the transmit pins depends on
  the parasitics: the layout flow's own SPEF reads a larger pad net and gave a
  negative figure on release 1.3's layout, the checks' extraction and the
  sign-off positive ones. The macros' timing views have no check on the BIST
  enables, so those margins are the view's own estimate.
* Bench time is 206 to 220 s, against the aim of about 90 s.

Not run here
------------

The kit's extra DRC rules did not run on this GDS.
