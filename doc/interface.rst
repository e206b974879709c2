Interface
=========

flatiron-vtm takes one STS-1 from a receive telecom bus, re-times its 28 VT1.5
tributaries onto a transmit telecom bus, and desynchronizes the DS1 carried in
each VT1.5 onto a data and gapped-clock pin pair. This document gives what is
seen at the pins and in the configuration registers. It is written so that a
testbench can be built from it alone.

Release 1.2 behaves at the pins and in the registers exactly as release 1.1 in
normal operation and BIST. It gates the clocks of rarely loaded registers inside
the core, which lowers the power under the chip bench's workload, and changes no
pin, register, timing budget or procedure. Its scan chains have the same ports,
count and length as 1.1's, but the layout stitches them anew, so the test patterns
are those of 1.2's own chain order. Everything below that names release 1.1 holds
for 1.2.

Pins
----

All signal pads are 3.3 V I/O cells. Inputs use ``sg13g2_IOPadIn``, outputs
``sg13g2_IOPadOut30mA``.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 100 MHz in normal operation and BIST, 25 MHz tester pulses in scan
   * - ``rst_n``
     - in
     - async
     - chip reset, active low, at least 1 us
   * - ``test_mode``
     - in
     - static
     - scan test mode
   * - ``scan_en``
     - in
     - ``clk``
     - scan shift enable, used only while ``test_mode`` is 1
   * - ``bist_en``
     - in
     - async
     - memory BIST request
   * - ``rx_clk``
     - in
     -
     - receive bus clock, 6.48 MHz
   * - ``rx_data[7:0]``
     - in
     - ``rx_clk``
     - receive bus byte; scan-in of chain k on bit k in test mode
   * - ``rx_spe``
     - in
     - ``rx_clk``
     - the byte belongs to the STS-1 SPE
   * - ``rx_c1j1v1``
     - in
     - ``rx_clk``
     - C1, J1 and V1 markers
   * - ``tx_clk``
     - in
     -
     - transmit bus clock, 6.48 MHz
   * - ``tx_data[7:0]``
     - out
     - ``tx_clk``
     - transmit bus byte; BIST status in BIST mode; scan-out of chain k on bit k in test mode
   * - ``tx_spe``
     - out
     - ``tx_clk``
     - the byte belongs to the STS-1 SPE
   * - ``tx_c1j1v1``
     - out
     - ``tx_clk``
     - C1, J1 and V1 markers
   * - ``ds1_data[27:0]``
     - out
     - ``clk``
     - DS1 data of channel c
   * - ``ds1_clk[27:0]``
     - out
     - ``clk``
     - gapped DS1 clock of channel c

The modes are selected by three pins. Any other combination is not supported.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_en``
   * - normal operation
     - 0
     - 0
     - 0
   * - scan shift
     - 1
     - 1
     - 0
   * - scan capture
     - 1
     - 0
     - 0
   * - memory BIST
     - 0
     - 0
     - 1

Receive bus
-----------

Every input is sampled on the rising edge of ``rx_clk``. One byte arrives in
every ``rx_clk`` cycle, with no gaps, in the order of the STS-1 frame: 9 rows of
90 bytes, 810 bytes in 125 us. ``rx_spe`` is 1 on every byte of the
synchronous payload envelope (SPE, 87 columns of 9 rows, 783 bytes) and 0 on
transport overhead. The SPE may start anywhere, and the source handles the
STS-1 pointer, so ``rx_spe`` already accounts for H3 and justification bytes.

``rx_c1j1v1`` marks three bytes:

* C1: ``rx_c1j1v1`` = 1 with ``rx_spe`` = 0. The byte is C1 (J0), row 1,
  column 3 of the frame. The bytes of the frame are counted from it.
* J1: the first byte with ``rx_c1j1v1`` = 1 and ``rx_spe`` = 1 after C1. It is
  the first byte of the SPE (SPE row 1, column 1).
* V1: a second ``rx_c1j1v1`` = 1 with ``rx_spe`` = 1 in the same frame, on the
  SPE byte that directly follows J1. It is given only in the frame whose VT
  bytes in SPE row 1 are the V1 bytes, the first frame of the 500 us VT
  superframe.

J1 must not be the last SPE byte of a frame (row 9, column 90), because the V1
marker that follows it would then come after the next C1.

