r29: release 1.2.1
==================

Commit c44a9f2 was cloned into an empty folder beside the locked limits, with an
empty build folder and an empty home folder, on the machine's 15 cores. It is
release 1.2 with the fix of design review row B1, the changed case
``new_pointers``, the clock-gate check's patch of release 1.1 for the fix, and
the sign-off configuration that run r28 called for (the chain ends of the new
stitch, an empty ``signoff/pending``). The commands ran there in turn:

.. list-table::
   :header-rows: 1

   * - command
     - time
     - result
   * - ``make``
     - 11 min 54 s
     - exit 0: synthesis, the layout to GDS, the equivalence of the synthesized and the final netlist with the RTL
   * - ``make views``
     - 59 s
     - exit 0
   * - ``make signoff SIGNOFF_ARGS=--record``
     - 62 min 40 s
     - exit 0: ``SIGNOFF PASS flatiron_vtm: 30 passed; not applicable: frozen, rebuilt, levels, record``; ``make checks`` 0 failed; the four netlist simulations passed
   * - ``signoff run signoff/flatiron_vtm.toml --release`` with its own ``--out``
     - 51 min 47 s
     - exit 0: ``SIGNOFF PASS flatiron_vtm: 31 passed; not applicable: frozen, rebuilt, levels``, record 16 of 16, gatesim 24 of 24, faults 6 of 6

The whole sign-off ran beside a run of ``.ci/run`` for its first 21 minutes and
beside the extra DRC rules of run r30 from its 26th to its 60th minute; the
release sign-off ran alone. Release 1.2.1 is signed off at commit c44a9f2.

The fault and the test that found it
------------------------------------

Design review row B1 was found by the first version of case ``new_pointers``
during the sign-off of release 1.2 (run r27): run ``pointer_events`` failed on
the RTL with ``VT 12: run of 541 bytes from V5 matches the case for 0 bytes only
(case byte 50)``, and the case stayed in as the listed miss ``pointer_in_wait``.
Release 1.2's record placed the new V5 about 15 bytes before the generator's
re-centre. Counted in the model, VT 12's pointer word is taken about 40 bytes
before the re-centre and its V5 written about 13 bytes after it: the
interpreter had set the write phase to the new count at the pointer word, so
the re-centre counted the bytes behind the write address, written on the old
count, from the new V5. The fix:

* ``vt_pointer_interp``: the write phase keeps the old count until the new V5
  is written, and the candidate, idle with a count of zero until the next V2,
  counts down the bytes to it;
* ``vt_pointer_gen``: a re-centre 1 to 40 bytes after a new V5 that the
  generator has not reached sets the read address 103 bytes before that V5
  (fill 104 to 143 bytes), so that the first V5 sent is the new one. This second
  case follows from the RTL; no run shows it at the pins (test plan, section New
  pointers in NORM).

``git diff --stat a3a8a6d -- rtl``:

.. code-block:: text

   rtl/vt_pointer_gen.sv    | 25 +++++++++++++++++++++++--
   rtl/vt_pointer_interp.sv | 27 ++++++++++++++++++++-------
   2 files changed, 43 insertions(+), 9 deletions(-)

On release 1.2's RTL, run ``pointer_events`` with 1.2.1's case fails with the
VT 12 error above and ``VT 14: run of 420 bytes from V5 matches the case for 0
bytes only (case byte 88)``; on 1.2.1's RTL it passes. ``make gating-check``
passes its 12 units with the fix applied to release 1.1 as
``tests/gating/b1.patch``; without the patch ``vt_pointer_interp`` and
``vt_pointer_gen`` fail with ``registers differ from release 1.1``. ``make
lanes-check`` passed at 3 and 6 lanes, and its bad input failed. The lane unit
benches were not run: the lanes' RTL did not change.

Layout
------

.. code-block:: text

   7c2201c881e524882389e65cf9f0a39df6951920086b2617c36703117661f3dd  build/synth/flatiron_vtm.v
   4067e4324ff9be252621118fec03d46543816c237e4a94985509a19cfd382dc4  build/flow/final.def
   fe2c017f13ca8c00b0590a0645f8a52e4d6af4d0d03ef5b9304509188150a81f  build/flow/final.v

These differ from release 1.2's (r25: ``cbbfd9e3...``, ``645185cc...``,
``73d1c5b8...``), since the RTL changed. The builds of commit 834fde4 in run r28
and in the working copy gave the same three files. ``--record`` wrote
``runs/signoff.csv``: setup +0.891 ns (func and bist, slow; 1.2: +0.593), hold
+0.102 ns (fast; 1.2: +0.093), power 95.24 mW at the typical corner on run
``workload`` (1.2: 95.87), 982,251 um2 of cells (1.2: 983,595), 38,809 cells
after synthesis (1.2: 38,825). ``make checks``: skew 0.393 ns (shift group 0,
slow), 0.296 ns in func; insertion 2.925 ns; separation 2.101 ns (fast, groups
2 to 3); DS1 pairs 1.019 ns; hold buffers 3.65%; IR drop 0.61% VDD and 0.46% VSS
at 1.25 times the functional load, 0.21% and 0.17% in shift; utilization
55.3%. The sign-off's IR check read 0.52% on VDD and 0.42% on VSS.

The bench
---------

``git diff --stat a3a8a6d -- tb design.json tests/cases``, with the 60 files of
each new case folder summed into one line:

.. code-block:: text

   tb/flatiron_vtm_tb.sv                   |   223 +-
   tb/rx_source.sv                         |     8 +
   tb/tx_monitor.sv                        |    30 +
   tests/cases/new_pointers/  (60 files)   | 382159 +
   tests/cases/offsets/       (60 files)   | 202955 +
   123 files changed, 585352 insertions(+), 23 deletions(-)

Against r27's bench (commit 43b73a1) the test bench differs by the refactor of
commit c9ce67d (one comparison of D4 to D10 for two checks), ``new_pointers``
gives VTs 11, 12, 13 and 14 the schedule of the test plan's section New pointers
in NORM, and ``pointer_in_wait`` is gone. What each file adds against a3a8a6d is
as in run r27's record. ``design.json`` and every case folder of a3a8a6d are
unchanged, the workload's among them.

The sign-off's note gives the runs' time: ``the runs took 89 s in all`` (r27: 101
s). ``.ci/run`` on a clean clone of commit c44a9f2 with an empty home folder
passed in 22 min 41 s, beside this run's ``make`` and sign-off.

Mutants and coverage
--------------------

.. list-table::
   :header-rows: 1

   * - draw
     - r27, release 1.2
     - r29, release 1.2.1
     - bar
   * - whole design
     - 25 of 30; survivors 3, 6, 17, 22, 32
     - 26 of 30; survivors 3, 6, 17, 22
     - 26
   * - control
     - 17 of 20; survivors 100, 102, 105
     - 17 of 20; survivors 100, 102, 105
     - 14

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2452 s
           all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
           control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)

The draw has the same seed, but the RTL changed, so it moved: it holds a new
mutant 27 in the generator's new re-centre (bit 4 of the read phase stuck at 1),
which run ``random`` catches, and no longer holds release 1.2's survivor 32
(``bip_last`` without its reset). The bar is met by that move, not by a new
catch of one of 1.2's survivors; the other four survive as in 1.2, for the
reasons in the test plan (section Mutant survivors). Coverage is 98.707% of
lines (1,450 of 1,469) and 97.391% of branches (560 of 575).

Not run here
------------

The kit's extra DRC rules ran on this layout's GDS in run r30.
