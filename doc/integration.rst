Integration
===========

flatiron-vtm is a square die of 2,710 um a side in IHP SG13G2. A ring of 97
pads surrounds a core of 1,968 um square, which holds the logic and ten SRAMs.
Every pad cell is 80 um along its side and 180 um deep, and a 70 um square bond
pad stands outside it, because the kit's pad cells have no bond opening of their
own. The outer 70 um of the die are left for the seal ring. The four corners hold
``sg13g2_Corner`` cells, and I/O fillers close the gaps between the pads.

You find the behaviour at the pins, the buses and the registers in the
Interface document.

Three releases share this die. Release 1.1 is release 1.0 with a VT state
report in the transmit frame, made as an ECO on 1.0's routed layout. Release 1.2
is a new layout of 1.1's function with clock gates inside the core: its function
is 1.1's and its power is its own, 95.9 mW under the chip bench's workload against
1.1's 118.2 mW. The pads, pins, supplies, timing budgets and procedures of all
three are those of 1.0, and everything below holds for all of them unless it names
one. Release 1.2 is not signed off (see `Open items`_).

Pinout
------

The tables list the pads of each side in order, as the layout places them, and
the centre of each bond pad along its side. Coordinates are in um from the
lower-left (south-west) corner of the die, seen from above. The bond pads of the
west side are centred at x = 105, those of the north side at y = 2,605, those of
the east side at x = 2,605 and those of the south side at y = 105. The pads stand
86.2 um apart on the west, north and south sides and 82.8 um apart on the east
side. All positions are those of the routed layout of run r17, which run r19,
the signed-off release 1.0, rebuilt byte for byte; the figures of r17 below are
those of r19. Releases 1.1 and 1.2 keep every pad where it is.

Each pad instance is named ``u_pad_`` followed by the pin name, with a bus index
after an underscore (``u_pad_ds1_clk_27``). The supply pads are named by net and
side (``u_pad_vdd_west0``).

.. list-table:: West side, north to south
   :header-rows: 1
   :widths: 8 30 30 20

   * - order
     - pin
     - pad cell
     - y (um)
   * - 1
     - ``ds1_data[0]``
     - ``sg13g2_IOPadOut30mA``
     - 2,347
   * - 2
     - ``ds1_clk[0]``
     - ``sg13g2_IOPadOut30mA``
     - 2,261
   * - 3
     - ``clk``
     - ``sg13g2_IOPadIn``
     - 2,174
   * - 4
     - ``rst_n``
     - ``sg13g2_IOPadIn``
     - 2,088
   * - 5
     - ``test_mode``
     - ``sg13g2_IOPadIn``
     - 2,002
   * - 6
     - VDD (``vdd_west0``)
     - ``sg13g2_IOPadVdd``
     - 1,916
   * - 7
     - VSS (``vss_west0``)
     - ``sg13g2_IOPadVss``
     - 1,829
   * - 8
     - ``scan_en``
     - ``sg13g2_IOPadIn``
     - 1,743
   * - 9
     - ``bist_en``
     - ``sg13g2_IOPadIn``
     - 1,657
   * - 10
     - ``rx_clk``
     - ``sg13g2_IOPadIn``
     - 1,571
   * - 11
     - ``rx_data[7]``
     - ``sg13g2_IOPadIn``
     - 1,484
   * - 12
     - ``rx_data[6]``
     - ``sg13g2_IOPadIn``
     - 1,398
   * - 13
     - ``rx_data[5]``
     - ``sg13g2_IOPadIn``
     - 1,312
   * - 14
     - ``rx_data[4]``
     - ``sg13g2_IOPadIn``
     - 1,226
   * - 15
     - ``rx_data[3]``
     - ``sg13g2_IOPadIn``
     - 1,139
   * - 16
     - ``rx_data[2]``
     - ``sg13g2_IOPadIn``
     - 1,053
   * - 17
     - ``rx_data[1]``
     - ``sg13g2_IOPadIn``
     - 967
   * - 18
     - ``rx_data[0]``
     - ``sg13g2_IOPadIn``
     - 881
   * - 19
     - VDD (``vdd_west1``)
     - ``sg13g2_IOPadVdd``
     - 794
   * - 20
     - VSS (``vss_west1``)
     - ``sg13g2_IOPadVss``
     - 708
   * - 21
     - ``rx_spe``
     - ``sg13g2_IOPadIn``
     - 622
   * - 22
     - ``rx_c1j1v1``
     - ``sg13g2_IOPadIn``
     - 536
   * - 23
     - ``ds1_data[27]``
     - ``sg13g2_IOPadOut30mA``
     - 449
   * - 24
     - ``ds1_clk[27]``
     - ``sg13g2_IOPadOut30mA``
     - 363