SPE bytes are numbered from J1: SPE column ``n`` = (count mod 87), SPE row =
(count div 87), both from 0. Column 0 is the STS-1 path overhead, columns 29
and 58 are fixed stuff, and the other 84 columns carry VT1.5s. The k-th VT
column (k = 0 to 83, in order, skipping 0, 29 and 58) belongs to VT ``k mod 28``.
Each VT gets 27 bytes a frame. Its first byte in SPE row 0 is V1, V2, V3 or V4
in frames 0, 1, 2 and 3 of the superframe. The other 26, and V3 on a negative
justification, are VT SPE bytes. On a positive justification the VT byte that
follows V3 in the frame order is a stuff byte and carries no payload.

The transport overhead byte F1 (row 2, column 3) carries configuration packets
(see `Configuration packets`_).

The bytes cross into the ``clk`` domain through a FIFO of four words, which the
core side empties as fast as they arrive. If the core side falls behind, for
instance while ``clk`` is stopped, the FIFO keeps the oldest four bytes and each
byte that finds it full is lost. A byte enters the FIFO on the ``rx_clk`` edge
after the one that sampled it, and the FIFO sees a read by the core side on the
third edge after the read.

.. list-table::
   :header-rows: 1

   * - core side
     - bytes lost
   * - reads the byte sampled on edge s - 1, then nothing until just after edge s + n
     - those sampled on edges s + 4 to s + n + 1, none for n of 2 or less

A lost byte is missing from the framer's count. F1 is then taken from the 90th
byte received after C1, whatever its ``rx_spe``, and the VT bytes of the rest of
the frame shift by the bytes lost, until the next C1 and J1. Each VT's V5 count
then stays off until its next realignment. From release 1.3.1 a pointer word that
repeats the pointer in use while the VT's byte count puts V5 elsewhere is taken as
one, so from the VT's next such word on its V5 is where the received pointer
puts it again. The destuffer follows that realignment, and the generator sends a new
pointer after it, since V5 moves.

Transmit bus
------------

All outputs change on the rising edge of ``tx_clk`` and are valid 12 ns after
it at the latest. One byte leaves in every ``tx_clk`` cycle, in a fixed frame
that the chip generates itself: the SPE is locked to the transport overhead,
J1 is at row 1, column 4, and ``tx_spe`` is 1 on columns 4 to 90 of every row.
While ``clk`` is stopped, the bytes in the transmit FIFO leave first. Once it is
empty, every ``tx_clk`` cycle carries ``0x00`` with ``tx_spe`` and ``tx_c1j1v1``
at 0. When ``clk`` runs again the frame goes on where it stopped, so that frame is
longer than 810 bytes.

.. list-table::
   :header-rows: 1

   * - byte
     - value
   * - C1 (row 1, column 3)
     - ``0x01``, with ``tx_c1j1v1`` = 1
   * - E1 (row 2, column 2)
     - number of packets rejected for a bad CRC, modulo 256
   * - F1 (row 2, column 3)
     - number of packets accepted, modulo 256
   * - D4 to D10 (rows 6 to 8)
     - VT state report, from release 1.1 (see `VT state report`_); ``0x00`` in release 1.0
   * - other transport overhead, D11 and D12 included
     - ``0x00``
   * - J1 (SPE column 0, row 0)
     - ``0x00``, with ``tx_c1j1v1`` = 1
   * - V1 marker
     - ``tx_c1j1v1`` = 1 on SPE column 1, row 0, in frame 0 of each superframe
   * - B3 (SPE column 0, row 1)
     - even parity over every bit position of the previous frame's SPE (BIP-8); ``0x00`` in the first frame after the core or the transmit side leaves reset, which has no previous frame
   * - C2 (row 2)
     - ``0x02``, VT-structured
   * - H4 (row 5)
     - ``0xFC`` + frame number in the superframe (0 to 3)
   * - other path overhead, fixed stuff columns
     - ``0x00``
   * - VT bytes
     - see `Pointer generation`_

The VT columns are numbered as on the receive bus.

DS1 outputs
-----------

Channel c (0 to 27) carries the DS1 of VT c. ``ds1_clk[c]`` is high for one
``clk`` cycle (10 ns) for every DS1 bit, and low otherwise. ``ds1_data[c]``
changes only together with a rising edge of ``ds1_clk[c]``, and holds the new
bit until the next one. A line unit samples ``ds1_data[c]`` on the falling edge
of ``ds1_clk[c]``. Both pins of a pair change within 12 ns of the rising
``clk`` edge at the pad, and within 2 ns of each other.

