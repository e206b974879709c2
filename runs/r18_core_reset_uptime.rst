r18: the core alone in reset, a long-uptime preset, and the bench's cost
========================================================================

This run closes the mutant item of r16 and r17. It specifies and tests the
core in reset alone, adds the chip run ``uptime``, and measures what the new
runs cost. The RTL, the draw and its seed are unchanged, so the layout of r17
still stands. The bench now catches 26 of the 30 mutants of the whole draw,
with 26 needed, and 15 of the 20 of the control draw, as before. The pending
row is removed. Every figure below comes from the working build on this
machine's 15 cores, with commits ddb8ec7 to 1ec8298.

The core alone in reset
-----------------------

The Interface had listed the core in reset alone as not supported, and the
test plan had said that the chip never has it. A ``clk`` that is stopped while
``rst_n`` rises leaves the core in reset with both bus domains running, so the
Reset section now gives the core as it gives the other two domains (Interface,
section Reset, and its part After the core leaves reset). The RTL already
behaved so, and no new test failed on it.

The end of run ``resets`` now stops ``clk`` as ``rst_n`` falls, releases
``rst_n`` 1 us later with both bus clocks and the stream running, and starts
``clk`` again after three frame times:

.. code-block:: text

   [   2749.9 us] resets: core held in reset alone
   [   2751.0 us] resets: rst_n released with clk stopped
   [   3126.0 us] resets: core out of reset
   [   3126.9 us] resets: first C1 on the transmit bus 6 tx_clk cycles after the core's release
   [   4460.1 us] resets: every VT sent a new pointer with NDF after the core left reset
   resets: 0 errors (bench 0, pointer events 0, transmit 0, DS1 0)

The reset unit bench ``start_state_core`` gave the same trace, ``ec73b2fc``,
from the zero start, the four-state start and random start 1, and a different
one without the reset, as its bad input must. Random starts 2 to 4 run in
``make reset-units``, which ``make test`` runs.

Survivor 31 is not caught, and no reset can catch it. The sign-off's mutant
takes the asynchronous reset off ``bip_last`` but keeps its D input, which
clears it in every ``clk`` cycle in which the transmit side is seen in reset.
That flag comes from a two-stage synchronizer on ``clk`` that the pin reset
clears, like the core's own release, so every pin reset, with ``clk`` running
or stopped, and every reset in test mode gives at least two ``clk`` edges with
the flag set before the generator's first frame, and ``bip_last`` is then 0.
A copy of the RTL in which ``bip_last`` keeps its value through the reset
instead failed the new check in run ``resets``:

.. code-block:: text

   [   3140.9 us] ERROR tx: B3 is 1e in the first frame after a reset, expected 00

A first version of run ``uptime`` stopped both bus clocks before the pin
reset, and it failed under mutant 31 with B3 = ``ff``. That catch was not
real: in simulation a register whose reset net is already low takes the reset
only on a clock edge, so the transmit side, with no edge, kept its random start
state. The run now gives each bus clock eight edges in the reset, and mutant 31
passes it.

A long uptime
-------------

Run ``uptime`` lets the core run alone for 18.6 ms with both bus sides in
reset, then starts the stream, disables channels 0 to 7 and enables them again
1,965,047 cycles after reset:

.. code-block:: text

   [  18648.4 us] uptime: bus clocks running, 1864616 core cycles after reset
   [  19652.7 us] uptime: channels 0 to 7 enabled again, 1965047 core cycles after reset
   [  23498.9 us] uptime: DS1: 92934 bits matched the case in 28 runs; 28 channels past their start-up bound, 44720 bits required
   [  23498.9 us] uptime: DS1: first payload 0 bit 2.196 to 2.640 ms after the start
   uptime: 0 errors (bench 0, pointer events 0, transmit 0, DS1 0)