.. list-table:: North side, west to east
   :header-rows: 1
   :widths: 8 30 30 20

   * - order
     - pin
     - pad cell
     - x (um)
   * - 1
     - ``ds1_data[1]``
     - ``sg13g2_IOPadOut30mA``
     - 363
   * - 2
     - ``ds1_clk[1]``
     - ``sg13g2_IOPadOut30mA``
     - 449
   * - 3
     - ``ds1_data[2]``
     - ``sg13g2_IOPadOut30mA``
     - 536
   * - 4
     - ``ds1_clk[2]``
     - ``sg13g2_IOPadOut30mA``
     - 622
   * - 5
     - ``ds1_data[3]``
     - ``sg13g2_IOPadOut30mA``
     - 708
   * - 6
     - ``ds1_clk[3]``
     - ``sg13g2_IOPadOut30mA``
     - 794
   * - 7
     - ``ds1_data[4]``
     - ``sg13g2_IOPadOut30mA``
     - 881
   * - 8
     - ``ds1_clk[4]``
     - ``sg13g2_IOPadOut30mA``
     - 967
   * - 9
     - ``ds1_data[5]``
     - ``sg13g2_IOPadOut30mA``
     - 1,053
   * - 10
     - ``ds1_clk[5]``
     - ``sg13g2_IOPadOut30mA``
     - 1,139
   * - 11
     - VDD (``vdd_north0``)
     - ``sg13g2_IOPadVdd``
     - 1,226
   * - 12
     - VSS (``vss_north0``)
     - ``sg13g2_IOPadVss``
     - 1,312
   * - 13
     - ``ds1_data[6]``
     - ``sg13g2_IOPadOut30mA``
     - 1,398
   * - 14
     - ``ds1_clk[6]``
     - ``sg13g2_IOPadOut30mA``
     - 1,484
   * - 15
     - ``ds1_data[7]``
     - ``sg13g2_IOPadOut30mA``
     - 1,571
   * - 16
     - ``ds1_clk[7]``
     - ``sg13g2_IOPadOut30mA``
     - 1,657
   * - 17
     - ``ds1_data[8]``
     - ``sg13g2_IOPadOut30mA``
     - 1,743
   * - 18
     - ``ds1_clk[8]``
     - ``sg13g2_IOPadOut30mA``
     - 1,829
   * - 19
     - ``ds1_data[9]``
     - ``sg13g2_IOPadOut30mA``
     - 1,916
   * - 20
     - ``ds1_clk[9]``
     - ``sg13g2_IOPadOut30mA``
     - 2,002
   * - 21
     - ``ds1_data[10]``
     - ``sg13g2_IOPadOut30mA``
     - 2,088
   * - 22
     - ``ds1_clk[10]``
     - ``sg13g2_IOPadOut30mA``
     - 2,174
   * - 23
     - IOVDD (``iovdd_north``)
     - ``sg13g2_IOPadIOVdd``
     - 2,261
   * - 24
     - IOVSS (``iovss_north``)
     - ``sg13g2_IOPadIOVss``
     - 2,347

