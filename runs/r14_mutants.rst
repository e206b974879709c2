r14: mutants of the bench, second pass
======================================

The sign-off's draw over the whole design was unchanged since r08, and the
bench caught 22 of its 30 mutants (15 of 20 in the control draw). This pass
gives the bench the timing of the stagger delay cells, settles the two outcomes
that the interface left open, and adds runs for them where the pins can show
them. The bench now catches 24 of 30, still short of 26, and the control draw
stays at 15 of 20.

The delay cells now carry 0.6 ns each in the bench, the slow corner, so a
stagger step is 7.8 ns and group 3 moves 23.4 ns after the tester clock edge.
The sign-off takes a bench module with the kit cell's name in place of the
kit's own model. Run ``scan`` measures when the DS1 pins of each lane move after
the tester clock edge. In shift, lane 0 must move on the edge and lanes 1 to 3
in equal steps of at least 2.9 ns, all before the inputs change at 30 ns. In
capture every lane moves on the edge, and ``tx_spe`` and ``tx_c1j1v1`` move with
group 3 in both. With the last cell of step 1 inverted, lanes 1 to 3 moved at
17.8, 25.6 and 33.4 ns.

The receive FIFO when the core side falls behind is now given in the Receive
bus section of the interface: the FIFO keeps the oldest four bytes, a stall
from edge s for n edges loses the bytes of edges s + 4 to s + n + 1, and F1 is
the 90th byte received after C1 whatever its ``rx_spe``. The model's framer had
taken F1 from overhead bytes only, and now counts it as the RTL does. The
``packets`` case stops the core side seven times, and the bench holds ``clk``
and ``tx_clk`` for 5 or 3 receive clock edges. Six stalls lose the overhead
bytes of rows 4 to 9 of frame 4. The seventh loses F1 of frame 32, which
carries a start byte: had it been kept, the empty F1 bytes after it would have
made a good write of 0x00 to ``CH_ENABLE0``. A bench that skipped that stall
failed on the F1 count (8 against 7) and on channels 0 to 7. With bit 2 of the
read pointer synchronizer stuck at 0, the FIFO holds 1, 3, 5 or 7 words,
depending on where the pointer stands, and the six stalls meet six positions
of it.

The store arbiter's order is given in the Elastic store section and in the
model's ``BankArbiter``. No run checks it at the pins. Three reads that meet on
bank 0 are served over three cycles, and only the third arrives after its
lane's next step, which takes the byte one step later and sees a fill one byte
higher for that step. Over the whole ``workload`` run, lowest-first arbitration
moved one DS1 pulse (channel 4, 3408.115 us) by one step, the only difference
in 181,003 pin changes. The bench has no cycle model of the lanes that could
predict pulse times to the step.

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
     - test added
     - result
   * - delay cell 12 of stagger step 1, input inverted
     - groups 1 to 3 clock on the falling edge of the tester pulse in shift
     - delay cell model in the bench; run ``scan`` times the pin edges of each group
     - caught
   * - receive FIFO read pointer synchronizer bit 2 stuck at 0
     - the FIFO holds 1, 3, 5 or 7 words while the core side stalls
     - receive FIFO settled in the interface and the model; run ``packets`` stops the core side seven times
     - caught
   * - bank 0 arbiter always lowest first
     - the order of three reads that meet on bank 0
     - order settled in the interface and the model; no pin check
     - survives: one DS1 pulse moves by one step in the ``workload`` run
   * - lane 1 request stuck at 1 in its grant term
     - nothing: a grant comes only while its request stands
     - none
     - survives, equivalent, the proof does not finish in its time
   * - store bank 1 ``A_MEN`` stuck at 1
     - rewrites the byte the last write left, and ``rst_n`` after BIST clears its byte lanes
     - none
     - survives: pin changes of ``workload`` and ``pointer_events`` identical to the RTL's
   * - realignment event on every byte while armed
     - the last event is still the true V5; a reader lands on an early one only at a fill of 0 or 1
     - none: the readers re-centre below 16 and 32 bytes
     - survives: pin changes identical
   * - lane 0 window mask bit 21 inverted
     - no window boundary from 2^21 to 2^22 cycles after reset
     - none: 21 ms from reset
     - survives
   * - generator ``bip_last`` without reset
     - the transmit side reset clears it at every ``clk`` edge of a reset
     - none: it shows only with ``clk`` stopped through reset while the transmit side leaves it first, which leaves the core in reset alone
     - survives: pin changes identical

The delay cells cost about a third of every run, since each cell is a waiting
process in the clock path, and a delayed assignment costs as much. The other
runs were shortened where they repeated work. Run ``rx_stop`` became the first
part of ``bist``, whose BIST now interrupts the traffic that recovered from the
stopped receive clock, so ten runs remain. ``pointer_events`` ends after 40
frames, since its last three superframes repeated VT AIS and ignored words.
``tx_stop`` stops the clock from 1.5 to 3.5 ms, still over every first DS1
payload bit, and ends once the new pointers are in. The ``preset`` run ends 3.3
ms after NORM, and the tail after the last recovery of ``resets`` is 150 us
instead of 400 us. A wait on a fast-moving variable turned out to cost a sixth of every
run in the simulator, so the stalls count receive clock edges instead.

.. list-table::
   :header-rows: 1

   * - measure
     - before
     - after
   * - mutants, whole design
     - 22 of 30
     - 24 of 30
   * - mutants, control logic
     - 15 of 20
     - 15 of 20
   * - runs
     - 11
     - 10
   * - run time, sign-off bench check with 4 cores
     - 32.9 s at a load of 18
     - 33.2 s at a load of 2.5, 37.5 s beside the coverage build
   * - run time, runs in turn on an idle machine
     - 29.8 s
     - 35.3 s
   * - coverage, lines and branches
     - passes
     - 98.8% and 97.6%

Before this pass, the delay cell alone, as a delayed assignment, took the runs
to 46 s at a load of 16. The item stays open in ``signoff/pending``: 24 of 30
is below the 26 that the sign-off needs. Of the six survivors, three are
equivalent at the pins in every supported use, one needs 21 ms, one needs a core
domain left in reset alone, and the arbiter's order shows only as a pulse one
step early or late.

A netlist simulated with the kit's cell models has no delay in the stagger
cells, and the sign-off's gate-level runs of ``scan`` failed on the step check
("stagger step of 0.00 ns in shift"). The bench's delay cell now counts itself
in ``bench_pkg``, and ``scan`` checks the steps only where that model stands;
elsewhere it says so in its log. The stagger on the routed netlist is checked
with its real delays by the stagger netlist simulation.