It catches survivor 28 (lane 0's window mask, bit 21 inverted), on channels
0 to 6:

.. code-block:: text

   [  23498.9 us] ERROR ds1: channel 0: no payload by cycle 2297190, 332544 cycles after its start
   [  23498.9 us] ERROR ds1: channel 0: only 0 DS1 bits matched the case, 729 expected

Cost
----

Each check ran alone with ``signoff run --only`` and its own output folder, at
ecc32a7 (before) and with the new runs (after). The bench's runs were also
run one after another from the sign-off's own command lines on the idle
machine.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - bench, runs one after another, idle machine
     - 38.0 s (r16)
     - 60.9 s
   * - bench, the sign-off's sum of the runs side by side
     - 35.7 s
     - 76 s
   * - bench check, wall time
     - 56 s
     - 103 s
   * - gatesim
     - 287 s
     - 420 s
   * - mutants
     - 432 s
     - 580 s
   * - coverage
     - not measured
     - 112 s

The runs one after another, after: ``uptime`` 21.8 s, ``stuffing`` 5.8,
``workload`` 5.1, ``packets`` 4.9, ``pointer_events`` 4.5, ``tx_stop`` 4.5,
``bist`` 4.4, ``resets`` 3.8 (2.4 before its core-alone part), ``preset``
3.3, ``random`` 2.7, ``scan`` 0.3. In gatesim ``uptime`` took 67 to 74 s a
start on the synthesized netlist and 187 to 192 s on the final one. No check
reached its time-out, so ``uptime`` stays in the sign-off's bench, which now
notes that the runs take more than 40 s together.

Which runs catch what
---------------------

Every caught and surviving mutant of the draw was run against every run
alone, from the sign-off's mutant build with its seed, and the line and branch
points of each run were read from the coverage check's per-run data.

.. list-table::
   :header-rows: 1

   * - run
     - mutants caught
     - caught by no other run
     - line and branch points reached by no other run
   * - ``workload``
     - 19
     - none
     - none
   * - ``pointer_events``
     - 23
     - 8, 100
     - 9 (pointer interpreter, one destuffer branch)
   * - ``packets``
     - 21
     - 16
     - 3 (configuration registers, packet decoder)
   * - ``preset``
     - 20
     - 22
     - none
   * - ``bist``
     - 17
     - 1, 11, 24, 26, 108
     - 50 (BIST controller and engines)
   * - ``tx_stop``
     - 18
     - none
     - none
   * - ``resets``
     - 12
     - none
     - 1 (receive FIFO)
   * - ``stuffing``
     - 24
     - 2, 25, 92
     - 3 (generator justification)
   * - ``random``
     - 15
     - none
     - none
   * - ``scan``
     - 10
     - 10, 17, 18, 23
     - none
   * - ``uptime``
     - 23
     - 28
     - none

``workload``, ``tx_stop`` and ``random`` catch nothing alone and reach nothing
alone. None was shortened. ``workload`` is the power check's activity and the
bench's cycle figure, so its length is the power figure's window.
``tx_stop`` stops ``tx_clk`` for 2 ms across the DS1 payload start, and
``random`` runs the ``normal`` case once with random clock phases and offsets;
both are already the length of the condition they test. Shortening all three
by half would save about 6 s of the 61.

Survivors that stay
-------------------

* Bank 1 ``A_MEN`` stuck at 1 (5), lane 1's request held in its grant term
  (15) and the bank 0 arbiter's order (21) keep the reasons of run r16.
* ``bip_last`` without its reset (31): see above; it changes no output once a
  reset has acted.
* Control: 99, 101, 105, 107 and 112, as in r16.

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 580 s
           fail pending/all: nothing fails under the pending row flatiron_vtm:mutants:all: remove the row
           note: survivor 5 (all): rtl/sram_2p_1024x32.sv:35: ... a_men stuck at 1 ...
           note: survivor 15 (all): rtl/lane_store_requester.sv:56: ... rd_req stuck at 1 in 'rd_req && rd_gnt' ...
           note: survivor 21 (all): rtl/store_arbiter.sv:32: 'request_after != '0' stuck at 0 ...
           note: survivor 31 (all): rtl/vt_pointer_gen.sv:569: u_core.u_vt_pointer_gen.bip_last is never reset

The only failing item was the pending row, which 1ec8298 removes.