.. list-table:: East side, north to south
   :header-rows: 1
   :widths: 8 30 30 20

   * - order
     - pin
     - pad cell
     - y (um)
   * - 1
     - ``ds1_data[11]``
     - ``sg13g2_IOPadOut30mA``
     - 2,349
   * - 2
     - ``ds1_clk[11]``
     - ``sg13g2_IOPadOut30mA``
     - 2,266
   * - 3
     - ``ds1_data[12]``
     - ``sg13g2_IOPadOut30mA``
     - 2,183
   * - 4
     - ``ds1_clk[12]``
     - ``sg13g2_IOPadOut30mA``
     - 2,100
   * - 5
     - ``ds1_data[13]``
     - ``sg13g2_IOPadOut30mA``
     - 2,017
   * - 6
     - ``ds1_clk[13]``
     - ``sg13g2_IOPadOut30mA``
     - 1,935
   * - 7
     - ``tx_clk``
     - ``sg13g2_IOPadIn``
     - 1,852
   * - 8
     - ``tx_data[7]``
     - ``sg13g2_IOPadOut30mA``
     - 1,769
   * - 9
     - ``tx_data[6]``
     - ``sg13g2_IOPadOut30mA``
     - 1,686
   * - 10
     - ``tx_data[5]``
     - ``sg13g2_IOPadOut30mA``
     - 1,603
   * - 11
     - ``tx_data[4]``
     - ``sg13g2_IOPadOut30mA``
     - 1,521
   * - 12
     - VDD (``vdd_east0``)
     - ``sg13g2_IOPadVdd``
     - 1,438
   * - 13
     - VSS (``vss_east0``)
     - ``sg13g2_IOPadVss``
     - 1,355
   * - 14
     - ``tx_data[3]``
     - ``sg13g2_IOPadOut30mA``
     - 1,272
   * - 15
     - ``tx_data[2]``
     - ``sg13g2_IOPadOut30mA``
     - 1,189
   * - 16
     - ``tx_data[1]``
     - ``sg13g2_IOPadOut30mA``
     - 1,107
   * - 17
     - ``tx_data[0]``
     - ``sg13g2_IOPadOut30mA``
     - 1,024
   * - 18
     - ``tx_spe``
     - ``sg13g2_IOPadOut30mA``
     - 941
   * - 19
     - ``tx_c1j1v1``
     - ``sg13g2_IOPadOut30mA``
     - 858
   * - 20
     - ``ds1_data[14]``
     - ``sg13g2_IOPadOut30mA``
     - 775
   * - 21
     - ``ds1_clk[14]``
     - ``sg13g2_IOPadOut30mA``
     - 693
   * - 22
     - ``ds1_data[15]``
     - ``sg13g2_IOPadOut30mA``
     - 610
   * - 23
     - ``ds1_clk[15]``
     - ``sg13g2_IOPadOut30mA``
     - 527
   * - 24
     - ``ds1_data[16]``
     - ``sg13g2_IOPadOut30mA``
     - 444
   * - 25
     - ``ds1_clk[16]``
     - ``sg13g2_IOPadOut30mA``
     - 361

.. list-table:: South side, east to west
   :header-rows: 1
   :widths: 8 30 30 20

   * - order
     - pin
     - pad cell
     - x (um)
   * - 1
     - ``ds1_data[17]``
     - ``sg13g2_IOPadOut30mA``
     - 2,347
   * - 2
     - ``ds1_clk[17]``
     - ``sg13g2_IOPadOut30mA``
     - 2,261
   * - 3
     - ``ds1_data[18]``
     - ``sg13g2_IOPadOut30mA``
     - 2,174
   * - 4
     - ``ds1_clk[18]``
     - ``sg13g2_IOPadOut30mA``
     - 2,088
   * - 5
     - ``ds1_data[19]``
     - ``sg13g2_IOPadOut30mA``
     - 2,002
   * - 6
     - ``ds1_clk[19]``
     - ``sg13g2_IOPadOut30mA``
     - 1,916
   * - 7
     - ``ds1_data[20]``
     - ``sg13g2_IOPadOut30mA``
     - 1,829
   * - 8
     - ``ds1_clk[20]``
     - ``sg13g2_IOPadOut30mA``
     - 1,743
   * - 9
     - ``ds1_data[21]``
     - ``sg13g2_IOPadOut30mA``
     - 1,657
   * - 10
     - ``ds1_clk[21]``
     - ``sg13g2_IOPadOut30mA``
     - 1,571
   * - 11
     - VDD (``vdd_south0``)
     - ``sg13g2_IOPadVdd``
     - 1,484
   * - 12
     - VSS (``vss_south0``)
     - ``sg13g2_IOPadVss``
     - 1,398
   * - 13
     - ``ds1_data[22]``
     - ``sg13g2_IOPadOut30mA``
     - 1,312
   * - 14
     - ``ds1_clk[22]``
     - ``sg13g2_IOPadOut30mA``
     - 1,226
   * - 15
     - ``ds1_data[23]``
     - ``sg13g2_IOPadOut30mA``
     - 1,139
   * - 16
     - ``ds1_clk[23]``
     - ``sg13g2_IOPadOut30mA``
     - 1,053
   * - 17
     - ``ds1_data[24]``
     - ``sg13g2_IOPadOut30mA``
     - 967
   * - 18
     - ``ds1_clk[24]``
     - ``sg13g2_IOPadOut30mA``
     - 881
   * - 19
     - ``ds1_data[25]``
     - ``sg13g2_IOPadOut30mA``
     - 794
   * - 20
     - ``ds1_clk[25]``
     - ``sg13g2_IOPadOut30mA``
     - 708
   * - 21
     - ``ds1_data[26]``
     - ``sg13g2_IOPadOut30mA``
     - 622
   * - 22
     - ``ds1_clk[26]``
     - ``sg13g2_IOPadOut30mA``
     - 536
   * - 23
     - IOVDD (``iovdd_south``)
     - ``sg13g2_IOPadIOVdd``
     - 449
   * - 24
     - IOVSS (``iovss_south``)
     - ``sg13g2_IOPadIOVss``
     - 363

