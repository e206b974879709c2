Test plan
=========

flatiron-vtm is verified at three levels. Unit benches drive one unit, or a few
units together, through their ports and check them cycle by cycle. The chip
bench drives the RTL of the whole chip at its pins with receive streams from the
reference model and checks the transmit bus and the DS1 pins against the model's
cases. Netlist simulations run the routed netlist for what only the layout has,
such as the scan chains, the clock stagger and the reset of every flop.

Benches and runs
----------------

You run every command from the repository root.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - bench or run
     - what it covers
     - command
   * - model tests
     - the reference model, and the committed cases against what the model writes
     - ``make model-test``
   * - chip bench, runs ``workload``, ``pointer_events``, ``packets``, ``preset``, ``bist``, ``tx_stop``, ``resets``, ``stuffing``, ``random``, ``scan``, ``uptime`` and ``report_phase`` (``bist`` begins with the receive clock stopped and restarted, the former run ``rx_stop``, and ends with a second BIST cut short by a reset and with bytes lost to a stop of ``clk``, ``pointer_events`` sends case ``new_pointers`` straight after its own, ``stuffing`` runs case ``offsets`` after its own and case ``recentres`` after that, with ``clk`` off its period to re-centre every channel in tracking, and ``tx_stop`` stops ``tx_clk`` a second time while every VT goes to LOP)
     - the chip RTL at its pins, with line and branch coverage and the mutant runs
     - ``make test`` (the sign-off's bench group)
   * - lane unit benches in ``tests/unit/lane``
     - ``desync_lane`` with its context loop, presets and gains, and ``mbist_engine`` on both macro sizes
     - ``tests/unit/lane/run.sh``
   * - store unit benches in ``tests/unit/store``
     - ``rx_framer``, ``vt_pointer_interp``, ``elastic_store``, ``vt_pointer_gen`` and the path from the receive bytes to the transmit FIFO, with the VT state report in D4 to D10
     - ``make store-units``, which ``make test`` runs, or ``tests/unit/store/run.sh`` with the names of the benches to run
   * - reset unit benches in ``tests/unit/reset``
     - ``bus_reset``, both bus FIFOs with the reset synchronizers of ``test_ctrl``; ``start_state``, the chip RTL reset from a start state; and ``start_state_core``, the same with the core alone in reset
     - ``make reset-units``, which ``make test`` runs
   * - unit benches in ``tests/unit/infra``
     - ``bus_fifo_tb``, ``clock_stagger_tb``, ``mbist_ctrl_tb`` and ``packet_decoder_tb``
     - none yet, as the folder has no run script
   * - netlist simulations
     - scan shift, BIST, the four-state reset and the stagger edges on the routed netlist, and a bad input for each
     - ``make netlist-sims`` and ``make netlist-sim-cases``
   * - lane count runs
     - the core built and run at 3 and 6 lanes
     - ``make lanes-check``
   * - listed misses of the chip bench
     - cases that fail on the RTL for a fault not yet fixed, each of which must still fail as listed; none since release 1.2.1
     - ``make bench-misses``, which ``make test`` runs
   * - clock-gate enables
     - each clock gate of release 1.2 against the loads of its registers in release 1.1, unit by unit
     - ``make gating-check``, which ``make test`` runs

Every run of the chip bench starts with a pin reset of 1.2 us, except ``random``,
which draws its length from 1.0 to 2.0 us.

Reset cases
-----------

The chip has one reset pin and three clock domains (Interface, section Reset).
A domain is in reset alone when its clock is stopped while ``rst_n`` rises, and
it leaves reset two of its own rising edges after its clock runs again. Each of
the three can be: the receive or transmit side when its bus clock is missing, and
the core on a board whose core oscillator settles after the bus clocks, or when
``clk`` stops through a reset in mid-traffic.

``bus_reset`` drives the reset inputs of both bus FIFOs itself. It releases a
reset alone on a rising edge of its own domain's clock, as the domain's
synchronizer does, and it takes the resets together from ``rst_n`` through the
synchronizers of ``test_ctrl``. Both bus streams run through every reset. Each
bench run starts with a pin reset of the minimum length from the start state.
The core side of each FIFO is also reset alone, to cover the FIFO's ports.

``start_state`` gives the chip RTL a start state, holds ``rst_n`` low for 1 us
and traces every output pin for 5 ms of the ``workload`` case. The zero start is
the reference. The four-state start and random starts from seeds 1 to 4 must
give the same pins in every core cycle. In a random start a register whose
reset net already reads low takes the reset only on its next clock edge, so the
bench checks the pins at 0 from the second edge of each bus clock on. It also
holds the design's assertions off until ``rst_n`` rises, because a random state
need not be one that the design reaches.

``start_state_core`` is ``start_state`` with ``+core_alone``. ``clk`` runs for
the 1 us of ``rst_n`` low and then stops high. ``rst_n`` rises with both bus
clocks and the ``workload`` stream running, and ``clk`` starts again three
frame times later. The stream then starts again from its first frame, and the
trace starts with ``clk``. Every output must be 0 at each ``tx_clk`` fall and
each ``clk`` fall until the core leaves reset. The zero start, the four-state
start and random starts 1 to 4 must give the same pins in every core cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - case
     - run or bench
     - what it checks
   * - receive reset alone
     - chip run ``resets``
     - With ``rx_clk`` stopped, a 1 us pin reset leaves the receive side in reset for four frame times while the core and transmit sides run. Every VT must then go to VT AIS on the transmit bus and every enabled DS1 to all ones.
   * -
     - ``bus_reset``
     - No receive word reaches the core while the receive side is in reset, and no word is lost or repeated after it (4 times in mid-traffic and 48 times across a transfer).
   * - transmit reset alone
     - chip run ``resets``
     - ``tx_clk`` is stopped through a second pin reset and ``rx_clk`` restarted with the case stream from its start, which carries a good packet to an unused address in frames 0 to 3 and one with a bad CRC in frames 4 to 7. The transmit side alone stays in reset until both packets are counted and every VT has been in NORM for 0.70 ms, about 1 ms in all. The transmit pins must stay at 0. The first frame after the release must carry E1 = F1 = 1, report every VT in NORM and start a new pointer with NDF in every VT, whose pointer word must be complete within one frame time and 20 us of the release.
   * -
     - ``bus_reset``
     - ``tx_full`` and ``tx_side_reset`` stay high, the transmit pins stay at 0, no word taken before the reset ever leaves, and the words taken after it leave in order (4 times in mid-traffic and 52 times across a transfer).
   * - core reset alone
     - chip run ``resets``
     - At the end of the run, in mid-traffic, ``clk`` stops high on the first edge after ``rst_n`` falls, ``rst_n`` rises 1 us later with both bus clocks and the stream running, and ``clk`` starts again three frame times later. Every output must be 0 at each ``tx_clk`` and ``clk`` fall until the core leaves reset, on the second ``clk`` edge. From the first cycle after that, the DS1 pins are checked as after every other reset (ones at ``F_nom``, on the same step residues), and the transmit monitor checks the first frame, whose C1 must come within 10 ``tx_clk`` cycles of the release: C1, E1 = F1 = 0, B3 = ``0x00``, C2, H4, the V1 marker and VT AIS in every VT. The case stream then starts again, and every VT must send a new pointer with NDF within 1.2 ms of entering NORM.
   * -
     - ``start_state_core``
     - Outputs at 0 through the reset and the pins from the release on equal to those of the zero start in every core cycle for 5 ms, from four states and random starts 1 to 4.
   * -
     - ``bus_reset``
     - The same receive and transmit checks, with the core sides of both FIFOs in reset and the bus sides running (104 resets).
   * - each reset in mid-traffic
     - chip run ``resets``
     - 16 pin resets, 300 us into the ``workload`` case, each followed by a transmit frame within one frame time and by the bench's checks of the transmit bus and the DS1 pins. Each reset waits for D4 to D10 of its first frame, about 97 us after the release, and they must be ``0xAA``.
   * -
     - ``bus_reset``
     - Receive, transmit, core and pin resets, 4 of each at random times with both streams running, then every reset of both sweeps.
   * - access in the first cycle after each reset ends
     - ``bus_reset``
     - The first word at the core must be the one sampled on the receive side's first edge out of reset, or on the second receive edge after the core side leaves reset, whichever is later. The bench pushes a transmit word in the first core cycle that takes one, and that word must be the first on the transmit pins (261 receive and 265 transmit first words a run).
   * -
     - lane unit benches
     - The context read port of each lane must be closed in every cycle of reset.
   * - minimum length, together
     - chip run ``resets``
     - Each of the 16 pin resets holds ``rst_n`` low for 1.0 to 1.32 us.
   * -
     - ``bus_reset``
     - 105 pin resets of 1 us through ``test_ctrl``.
   * -
     - ``start_state``, ``make reset-sim``
     - ``rst_n`` low for 1 us, on the chip RTL and on the routed netlist.
   * - minimum length, alone
     - ``bus_reset``
     - Every receive, transmit and core reset alone lasts 1 us and ends on its own clock's next rising edge.
   * - random start state
     - ``start_state``
     - The pins from the release on equal those from the zero start in every core cycle for 5 ms, with outputs at 0 in reset and never unknown after it. The trace holds transmit frames, VT payload and DS1 payload.
   * -
     - ``bus_reset``
     - The whole bench from four states and from random starts 1 to 4 of ``test_ctrl``, ``rx_bus_if`` and ``tx_bus_if``.
   * -
     - ``make reset-sim``
     - The routed netlist from unknown state, with every output known from the release on for 5 us.
   * - each cycle of a receive transfer
     - ``bus_reset``
     - A receive, core or pin reset asserted in each of 48 core cycles, from the receive edge that samples a word to past the return of its read pointer to the receive side.
   * -
     - chip run ``resets``
     - The release of the 16 pin resets falls in each of 16 core cycles after a receive clock edge.
   * - each cycle of a transmit transfer
     - ``bus_reset``
     - One word pushed into the empty transmit FIFO, then a transmit, core or pin reset asserted in each of 52 core cycles from the push to past the return of the read pointer to the core.

Long uptime
-----------

A line card runs for months, and a channel is provisioned at any time after
reset, so its preset must start at the lane's next window boundary whatever the
value of the lane's free-running count (24 bits, 168 ms at 100 MHz). Run
``uptime`` resets the chip with all three clocks running, stops both bus clocks
before ``rst_n`` rises, and lets the core run alone for 18.6 ms. It then starts
both bus clocks and the ``workload`` stream. A packet in frames 0 to 3 disables
channels 0 to 7, and one in frames 4 to 7 enables them again 1,965,047 core
cycles after reset, so that they wait for their window boundary from about
2^21 - 2^16 cycles on, and the boundary they take is the one at 2^21. Each
channel's DS1 payload must then begin within the bound of the DS1 outputs
section of the Interface, 3.32 ms after its enable at W = 17, and every channel
of every lane is checked against the case as in the other runs.

Where the time goes: the core's clock gives 100 million edges a second against
6.5 million for each bus clock, and Verilator evaluates the core on every edge,
so a millisecond of the wait costs about as much as a millisecond of traffic
(about 1 s). Stopping the bus clocks saves the stream and the monitors, not the
core. The wait therefore leaves out:

* receive and transmit traffic: both bus sides stay in reset, every VT is in LOP,
  and no byte crosses either FIFO, so the store, the pointer interpreter and the
  generator hold no data and their counts do not advance;
* the DS1 checks after the first 100 us: the monitor is off until the stream
  starts, though every channel sends ones at ``F_nom`` all along;
* any count of over 24 bits, and the wrap of the lane's count at 2^24 cycles
  (168 ms), which no run reaches.

What the run costs, measured in run r18 with ``signoff run --only``, each with
its own output folder, before the run was added (commit ecc32a7) and after:

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - bench, the runs one after another on an idle machine
     - 38.0 s
     - 60.9 s, of which ``uptime`` 21.8 s and ``resets`` 3.8 s (2.4 s before its core-alone part)
   * - bench, the sign-off's sum of the runs side by side
     - 35.7 s
     - 76 s
   * - gatesim
     - 287 s
     - 420 s; ``uptime`` takes about 70 s a start on the synthesized netlist and 190 s on the final one
   * - mutants
     - 432 s
     - 580 s

Neither gatesim nor mutants reached its time-out, so ``uptime`` stays in the
sign-off's bench. The sign-off notes that the runs take more than 40 s together.
No other run was shortened: in r18 the runs ``workload``, ``tx_stop`` and
``random`` each caught no mutant and reached no line or branch that another run
does not, but each is the only run of a specified condition (the power workload
and the bench's cycle figure, a stopped transmit clock while the DS1 payload
starts, random clock phases and offsets), and its length is that of the
condition.

Lost receive bytes
------------------

While the core side falls behind, the receive FIFO keeps its four oldest bytes
and loses each byte that finds it full, and the rest of that frame reaches the
wrong VTs (Interface, section Receive bus). The VTs of the frame's last VT
columns each get one byte fewer. From each VT's next pointer word on, its V5
must again be where the received pointer puts it, on the transmit bus and in
the destuffer.

Run ``bist`` checks this at its end, in the ``workload`` stream that follows the
reset after BIST. ``clk`` stops high from 60 ns after the receive edge that
samples word 300 of frame 16 (row 4) until 60 ns after the fourth edge after
it, so the FIFO loses the bytes sampled on the fourth and fifth edges, and VTs
26 and 27 get a byte fewer. Frame 16 is the first of a superframe, so their
next V2 comes one frame later, and case ``workload`` justifies neither of them
there. By then every VT has sent its first new pointer and every DS1 channel
sends payload, so the loss reaches both readers in normal operation.

The monitors forgive the loss and the realignment that follows it, and then
demand a clean match:

* Every transmit run ends at the loss. The VT's bytes are not matched until a
  new pointer with NDF, or a steady pointer word sent after the VT's hold. The
  pointer, its justifications and the V5 grid are checked all along.
* A run that starts at a steady pointer word after the hold must match the case
  over its first superframe as well. Since it has no new V5 to reach, the
  allowance of 140 changed bytes before a new pointer does not cover its start.
* VTs 26 and 27 must each send a new pointer with NDF within 1.85 ms of the
  loss, since their V5 moves by one byte (Interface, section Pointer
  generation).
* The DS1 capture is checked at the loss and dropped 1.45 ms after it. From
  then on every channel must send one run of the case, with at least 90% of
  the bits from the later of that time and its start-up bound.
* The transmit share of 80% of the NORM time leaves out each VT's hold.

The bounds follow from a VT byte every 4.81 us and the fill of each reader:

.. list-table::
   :header-rows: 1

   * - bound
     - from the loss
     - derivation
   * - hold of VTs 0 to 25
     - 0.85 ms
     - the rest of the frame (at most 0.13 ms) leaves the generator 148 bytes later, at a fill of 144 bytes plus the threshold of 4
   * - hold and new pointer of VTs 26 and 27
     - 1.85 ms
     - V2 in the next frame (0.13 ms), its V5 at most 103 bytes later (0.50 ms), read by the generator 148 bytes later (0.71 ms), new pointer at the next V1 (0.50 ms)
   * - DS1 capture dropped
     - 1.45 ms
     - the same V5, read by the destuffer at most 160 bytes after it is written, and its bits sent 2 bytes later

The bench's model of the receive side drops the same two bytes, by the rule
of the Interface, so that its frame count follows the chip's.

Release 1.3 and the mended RTL, run with the simulator (commit e9a9f46 for 1.3,
or the head with ``tests/faults/steady_no_rebase.patch``, which gives the same
file):

.. list-table::
   :header-rows: 1

   * - RTL
     - run ``bist``
   * - release 1.3's pointer interpreter
     - ``BENCH FAIL`` with 8 errors: ``VT 26 sent no new pointer with NDF within 1850 us of losing a byte`` and the same for VT 27, ``channel 26: bits up to cycle 474040 match no run of the case`` and ``only 166 DS1 bits matched the case, 1880 expected`` (likewise channel 27), ``VT 26: run of 81 bytes from a steady pointer after a loss matches the case for 0 bytes only`` and ``VT 27: run of 145 bytes from V5 matches the case for 0 bytes only (case byte 70)``
   * - mended
     - ``BENCH PASS``. VT 26 sends its new pointer 1.08 ms after the loss and VT 27 1.58 ms after it; 58,486 DS1 bits match the case in one run a channel.
   * - mended, every hold and the DS1 drop shortened to 0.1 ms
     - ``BENCH FAIL`` with 20 transmit and 28 DS1 errors, so the loss does reach the transmitted bytes and the DS1 payload of every VT

What the check does not cover:

* It takes one loss: two bytes, in row 4 of the first frame of a superframe,
  of a SPE that lies in one frame. A loss of V1, V2 or C1, a loss of more
  bytes than a row holds, a SPE that spans two frames and a VT whose next
  pointer word is a justification are not run. The short VTs are named by the
  bench from the SPE position of case ``workload``, so another case needs
  another rule.
* No byte of the frame with the loss, no transmit byte of a hold and no DS1
  bit of the first 1.45 ms is checked, so a fault that spoils only those
  passes.
* That the DS1 payload has started at the loss follows from the timing of the
  run (the preset windows count from the reset after BIST). If the earlier
  parts of the run change, the loss can fall into the presets, where no bit is
  sent, and the DS1 check then sees only the count after the realignment.

BIST cut short by a reset
-------------------------

BIST idles every macro port for one cycle on each side of a change of its BIST
enables, and a reset may come at any time (Interface, sections Memory BIST and
Reset). Each SRAM wrapper holds the idle rule as the assertion
``bist_switch_idle``, which leaves out a switch made by the core reset, since
the reset clears the BIST enables and the port enables at once.

After its first BIST and the reset that follows, run ``bist`` raises ``bist_en``
again, checks that BIST shows busy and not done for 9,400 cycles (a full BIST
takes about 10,250), drops ``bist_en``, and 1.5 us later holds ``rst_n`` low for
1 us, the minimum. Normal traffic then follows, with the checks of the
section above. The bench cannot see the macro ports, so the assertion is the
check of the switches. In the simulator ``make bench-run`` ends a run at its
first error, so a failed assertion leaves no ``BENCH`` line. The sign-off fails
a run with a failed assertion.

.. list-table::
   :header-rows: 1

   * - RTL
     - run ``bist``, with the simulator
   * - release 1.3's wrappers (commit e9a9f46, or the head with ``tests/faults/bist_reset_idle.patch``)
     - ends at the reset, 3576.3 us: ``ERROR: rtl/sram_2p_1024x32.sv:79: [ProcAssertFail] concurrent assertion failed`` in ``u_elastic_store.gen_bank[0].u_bank.u_sram.bist_switch_idle`` (line 83 with the patch); without the stop at the first error, bank 1 fails at the same time and the run ends with ``BENCH PASS`` and exit status 1
   * - mended
     - ``BENCH PASS``

The reset fails release 1.3's assertion as well at 0.5 us and at 3 us after
``bist_en`` falls. The run takes one cut, 9,400 cycles into BIST. The context
macros did not fail at that time, only the store banks. A switch made by the
reset itself is not checked by any part of the bench.

Both faults are in the sign-off's list of faults, each as a patch that puts
back release 1.3's code and must fail run ``bist``.

The two parts lengthen run ``bist`` from 5.1 ms to 8.4 ms of simulated time,
from 27 s to 39 to 50 s with the simulator on a loaded machine. In the
sign-off's bench it took 17.8 s of 224 s for all runs, beside another sign-off
on the same machine. They are part of ``bist`` and not runs of
their own, because the sign-off's bench takes 12 runs at most, and ``bist``
already brings the chip to a reset with the stream running.

DS1 rate offsets
----------------

Run ``stuffing`` drives the DS1 rate range of the Interface (section
Desynchronizer) in two phases. Each phase starts from a pin reset and ends with
the checks of every run against its own case: the DS1 bits and clock of every
channel, the transmitted VT bytes and the state report.

The first phase runs case ``stuffing``, with the even channels at +130 ppm and
the odd ones at -130 ppm. ``tx_clk`` is 1% slow until 3.2 ms and 1% fast after,
and a packet sets the generator threshold to 1 byte, so that every VT sends
negative and positive justifications. This phase is the whole run as it was
before the second phase came, and its checks see the same pins.

The second phase resets the chip, returns ``tx_clk`` to its nominal period and
runs case ``offsets`` for 32 frames. Channel c carries 100 - floor(200c / 27)
ppm, from +100 ppm on channel 0 to -100 ppm on channel 27, which is the offset
of case ``workload`` with its sign turned. Channels 0 to 13 are fast and 14 to
27 slow, where ``workload`` has them slow and fast. Without ``offsets``, the odd
channels 1 to 13 were slow in both cases and the even channels 14 to 26 fast in
both, so each of them met only one sign of offset. Now every channel carries a
slow and a fast DS1 in the bench.

Each channel of ``offsets`` carries exactly one 771 or 773-bit superframe: the
sixth of the case on channels 0, 1, 4, 5, 8, 9 and so on, and the seventh on
channels 2, 3, 6, 7, 10, 11 and so on. Channels two places apart therefore meet
it in different superframes, which the model test asserts. In the run, the S bits
of that superframe leave as payload on every channel, at least 675 bits after
the first bit of the checked run and 523 bits before its end.

Before the second phase, the DS1 monitor drops its captured bits, the transmit
monitor drops its VT bytes and runs, and the receive source starts its stream,
its record of pointer events and its NORM time afresh with the new case, so the
final checks see ``offsets`` alone. The step residues and the state report are
checked across both phases, and the closing counts cover both. The hang bound is
8 ms for the first phase and 6 ms from the reset of the second. With the second
bound cut to 2 ms the run failed with ``watchdog: run not finished``. A bound
can only be moved later: the watchdog fired at 8.0 ms, where its wait for the
first bound ended, and not at 7.4 ms.

The second phase answers a survivor of the sign-off's mutant draw of release
1.2:

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - mutant
     - change
     - how run ``stuffing`` fails
   * - 5
     - the ``sample`` condition of the ``c2_zeros`` load of lane 3 channel 5
       (VT 26) stuck at 1, so that each time the channel's gate opens for a pop,
       a realignment or a window edge, VT 26 takes the C2 count of the channel
       that the lane samples then (VT 24)
     - ``channel 26: the DS1 stream breaks into 3 runs of the case``, and
       ``channel 26: payload from cycle 366205 on, 348279 cycles after its start,
       beyond the bound of 332244``

VT 26 slips a bit where VT 24's 771-bit superframe meets a 772-bit one of VT 26,
and again where VT 26's own 771-bit superframe meets a 772-bit one of VT 24. The
mutant passed a first draft of ``offsets`` that placed the odd superframe of both
VTs in the same superframe, since the two counts then agree. With no mutant on
(``+signoff_mutant=150``, as the draw numbers its mutants from 0), the run passes
on the mutant build. The other survivors of the draw (3, 6, 17, 22 and 32, and
100, 101, 102, 105 and 110 of the control draw) still pass run ``stuffing``.

What the run costs, measured three times each, alternately, on a busy machine:

.. list-table::
   :header-rows: 1

   * - run ``stuffing``
     - simulated
     - wall time
   * - first phase only
     - 5.35 ms
     - 4.9 to 5.4 s
   * - both phases
     - 9.70 ms
     - 9.1 to 11.2 s

What the second phase does not cover:

* transmit justification, since ``tx_clk`` is nominal, and the first phase covers it;
* more than one 771 or 773-bit superframe per channel: at 100 ppm one comes
  about every 13 superframes, so the case holds one, and channels 13 and 14, at
  +4 and -3 ppm, are nearly nominal;
* a slow and a fast DS1 on one channel in the same run: the two signs come from
  ``workload`` and ``offsets``;
* other pairs than channels two places apart: a count taken from a channel one or
  three places away shows only where their odd superframes differ;
* the placement of the odd superframes rests on the start-up time of the payload
  (about 2.44 ms after NORM), which the bench measures but the model does not.

Bad inputs
----------

Each reset bench must fail on a bad input. The run script of the unit benches runs
it after the good runs, and ``make netlist-sim-cases`` runs that of the netlist
bench.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - bench
     - bad input
     - how it fails
   * - ``bus_reset``
     - every reset 30 ns long (``+reset_ns=30``), shorter than a bus clock period
     - After a core reset alone the receive side still holds its old write pointer, so the core reads stale words, and transmit words are lost. The bench reports errors and prints its FAIL line.
   * - ``start_state``
     - ``rst_n`` never low (``+reset_ns=0``) from random start 1
     - The pins differ from the zero start in the first window of the trace.
   * - ``start_state_core``
     - ``rst_n`` never low (``+reset_ns=0``) from random start 1, with ``clk`` stopped as in the good runs
     - The pins differ from the zero start in the first window of the trace.
   * - ``make reset-sim``
     - the slot counter of lane 1 left out of reset in the netlist
     - An output is unknown after the release.

The chip bench's checks of the core alone in reset and of the first frame after
a reset were each seen to fail once, in run r18, on a copy of the RTL with one
deliberate fault. The copies are not kept, since a fault of the design is not a
bench input. The uptime check failed on the sign-off's own mutant.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - check in the chip bench
     - fault in the copy
     - how run ``resets`` or ``uptime`` fails
   * - outputs at 0 while the core alone is in reset
     - the DS1 data registers without their reset
     - ``outputs 00 0 0, DS1 fffffff 0000000 while the core is in reset``
   * - B3 = ``0x00`` in the first frame after a reset
     - the generator's ``bip_last`` left out of its reset branch, so it keeps its value through a reset
     - ``B3 is 1e in the first frame after a reset, expected 00``
   * - V1 marker in the first frame after a reset
     - the generator's frame number reset to 1
     - ``no V1 marker in the first frame after a reset``
   * - C1 within 10 ``tx_clk`` cycles of the core's release
     - the transmit FIFO's read side waits 15 more ``tx_clk`` cycles after it sees the core
     - ``no C1 on the transmit bus within 10 tx_clk cycles of the core's release``
   * - payload within 3.32 ms of an enable after long uptime
     - the sign-off's mutant of lane 0's window mask, bit 21 inverted
     - ``channel 0: no payload by cycle 2297190, 332544 cycles after its start``, on channels 0 to 6

The checks of the sweep's first frames, of the transmit side's release after the
hold of review row T2 and of the second stop of ``tx_clk`` in ``tx_stop`` failed in
the same way, each on a copy of the RTL with one deliberate fault. In ``tx_stop``
each fault was switched on after the first stop, 4.2 ms into the run (4.3 ms for
the missing NDF), so that the first part of the run passes.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - check in the chip bench
     - fault in the copy
     - how run ``resets`` or ``tx_stop`` fails
   * - ``0xAA`` in the first frame after each reset of the sweep
     - the generator sends ``0x55`` in D4 to D10 of the first frame after a reset
     - ``D4 is 55 in the first frame after pin reset 0 of the sweep, expected aa``, and so after each of the 16 resets
   * - E1, F1 and a new pointer in every VT in the first frame after the transmit side's release
     - the first frame after a reset carries E1 = F1 = 0 and VT AIS in every VT
     - ``E1 is 0, expected 1 to 1 rejected packets``, ``F1 is 0, expected 1 to 1 accepted packets`` and ``VT 0 sent no new pointer with NDF within 145 us of the release of the transmit side``
   * - ``0xAA`` in the first frame built after ``tx_clk`` returns
     - the report keeps the states of the last receive frame after a loss of frame
     - ``D4 is 55 in the first frame after the return of tx_clk with every VT in LOP, expected aa``
   * - VT AIS in the bytes built after ``tx_clk`` returns
     - the generator sends the bytes of a VT outside NORM as ``0x00`` instead of ``0xFF``
     - ``VT 12 byte 16 of frame 1 is 00 during VT AIS``, on the 12th byte after the return, the first that cannot have been built before the stop
   * - a new pointer with NDF after each VT enters NORM again
     - the generator sends NDF only after a realignment, not after a re-centre
     - ``VT 0 left VT AIS after entering NORM with pointer word 6c08`` and ``VT 0 sent no new pointer with NDF within 1200 us of entering NORM after the return of rx_clk``

VT state report
---------------

The report came in release 1.1, whose bench is the one on main. Its receive model
takes every byte on its write edge, the ``rx_clk`` edge after the one that samples
it, so a V2 or C1 sampled just before ``rx_clk`` stops is never seen, as the
Interface says. The transmit monitor checks D4 to D10 of every frame of every run
against the model's last eight states of each VT:

* a field must show a state that the model held inside the Interface's window: the
  old state up to the V2's write edge, the new one from the 11th ``tx_clk`` edge
  after the write edge plus 0.5 us, and LOP 500.0 to 500.5 us after the write
  edge of the last C1. Run ``packets``, whose core stalls, widens the 0.5 us by
  its longest stall (about 0.89 us);
* every state change must reach a report byte within 821 ``tx_clk`` cycles;
* D11, D12 and every other unused overhead byte stay ``0x00``.

The first frame built after a time is the first whose D4 leaves 11 or more ``tx_clk``
edges after it. VT AIS is wanted 20 us after a VT leaves NORM, and only in bytes that
leave 11 or more ``tx_clk`` edges after the change, because bytes built before a stop
of ``tx_clk`` leave first when it returns. Without the second condition the bench
failed the correct RTL in ``tx_stop`` on the eight bytes that waited in the transmit
FIFO, with ``VT 1 byte 16 of frame 1 is 0d during VT AIS``. While ``tx_clk`` runs, 20 us
hold more than 11 edges, so no other run changes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - run
   * - a VT into AIS and out again, a VT into LOP by bad pointers and back to NORM
     - ``pointer_events``, which also asserts that an AIS field was reported
   * - all 28 VTs into LOP by stopped receive bytes
     - ``bist``, whose ``rx_clk`` stops just after sampling a C1, and after the restart just after sampling VT 0's first V2
   * - each reset
     - ``resets``: ``0xAA`` in the first frame after each of the 16 pin resets of the sweep, after a pin reset with ``rx_clk`` held about 600 us and after the core alone; ``0x55`` in the first frame after the transmit side leaves reset about 1 ms after a pin reset, with E1 = F1 = 1 and a new pointer in every VT
   * - a state change while ``tx_clk`` is stopped
     - ``tx_stop``: after the first stop, ``tx_clk`` and ``rx_clk`` stop together, and every VT enters LOP by the loss of frame while ``tx_clk`` is stopped. ``tx_clk`` returns 20 us after the loss, and the first frame built after its return must report ``0xAA``. ``rx_clk`` then returns with the case from its start, and every VT must send a new pointer with NDF within 1.2 ms of entering NORM
   * - a state change in each ``tx_clk`` phase of the report bytes
     - ``report_phase``: two pin resets with the receive stream started 437 and 434 ``rx_clk`` cycles late give distances of 9 to 0 and 12 to 3 ``tx_clk`` cycles from a V2's write edge to its report byte over VTs 0 to 11, and the run asserts every distance from 0 to 12

Each new check fails on one of the chip configuration's faults, which the
sign-off plants in the RTL and replays (``tests/faults/``):

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - fault
     - change
     - fails
   * - ``report_norm_zero``
     - NORM sent as ``00``
     - every run but ``scan``: ``D4 is 00: VT 0 code 00``; in ``stuffing`` also the 821-cycle bound
   * - ``report_stale``
     - each report byte from a register loaded a frame earlier
     - every run but ``scan``: ``D4 is aa ... the model held NORM``
   * - ``report_position``
     - D10 sent in D11
     - every run: ``transport overhead byte at row 8 column 2 is aa``
   * - ``report_tx_reset``
     - every VT in LOP in the first frame after any transmit-side reset
     - ``resets``: ``D4 is aa in the first frame after the transmit side left reset alone, expected 55``
   * - ``frame_late``
     - the transmit FIFO reads as full for 40 ``clk`` cycles after each transmit-side release
     - ``report_phase``: ``no change at V2 was 0 tx_clk cycles before its report byte``

Not covered: a state that begins and ends while ``tx_clk`` is stopped (review row
T5), which the report may miss, and an entry into NORM while ``tx_clk`` is stopped
with ``rst_n`` high, since the LOP of ``tx_stop`` ends after ``tx_clk`` returns; the
report in BIST and scan, where the monitor is off; a 1.0 part, on which the 1.1
bench fails by design. The 821-cycle bound was seen to fail only together with
the field check, which already wants the new state 11 edges after the window.
``report_phase`` rests on the workload case's frame layout and on the frame
timing after reset.

The transmit side's hold in ``resets`` is that of review row T2: packets and every
VT's wait for 144 new bytes pass while ``tx_clk`` is stopped, so the first frame
fails a part that sends E1 = F1 = 0 or VT AIS in it. The former short hold
follows it in the same run: the transmit side is held through another pin
reset and released 20 us after the last VT enters NORM, about 170 us after the
reset, while every VT still sends VT AIS, and its first frame must report
``0x55`` and every VT a new pointer with NDF within 1.2 ms. The
receive side's hold of about 600 us is the one that row T7 gives, and reaches past
the loss of frame, 500 us after the last C1.

The store unit benches check the report at the ports of its two units.
``vt_pointer_interp_tb`` reads all seven report bytes after each step and compares
them with the state that the step leaves. A later step puts one VT of each byte in
AIS (VTs 0, 5, 10, 15, 16, 21 and 26), so that a field in the wrong place shows.
``vt_pointer_gen_tb`` gives each report index a byte of its own (``0xA0`` plus the
index) and wants exactly that byte in D4 to D10 of every frame.
``store_path_tb`` wants ``0xAA`` in the first frame, ``0x55`` once every VT is in
NORM except D6 while VT 11 is in AIS (``0x57``, in at least one frame), and never a
field of ``00``. Each of these checks was seen to fail once on a copy of the bench
or of the RTL with one fault, and the copies are not kept.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - bench
     - fault in the copy
     - how it fails
   * - ``vt_pointer_gen_tb``
     - the bench's report source one higher (``0xA1`` plus the index)
     - ``row 5 column 0 frame 0: a1, expected a0``, and so on all 1,764 report bytes
   * - ``vt_pointer_interp_tb``
     - the interpreter's four fields in reverse order in each byte
     - ``report byte 0 is 57 after AIS on one VT of each byte, expected d5``, and so on all seven bytes of that step
   * - ``store_path_tb``
     - the generator's report index one too high
     - ``report byte 6 of the first frame 00, expected aa``, then D5 shows VT 11 in AIS and D6 never does

Clock-gate enables
------------------

Release 1.2 clocks rarely loaded register groups through integrated clock gates:
one per VT row in ``vt_pointer_interp`` and ``vt_pointer_gen``, one per channel
in each desync lane, and others in the shared units. Each gate's enable must be
the OR of every condition under which one of its registers loads in release
1.1, and a term left out breaks the chip in a case that the bench may never
reach. ``make gating-check`` proves it by a formal comparison of each unit
against the same unit of release 1.1 (commit c5c0c31), with every gate taken
as the load enable of the registers behind it and the registers paired one to
one by name. Every register's next value, clear and preset must equal its
partner's in every state and for every input, reachable or not, and a unit
passes only on that claim. The units are ``config_regs``, ``packet_decoder``,
``rx_framer``, ``rx_bus_if``, ``tx_bus_if``, ``vt_pointer_interp``,
``vt_pointer_gen``, ``elastic_store`` and each of the four desync lanes with its
own lane number. The check fails too when
the synthesized chip holds a clock gate outside these units, but for the
stagger's shift gate, which release 1.1 has as well.

The deliberate fault ``gate_follow`` (``tests/faults/gate_follow.patch``) keeps
the generator's row gates shut on the sweep that re-centres each VT at the centre
fill while the transmit side is in reset or its FIFO has been full for a frame.
The check then fails on ``vt_pointer_gen`` with
``gating: vt_pointer_gen: FAIL: registers differ from release 1.1``.

What the check does not cover:

* Shift mode. The comparison holds ``test_enable`` (``test_mode`` and
  ``scan_en`` together) at 0, since in shift the inserted scan flip-flops take
  the chain in place of every data input. A gate whose test pin is tied low or
  to another net passes; the scan shift simulation of the netlist is what sees
  it. Capture mode is compared.
* Anything that release 1.1 gets wrong: the check proves that 1.2 loads as 1.1
  does.
* Timing of the gates: the enable's setup to the latch, the gated clocks'
  skew and pulses, which are left to the layout's timing and clock checks.
* A gate built of logic rather than the kit's gate cell in a unit outside the
  list, which neither the comparison nor the gate count sees.
* The chip netlist itself: each unit is synthesized alone with the chip's
  register rules, and the equivalence of the chip's netlist with its RTL is
  the separate check ``make equiv``.
* The SRAMs, whose pins are compared as they are, not as loads.

The claim is stronger than the chip needs, since it holds in states that no
reset reaches: an enable that is right only in reachable states fails the check
and has to be written out in full, or the unit proved by other means.

New pointers in NORM
--------------------

Each row gate of ``vt_pointer_gen`` opens on its VT's realignment, so that a
realignment that arrives while the VT is in NORM and the row is otherwise idle
reaches ``pending_valid`` and ``pending_addr``. Without that term the
generator's reader never moves to the new V5 and no new pointer with NDF
follows. ``make gating-check`` proves the term, and run ``pointer_events`` now
checks it at the pins for every VT.

Before, only VTs 0 to 7 and 15 took a new pointer while in NORM, all in case
``pointer_events``, and no other case or run gives one (each other run takes
its VTs into NORM from LOP). VT 5 takes its new pointer in frame 29, 3.7 ms
into a run that ended at 5.0 ms, which is before the 2 ms that
``watch_new_pointers`` allows for the answer, and its transmit run after the
missed realignment was shorter than the 140 bytes that the payload check leaves
at the end of a run. The sign-off's control mutants 101 (the gate term of VT 5)
and 110 (the realignment select of VT 20) therefore survived.

Case ``new_pointers`` follows ``pointer_events``: the bench sends its 26 frames
straight after the last byte of ``pointer_events``, with no reset, so every VT
keeps its state into the new stream. Its expected streams cover both streams
as one (Reference model, section Cases), and the run's DS1, transmit and
report checks are made against them at the end.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - VTs
     - new pointer in NORM
     - check
   * - 0 to 10 and 15 to 27
     - NDF in superframe 0, offsets from ``varied_pointers(47, 9)``, each other than the VT's last pointer in ``pointer_events``
     - ``watch_new_pointers`` (NDF on the transmit bus within 2 ms), and at the end of the stream every VT in NORM must have sent NDF after its last new receive pointer
   * - 12 (enters NORM in frame 37 of ``pointer_events``)
     - NDF with offset 53 in superframe 0, taken during its generator's wait; the generator re-centres about 13 bytes before the new V5 is written (design review row B1)
     - the same, and the runs of transmitted bytes from each V5 against the case
   * - 13
     - offset 100 seen three times, taken in superframe 2
     - the same
   * - 11 (AIS)
     - NDF in superframe 0 enters NORM; NDF with offset 20 in superframe 1, during the wait, its V5 written about 20 bytes before the re-centre; NDF with offset 95 in superframe 2, after the wait
     - the same
   * - 14 (LOP)
     - NDF in superframe 0 enters NORM; NDF with offset 70 in superframe 1, its pointer word taken 40 bytes before the re-centre and its V5 written about 30 bytes after (row B1)
     - the same

``make model-test`` asserts that every VT takes its new pointer while in NORM
at least 17 frames (2.1 ms) before the stream ends, and that the events of the
first 40 frames equal those of ``pointer_events``.

.. list-table::
   :header-rows: 1

   * - mutant
     - run ``pointer_events`` fails with
   * - 101, ``row_realign[5]`` stuck at 0 in the row gate enable
     - ``VT 5: new receive pointer at 3707.5 us gave no new pointer with NDF on the transmit bus``, then the same for its NDF at 5207.5 us at the end of the stream, and ``VT 5: run of 1393 bytes from V5 matches the case for 672 bytes only``
   * - 110, ``realign_vt == 20`` stuck at 0
     - ``VT 20: new receive pointer at 5209.9 us gave no new pointer with NDF on the transmit bus``, the end-of-stream check, and ``VT 20: run of 1218 bytes from V5 matches the case for 742 bytes only``

Mutant 101 now also fails on VT 5's new pointer of ``pointer_events`` itself,
since the run goes on past its 2 ms. All twelve runs pass on the RTL and on the
mutant build with no mutant on.

What the phase costs, on a shared machine with the runs three at a time:

.. list-table::
   :header-rows: 1

   * - run ``pointer_events``
     - before
     - after
   * - simulated time
     - 5.0 ms
     - 8.25 ms
   * - walltime
     - 5.4 to 6.1 s
     - 8.9 to 10.4 s

The watchdog of the run is 10 ms instead of the bench's 8 ms, to hold the two
streams.

Open points:

* In release 1.2's sign-off the case gave VT 12 no NDF, because its first
  version, with VT 12's NDF in superframe 0, failed on the RTL with ``VT 12:
  run of 541 bytes from V5 matches the case for 0 bytes only (case byte 50)``
  (design review row B1). That version was kept as case ``pointer_in_wait``, a
  listed miss. The record of that sign-off put the new V5 about 15 bytes before
  the generator's re-centre. Counted in the model (test
  ``test_new_pointers_in_the_wait``), the V5 is written about 13 bytes after the
  re-centre, and the pointer word about 40 bytes before it: the interpreter had
  already set the write phase to the new count, so the re-centre counted the
  old bytes from the new V5. Release 1.2.1 fixes the interpreter and the
  generator. ``new_pointers`` now gives VT 12 its NDF in superframe 0 and VT 14 a
  second pointer in the same window, and VT 13 takes over the move without NDF.
  On release 1.2's RTL the run fails with the error above and ``VT 14: run of
  420 bytes from V5 matches the case for 0 bytes only (case byte 88)``; on
  1.2.1's it passes, and ``pointer_in_wait`` left the list of misses.