Channels are served by lanes. With 4 lanes of 7 slots (``CHANNELS_PER_LANE``,
see the design plan), channel c belongs to lane ``c div 7`` and is slot ``c mod
7`` of it. A lane visits one slot in each ``clk`` cycle in a fixed order, so
every channel steps exactly once every 7 cycles, and a channel's ``ds1_clk``
rises only on the cycles of its own step, a fixed residue modulo 7 from the end
of reset. One step adds the channel's frequency word to its 32-bit
phase accumulator, and a carry out of bit 31 sends one DS1 bit.

A disabled channel keeps both pins at 0. An enabled channel sends all ones
(DS1 AIS) while it is in its frequency preset, at the nominal rate, and from its
second step after its VT leaves the normal pointer state, at the rate it was
tracking (``F_nom`` plus the integrator, with the phase error taken as 0). Its
first step after the VT leaves that state may still send one payload bit.

A channel starts afresh when it is enabled and when its VT enters NORM. It then
sends ones while its store region takes 144 new bytes (0.69 ms), waits for its
lane's next window boundary (at most 2^W cycles) and counts for 2^W cycles.
The first DS1 payload bit therefore leaves at most 0.70 ms + 2 x 2^W x 10 ns
after the start, 3.32 ms at W = 17, and every bit after it is payload that was
received after the start.

Configuration packets
---------------------

Packets ride in the receive F1 byte, one byte a frame. A packet is four bytes in
four consecutive frames:

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - ``0x7E``, start
   * - 1
     - register address
   * - 2
     - register data
   * - 3
     - CRC-8 over bytes 1 and 2: polynomial x^8 + x^2 + x + 1, initial value 0, MSB first, no final inversion

The decoder hunts for ``0x7E`` in F1. A packet with a good CRC writes its
register and counts in the transmit F1 byte, and one with a bad CRC is dropped
and counts in the transmit E1 byte. The decoder also hunts again when 2^14
``clk`` cycles (164 us) pass without an F1 byte. A packet whose F1 bytes are
parted by a stop of ``rx_clk`` of more than about 39 us, or by a loss of the
receive frame, is therefore dropped and counted in neither E1 nor F1. A write to
an unused address is accepted and counted, and changes nothing. After a packet the decoder hunts again from
the next frame. F1 bytes in frames in which the receive domain is in reset are
not seen. A register write takes effect in the core within 4 us of the end of
the frame that carried byte 3.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - function
   * - ``0x00`` to ``0x03``
     - ``CH_ENABLE0`` to ``CH_ENABLE3``
     - 8, 8, 8, 4
     - all ones
     - enable of channels 0 to 7, 8 to 15, 16 to 23, 24 to 27
   * - ``0x04``
     - ``PRESET_WINDOW``
     - 5
     - 17
     - W, the preset window of 2^W ``clk`` cycles; values below 17 read as 17, above 24 as 24
   * - ``0x05``
     - ``LOOP_GAIN``
     - [3:0] ``kp``, [7:4] ``ki``
     - ``kp`` = 12, ``ki`` = 0
     - loop filter gains, as shifts
   * - ``0x06``
     - ``GEN_THRESHOLD``
     - 5
     - 4
     - generator justification threshold in bytes (1 to 31; 0 reads as 1)

Enabling a channel, or re-centring it, starts its frequency preset. Disabling it
stops its outputs at 0 at once.

Pointer interpretation
----------------------

V1 and V2 form a 16-bit pointer word: NDF bits N[3:0] in bits 15 to 12, size
bits in 11 and 10, and the 10-bit offset in bits 9 to 0, where the I bits are
9, 7, 5, 3 and 1 and the D bits 8, 6, 4, 2 and 0. The offset counts VT SPE
bytes from the byte after V2, and is valid from 0 to 103. A normal NDF is 0110
in at least three of four bits, an enabled NDF 1001 in at least three. The size
bits must be 11. Each VT is evaluated once a superframe, on its V2 byte.

.. list-table::
   :header-rows: 1

   * - received word
     - state
     - action
   * - all ones, third in a row
     - any
     - enter AIS
   * - enabled NDF, size 11, offset valid
     - any
     - new pointer at once, enter NORM, realign
   * - normal NDF, size 11, offset equal to the current pointer
     - NORM
     - no change, or realign if the VT's byte count puts V5 elsewhere (see `Receive bus`_)
   * - normal NDF, size 11, at least 3 of 5 I bits inverted against the current pointer, at most 2 D bits
     - NORM
     - increment: the stuff byte after V3 carries no payload, pointer + 1 modulo 104
   * - normal NDF, size 11, at least 3 of 5 D bits inverted, at most 2 I bits
     - NORM
     - decrement: V3 carries payload, pointer - 1 modulo 104
   * - normal NDF, size 11, valid offset, the same new value three times in a row
     - any
     - take the new pointer, enter NORM, realign
   * - anything else (invalid)
     - NORM
     - eighth in a row: enter LOP
   * - no receive frame for 4 frame times (rx_clk stopped, or receive domain in reset)
     - any
     - every VT enters LOP

