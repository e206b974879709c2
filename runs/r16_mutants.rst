r16: mutants of the bench, third pass
=====================================

After r14 the bench caught 24 of the 30 mutants of the whole draw and 15 of the
20 of the control draw. This pass made two more attempts on the six survivors,
one on the store arbiter and one on the realignment, the write port and the
generator's parity. It caught the realignment survivor, so the bench now
catches 25 of 30, one short of 26. The control draw stays at 15 of 20. The draw,
the seed and the RTL are unchanged.

Realignment at the V5 write
---------------------------

Survivor 8 raises a realignment event on every byte that is written while the
interpreter is armed, not only at the new V5. The last event is still the true
V5, so a single new pointer gives the same output. The Elastic store section had
not said when a realignment reaches the readers, so it did not say what happens
when two new pointers follow closely. It now says that a realignment reaches
the readers when its V5 byte is written. A reader with a fill of f bytes
therefore takes both V5 bytes of two new pointers whose V5 bytes are more than
f bytes apart. The model already behaved so, and a model test now shows it.

In the ``pointer_events`` case VT 2 (pointer 45) now takes NDF to offset 5 in
superframe 6 and to offset 100 in superframe 7, so the two V5 bytes are 199
bytes apart. The RTL passes. Under the mutant the second pointer's early events
replace the first V5 before any reader reaches it, so the readers keep the old
V5 count until the second V5, and the run fails:

.. code-block:: text

   channel 2: bits up to cycle 482605 match no run of the case
   only 264 DS1 bits matched the case, 2047 expected
   VT 2: run of 705 bytes from V5 matches the case for 480 bytes only

The other stimuli tried first did not show it. A receive clock that stops
between NDF and V5 leaves an early event pending, but loss of pointer clears it
before a reader comes near. AIS and LOP change state only at V2. A new pointer
that overrides the armed one still ends on a true V5. A channel disabled while
armed starts afresh, which clears the pending realignment.

Store arbiter order
-------------------

Survivor 21 makes bank 0's arbiter always serve the lowest requester when all
three meet. Bank 0 has three readers: the generator, lane 0 and lane 1. They
meet only when channels j and 7 + j of lanes 0 and 1 request in the same step
as the generator. The third reader served misses its channel's next step by one
cycle, which changes that channel's fill by one byte for one step, a phase
change of 7.6e-6 of a DS1 bit at the reset loop gain (kp = 12).

The RTL and a copy with the mutation were run side by side outside the project,
with every DS1 pulse and every meeting of three logged:

.. list-table::
   :header-rows: 1

   * - stimulus
     - meetings of three on bank 0
     - pulses moved by one step
   * - ``workload``, 5 ms
     - 5
     - 4 of 209,692
   * - ``packets``
     - 27
     - 0
   * - VTs 7 to 13 copies of VTs 0 to 6, 10 ms, kp = 12
     - 94
     - about 60 of 450,000, on 17 channels
   * - the same with kp = 15
     - 17
     - about 100 of 450,000, on 6 channels

In the twin case the specified order left the generator late in 56 of the 94
meetings, lane 1 in 26 and lane 0 in 12, while lowest first always left lane 1
late. The twin channels' outputs already stand 0 to 2 steps apart, because
their bytes are written 7 columns (about 15 steps) apart, and over the last
2,000 pulses of each pair the spread of those offsets differed between RTL and
mutant by at most 4 counts. The receive crossing's synchronizer leaves one cycle
of uncertainty on every write, as large as the whole effect of the order, so no
pulse time can be specified to the step, and no pin check was added. The
interface's own promise, that no reader is refused for more than 5 cycles,
holds under both orders.

Survivors that no supported use reaches
---------------------------------------

* Lane 1's request held in its grant term (15): ``rd_gnt`` is the registered
  grant of a request that stays high until it is granted, so ``rd_req &&
  rd_gnt`` equals ``rd_gnt`` in every reachable state. The sign-off's proof of
  this does not finish in its time.
* Store bank 1 ``A_MEN`` stuck at 1 (5): with ``A_WEN`` tied high the write port
  rewrites its last byte every cycle, which the array already holds. After BIST
  the interface requires ``rst_n``, which clears the byte mask, and readers
  start at the write address, so they never read the rewritten byte.
* The generator's ``bip_last`` without reset (31): the transmit side reset
  still clears it on at least 14 ``clk`` edges in every supported reset order.
  Only ``clk`` stopped through a reset while ``tx_clk`` runs leaves none, and
  that leaves the core in reset alone, which the interface does not support.
* Lane 0's window mask bit 21 (28): the first window boundary that it changes
  comes 2^21 cycles (21 ms) after reset. The ten runs together simulate about
  40 ms in 36 s, so a run that reaches it would take the bench past its 40 s.

Control survivor 105, a read granted in the cycle its word is written, never
happened in any run: every reader keeps at least 16 bytes of fill, and a count
of such collisions over all ten runs and the twin case found none.

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
     - test tried
     - result
   * - realignment event on every byte while armed (8)
     - a second new pointer replaces the first V5 before a reader reaches it
     - realignment at the V5 write settled in the interface, model test; ``pointer_events`` gives VT 2 NDF to 5 and then to 100
     - caught (DS1 channel 2, transmit VT 2)
   * - bank 0 arbiter always lowest first (21)
     - the order of three reads that meet on bank 0
     - twin VTs on lanes 0 and 1 at kp 12 and 15 for 10 ms, twin outputs compared
     - survives: about 60 of 450,000 pulses move by one step with no pattern
   * - lane 1 request held in its grant term (15)
     - nothing reachable
     - none
     - survives, equivalent by the argument above
   * - store bank 1 ``A_MEN`` stuck at 1 (5)
     - rewrites of a byte the array holds
     - BIST exit, reads of the rewritten word
     - survives
   * - ``bip_last`` without reset (31)
     - parity of the first frame after a core reset alone
     - every supported reset order
     - survives
   * - window mask bit 21 (28)
     - window boundaries from 21 ms after reset
     - none within the bench's time
     - survives

.. list-table::
   :header-rows: 1

   * - measure
     - r14
     - r16
   * - mutants, whole design
     - 24 of 30
     - 25 of 30
   * - mutants, control logic
     - 15 of 20
     - 15 of 20
   * - runs in turn, idle machine
     - 35.3 s
     - 38.0 s
   * - model tests
     - 112
     - 113

The bench's ten runs took 38.0 s one after another on an idle machine, each
started from the command that the sign-off's bench folder keeps for it, and
``pointer_events`` took 4.52 s with the new case against 4.60 s before. The
sign-off's bench check sums the runs as it starts them side by side, and
reported 36.0 s at commit 212d674, and 42 s and 47 s with the new case, the
last on an idle machine. That is over the 40 s it asks for, and it reports the
excess as a note.