* VT 11's new V5 of superframe 1 is written about 20 bytes before its
  generator re-centres, so release 1.2.1 re-centres it 103 bytes before that V5.
  Release 1.2's RTL passes that run too, because VT 11's NDF goes out after its
  reader has passed the byte that the old re-centre would have counted as V5. No
  run shows that second case of row B1 at the pins: it needs a re-centre less
  than 40 bytes before a transmit V1 of that VT, with the new V5 written less
  than 40 bytes before the re-centre. The model's tests ``test_near_recentre_*``
  give the rule.
* The phase adds about 3.5 s to the bench. The stream must last 2 ms past the
  last new pointer in NORM, and VT 11 takes its last in superframe 2, after its
  generator's first NDF. Without it the 24 frames of the case format's minimum
  would do. VT 14's second pointer was in superframe 2 in release 1.2's bench
  (offset 8); in 1.2.1's it is in superframe 1 (offset 70), since with both its
  second V5 would follow the first by less than the generator's fill and the
  generator would take only the later one, which the Interface allows but the
  transmit check cannot follow.
* No VT gets a new pointer in NORM in a run with other clock phases or rates
  than those of ``pointer_events``.

Re-centres in tracking
----------------------

A channel whose fill leaves 32 to 256 bytes in tracking re-centres 144 bytes
behind the write address, and the Interface (section Desynchronizer) states what
its DS1 carries across that slip. Release 1.3 changes where the destuffer's
superframe count stands after such a re-centre near a new pointer (design review
row B2). The second phase of run ``stuffing`` sends case ``recentres`` straight
after case ``offsets``, with no reset, and takes every channel out of its window
twice.