An all-ones word short of the third in a row neither counts toward the eight
invalid words nor ends their run. While a VT is in LOP or AIS, nothing is written
to its store region. Realign means that the V5 byte at the new offset starts a
new alignment, and the store readers switch to it when they reach that byte (see
`Elastic store`_).

Elastic store
-------------

Each VT has a region of 288 bytes in the store. The pointer interpreter writes
every VT SPE byte of a VT in NORM to the next byte of its region, so the region
holds the VT SPE as a byte stream with V5 every 104 bytes, except across a
realignment. Two readers take bytes from each region in order: the pointer
generator and the VT's destuffer. A reader's fill is the number of bytes
between its read address and the write address, modulo 288, and its centre fill
is 144 bytes.

A reader re-centres by setting its read address to the write address minus 144
and its V5 count to match. The write side's V5 count is the old one until the V5
byte of a new pointer is written, so a reader that re-centres between a pointer
word and its V5 takes the old count (from release 1.2.1; earlier releases count
from the pointer word on, design review row B1). The generator makes one
exception, from release 1.2.1 too: if the V5 of a realignment that it has not reached was written 1 to 40
bytes before the re-centre, 144 bytes back would lie more than 103 bytes before
that V5, on bytes written with the old count. The generator then sets its read
address 103 bytes before that V5 instead, a fill of 104 to 143 bytes, so that the
first V5 it sends after the re-centre is the new one, and justifications bring
the fill back to the centre. From release 1.3 the destuffer's re-centre in
tracking counts each byte on the count that it was written with (section
Desynchronizer). When a VT enters NORM (after reset, LOP or AIS) the
bytes behind its write address are stale, so each reader instead sets its read
address to the write address and waits until the fill reaches 144 bytes. The
generator sends VT AIS and the destuffer sends ones meanwhile. On a realignment each reader keeps its old 104-byte
V5 count until its own read address reaches the new V5 byte, and counts from
there on. A realignment reaches the readers when its V5 byte is written, not
with the pointer word that carries it. If a second realignment reaches a reader
before the reader reaches the first V5, the reader takes only the later one. A
reader with a fill of f bytes therefore takes both V5 bytes of two new pointers
when the second V5 is written more than f bytes after the first. At the centre
fill this holds for new pointers in consecutive superframes whose second offset
exceeds the first by more than 40.

The store has two banks. Bank 0 holds VTs 0 to 13 and bank 1 VTs 14 to 27, so
the generator can meet lanes 0 and 1 on bank 0 and lanes 2 and 3 on bank 1.
Requests that meet in the store:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write and read of one word in one cycle
     - the read waits one cycle and returns the new data
   * - generator and destuffers on one bank in one cycle
     - one read is served a cycle, round robin in the order generator, lane 0, lane 1, lane 2, lane 3, starting after the requester served last on that bank and at the generator after reset; no reader is refused for more than 5 cycles
   * - context read of slot c and write-back of slot c - 7
     - different cycles by construction: slot c is written in cycle E7 and read again in E8

Pointer generation
------------------

Each VT leaves with its own pointer P (0 to 103), the offset of V5 from the byte
after V2 in the transmit superframe. V4 is sent as ``0x00``, V3 as ``0x00``
unless it carries payload. Once a superframe, at the V1 byte, the generator
compares its fill with the centre, 144 bytes:

* fill above 144 + threshold: negative justification. The pointer word of this
  superframe has its D bits inverted, V3 carries one payload byte, and P - 1 is
  sent from the next superframe.
* fill below 144 - threshold: positive justification. The pointer word has its
  I bits inverted, the byte after V3 is a stuff byte (``0x00``), and P + 1 is
  sent from the next superframe.
* no justification in the three superframes after one, nor in a superframe
  that carries NDF or the three after it.

One justification in four superframes moves a VT by one byte in 416, so the
generator follows a transmit clock that differs from the receive rate by up to
0.24%. A larger offset drives the fill out of its window and re-centres the
VT with NDF.