Supplies
--------

.. list-table::
   :header-rows: 1

   * - net
     - pad cell
     - voltage
     - pads
     - sides
   * - VDD
     - ``sg13g2_IOPadVdd``
     - 1.2 V, core
     - 5
     - two on the west, one on each other side
   * - VSS
     - ``sg13g2_IOPadVss``
     - 0 V, core
     - 5
     - two on the west, one on each other side
   * - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - 3.3 V, pads
     - 2
     - north and south
   * - IOVSS
     - ``sg13g2_IOPadIOVss``
     - 0 V, pads
     - 2
     - north and south

Sign-off covers the core supply from 1.08 V to 1.32 V and the pad supply from
3.0 V to 3.6 V. All five VDD pads and all five VSS pads feed the core ring, from
which a mesh on TopMetal1 and TopMetal2 carries the supply into the core. The
pad supply reaches every pad cell through the rails of the pad ring. Under the
chip bench's workload the sign-off estimated 118.2 mW for releases 1.0 and 1.1
(runs r17 and r22), 49.1 mW of it in the SRAMs and 21.6 mW in the clock network,
and 95.9 mW for release 1.2 (run r25), with 49.1 mW in the SRAMs and 14.4 mW in
the clock network.

Board load and drive
--------------------

All 17 inputs use ``sg13g2_IOPadIn``, which loads your driver with 0.22 pF at the
pad and takes a transition of at most 3.5 ns. Sign-off assumes that each input is
driven as by a ``sg13g2_buf_8``.

All 66 outputs use ``sg13g2_IOPadOut30mA``, which drives 30 mA. The chip is timed
with a board load of 10 pF on every output. That load is above the pad's Liberty
``max_capacitance`` (2.6 pF at the slow corner, 9.7 pF at the fast one) but
inside its characterized tables, which run to 30 pF, and sign-off holds the pads
to those tables. At 10 pF, with a transition of 0.33 ns on the pad cell's input
from the core, the kit's tables give the following delays to the pad:

.. list-table::
   :header-rows: 1

   * - corner
     - delay, rise / fall
     - transition, rise / fall
   * - slow, 1.08 V and 3.0 V, 125 C
     - 4.21 / 3.92 ns
     - 2.44 / 2.54 ns
   * - typical, 1.2 V and 3.3 V, 25 C
     - 2.64 / 2.22 ns
     - 1.62 / 1.67 ns
   * - fast, 1.32 V and 3.6 V, -40 C
     - 1.92 / 1.48 ns
     - 1.18 / 1.22 ns