A packet to ``LOOP_GAIN`` cannot do that within a run. The integrator holds at its
32-bit limits, 1.8% of the nominal word, so a loop made unstable by a large ``ki``
moves the fill by at most 0.004 bytes a microsecond, and 113 bytes take about 30
ms. The DS1 rate follows ``clk``, so the bench changes the core clock's period
instead. The times below are from the start of the case, measured on release
1.2.1's RTL.

.. list-table::
   :header-rows: 1

   * - from
     - ``clk`` period
     - what the channels do
   * - 0
     - 10 ns
     - every channel has tracked since 1.38 ms before the case began; its DS1 up to 1.5 ms must be one run of the case
   * - 1.5 ms
     - 8 ns
     - every fill falls and every channel re-centres with a fill of 31 bytes, 3.47 to 3.80 ms; the presets count from 4.44 ms, and the channels track again at 5.49 ms
   * - 2.0 ms
     - 8 ns
     - ``tx_clk`` stops at the end of frame 3 of the transmit superframe, 2.50 ms, for 200 us (row B1, below)
   * - 5.65 ms
     - 10 ns
     - the fills stay near the centre, so that the next re-centres come where the region's end lies between the reader and the re-centred read address
   * - 6.55 ms
     - 15 ns
     - every fill rises and every channel re-centres with a fill of 257 bytes, 8.14 to 8.20 ms
   * - 8.45 ms
     - 10 ns
     - the presets count from 8.70 ms, the channels track again at 10.01 ms, and the case ends at 11.0 ms