The pointer word has size bits 11 and NDF bits 0110, or 1001 for one superframe
after a new pointer. A new pointer is sent after each re-centre of the generator
and after each realignment that it reaches and that moves V5 off its count. A
realignment onto the byte that the generator already counts as V5 sends no new
pointer, for instance an enabled NDF with the offset in use, or a second NDF that
restores the V5 of the first before the generator reaches it. The generator
re-centres when its fill leaves 16 to 272 bytes, when the receive frame is lost,
and while the transmit side is in reset or its FIFO has stayed full for a whole
frame (810 bytes). A loss of the receive frame puts every VT in LOP within the
same 0.5 us, so one byte from the re-centred place can leave just before VT AIS.

A re-centre or a reached realignment takes effect on the next byte that the
generator reads. V5 in that superframe therefore need not lie where the pointer
word already sent put it, whether that word carried NDF or not, and also when it
waited in the transmit FIFO through a stop of ``tx_clk``. The new pointer with
NDF follows at the next V1.

A VT whose receive state is LOP or AIS leaves as VT AIS: all its bytes, V1 to V4
included, are ``0xFF``. When the VT enters NORM, VT AIS continues until the store
holds 144 new bytes of it (0.69 ms). The VT then carries store bytes behind the
all-ones V1 and V2 of that superframe until the next V1, which carries the new
pointer with NDF, so the transmit side carries the VT again within 1.2 ms.

VT state report
---------------

From release 1.1 every transmit frame reports the receive pointer state of each
VT (NORM, LOP or AIS, see `Pointer interpretation`_) in seven line overhead
bytes, D4 to D10. Release 1.0 sends these bytes as ``0x00``. Each byte carries
four VTs, two bits each:

.. list-table::
   :header-rows: 1

   * - byte
     - row, column
     - bits 7:6
     - bits 5:4
     - bits 3:2
     - bits 1:0
   * - D4
     - 6, 1
     - VT 0
     - VT 1
     - VT 2
     - VT 3
   * - D5
     - 6, 2
     - VT 4
     - VT 5
     - VT 6
     - VT 7
   * - D6
     - 6, 3
     - VT 8
     - VT 9
     - VT 10
     - VT 11
   * - D7
     - 7, 1
     - VT 12
     - VT 13
     - VT 14
     - VT 15
   * - D8
     - 7, 2
     - VT 16
     - VT 17
     - VT 18
     - VT 19
   * - D9
     - 7, 3
     - VT 20
     - VT 21
     - VT 22
     - VT 23
   * - D10
     - 8, 1
     - VT 24
     - VT 25
     - VT 26
     - VT 27

.. list-table::
   :header-rows: 1

   * - field
     - receive state
   * - ``01``
     - NORM
   * - ``10``
     - LOP
   * - ``11``
     - AIS
   * - ``00``
     - never sent in normal operation

A byte with every VT in NORM is ``0x55``, in LOP ``0xAA`` and in AIS ``0xFF``.
Since no field is ``00``, a 1.1 part never sends ``0x00`` in D4 to D10 in normal
operation. A host that reads ``0x00`` in D4 is connected to a 1.0 part, which has
no report.

Timing
~~~~~~

The core builds each transmit byte shortly before it leaves, and a report byte
carries the states of its four VTs as they stand at one ``clk`` edge of its build.
The four fields of one byte therefore always agree in time, while the seven bytes
of a frame are built at seven different times. A byte leaves at most 11 ``tx_clk``
cycles after its build, counted in edges of ``tx_clk`` itself. While ``tx_clk`` is
stopped, bytes built before the stop wait in the transmit FIFO and leave first when
it runs again.

Seen at the pins, take the ``rx_clk`` edge that writes a V2 byte into the receive
FIFO (the edge after the one that samples it) as its write edge:

* The VT's state changes no earlier than the write edge, and within 0.5 us of it.
* A report byte that leaves on or before the write edge carries the old state.
* A report byte that leaves on a ``tx_clk`` edge 11 or more edges after the
  0.5 us have passed carries the new state, until the next change.
* The loss of the receive frame puts every VT in LOP between 50,000 and 50,050
  ``clk`` cycles (500.0 to 500.5 us) after the write edge of the last C1. A V2 or
  C1 that is sampled just before ``rx_clk`` stops, with no edge after it, has its
  write edge on the first edge after ``rx_clk`` runs again, and reaches the core
  only then.

Each VT's byte is sent once a frame, so a state that holds for at least 821
``tx_clk`` cycles (one frame and 11 cycles) while ``tx_clk`` runs is shown in at
least one frame, at the latest 821 cycles after the 0.5 us have passed. A shorter
state can be missed, for instance a LOP while ``tx_clk`` is stopped, or a loss of
the receive frame that ends with a new pointer in the next frame.