The bus and DS1 pins are timed at the pads against the clock pins:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - pins
     - timing at the pads
   * - ``rx_data[7:0]``, ``rx_spe``, ``rx_c1j1v1``
     - sampled on the rising edge of ``rx_clk``. Your source may change them from 2 ns to 70 ns after each rising edge.
   * - ``tx_data[7:0]``, ``tx_spe``, ``tx_c1j1v1``
     - change after the rising edge of ``tx_clk`` and are valid 12 ns after it.
   * - ``ds1_data[27:0]``, ``ds1_clk[27:0]``
     - change within 12 ns of the rising edge of ``clk``, both pins of a pair within 2 ns of each other. The largest pair skew was 1.144 ns in run r17 (slow corner, channel 8) and 1.188 ns in release 1.2's run r25 (slow corner, channel 9). Your line unit samples ``ds1_data`` on the falling edge of ``ds1_clk``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - clock
     - frequency
     - notes
   * - ``clk``
     - 100 MHz
     - in normal operation and BIST. In scan the tester pulses it (see `Scan test`_). The insertion delay from the pad to the registers was 2.454 ns at the slow corner in run r17 and 2.809 ns in release 1.2's run r25.
   * - ``rx_clk``
     - 6.48 MHz
     - the receive bus clock, unrelated to ``clk``. When it stops, every VT goes to LOP after four frame times, and the chip recovers when it runs again.
   * - ``tx_clk``
     - 6.48 MHz
     - the transmit bus clock, unrelated to the other two. It may differ from the receive rate by up to 0.24%, which the pointer generator follows with justifications. When it stops, the chip sends new pointers after it runs again.

In test mode the bus registers take the core's clock groups, and ``rx_clk`` and
``tx_clk`` are not used.

VT state report
---------------

Release 1.1 reports the receive pointer state of every VT (NORM, LOP or AIS) in
the line overhead bytes D4 to D10 of every transmit frame, four VTs a byte and
two bits a VT (Interface, section VT state report). Release 1.0 sends these bytes
as ``0x00``, and a 1.1 part never does in normal operation, so read D4 to learn
which part is fitted. A state that holds for a frame and 11 ``tx_clk`` cycles is
shown within that time, and a shorter one can be missed: the report gives the
state, not a history of alarms. The first frame after a reset shows every VT in
LOP (``0xAA``) when ``tx_clk`` runs as the core leaves reset.

Reset
-----

``rst_n`` is asynchronous and active low. To reset the chip:

1. Hold ``test_mode``, ``scan_en`` and ``bist_en`` at 0.
2. Drive ``rst_n`` low for at least 1 us while ``clk``, ``rx_clk`` and ``tx_clk``
   run. This covers four periods of each bus clock, which the bus FIFOs need on
   both sides.
3. Release ``rst_n``. Each clock domain leaves reset two of its own rising edges
   later.

A domain whose clock is stopped while ``rst_n`` rises stays in reset until its
clock runs. The receive side then delivers no bytes to the core, and the
transmit side holds its pins at 0. The core may be in reset alone too, as on a
board whose core oscillator settles after the bus clocks: every transmit and DS1
pin is then 0 and the receive bytes are dropped, and once ``clk`` runs the core
starts as after a pin reset, with every channel enabled and its registers at
their reset values. Write your configuration packets again after such a reset
(Interface, section Reset). Every register takes its reset value. The SRAMs keep whatever they
held, or part of it after a reset during BIST, and the chip does not use it
before it writes them anew. In test mode the
reset synchronizers are bypassed, so ``rst_n`` resets and releases every
register at once.

Modes
-----

Three pins select the mode. Any other combination is not supported.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_en``
     - ``rst_n``
     - ``clk``
     - transmit pins
   * - normal operation
     - 0
     - 0
     - 0
     - high after the reset
     - 100 MHz
     - transmit bus
   * - scan shift
     - 1
     - 1
     - 0
     - held high
     - tester pulses
     - chain outputs on ``tx_data``
   * - scan capture
     - 1
     - 0
     - 0
     - held high
     - tester pulses
     - chain outputs on ``tx_data``
   * - memory BIST
     - 0
     - 0
     - 1
     - high after the reset
     - 100 MHz
     - BIST status

``test_mode`` is static. Set it before you start the tester clock and clear it
only after the last capture. ``scan_en`` changes at the tester's input time.
``bist_en`` is asynchronous, and the chip synchronizes it.