Each VT of a scenario takes one new pointer with NDF, placed so that its new V5
is written k bytes before its channel re-centres. A new pointer does not change
how many bytes are written, so a first run without new pointers gave each
channel's re-centre as a stream index. A new V5 changes the DS1 bits near it, and
with them the loop, which moved the re-centres below 32 by up to 17 bytes. Five
more runs placed the pointers again, with several VTs trying each distance, and a
VT's outcome depends on its own pointer alone. k was read in a scratch run of the
RTL that printed each channel's read and write addresses and its pending
realignment at each change of the destuffer's mode. The bench itself sees only the
pins. The case writer holds each re-centre's stream index and k, and ``make
model-test`` checks that each new V5 lies k bytes before it.

.. list-table::
   :header-rows: 1

   * - re-centre
     - VT: k
     - realignment at the re-centre
   * - below 32 (fill 31)
     - 0: 1
     - pending, the new V5 between the reader and the write address
   * - below 32
     - 16: 40, 2: 41, 4: 103, 3: 104, 6: 143, 8, 20 and 26: 144, and 5, 21, 1 and 17: 138, 27: 140, 18: 142
     - already reached, since the reader is only 31 bytes behind the write address, so the re-centre moves the reader back over the new V5
   * - above 256 (fill 257)
     - 7: 1, 25: 40, 9: 41, 10: 103, 11: 104, 12: 143, 13: 144
     - pending, the new V5 at or after the re-centred read address
   * - above 256
     - 14: 177
     - pending and passed over: the target (address 20) lies between the reader (228) and the re-centred read address (53), past the region's end (design review row Q2 of the plan)
   * - above 256
     - 15: 219
     - pending and passed over across the region's end: the target (260) lies before the end and the re-centred read address (47) after it, where a plain compare of addresses keeps the target