After reset and in other modes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - report
   * - first frame after a pin reset with ``tx_clk`` running as the core leaves reset, and after the core leaves a reset alone
     - every VT in LOP (``0xAA`` in all seven bytes)
   * - first frame after the transmit side leaves reset later than the core (a reset of the transmit side alone, or ``tx_clk`` stopped as ``rst_n`` rises)
     - the states at the build of each byte
   * - receive side in reset alone (``rx_clk`` stopped as ``rst_n`` rises)
     - every VT in LOP, since the core left reset with every VT in LOP and receives nothing
   * - ``rx_clk`` stopped in mid-traffic
     - the states held before the stop, then every VT in LOP by the rule above
   * - receive bytes resume
     - each VT in LOP until its pointer is found, then NORM (or AIS) by the rules above
   * - memory BIST
     - no frame: the transmit pins carry the BIST status. Normal operation after BIST starts with ``rst_n``.
   * - scan test mode
     - no frame: ``tx_data`` carries the chain tails, and ``tx_spe`` and ``tx_c1j1v1`` move without marking a frame

Every VT starts in LOP after the core's reset. The earliest NORM is on the VT's
first V2, by an enabled NDF, at least 812 receive bytes after the first C1 that
reaches the core. D10 of the first transmit frame leaves about 630 ``tx_clk``
cycles after the core's release, so the first frame always shows LOP, and frame 1
can already show NORM.

Desynchronizer
--------------

A destuffer reads its VT's SPE bytes in order and extracts the DS1 bits of the
asynchronous VT1.5 mapping. In a 104-byte superframe, byte q of each 26-byte
subframe s is:

.. list-table::
   :header-rows: 1

   * - q
     - subframe 0
     - subframes 1 and 2
     - subframe 3
   * - 0
     - V5
     - J2, Z6
     - Z7
   * - 1
     - ``R R R R R R I R``
     - ``C1 C2 O O O O I R``
     - ``C1 C2 R R R S1 S2 R``
   * - 2 to 25
     - 8 I bits
     - 8 I bits
     - 8 I bits

Bits are listed from bit 7. S1 carries a DS1 bit when at least two of the three
C1 bits of the superframe are 0, and S2 when at least two of the C2 bits are 0.
A superframe therefore carries 771 to 773 DS1 bits, 772 at the nominal rate.

A DS1 source holds 1.544 Mb/s within ±50 ppm (ITU-T G.703, the 1544 kbit/s
interface) or ±32 ppm (ANSI T1.102, DS1). The chip takes a DS1 within ±130 ppm
of 1.544 Mb/s in each VT1.5.

The loop filter runs once a step for each enabled channel:

* phase error ``e`` = 8 x fill - 1152, a signed number of bits, where fill is
  the destuffer's fill in bytes, from the next byte it will read to the next
  byte to be written;
* integrator ``I`` (signed, 32 bits, 8 fraction bits) += ``e`` x 2^ki, held at
  its 32-bit limits;
* frequency word ``F`` = ``F_nom`` + (``I`` >> 8, arithmetic) + ``e`` x 2^kp,
  modulo 2^32;
* phase ``A`` += ``F``; a carry out of bit 31 sends the next DS1 bit.

``F_nom`` is 1.544 MHz x ``CHANNELS_PER_LANE`` x 10 ns x 2^32 rounded,
464200065 at 7 slots. The reset gains (``kp`` = 12, ``ki`` = 0) give a loop
natural frequency of about 2.2 Hz with a damping ratio of about 0.5, and move
the DS1 rate by about 71 ppm for one byte of fill error. Bits arrive a byte at a
time and overhead bytes carry none, so the count of a 2^17-cycle window lies
within about 3.5 bytes of the true rate (-1.4% to +0.9%). 2^17 cycles is the
shortest window whose worst start the loop absorbs at 4 lanes without a
second preset, with the fill peaking 2 bytes inside its window. At 3 lanes one
byte of fill error moves the rate by 49 ppm instead of 71, and the worst start
can take a second preset about 64 ms later.

Frequency preset. When a channel is enabled or re-centred, it waits for the next
window boundary of its lane (a count of ``clk`` cycles from the core's release
whose low W bits are all 0), then for 2^W cycles its destuffer reads whenever its
fill is above 144 bytes and counts the DS1 bits that it extracts. During the preset the
channel sends ones at ``F_nom``, and the fill window is not checked. At the
end, with ``count`` the number of bits, ``I`` = (``CHANNELS_PER_LANE`` x ``count`` x 2^(32 - W) -
``F_nom``) x 2^8, held at its 32-bit limits, and the phase is kept. The window then applies: a fill
outside 32 to 256 bytes re-centres the destuffer and presets the channel again.