Scan test
---------

The tester drives ``clk`` with one pulse in each period, and every other input
changes at one time in the period:

.. list-table::
   :header-rows: 1

   * - event
     - time in the 40 ns period
   * - ``clk`` rises
     - 0 ns
   * - ``clk`` falls
     - 10 ns
   * - inputs change, ``scan_en`` among them
     - 30 ns
   * - outputs strobed
     - 36 ns

Chain k shifts in from ``rx_data[k]`` and out on ``tx_data[k]``. The table gives
the chains of run r17, and release 1.2's chains of run r25 pass through the same
groups with the same counts. Each holds 1,010 flops, 8,080 in all. The order of
the flops differs between 1.0 and 1.2, and the layout writes every chain's order
into ``build/flow/scan_chains.txt``: generate the patterns of each release from
its own.

.. list-table::
   :header-rows: 1

   * - chain
     - scan in
     - scan out
     - flops
     - clock groups from scan in to scan out
   * - 0
     - ``rx_data[0]``
     - ``tx_data[0]``
     - 1,010
     - 0
   * - 1
     - ``rx_data[1]``
     - ``tx_data[1]``
     - 1,010
     - 1 (627 flops), then 0 (383)
   * - 2
     - ``rx_data[2]``
     - ``tx_data[2]``
     - 1,010
     - 1
   * - 3
     - ``rx_data[3]``
     - ``tx_data[3]``
     - 1,010
     - 2 (30 flops), then 1 (980)
   * - 4
     - ``rx_data[4]``
     - ``tx_data[4]``
     - 1,010
     - 2
   * - 5
     - ``rx_data[5]``
     - ``tx_data[5]``
     - 1,010
     - 2
   * - 6
     - ``rx_data[6]``
     - ``tx_data[6]``
     - 1,010
     - 3 (613 flops), then 2 (397)
   * - 7
     - ``rx_data[7]``
     - ``tx_data[7]``
     - 1,010
     - 3

In shift, clock group g takes ``clk`` g delay steps late, so that the chains can
pass from a later group to an earlier one without lockup latches. One step is
3.25 ns at the fast corner and 7.6 ns at the slow corner in release 1.2.1's
layout (Design plan, section Clocking), and the closest edges of two groups were
2.101 ns apart in run r29 (fast corner, groups 2 and 3, against the 2.0 ns that
shift needs). Group 3's registers see the rising edge 24.2 to 27.2 ns after the
pad edge at the slow corner, and its registers at the output pins meet the 36 ns
strobe with 2.10 ns of setup slack. In capture every group
takes ``clk`` directly.

To run a scan test:

1. Set ``test_mode`` to 1, with ``rst_n`` high and ``bist_en`` at 0.
2. Start the tester clock and set ``scan_en`` to 1.
3. Shift for 1,010 periods to load all eight chains, while the previous pattern's
   response comes out on ``tx_data[7:0]``.
4. Set ``scan_en`` to 0 for the capture period, then to 1 for the next shift.
5. After the last unload, stop the tester clock, clear ``test_mode`` and reset
   the chip before normal operation.

``tx_spe``, ``tx_c1j1v1`` and the DS1 pins are not chain outputs, but their
registers sit in the chains, so they move during shift. Mask them unless your
patterns predict them.

Memory BIST
-----------

BIST runs March C- on all ten SRAMs at once, with data backgrounds of all zeros
and all ones. To run it:

1. Reset the chip, with ``clk`` at 100 MHz.
2. Raise ``bist_en``. The chip stops its lanes and the store, idles every SRAM
   port around the change of mode and starts the test.
3. Read the status on the transmit pins while ``bist_en`` is high:
   ``tx_spe`` is busy, ``tx_data[0]`` done, ``tx_data[1]`` fail and
   ``tx_data[5:2]`` the number of the first failing SRAM (Interface, section
   Memory BIST). ``tx_data[7:6]`` and ``tx_c1j1v1`` stay at 0. The status is
   registered on ``clk``, so strobe it against ``clk``.