The DS1 monitor holds every two runs of one channel's captured bits that have no
cut and no fresh start between them to the Interface's statement: no bit of the
case repeated, at most the bits of 143 + n + 2 bytes dropped at 8 bits a byte (n
for two preset windows of the run's widest window at 105 bytes a superframe and
the run's longest ``clk`` period, 7,768 bits in this run), and at least 2^W cycles
from the last 0 bit before the slip to the first after it. On 1.2.1's RTL the run
passes with 56 slips checked. Below 32 the slips drop 1,755 to 2,276 bits of the
case, with 210,819 to 252,273 cycles of ones. Above 256 they drop 3,628 to 3,709
bits, with 173,054 to 177,002 cycles of ones. No other run has a slip: each
reports ``0 slips of a re-centre in tracking checked``.

What the DS1 shows of row B2. With a new V5 at A written k bytes before the
re-centre, 1.2.1's destuffer takes its count from the write side's count less 40,
which puts count 0 on A again (k - 40 + 144 - k = 104), so only the 144 - k bytes
before A are read on the wrong count. They are read at the write rate, 0.208 bytes
a microsecond, from the re-centre on. Below 32 the presets' counts began 0.64 to
0.97 ms after the re-centres, after 132 to 201 bytes, so no misread byte was
counted. Above 256 they began 0.50 to 0.56 ms after, after 104 to 116 bytes, so
that only VT 7 (k = 1) had about 39 misread bytes in its count. Such bytes can
change a count by at most 16 bits (counted over every placement of up to 143 bytes,
with both S bits), about 0.8% of the rate at W = 17, less than the count's own
error of up to 3.5 bytes. No bit that is sent changes, so the case passes on
1.2.1's RTL, as the Interface's statement allows, and no case is a listed miss.
With the fix of row B2 in the destuffer (commit 2778c24 of the RTL branch) the run
passes as well, with all 56 slips at the same cycles, dropping the same bits and
with the same ones as on 1.2.1's RTL.

The second case of row B1, a generator re-centre 1 to 40 bytes after a new V5 is
written, is in the same run. At the end of the first frame 3 of the transmit
superframe after 2.0 ms the bench stops ``tx_clk`` for 200 us. Every generator
follows its write address while the transmit FIFO stays full, and its last
re-centre comes as ``tx_clk`` runs again, just before the V1 of frame 0 that
carries its new pointer with NDF. VTs 22, 23 and 24 have their new V5 written 5,
20 and 35 bytes before that re-centre (read from the generator's write and
realignment addresses in a scratch run). On 1.2.1's RTL the run passes, and every
VT sends NDF within 700 us of the restart. On release 1.2's RTL (that of commit
c9ce67d, the parent of the fix of row B1) the transmit check fails for VT 22 with
``VT 22: run of 1764 bytes from V5 matches the case for 0 bytes only (case byte
57)``, so the pins show that case. VTs 23 and 24 pass there. That fits a generator
that reads the 26 VT bytes of frame 0 between V1 and V2, so that for k above about
14 it has passed the byte 104 before the new V5 before the first V5 that its new
pointer marks. The same run on 1.2 also fails the VTs below 32 whose pointer words
came before the restart and their V5 after it (VTs 1, 5, 6, 8, 17, 18, 20, 21, 26
and 27), the first case of row B1.
Its DS1 slips are those of 1.2.1.