Re-centre. From release 1.3 a re-centre out of the fill window gives every byte
the superframe position on which the write side wrote it. The read address
becomes the write address less 144 bytes (R). A realignment that the destuffer
has not yet reached (its V5 at address A) is kept when A lies after R in read
order, and the bytes from R to A are read on the old count, so a new V5 written
1 to 143 bytes before the re-centre starts the new superframe where it was
written. Distances are taken in read order from the read address P, modulo
288, before any modulo 104, so you cannot compare the addresses directly
(288 is not a multiple of 104). With ``own`` the position of the byte at P:

.. list-table::
   :header-rows: 1

   * - case
     - read address
     - position of the byte at the read address
   * - no realignment outstanding
     - R
     - write side's V5 count less 40, modulo 104
   * - fill above 256, (A - P) mod 288 > (R - P) mod 288
     - R, realignment kept
     - (``own`` + (R - P) mod 288) mod 104
   * - fill above 256, (A - P) mod 288 <= (R - P) mod 288
     - R, realignment taken as reached
     - (R - A) mod 288 mod 104
   * - fill below 32, realignment outstanding
     - R, realignment kept
     - (``own`` - (P - R) mod 288) mod 104
   * - fill below 32, a V5 already read at A' after R
     - A'
     - 0

A fill below 32 moves the read point back by 113 to 144 bytes. Where the
destuffer has already read the V5 of a realignment (A') that lies after R, the
bytes before A' carry an older count that the destuffer no longer holds, so it
re-centres no earlier than A' and starts there at position 0. Its fill is then
below 144 bytes, and it reads nothing until the fill exceeds 144 bytes, as in
every preset, so the re-centre does not repeat. The destuffer remembers a V5
that it has read for 208 bytes, more than the 144 bytes that a re-centre can
move back. In every case the channel presets again as above.

Re-centre in tracking. A re-centre slips the DS1. From the re-centre to the end of
the preset that follows it the channel sends ones, and its destuffer stays 144 bytes
behind the write address, since it reads whenever its fill is above 144 bytes. The
first bit after the ones therefore comes from about 144 bytes behind the write
address at the end of the preset, and every bit after it is the next payload bit of
the VT, in order. The bits in between are dropped. With f the fill at the re-centre
and n the number of bytes written from the re-centre to the end of the preset:

.. list-table::
   :header-rows: 1

   * - quantity
     - bound
   * - ones
     - from the re-centre to the end of the preset, at least 2^W cycles
   * - bytes whose bits are dropped
     - f - 144 + n, within 2 bytes for bits read but not yet sent
   * - n
     - the bytes of 2^W to 2^(W+1) cycles, 272 to 551 at W = 17 (104 bytes a superframe, 105 with a negative justification)
   * - bits dropped at W = 17
     - at most those of 696 bytes, 5,568 bits at 8 bits a byte

Since n is at least 272 bytes and f - 144 at least -144, a re-centre never repeats a
bit. This holds wherever the re-centre falls against a new pointer. The bytes from
the re-centred read address to a new V5 written k bytes before the re-centre (144 - k
bytes, k from 1 to 143) are read during the wait and the preset, so their superframe
position can change the preset's count, but no bit that is sent.

Memory BIST
-----------

With ``bist_en`` high the chip stops the lanes and the store, idles every macro
port for one cycle on each side of a change of its BIST enables, and runs March
C- on all ten macros at once, writing on port A and reading on port B, with
data backgrounds of all zeros and all ones. BIST overwrites the contexts and
the store, so normal operation after BIST starts with ``rst_n``. A reset ends
BIST at once. It clears the BIST enables without idle cycles and may disturb the
SRAM contents, which the chip writes again before it reads them.

.. list-table::
   :header-rows: 1

   * - pin
     - meaning while ``bist_en`` is 1
   * - ``tx_data[0]``
     - done
   * - ``tx_data[1]``
     - fail: at least one macro failed
   * - ``tx_data[5:2]``
     - number of the first failing macro (0 and 1 the store banks, 2 + 2g and 3 + 2g the phase and integrator contexts of lane g), 0 if none
   * - ``tx_data[7:6]``
     - 0
   * - ``tx_spe``
     - busy
   * - ``tx_c1j1v1``
     - 0

The status is registered on ``clk`` and reaches the pins one ``clk`` period
later. BIST finishes within 12,000 ``clk`` cycles of ``bist_en`` rising. The DS1
pins carry no status. Every ``ds1_clk`` and ``ds1_data`` pin goes to 0 within 20
``clk`` cycles of ``bist_en`` rising and stays 0 until ``rst_n``.

Reset
-----

``rst_n`` low resets every register at once. Each of the three clock domains
(``clk``, ``rx_clk``, ``tx_clk``) leaves reset two of its own rising edges after
``rst_n`` rises, so a domain whose clock is stopped while ``rst_n`` rises stays in
reset alone until its clock runs again. Hold ``rst_n`` low for at least 1 us,
which covers four periods of each bus clock. A domain in reset alone has the
same minimum: it has taken the reset during the 1 us of ``rst_n`` low, whether or
not its clock ran then, and it may leave reset at any time after ``rst_n`` rises.
It leaves on the second rising edge of its own clock once that clock runs.

Each domain can be in reset alone. The core is, for instance, on a board whose
core oscillator settles after the bus clocks, and when ``clk`` stops through a
reset in mid-traffic.

.. list-table::
   :header-rows: 1

   * - domain in reset alone
     - what the rest of the chip does
     - after it leaves reset
   * - receive
     - no receive bytes reach the core; after 4 frame times every VT is in LOP, the transmit bus carries VT AIS and every enabled DS1 sends ones
     - the first byte that reaches the core is the one sampled on the third ``rx_clk`` edge after ``rst_n`` rises, and the core finds frames and pointers again by the rules of `Pointer interpretation`_
   * - transmit
     - the transmit FIFO is held empty and the outputs are 0; every generator read address follows its write address at the centre
     - the transmit frame starts again at A1 of frame 0 of the superframe, with B3 = ``0x00``, and every VT in NORM sends a new pointer with NDF
   * - core
     - every transmit pin and every DS1 pin is 0, the transmit FIFO is held empty, and the receive side drops every byte, so F1 packets in those frames are not seen
     - every core register starts from its reset value, as after a pin reset: see `After the core leaves reset`_

Neither FIFO accepts a word while either of its sides is in reset. The receive
writer never waits for a reader.

After the core leaves reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same holds after a pin reset, and after the core leaves a reset alone while
both bus clocks run:

* The registers hold their reset values: every channel is enabled, ``PRESET_WINDOW``
  is 17, and the E1 and F1 counts start from 0.
* The first receive byte that reaches the core is the one sampled on the third
  ``rx_clk`` edge after ``rst_n`` rises, or on the second ``rx_clk`` edge after the
  core leaves reset, whichever is later. The framer waits for the next C1, J1 and V1, and
  every VT starts in LOP and enters NORM by the rules of `Pointer interpretation`_.
* The transmit frame starts at A1 of frame 0 of the superframe, with the V1 marker,
  once the transmit side is out of reset and sees the core out of reset, two
  ``tx_clk`` edges after the core's release. After a reset of the core alone its C1
  leaves within 10 ``tx_clk`` cycles of the core's release. The first frame
  carries B3 = ``0x00``. With ``tx_clk`` running as the core leaves reset, it also
  carries E1 = F1 = 0, VT AIS in every VT and, from release 1.1, every VT in LOP in
  the state report. If the transmit side leaves reset later, the first frame
  carries the counts, the VT states and the pointers of that time. A VT that enters NORM
  sends VT AIS until its store region holds 144 new bytes, then store bytes, and its
  new pointer with NDF at the next V1 (within 1.2 ms of entering NORM).
* Every DS1 channel sends ones at ``F_nom``, each on its step residue counted
  from the core's release, and starts afresh when its VT enters NORM, so its first
  payload bit leaves within 3.32 ms of that at W = 17 (see `DS1 outputs`_).

Scan
----

In scan shift, chain k (0 to 7) shifts in from ``rx_data[k]`` and out on
``tx_data[k]``. The registers fall into four clock groups, and in shift group g
takes ``clk`` g delay steps late (at least 2.9 ns a step at the fast corner), so
the DS1 pins of lane g change one group step after those of lane g - 1. In
capture every group takes ``clk`` directly. In test mode the receive and
transmit bus registers run on groups 0 and 3, so ``tx_spe`` and ``tx_c1j1v1``
keep moving while ``tx_data`` carries the chain tails. The tester drives ``clk`` with a 10 ns pulse every 40 ns,
changes inputs 30 ns after the rising edge and strobes outputs at 36 ns.
