r37: the pads' Liberty in the sign-off
======================================

A run of another version of the sign-off on commit ac575ab reported, at each
of the three corners, that 6 cells of the layout are defined twice in Liberty:
the six pad cells, each from the kit's view at the 1.2 V core supply and from
its view for a 1.5 V core supply (README, section Known issues). The sign-off
here makes that check only at a corner that holds Liberty of the project's own,
and printed nothing.

Commit 7e95d32 gives the pad macro's entry of the sign-off configuration an
empty lib, so that each corner's ``extra_lib``, the 1.2 V view, is the pads'
only Liberty, and adds the rule ``liberty`` (``scripts/check_liberty.py``). This
run judged release 1.3.1's layout with both configurations.

Build
-----

``make`` in the working copy at commit ac575ab, with an empty build folder, on
the machine's 15 cores: 12 min, exit 0. The synthesized netlist, the final DEF
and the final netlist have run r35's hashes (21179c80..., 943d7f96...,
24b76e9d...), so this is release 1.3.1's layout byte for byte. The layout does
not read the sign-off configuration.

Runs
----

.. list-table::
   :header-rows: 1

   * - command
     - configuration
     - time
     - result
   * - ``signoff run ... --early build/flow/placed.def`` and rule ``liberty`` on its sessions
     - ac575ab's
     - 3 min
     - ``SIGNOFF PARTIAL``; the rule failed: six pad cells from two files in each of the 12 sessions
   * - the same
     - 7e95d32's
     - 3 min
     - ``SIGNOFF PARTIAL``; ``PASS liberty``
   * - ``make signoff SIGNOFF_ARGS=--record``
     - 7e95d32's
     - 107 min 26 s
     - exit 0: ``SIGNOFF OPEN flatiron_vtm (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record``; ``PASS liberty``; ``make checks`` 0 failed; the four netlist simulations passed
   * - ``signoff run ... --only slack,electrical,clocks,corners,power`` with its own ``--out``
     - ac575ab's
     - 26 min
     - ``SIGNOFF PARTIAL``, the five checks passed; rule ``liberty`` on its sessions failed as below

The whole sign-off ran beside ``.ci/run`` on a clean clone of the same tree
(commit ea9ad56, which 7e95d32 rewords only in its message), which passed in
39 min 20 s. ``faults`` passed 8 of 8 and ``mutants`` stayed open at 25 of 30,
with the five survivors of run r35. The bench's runs took 168 s in all.

The rule on both configurations
-------------------------------

On the sessions of ac575ab's configuration, on the final layout:

.. code-block:: text

   func slow_1p08V_125C: 6 files, 68 masters defined, 6 of them twice or more
   pad Liberty at fast_1p32V_m40C: sg13g2_io_fast_1p32V_3p6V_m40C.lib, sg13g2_io_fast_1p65V_3p6V_m40C.lib
   pad Liberty at slow_1p08V_125C: sg13g2_io_slow_1p08V_3p0V_125C.lib, sg13g2_io_slow_1p35V_3p0V_125C.lib
   pad Liberty at typ_1p20V_25C: sg13g2_io_typ_1p2V_3p3V_25C.lib, sg13g2_io_typ_1p5V_3p3V_25C.lib
   FAIL liberty: 6 cells of the layout defined twice in Liberty, such as sg13g2_IOPadIOVdd in bist fast_1p32V_m40C (sg13g2_io_fast_1p32V_3p6V_m40C.lib, sg13g2_io_fast_1p65V_3p6V_m40C.lib)

On those of 7e95d32's, after ``make signoff``:

.. code-block:: text

   72 masters in build/flow/final.def, 12 sessions in build/signoff/flatiron_vtm/timing
   func slow_1p08V_125C: 5 files, 68 masters defined, 0 of them twice or more
   pad Liberty at slow_1p08V_125C: sg13g2_io_slow_1p08V_3p0V_125C.lib
   PASS liberty: every master of the layout is defined once in each of the 12 sessions

The rule reads the timing sessions only. The power session's list was read
by eye: with ac575ab's configuration it holds the 1.2 V view and, as the fourth
of its rewritten macro files, the 1.5 V view; with 7e95d32's, the 1.2 V view
alone.

Which view was used
-------------------

Every session read the 1.2 V view first and the 1.5 V view after the SRAMs.
The timer took the pads' delays and power from the 1.5 V view, the last one
read, although it names the first as the cell's library:

- In openroad, one ``sg13g2_IOPadIn`` read from a database after both typical
  views gave the power of the 1.5 V view alone (56.0 uW against 36.1 uW for the
  1.2 V view alone, at the same activity and load; the switching part differs
  by (1.5/1.2)^2), while ``liberty_cell`` named the 1.2 V library.
- The pads' power under the workload is 9.33 mW with both views, as in run r35,
  and 9.29 mW with the 1.2 V view alone.
- The output pins' delays grow with the 1.2 V view alone, by up to 0.95 ns at
  the slow corner.

Figures of the two configurations on this layout, from the sign-off's reports:

.. list-table::
   :header-rows: 1

   * - figure
     - ac575ab's (both views)
     - 7e95d32's (1.2 V view)
   * - worst setup slack, all modes (func and bist, slow)
     - +0.717 ns
     - +0.717 ns
   * - worst hold slack (fast)
     - +0.065 ns
     - +0.065 ns
   * - worst output setup slack at slow: func (``ds1_data[20]``), bist (``tx_data[1]``), shift (``tx_spe``)
     - +3.591, +2.020, +3.135 ns
     - +3.068, +1.551, +2.663 ns
   * - worst output hold slack at slow, func (``tx_c1j1v1``)
     - +4.201 ns
     - +5.150 ns
   * - setup slack at slow, capture mode
     - +9.995 ns
     - +9.678 ns
   * - ``clk`` arrival at the registers, func, slow
     - 2.424 ns
     - 2.454 ns
   * - power under the workload (typical); of it in the pads
     - 96.83 mW; 9.33 mW
     - 96.79 mW; 9.29 mW
   * - port skew
     - 0.230 ns
     - 0.230 ns

In func at the slow corner, 79 setup endpoints moved by 0.25 ns or more, all on
paths through a data pad, and about 11,300 by less than 0.05 ns, all clocked
through the clock input pads. Every timing, electrical, clock and power check passed with
both. The project's own checks and the layout flow read only the 1.2 V views,
so their figures do not change.

Not run
-------

The release sign-off (``signoff run --release``) was not run: this changes no
release. No release's own configuration was changed; releases 1.0 to 1.3.1
keep theirs, with both views.