Each new check was seen to fail:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - message
   * - no repeated bit
     - a scratch monitor that captures channel 3's last 600 bits again at its first payload bit after a slip
     - ``channel 3 repeats 600 bits of the case at a re-centre at cycle 671116``
   * - ones for at least 2^W cycles
     - the same, and the destuffer's wait going to LOAD at the window boundary instead of COUNT (scratch RTL)
     - ``channel 3 sends payload 0 cycles after its last payload before a re-centre, within its preset of 131072``; with the RTL edit ``channel 0 sends payload 69755 cycles after its last payload before a re-centre, within its preset of 131072`` on all 28 channels, and ``channel 7 repeats 18 bits of the case at a re-centre at cycle 720491`` on 6
   * - at most 143 + n + 2 bytes dropped
     - the bound without n, 145 bytes
     - ``channel 0 drops 4218 bits of the case at a re-centre at cycle 1101438, more than 1160``

These were seen with the case's first version, which followed case ``normal`` in
run ``random``.

What the phase costs and leaves open:

* Run ``stuffing`` simulates 20.7 ms instead of 9.7 ms. On a busy machine the
  sign-off's runs took 139 s in all with the case and 108 s without it, on the same
  day (89 s in run r29), well over the 90 s that the bench had.
* ``clk`` at 8 and 15 ns lies outside the 100 MHz of the Interface. The chip runs
  there in this run with no failing check, but the transmit side and the store are
  not otherwise checked at those periods. The slip bound takes the run's longest
  period, which loosens it for the re-centres at other periods.
