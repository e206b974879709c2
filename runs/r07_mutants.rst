r07: mutants of the bench
=========================

Sign-off draws 30 mutants over the whole design and 20 more in control logic,
and the bench must catch 26 and 14 of them. The first run, with the ten runs
that passed on the RTL, caught 17 of the 30 and passed the control draw.

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
     - test added
     - result
   * - clock mux of the transmit bus, test clock input stuck at 1
     - the transmit registers stop in test mode
     - run ``scan``: the transmit markers must keep moving in test mode
     - caught
   * - shift clock gate, clock input stuck at 0
     - groups 1 to 3 get no clock in shift
     - run ``scan``: every lane's DS1 pins must move in shift
     - caught
   * - packet decoder, address bit 6 stuck at 0
     - a write to 0x40 lands on ``CH_ENABLE0``
     - run ``preset`` writes 0x00 to 0x40 and checks nothing changes
     - caught
   * - generator hold-off count, bit 1 stuck at 0
     - negative justifications are lost
     - run ``stuffing`` moves ``tx_clk`` from 1% slow to 1% fast and wants both signs
     - caught
   * - a delay cell of the stagger inverted; ``scan_en`` inverted in the shift decode
     - the group clocks in scan test
     - a bench with delays in the stagger cells caught both, but slowed every run by half, to 46 s against the 40 s budget, and was not kept
     - survives
   * - store bank 1 ``A_MEN`` stuck at 1
     - rewrites the last written byte with the same value
     - none found at the pins
     - survives
   * - realignment event on every byte while armed
     - each early event is replaced by the next; the last is the true V5
     - none: a reader could land on an early one only at a fill of 0
     - survives
   * - lane 1 request held in its own grant term; bank 0 arbiter always lowest first
     - three requesters with one request each never wait long enough to show the order
     - none found
     - survives
   * - receive FIFO read pointer bit 2 stuck at 0
     - the writer writes every cycle and its copy of the read pointer lags by two, so they never meet
     - none found within normal operation
     - survives
   * - lane 0 window mask bit 21 inverted
     - shows only after 21 ms from reset
     - none: about 15 s of simulation
     - survives
   * - generator ``bip_last`` without reset
     - the transmit side stays in reset two cycles longer, which clears it
     - none
     - survives

With these tests the bench catches 21 of the 30, measured by repeating each
survivor's run. The eleven runs take about 31 s when the machine is otherwise
idle. The item stays open in ``signoff/pending``.