4. Wait for done, at most 12,000 ``clk`` cycles (120 us) after ``bist_en`` rises.
   In the chip bench's run ``bist`` of the r17 sign-off, done came 10,254 cycles
   after ``bist_en`` rose.
5. Read fail and the SRAM number, lower ``bist_en`` and reset the chip.

BIST overwrites the contexts and the store, so normal operation after it must
start with a reset.

Spare cells
-----------

From release 1.3 the core holds islands of spare cells for a metal-only change.
Each island is two rows of 13 spares and four ``sg13g2_tielo`` cells (Design plan,
section Spare cells). Every input of a spare is tied low by a tie cell of its own
island, every output is open, and the cells are fixed, kept from repair and on no
scan chain. A spare flip-flop (``sg13g2_dfrbp_1``) therefore sits in reset with
its clock tied low and draws no clock power. The spares count in the release's
cell figures, its utilization and its power and IR figures.

An instance is named ``spare_II_CELL_K``, with the island number II, the cell
name without ``sg13g2_`` and a number within the island (``spare_07_nand2_2_1``).
The island's tie nets are ``spare_II_tie_K``. ``build/flow/spares_final.txt``
lists every spare of the final layout with its cell, island and place, and the
floorplan check holds the list to the places that the layout gave the spares.

A metal-only change may use them as follows.

* It changes Metal1 to Metal5, TopMetal1 and TopMetal2 and the vias between them
  (Via1 to Via4, TopVia1 and TopVia2). Every base layer stays as it is, and so do
  the cells, their places and the fill. The supply grid on TopMetal1 and
  TopMetal2 may be cut only where a wire must cross it, and must stay in one
  piece.
* To use a spare, cut its inputs from the island's tie nets and wire them to the
  new nets. The tie cells stay, and drive what is left.
* A spare flip-flop takes its clock from a leaf net of the clock tree of the
  group whose registers it joins, from a leaf buffer that drives fewer than eight
  pins, so that it stays within that group's skew. Its reset (RESET_B) goes on
  the reset net of its neighbours in the same domain, so that it clears and
  leaves reset with them, and bypasses reset in test mode as they do.
* A spare flip-flop is on no scan chain. In scan shift the flip-flops of group g
  take ``clk`` g stagger steps late, and a group-1 leaf clock comes at least
  2.9 ns after a group-0 leaf clock at the fast corner. A D input that comes from
  a register of an earlier group would change about 0.4 ns after that group's
  edge and miss hold at the spare by about 2.5 ns. Disable its D input in shift
  as the scan flip-flops' are: put the island's ``sg13g2_mux2_1`` in front of D,
  with the new logic on A0, the flip-flop's own Q on A1 and ``scan_en`` (from a
  buffer of the scan enable tree, ``scan_enable_*``, that drives fewer than eight
  pins) on S, so that it
  holds its state through shift.
* Its state is not observed in shift and not loaded by it, so in capture it is
  uncontrolled. Patterns must take it, and what its Q reaches in capture, as
  unknown.
* Time the change in every mode and corner, and run the sign-off with a
  ``[frozen]`` entry that starts from the release's final DEF and keeps
  ``base_layers``. The spares in use go under its ``except``, since the
  ``clock_tree`` item counts a flip-flop that joins a tree.

Process monitor keep-out
------------------------

A square of 200 um at the south-west corner of the core is reserved for the
process monitor, which is probed at wafer test. It spans x = 371.04 to 571.04
and y = 366.66 to 566.66 in die coordinates. The layout places no cell and no
row there and draws no wire on any layer from Metal1 to TopMetal2, and lane 3's
SRAMs stand east of it. The fill leaves it empty too, so the GDS holds no shape
there from Activ and GatPoly to TopMetal2, only the no-fill marks (datatype 23).
``make checks`` fails on any cell, row or routed wire of the final DEF in the
square and on any shape of the final GDS on those layers. Keep anything you add
to the die out of that square too.

Open items
----------