* The bench cannot see the write address, so it does not check k itself. A change
  of the DS1 bits, the loop or the clock phases moves the re-centres by bytes, and
  then the scratch measurement must be repeated. In run ``random`` the two
  simulators draw other clock phases for seed 1, and the first version of the case
  there gave other re-centres in the sign-off's simulator than in the one used for
  the measurement.
* Below 32 a realignment can be pending only for k below 32, so k = 40 to 144
  there have the reader past the new V5 (the plan's case of a reader that has
  already passed a realignment between R and P). Above
  256 no fill other than 257 was tried. Q2's fill of 270 is not reached, since the
  window is checked at every step.
* The times of the phases are fixed. A change of the loop, the preset or the store
  can move the re-centres out of their phases, which the run shows as fewer than
  56 slips checked, but which does not fail it.

Mutant survivors
----------------

The sign-off plants each mutant of its draw in the chip RTL and runs the bench
against it. With the runs of release 1.2's sign-off the bench catches 25 of the
30 mutants of the whole draw, where 26 are needed, and 17 of the 20 of the
control draw (14 needed). Before them it caught 24 and 15. The new phases catch
whole-draw mutant 5 (section DS1 rate offsets) and control mutants 101 and 110
(section New pointers in NORM). The five whole-draw survivors are the four
below and ``armed[19]`` (3), none of which changes an output that the
Interface fixes. Control survivors 100, 102 and 105 were replayed against the
changed runs and survive, and no test was written for them.

Release 1.2.1's RTL gives the sign-off another draw with the same seed, since
the fix of design review row B1 adds logic where the draw picks its sites. The
bench catches 26 of its 30 (runs r28 and r29) and 17 of 20 of the control draw.
The bar is met by that move of the draw, not by a new test: the new draw holds
mutant 27, bit 4 of the generator's read phase stuck at 1 in the new re-centre
near a new V5, which run ``random`` catches, and no longer holds release 1.2's
mutant 32, ``bip_last`` without its reset, which would still survive for the
reasons below. Its other survivors are release 1.2's: ``armed[19]`` (3), bank 1
``A_MEN`` (6), lane 1's request (17) and the bank 0 arbiter's order (22), with the
numbers of 1.2's list; control survivors 100, 102 and 105 are 1.2's as well.

Release 1.3's draw, with the destuffer's fix of row B2 and the generator's single
re-centre branch, catches 25 of its 30, one short of the bar. Its survivors are
``armed[19]`` (3), bank 1 ``A_MEN`` (6), lane 1's request (17), the bank 0
arbiter's order (22) and ``bip_last`` without its reset (32), which this draw
holds again. Neither change of release 1.3 reaches the logic of the five. The
store, its arbiter, the lane requester, the macro wrapper, the interpreter's
row load and the generator's frame and parity block are those of release
1.2.1, and the lane's request still waits for its last byte. The reasons below were checked
again against release 1.3's RTL and still hold, so no pin check can catch any
of the five and no test was added. The bar is therefore not met on release
1.3's draw.

Release 1.3.1's draw, with the interpreter's re-base of row B3 and the wrappers'
reset term in the idle assertion, holds the same five survivors and 17 of 20 of
the control draw (run r35). The re-base acts only on a VT in NORM, so survivor 3
still needs the realignment that leaves LOP, and the wrapper's change is in an
assertion, so survivor 6 is unchanged; the other three lie in files that did not
change. The two new parts of run ``bist`` catch none of them.

Four survivors of the whole draw date from release 1.0, and in the
sign-off's list for release 1.2 they are numbers 6, 17, 22 and 32 (5, 15, 21
and 31 in runs r16 and r18). None of them changes an output that the Interface
fixes, for the reasons below, so the bench has no check that can catch them
and none was added.

Release 1.2 tried each once more in two ways, both outside the project. A copy
of the RTL carried counters beside the four places and ran all twelve runs, and
it passed them all. A copy of the bench, built on the sign-off's mutant
netlist, wrote every transmit word and every DS1 pulse to a file with and
without mutant 22, and the files were compared. The sign-off's mutant bench also passed runs ``bist`` under 6,
``packets`` under 17 and 22, and ``resets`` under 32.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - survivor
     - counted over the twelve runs
     - result
   * - 6
     - writes of port A of bank 1 between real writes that differ from the array, and reads of such a word before it is written again
     - one write that differs, in run ``bist`` at 3476.6 us, after BIST and before the reset (word 985, byte 2, ``36`` over ``00``); no read of it, and no read of the word that port A holds in any run
   * - 17
     - cycles in which lane 1 sees ``rd_gnt`` without ``rd_req``
     - none in 43,432 grants
   * - 32
     - a copy of ``bip_last`` without the asynchronous reset, beside the real one
     - not 0 as ``rst_n`` fell in 5 resets, cleared on at least 2 ``clk`` edges before the first word after every reset, and never different from ``bip_last`` when B3 was built
   * - 22
     - grants on bank 0 with three readers waiting, and those where lowest first picks another reader
     - 37 meetings of three, in 22 of which lowest first would serve another reader first

Store bank 1 ``A_MEN`` stuck at 1 (6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``A_WEN`` tied high, port A writes its address, byte and byte mask
registers into the array in every cycle. Those registers load only with a real
write, so the extra writes put back the byte that the array already holds. The
byte differs only after the word was written by another path, which in normal
operation is BIST alone.

BIST cannot be followed by a read of that byte. The BIST controller stops the
store as BIST starts, and only the core reset lets it go, so after BIST no byte
is written to or read from the store until ``rst_n``. The reset clears the byte
mask, after which port A writes nothing. Every reader then starts at its VT's
write address and reads only bytes written since the VT entered NORM
(Interface, section Elastic store), so the pointer interpreter writes the
byte again before any reader comes to it. The Interface requires the reset
after BIST (Interface, section Memory BIST). Without it the store stays stopped,
so no sequence reads the byte.

In silicon the extra write would also meet a read of the same word, which the
store holds off only for real writes. No reader comes that close to the write
address, and the counters found no such read. A test would need a read of a
store byte not written since the last reset, which no reader makes.

Lane 1's request held in its grant term (17)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The store registers its grants, and it leaves a reader out of the round in the
cycle that shows its grant. A grant therefore answers a request that was high
in the cycle before and was not already granted. Only a grant clears a request,
so the request is still high when the grant arrives, and ``rd_gnt`` implies
``rd_req`` in every cycle from the core reset on, which clears both. In scan
shift lane 1's clock group runs two steps ahead of the store's, and the store
then sees each new request in its own cycle, which keeps the same implication.
``rd_req && rd_gnt`` equals ``rd_gnt`` in every reachable state, and a test
would need a state that no reset reaches.

``bip_last`` without its reset (32)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant takes away only the asynchronous reset. The register's D input
still clears it in every cycle in which the generator sees the transmit side in
reset. That flag comes from a two-stage synchronizer on the core clock, which
is reset by the transmit side's reset, and that reset falls with ``rst_n`` at
once in every mode. Every fall of ``rst_n`` sets the flag, and it clears only
on the second core clock edge after the transmit side leaves reset. While it is
set the transmit FIFO reads as full and the generator sends nothing. Before the
first word after any reset, ``clk`` has therefore given at least two edges with
the flag set, and ``bip_last`` is 0 when the first frame's B3 is built.

The core alone in reset (Interface, section Reset) is no exception. ``clk`` is
stopped through the reset, so neither the core's release nor the flag moves, and
when ``clk`` runs again both synchronizers count the same two edges, on both of
which the flag is still set. In run ``resets`` the copy held ``6b`` as ``rst_n``
fell for the core alone, and it was cleared on exactly those two edges. The
first frame then carries B3 = ``0x00`` with or without the mutant, so the check
of that frame passes. The transmit side alone, the receive side alone, all
three clocks stopped and started in any order, and a reset in test mode give
the flag at least as many edges, so no reset order that the Interface supports
shows the mutant. A test would need a transmit word sent before the core has
seen the transmit side out of reset, which the FIFO prevents.

Bank 0 arbiter always lowest first (22)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The order is specified (Interface, section Elastic store), and the mutant
changes it when two or more readers wait on bank 0. With two, the other reader
is served in the next cycle under either order, in time for its use. With
three (the generator, lane 0 and lane 1), the third reader served waits one
cycle more. The generator's read still ends before the transmit FIFO has
room for its word, so the transmit bus does not change. A lane misses its
channel's next step by one cycle, and that step sees a fill one byte off,
which moves the channel's phase by 8 x 2^kp / 2^32 of a DS1 bit (7.6e-6 at
``kp`` = 12, 6.1e-5 at ``kp`` = 15).

.. list-table::
   :header-rows: 1

   * - run
     - transmit words
     - DS1 pulses moved by one step (70 ns)
     - DS1 bits
   * - ``workload``
     - equal
     - 1 of 209,720
     - equal
   * - ``packets``
     - equal
     - 0 of 225,904
     - equal
   * - ``stuffing``
     - equal
     - 2 of 231,286
     - equal

The Interface fixes each channel's bits and the step residue of its pulses,
not the step at which a given pulse leaves. That step follows from the fill,
which counts the bytes written, and the Interface gives the receive crossing
only in ``rx_clk`` edges (Interface, section Receive bus). Its synchronizer can deliver a byte one core cycle
earlier or later in silicon, which moves pulses as far as the order of the
reads does. A test would need a reference that places every DS1 pulse to the
step, and no pin check was added.

The order also cannot make any reader wait longer than round robin already
does. A lane asks again only after its last byte has arrived, and the
generator only after it has finished its word, so no
reader is served twice within three cycles. A waiting reader is therefore
passed by each other reader of bank 0 at most once, and both orders refuse it
for at most 2 cycles, well inside the 5 cycles that the Interface allows. Nor
can a pin check use the frequency preset. Its count takes a byte when the
destuffer reads it, and the delay from a write to that read (up to a step for
the slot and up to 2 cycles for the grant) is not given by the Interface, so a
byte written just before a window boundary may be counted in either window.

On release 1.3's RTL a copy of the RTL outside the project carried counters on
bank 0 and a switch to lowest first, and ran all twelve runs both ways. Every
run passed both ways, with the same number of grants to each reader.

.. list-table::
   :header-rows: 1

   * - bank 0, over the twelve runs
     - round robin
     - lowest first
   * - longest refusal (generator, lane 0, lane 1)
     - 2, 2, 2 cycles
     - 0, 1, 2 cycles
   * - grants with all three readers waiting
     - 53
     - 47
   * - grants where the two orders pick different readers
     - 2,675
     - none, by construction
   * - fewest cycles between two grants to one reader (runs ``packets`` and ``stuffing``)
     - generator 9, lanes 6
     - generator 10, lanes 6

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - survivor
     - attempt
     - result
   * - 6
     - BIST exit and reads of the rewritten word (run r16); counters of differing writes and of reads of them over the twelve runs, and the stop of the store from BIST to ``rst_n`` (release 1.2)
     - survives, no reachable read
   * - 17
     - counters of grants without a request over the twelve runs (release 1.2)
     - survives, equivalent
   * - 32
     - every reset order (run r16); the core alone in reset with B3 = ``0x00`` checked in the first frame, run ``resets`` (run r18); a copy of the register without its reset beside the real one over the twelve runs (release 1.2)
     - survives, cleared before every first frame
   * - 22
     - twin VTs on lanes 0 and 1 at ``kp`` 12 and 15 for 10 ms (run r16); transmit words and DS1 pulses with and without the mutant in ``workload``, ``packets`` and ``stuffing`` (release 1.2)
     - survives, pulses move by one step only
   * - 22
     - counters of refusals and grants on bank 0 with each order over the twelve runs (release 1.3)
     - survives, at most 2 cycles of refusal under either order

No test was added for these four, so they add nothing to the bench's run time.

``armed[19]`` cleared on a lost frame (3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Whole-draw mutant 3 holds ``armed[19]`` of ``vt_pointer_interp`` at 0 whenever
``rx_live`` is low (``rtl/vt_pointer_interp.sv``, the ``!rx_live`` branch of
the row load). It is equivalent at the pins, and no run can catch it:

* ``armed[v]`` is read only through ``sel_armed``, the copy taken when the
  framer selects VT v. ``sel_armed`` has two loads: ``next_armed``, which the
  row writes back, and ``realign_valid``, which needs ``write_byte``.
* ``write_byte`` needs ``sel_state`` in NORM, and the clear of ``next_armed``
  sits inside the ``write_byte`` branch. Outside NORM every write-back copies
  ``sel_armed`` unchanged.
* In every cycle with ``rx_live`` low the same branch that the mutant changes
  also loads ``state[19]`` with LOP. From LOP the row reaches NORM only through
  ``realign_now``, which sets ``next_armed`` to 1 in the same write-back.
  ``armed[19]`` is therefore 1 in both designs before any read that can reach
  ``realign_valid``.
* A selection taken before the loss carries the old ``sel_state`` and
  ``sel_armed``, which equal those of the RTL, and a selection taken in a cycle
  with ``rx_live`` low has ``sel_valid`` at 0, so neither differs.

A test would have to see the register itself, by a probe in the bench or a
scan unload after a loss of frame, and the chip bench checks the pins only.
Runs ``pointer_events``, ``bist`` (whose ``rx_clk`` stops for four frame times)
and ``resets`` were replayed with the mutant on, and all three pass.

Running the reset benches
-------------------------

``tests/unit/reset/run.sh`` runs both benches, or those that you name
(``bus_reset``, ``start_state``, ``start_state_core``). It writes the logs into ``build/unit/reset``,
or into the folder that you give in ``BUILD_DIR``, and ``SEEDS`` sets the random
starts. ``bus_reset`` takes a few seconds in all, and ``start_state`` and
``start_state_core`` about a minute a start. The script ends on a line that counts the passed and failed
runs, and it exits non-zero when one failed.

Listed misses of the chip bench
-------------------------------

A case that fails on the RTL for a fault that is not yet fixed cannot stay in
the sign-off's runs, since every run must pass there before a mutant is judged.
It is listed in ``tests/misses/list`` instead, with its run's plusargs and the
error that it must show. ``make bench-misses`` (``tests/misses/run.sh``) runs
each listed case on the chip RTL outside the sign-off. A listed case that still
fails with its error counts as a listed miss. One that passes, fails with
another error or does not finish fails the target, so that a fixed fault is
taken off the list. With case ``new_pointers`` listed in place of
``pointer_in_wait``, the target failed with ``miss new_pointers: FAIL, the run
passes, so the miss is gone; take it off the list``. A list that names no case
passes with ``listed misses: none, tests/misses/list names no case``; a missing
list fails.

The list is empty from release 1.2.1. Its one case, ``pointer_in_wait`` (run
``pointer_events`` with ``+follow=pointer_in_wait``, failing with ``VT 12: run
of 541 bytes from V5 matches the case for 0 bytes only (case byte 50)``), was
the fault of design review row B1. Release 1.2.1 fixes it, and the case's
stimulus for VT 12 is now part of ``new_pointers`` in the sign-off's run
(section New pointers in NORM), so the case was removed.

Listed misses of the reset unit benches
---------------------------------------

``tests/unit/reset/misses`` names the cases that are known to fail. A listed case
still runs, its failure is printed as a listed miss and does not fail ``make
reset-units``, and a listed case that passes fails it: with ``start_state
random:2`` added to the list, the bench failed with ``start_state from start
random:2 is listed as a miss but has the pins of the zero start``.

The list is empty. On the first gated RTL, ``start_state`` and ``start_state_core``
gave other pins than the zero start after the reset from random starts 1 and 3,
and the four cases were listed. In those starts the core reset synchronizer's
output already starts low, so no falling edge reaches the core's registers. The
lanes' channel gates were closed through the whole reset, since their enable terms
are all 0 there, and the channel registers kept their random values (``mode``,
``rd_addr``, ``position``, ``bit_queue`` and the rest of ``destuffer_channel``).
Silicon is not affected, because the kit's flops clear whenever their reset pin is
low. The channel gates now open in reset, as the shared units' gates did already,
and the four cases pass.