Release 1.0 is signed off: run r19 built commit 1ec8298 from a clean checkout,
and both its sign-off and the release sign-off passed. Release 1.1 is signed off too: run r22
built commit 9c2f0bc from a clean checkout, and both sign-offs and the release
sign-off of the ECO configuration passed. Release 1.2 is not signed off: run r27
built its layout again from a clean checkout with the bench of its sign-off, and
every check passed but the mutant bar, which the bench misses with 25 of 30
against 26 (README, section Releases). Its pins, timing and procedures are not
affected by that item. Release 1.2.1 is signed off: run r29 built commit c44a9f2
from a clean checkout, and both its sign-off and the release sign-off passed.
It has 1.2's pins, die, pads and procedures. Release 1.3 (commit e9a9f46, run
r32) is not signed off: every check of its sign-off passed but the mutant bar,
which the bench misses with 25 of 30 against 26 on the draw of its RTL (README,
section Releases). It has 1.2.1's pins, die, pads and procedures, with the
destuffer's re-centre of design review row B2 and the spare islands below; its
timing figures are in the README's targets table.

That bench found one fault of release 1.2, which release 1.2.1 fixes (design
review row B1). In release 1.2, a VT that takes a new pointer with NDF shortly
after it enters NORM, such that its generator ends its wait for 144 new bytes
and re-centres after the pointer word and before the new V5 is written, is sent
for one superframe with its V5 on a byte that the receive side did not mark, and
no further new pointer follows for that realignment. A line unit that follows
the transmit bus then takes one wrong superframe of that VT. A receive stream
that keeps its pointer for at least 0.7 ms after each entry into NORM avoids it
at the end of the wait. By the RTL the same can happen at any re-centre in that
window (a fill outside 16 to 272 bytes, or the sweep while the transmit side is
held), and at a re-centre 1 to 40 bytes after the new V5 is written if the
generator's NDF goes out within 40 bytes of it. In release 1.2.1 the write
phase keeps the old count until the new V5 is written, and the generator
re-centres 103 bytes before a new V5 written 1 to 40 bytes earlier, with a fill
of 104 to 143 bytes that justifications then bring back to the centre
(Interface, section Elastic store). The second case is fixed by that rule and
by the model's tests; no run shows it at the pins.

The destuffer has a like case, fixed in release 1.3 (design review rows B2, Q1
and Q2). A destuffer of release 1.2.1 that re-centres out of its fill window 1
to 143 bytes after a new V5 is written reads the bytes before that V5 on the new
count. All of them are read during the wait and preset that follow the
re-centre, while the channel sends ones, so the DS1 carries the same bits in
both releases. The preset's count of DS1 bits can differ by up to about 17 bits,
about 0.8% of the rate, on top of its own error; whether that can force a second preset was not measured.

A few checks were not run in full. None of them changes the pins, the timing or
the procedures above.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - run time of the chip bench
     - about 60 s one run after another in releases 1.0 and 1.1, 85 s with 1.2's first bench, about 100 s with the bench of its sign-off, 89 s in release 1.2.1's sign-off (run r29), 124 s in release 1.3's first sign-off (run r31) and 118 to 134 s in its release build (run r32), where the re-centre case takes run ``stuffing`` from 9.7 to 20.7 ms of simulated time
     - The sign-off asks for 40 s, and reports the excess as a note. Run
       ``uptime`` alone takes about 20 s to reach 2^21 core cycles of uptime
   * - the kit's extra DRC rules
     - passed on the 1.1 GDS in run r21, on the 1.2 GDS in run r26, on the 1.2.1 GDS in run r30 and on the 1.3 GDS in run r33; not run on 1.0's
     - They take half an hour alone on this die. Both decks leave out 1,347
       recommended pad exit markers inside the pad cells, where each bond pad
       meets its I/O cell
   * - antenna rules at the pad cells' inputs
     - not checked
     - The kit's LEF gives no gate area for the inputs of ``sg13g2_IOPadOut30mA``
       and the bond pad, so the sign-off cannot judge the nets into them
   * - VT state report during a stop of ``tx_clk``
     - a change of state while ``tx_clk`` is stopped is tested; a state that starts and ends in the stop is not
     - A state that starts and ends while ``tx_clk`` is stopped can be missed,
       as the Interface allows. Run ``tx_stop`` puts every VT in LOP while
       ``tx_clk`` is stopped and checks the report of the first frame built after
       it returns, but no run makes a state that ends within the stop
