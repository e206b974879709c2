Design plan
===========

flatiron-vtm is a flat pad-ring chip: the top ``flatiron_vtm`` holds the 97
pads and the core ``vtm_core``. The core runs on one 100 MHz clock ``clk``, and
two small dual-clock FIFOs take bytes from and to the 6.48 MHz bus clocks.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LANES``
     - 4 (3 to 6)
     - desynchronizer lanes
   * - ``CHANNELS_PER_LANE``
     - max(7, ceil(28 / LANES)), 7 at 4 lanes
     - slots a lane visits in turn
   * - ``F_NOM``
     - round(1.544e6 x CHANNELS_PER_LANE x 10e-9 x 2^32), 464200065 at 4 lanes
     - nominal DS1 frequency word

Channel c is slot ``c mod CHANNELS_PER_LANE`` of lane ``c div
CHANNELS_PER_LANE``. Slots without a channel (c >= 28) are never enabled.

Units and their connections
---------------------------

The core-side units share one reset ``rst_core_n`` and the clock of their scan
group (``clk_group[g]``, all equal to ``clk`` outside scan shift). Port names
below are those of the RTL.

rx_bus_if
  rx_clk side: ``rx_data``, ``rx_spe``, ``rx_c1j1v1`` registered on
  ``rx_clk``, written every cycle into a 4-deep FIFO of 10-bit words with Gray
  pointers. Core side: ``rx_valid`` (one cycle a byte), ``rx_byte[7:0]``,
  ``rx_byte_spe``, ``rx_byte_mark``. The writer never waits: a word that finds
  the FIFO full is dropped. Neither side moves while either side's reset is
  asserted (each side's reset state is passed to the other through
  ``sync_2ff``).

rx_framer
  From the byte stream: ``frame_start`` (C1), ``f1_valid`` with the byte,
  ``vt_valid`` with ``vt_index[4:0]``, ``vt_row[3:0]``, ``vt_frame[1:0]``
  (frame number in the superframe), ``vt_first`` (first byte of the VT in SPE
  row 0, that is V1 to V4), the byte itself, and ``rx_live`` (a receive frame
  was seen within the last 4 frame times, 50,000 cycles).

packet_decoder, config_regs
  F1 bytes to register writes (``cfg_write``, ``cfg_addr[7:0]``,
  ``cfg_data[7:0]``), the accepted and rejected counters for the transmit
  overhead, and the registers: ``ch_enable[27:0]``, ``preset_window[4:0]``
  (clamped 17 to 24), ``gain_kp[3:0]``, ``gain_ki[3:0]``,
  ``gen_threshold[4:0]``.

vt_pointer_interp
  28 pointer state machines with their state in registers, store writes on port
  A (``wr_valid``, ``wr_vt[4:0]``, ``wr_addr[8:0]`` in the region, ``wr_byte``),
  and to both readers: ``vt_ok[27:0]`` (state NORM), ``wr_ptr[28][9]`` (next
  address to write), ``wr_phase[28][7]`` (superframe position of the next byte
  to write, 0 = V5), and the realignment event ``realign_valid``,
  ``realign_vt``, ``realign_addr[8:0]`` (address of the new V5 byte), given
  when that byte is written.

elastic_store
  Two ``sram_2p_1024x32`` banks, VT 0 to 13 in bank 0 and 14 to 27 in bank 1,
  72 words a VT: word ``(vt mod 14) x 72 + addr div 4``, byte lane ``addr mod
  4`` by the bit mask. Port A writes. Port B reads for ``1 + LANES``
  requesters (0 the generator, 1 + g lane g), each with ``req``, ``req_vt``,
  ``req_addr[8:0]``, ``gnt`` (one cycle) and, a fixed 3 cycles after ``gnt``,
  ``rdata_valid`` and ``rdata[7:0]``. Round robin per bank; a read of the word
  being written in the same cycle is held one cycle. Read data is registered at
  the macro pins with no logic in front.

vt_pointer_gen
  Transmit frame counters, 28 read addresses, pointers and justification, the
  path overhead and B3; pushes ``{mark, spe, byte}`` into the transmit FIFO when
  it is not full. Inputs: ``tx_full``, ``tx_side_reset`` (the transmit domain is
  in reset, synchronized), ``rx_live``, counters for E1 and F1.

tx_bus_if
  8-deep FIFO of 10-bit words into ``tx_clk``, output registers, and the output
  muxes: scan-out in test mode, BIST status in BIST mode.

desync_lane
  ``CHANNELS_PER_LANE`` destuffers, the shared loop filter, the two context
  macros (``u_ctx_phase``, ``u_ctx_integ``, ``sram_2p_256x32``) with their BIST
  engines, and the lane's store requester. Outputs for ``ds1_out``:
  ``step_valid``, ``step_slot``, ``step_carry``, ``step_bit``, all from the E6
  register stage.

ds1_out
  One instance a lane, beside its pads: ``ds1_clk`` and ``ds1_data`` registers
  of the lane's channels, loaded from the E6 stage.

mbist_ctrl, mbist_engine
  ``mbist_ctrl`` synchronizes ``bist_en``, raises ``bist_stall`` to the lanes
  and the store, sequences the idle cycles around the BIST enables, starts all
  engines and collects ``done`` and ``fail``. One ``mbist_engine`` stands beside
  each macro, in the unit that holds it.

test_ctrl, clock_stagger
  Mode decode, reset synchronizers for the three domains with their bypass in
  test mode, the bus clock muxes, and the four group clocks.

Context loop
------------

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - E0
     - the slot counter drives A_ADDR of both context macros
   * - E1
     - the macros sample the read address
   * - E2
     - phase and integrator registered at the macro pins
   * - E3
     - phase error from the destuffer's fill, shifted by ``ki`` and ``kp``
   * - E4
     - integrator updated (during the preset: the bit count)
   * - E5
     - frequency word
   * - E6
     - phase plus frequency; the carry goes straight into the channel's DS1 output register, and the write-back data is registered
   * - E7
     - the macros write on port B; the same slot is read again at E8

Clock groups
------------

.. list-table::
   :header-rows: 1

   * - group
     - units
   * - 0
     - lane 0 and its DS1 outputs, rx_bus_if (core side), rx_framer, packet_decoder, config_regs, test_ctrl
   * - 1
     - lane 1 and its DS1 outputs, vt_pointer_interp
   * - 2
     - lane 2 and its DS1 outputs, vt_pointer_gen
   * - 3
     - lane 3 and its DS1 outputs, elastic_store, tx_bus_if (core side), mbist_ctrl

The receive and transmit bus registers take ``clk_group[0]`` and
``clk_group[3]`` in test mode through ``clock_mux``.

Sizing
------

Four lanes is the only value that gives both the ten SRAMs of the requirements
and a 7-cycle step. At 3 lanes a lane has 10 slots and a channel steps every
100 ns, which misses the throughput target. At 5 and 6 lanes the step stays at
7 cycles, and each lane adds two context macros. The RTL builds at 3 to 6
lanes, and the chip is built at 4.

One step adds about 0.108 of a DS1 bit (1.544 MHz x 70 ns), so the phase
accumulator carries every 9 or 10 steps and a DS1 clock pulse never comes
closer than 63 cycles to the one before.

The first synthesis gave 35,829 logic cells (run r01), 16% above the planned
31,000. The difference is the lanes' 32-bit pipeline registers and the
per-channel destuffer state. Sign-off allows 1.5 times the locked ceiling.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - how it is met
   * - context read to write-back
     - 7 cycles
     - E0 to E7 by construction; the slot is read again in E8
   * - context macro read data
     - 5.3 ns of 10 at the slow corner
     - registered at the macro pins with no logic in front
   * - store bank read data
     - 7.5 ns of 10 at the slow corner
     - registered at the macro pins with no logic in front
   * - accumulator carry to ``ds1_clk``
     - one cycle
     - the E6 adder's carry is the D input of the DS1 register
   * - receive bus
     - 70 ns input delay, 2 ns hold, against ``rx_clk`` at the pad
     - one register stage on ``rx_clk`` beside the west pads
   * - transmit bus
     - 12 ns from ``tx_clk`` at the pad
     - output registers on ``tx_clk`` beside the east pads
   * - DS1 pins
     - 12 ns from ``clk`` at the pad, pair skew 2 ns
     - both pins of a pair leave registers of ``ds1_out`` clocked together; the pair skew is measured at the pads

A DS1 output spends about 4.6 ns in its 30 mA pad driving the 10 pF board load,
so with a clock insertion of at most 3.5 ns and a clock-to-output of about
0.5 ns, some 3.4 ns of the 12 ns remain for the wire from the register to the
pad.

The layout repairs to margins that come from comparing its own timing with the
sign-off's, endpoint by endpoint, over the sign-off's 200 worst setup endpoints
of one layout (run r08, ``make slack-gap``):

.. list-table::
   :header-rows: 1

   * - timing of the layout
     - kinder than sign-off by at most
     - margin
   * - extracted, one capacitance model for every corner
     - 0.394 ns
     -
   * - extracted, capacitance scaled by 1.12 at the slow and 0.88 at the fast corner as sign-off does
     - 0.009 ns (setup), 0.012 ns (hold)
     - 0.03 ns setup and 0.06 ns hold on the routed design
   * - global routes, the platform's wire values
     - 1.909 ns
     -
   * - global routes, wires estimated from the extraction rules
     - 0.155 ns
     - 0.2 ns setup from placement to global routing

The large gaps all come from long nets driven by small cells, whose
capacitance the platform's wire values halve and whose delay grows most with
the slow corner's scaling. Hold keeps the 0.039 ns of sign-off's fast corner
in r08 on top of its 0.012 ns gap. A repair stage on the routed design times it
as sign-off does and mends what misses these margins before fill.

Floorplan
---------

The die is square. The pad ring needs 25 pads of 80 um and two 180 um corners
on its longest side, plus a 70 um bond pad outside each pad cell (the kit's pad
cells have no bond opening) and 70 um for the seal ring. The core is sized for
54% utilization with the macros: 1.30 mm2 of macros and 0.78 mm2 of cells at
scan-flop size give a core of about 1,968 um a side, and the die is 2,710 um a
side (7,344,100 um2). The outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - side
     - pads in order
   * - west, north to south
     - DS1 pair 0; ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``bist_en``, ``rx_clk``, ``rx_data[7:0]``, ``rx_spe``, ``rx_c1j1v1``; 2 VDD and 2 VSS among them; DS1 pair 27
   * - north, west to east
     - DS1 pairs 1 to 10; 1 VDD, 1 VSS, 1 IOVDD, 1 IOVSS
   * - east, north to south
     - DS1 pairs 11 to 13; ``tx_clk``, ``tx_data[7:0]``, ``tx_spe``, ``tx_c1j1v1``; 1 VDD and 1 VSS; DS1 pairs 14 to 16
   * - south, east to west
     - DS1 pairs 17 to 26; 1 VDD, 1 VSS, 1 IOVDD, 1 IOVSS

Lane g sits in the quadrant of its DS1 pads: lane 0 north-west, 1 north-east,
2 south-east and 3 south-west. Its two context macros face each other across a
channel that holds the lane's pipeline, because all macro pins are on one long
edge. The two store banks face each other across the central channel that
holds the store ports and arbiter, with the pointer interpreter west of them
and the generator east. A 200 um x 200 um placement and routing keep-out stays
clear in the south-west core corner for the process monitor, so lane 3's
macros stand east of it. Macros keep a 40 um halo, and soft blockages keep the
mouths of the channels free of cells.

Signals route on Metal1 to Metal5. The core ring and mesh run on TopMetal1
(vertical) and TopMetal2 (horizontal), the kit's preferred directions, and
horizontal Metal5 straps over each SRAM cross its vertical Metal4 supply pins.

Every 800 um window needs 25% of each metal. The kit's metal fill lays its
squares on a fixed grid and leaves about half the room between routed wires
empty, which left the windows over the store banks and lanes at 22 to 24% of
Metal2 to Metal5 (run r08). The GDS step then adds squares of 1 um, 0.42 um
from wires and other fill, on three offset grids in every window under 27%.

Spare cells
-----------

The core holds islands of spare cells for a later metal-only change. Every
island has the same mix, and its own tie cells hold every input low:

.. list-table::
   :header-rows: 1

   * - cell
     - in each island
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_inv_2``
     - 2 each
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_buf_4``
     - 1 each
   * - ``sg13g2_dfrbp_1``
     - 2
   * - ``sg13g2_tielo``
     - 4, for 28 inputs at the kit's fanout limit of 8

The spares are about 2% of the logic cells. Release 1.2.1's netlist has 36,204
cells besides buffers and ties, and 2% of it is 724, so at 13 spares an island
the chip needs about 56 islands. The count is held to 54 to 60 islands, which
is 702 to 780 spares.

Every register must have an island within 150 um, along a Manhattan path that
goes around the macros. The path is measured to the island's nearest cell. In
open logic one island then serves a square turned on its corner, of
2 x 150 x 150 = 45,000 um2. The registers fill about 1.75 mm2 of the core
(counted in squares of 50 um): the interpreter west of the store, the generator
east of it, the columns between the lanes north and south of it, and the
channels. Tiled exactly, that needs 39 islands. The macros' halos, the core edge
and the keep-out cut those squares short, and a cover of the placed registers of
release 1.2.1's netlist needs 58 islands, no fewer than 55 by the cover's own
bound, so the islands stand about 200 um apart. Measured to an island's centre
instead, a trial on the same netlist found no cover under 61 islands, and the
cover's bound allowed none under 60, so the nearest cell is the measure.

The lane channels hold the lane pipelines and the store channel the store
ports, so each gets three island sites of its own, evenly along its middle. A
lane channel is 703 um long and 135 um between its macros, with rows only in the
middle 55 um, between the halos. Its sites stand 234 um apart, so no row of the
channel is more than 117 + 27 = 144 um from a site. The store channel is
686 um long and the same height, with sites 229 um apart.

An island is two rows of 35.04 um, that is 73 vertical tracks of Metal2 and
Metal4 (pitch 0.48 um) and 18 horizontal tracks of Metal3 and Metal5 (pitch
0.42 um). Its four tie nets took 128 um of wire in the routed layout. A lane
channel has 321 horizontal tracks on each horizontal layer and 1,464 vertical
tracks on each vertical layer, about 850,000 um of track on Metal2 to Metal5, of
which the three islands' tie nets take 384 um. Their cells take 795 um2 of the
channel's 38,700 um2 of rows (2%).

On release 1.2.1's netlist the islands went as follows, the interpreter and
generator most:

.. list-table::
   :header-rows: 1

   * - region
     - islands
   * - interpreter, west of the store
     - 19
   * - generator, east of the store
     - 16
   * - between lanes 0 and 1, north of the store
     - 5
   * - between lanes 3 and 2, south of the store
     - 3
   * - each lane channel and the store channel
     - 3 each, 15 in all

No island lies in the process monitor keep-out or within a halo of it. Release
1.3's own netlist took 59 islands, 767 spares and 236 tie cells, with every
register within 140 um of an island's nearest cell (155 um of its centre) and
three islands in each lane channel and the store channel (run r31). That leaves
one island below the limit of 60, so an RTL change that spreads the registers
further can stop the spare stage.

Clocking
--------

``clk`` enters on the west. ``clock_stagger`` stands beside its pad and makes
the four group clocks, and each group clock runs on its own trunk to the core
centre, where its tree starts. The trunks are sized so that the four groups
reach their registers within 40 ps of each other in normal operation. The SRAM
clock pins hang on the register trees beside the macros.

In scan shift group g is ``clk`` delayed by g steps. One step is a line of 13
delay cells, which delays the rising edge by 3.25 ns at the fast corner and 7.6 ns
at the slow corner in the routed layout of release 1.2.1.

The requirements ask for 2.0 ns between the rising edges of neighbouring groups at
their registers, at 5% on-chip variation. For every register A of group g and B
of group g+1, ``make checks`` takes the early arrival at B less the late arrival at
A, each derated 5% over its whole path from the ``clk`` port, and adds back the late
less early arrival at the last pin that both clock paths share. That pin is the
shift gate's output for groups 0 and 1, and the last cell of line g for the others,
where line g+1 and group g's multiplexer input part. The pad, the shift gate and
the g lines ahead of it therefore do not count against the separation, which is

.. code-block:: text

   early(L[g+1] + T[g+1]) - late(M[g] + T[g])

with L[g+1] the delay from the parting pin through line g+1 and its group
multiplexer, M[g] the delay from the parting pin through group g's multiplexer, and
T the tree insertion from a multiplexer output to the registers (the earliest in
group g+1, the latest in group g). In release 1.3's layout the closest pair at the
fast corner is groups 0 and 1, between the receive bus register ``wr_gray[0]``
(latest in group 0) and a lane register (earliest in group 1), with these terms:

.. list-table::
   :header-rows: 1

   * - term
     - in the separation
   * - L[1], from the shift gate through line 1 and group 1's multiplexer, derated early
     - +3.142 ns
   * - earliest tree insertion of group 1, T[1], derated early
     - +0.700 ns
   * - M[0], from the shift gate through group 0's multiplexer, derated late
     - -0.113 ns
   * - latest tree insertion of group 0, T[0], derated late
     - -0.945 ns
   * - separation
     - 2.784 ns

Groups 1 to 2 give 2.858 ns and groups 2 to 3 give 2.793 ns at the fast corner, and
every pair gives at least 6.556 ns at the slow corner. The line sets the
separation, and group g's multiplexer and the two trees take about 0.36 ns from
it. The group skew limit of 0.6 ns does not by itself protect the separation.

Group 3 also bounds the step from above. At the slow corner its registers see the
rising edge 24.2 to 27.2 ns after the ``clk`` pad edge with the derates, and its
registers at the output pins meet the tester's 36 ns strobe with 2.10 ns of setup
slack in sign-off (``u_mbist_ctrl.bist_mode`` to ``tx_spe``). A 14th cell in each
line would make group 3 three cells later, about 1.8 ns at the slow corner, and
leave about 0.3 ns of that slack, so the step was not made longer. The delay cells
pass a falling edge more slowly than a rising one, and the pulse widens along the
lines. Group 3's falling edge reaches its registers 37.2 to 37.7 ns after the pad
edge without derates, after the strobe.

The bus registers take groups 0 (receive) and 3 (transmit) in test mode through
the bus clock multiplexers and the small trees that the bus clocks need in
normal operation. The multiplexer's test input taps its group's path from the
stagger multiplexer to the registers at the point whose arrival, plus the delay
of the multiplexer and the bus tree, comes nearest the group's mean, so that
the bus registers keep within the group's skew in shift too.

A chain stays inside its group or passes from a later group to an earlier one,
whose capture edge comes first. A chain never passes to a later group, because
a lockup latch clocked by the earlier group reopens before a group two or three
steps later captures.

Clock gates
~~~~~~~~~~~

From release 1.2 the registers that load rarely take their clock through 96 clock
gates, each the kit's integrated gate with test enable (``sg13g2_slgcp_1``) behind
the ``clock_gate`` wrapper, named in the RTL. Synthesis adds and removes none. A
gate's enable is the OR of every condition under which one of its registers loads in
release 1.1's RTL, and each register keeps its own load enable behind the gate, so an
extra edge loads nothing. The enables are built from registered slot decodes and
control flags of the gate's own unit, so no data-dependent term reaches a gate and
the context loop keeps its path.

.. list-table::
   :header-rows: 1

   * - unit
     - gate instance
     - gates
     - flops each
     - enable
   * - ``vt_pointer_interp``
     - ``gen_row[v].u_row_gate``
     - 28
     - 50
     - the row's VT selected, or the receive frame lost (``!rx_live``)
   * - ``vt_pointer_gen``
     - ``gen_row[v].u_row_gate``
     - 28
     - 40
     - the row's commit, its realignment, or its VT out of NORM (``!vt_ok[v]``)
   * - ``desync_lane``
     - ``g_channel[k].u_channel_gate``
     - 7 a lane
     - 55
     - the channel's sample, pop or realignment, a preset window edge, or the core reset
   * - ``config_regs``
     - ``u_channel_gate``, ``u_gain_gate``, ``u_window_gate``
     - 3
     - 28, 8, 10
     - a write to the group's addresses, or the core reset
   * - ``packet_decoder``
     - ``u_packet_gate``
     - 1
     - 50
     - an F1 byte, the gap run out, or the core reset
   * - ``rx_framer``
     - ``u_byte_gate``
     - 1
     - 56
     - a receive byte, the receive frame lost, or the core reset
   * - ``rx_bus_if``
     - ``u_byte_gate``
     - 1
     - 10
     - a read from the receive FIFO, or the core reset
   * - ``elastic_store``
     - ``gen_bank[b].u_write_gate``, ``gen_bank[b].u_read_gate``, ``u_return_gate``
     - 5
     - 22, 13, 40
     - a write to the bank, a read grant of the bank, read data from either bank, or the core reset
   * - ``tx_bus_if``
     - ``u_fifo_gate``
     - 1
     - 80
     - a push into the transmit FIFO

The gates that serve registers with a reset also open while the core reset is low.
Silicon clears these flops whenever their reset pin is low, but the simulator
applies an asynchronous reset only at its falling edge or at a clock edge, and a
reset that is already low when a simulation starts brings no falling edge. The
interpreter's and generator's rows open in reset through ``!rx_live`` and
``!vt_ok``. The transmit FIFO's words have no reset. The reset reaches a gate's
enable asynchronously only as it asserts, while the gate's registers are already
held in reset, and it releases through the core's synchronizer on a timed path.

The test enable of every gate is ``test_mode & scan_en``, so every gate is open in
scan shift, and in capture the functional enables act. No gate serves a register that
BIST loads: the BIST engines and ``mbist_ctrl`` are ungated, and the stall of the lanes
and the store holds their gated registers, as it holds their own enables in release 1.1.
Each gate's registers lie in its unit, which runs on one group clock, and the gate sits
below that group's stagger multiplexer, so a gated group lies in exactly one shift
group. The scan stitch keeps each gate's flops together in a chain.

The enable checks at each gate are timed in func, bist and capture, setup and hold,
with the same derates and uncertainty as the registers. In shift they are disabled as
the scan flip-flops' D pins are, since the test enable holds the gate open and the
enable comes from another group's edge.

Each gate is placed at the centre of its registers and gets its own tree, which the
tree builder makes before the group trees. The gate's clock input then taps its
group's tree at the point whose arrival, plus the delay behind the gate, comes nearest
the mean of the group's ungated registers, as the bus clock multiplexers do. A
generator row's registers lie up to 1.26 mm apart, so the delay behind a gate is 0.5
to 1.0 ns and insertion rose by about 0.5 ns from release 1.1 (run r23).

The plan of the Power section counted 102 gates, 18 of them on written groups of
the store and configuration. The RTL has 12 on those groups, since registers written
under one select share a gate (the window and the threshold, the bank's read address
and its arbiter's last grant, the five bytes of the read data).

Power
-----

The functional full load in the core (the workload run on the final netlist,
typical corner) was 96.2 mW in release 1.1 (run r22) and is 80.2 mW in release
1.2 (run r25), most of it in the context macros, which read and write on both
ports in every cycle. The grid is judged at the measured load, not at an
estimate. At 1.25 times that load the drop limit of 2% per rail, 24 mV at 1.2 V,
is 19 mV at the plain load, which is the 1.6% that sign-off applies. Release
1.2's worst drop is 0.68% at 1.25 times the load and 0.48% at the plain load. The grid is fed only at the five VDD and five VSS core
pads. On the west and east sides the grid builder straps each pad's rail to the
core ring. On the north and south sides the pads' rails run along the ring with
VSS nearer the core, so both straps stand on the VSS pad: VSS on TopMetal1 from
its rail under the VDD ring onto the inner ring, VDD on TopMetal2 from its
TopMetal1 rail over the VSS rail into the outer ring, fed by the VDD pad beside
it through the pad ring's rail.

Power by unit and kind in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 draws 118.2 mW under the chip bench's workload, the sign-off's per-instance
power of run r22 at the typical corner. ``scripts/power_breakdown.py`` splits that table
by kind, by unit and by how often each flip-flop loads, and ``doc/power_r22.txt`` is its
output on run r22's power table, activity and routed netlist. A cell that synthesis or the
layout added belongs to the unit of its loads, and one whose loads lie in several units
counts as a top-level buffer.

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - power
   * - context macros
     - 8
     - 48.12 mW
   * - flip-flops
     - 8,080
     - 33.36 mW
   * - clock network (1,388 leaf drivers 15.17 mW, tree and trunks 6.39 mW)
     - 1,735
     - 21.58 mW
   * - pads
     - 97
     - 9.33 mW
   * - combinational logic
     - 42,124
     - 4.85 mW
   * - store banks
     - 2
     - 0.97 mW

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops
     - flops mW
     - clock mW
     - total mW
     - flops loading every cycle, about 1 in 7, 1 in 28 or rarer, rarely
   * - desynchronizer lane (each of 4)
     - 1,098
     - 4.9
     - 2.4
     - 20.4 (12.0 in its macros)
     - about 645, 362, 54, 37
   * - pointer interpreter
     - 1,505
     - 5.85
     - 3.82
     - 9.73
     - 52, 9, 1,444, 0
   * - pointer generator
     - 1,335
     - 5.00
     - 3.21
     - 8.30
     - 108, 14, 952, 261
   * - elastic store
     - 366
     - 1.39
     - 0.92
     - 3.34 (0.97 in its banks)
     - 224, 2, 106, 34
   * - transmit, receive, framer, decoder, configuration, BIST control, DS1 outputs, test
     - 482
     - 1.57
     - 0.79
     - 2.47
     - 
   * - top-level buffers and pad ring
     - 
     - 
     - 3.24
     - 12.73
     - 

A flop's load rate is the share of its cycles in which D may differ from Q: one minus
the duty of the net that holds it through its load-enable multiplexer. An idle flop
draws 4.33 uW, all of it at its clock pin, and its leaf of the clock tree 1.8 to 2.7 uW
more.

Saving by clock gating
~~~~~~~~~~~~~~~~~~~~~~

A closed gate stops its flops' clock pins and the leaf drivers below it, so each closed
flop saves s = 4.33 uW + its unit's leaf share (6.2 uW in the interpreter). A gate costs
c0 = 4.14 uW in every cycle (its own clock pin, 1.49 uW, and a leaf input of the tree
above it with its wire, 2.65 uW) and c1 = 1.49 uW in each cycle that it is open. The
enable is the select that already drives the group's load-enable multiplexers, so the
enable logic adds a few gates and well under 0.01 uW a gate.

.. list-table::
   :header-rows: 1

   * - group
     - gates
     - flops
     - open rate
     - net saving
   * - VT rows of the pointer interpreter
     - 28
     - 1,400
     - 0.002
     - 8.56 mW
   * - channel state of the lanes
     - 28
     - 1,540
     - 0.143
     - 7.71 mW
   * - VT rows of the pointer generator
     - 28
     - 1,120
     - 0.028
     - 6.57 mW
   * - store and configuration write groups
     - 18
     - 154
     - 0 to 0.033
     - 0.92 mW
   * - all
     - 102
     - 4,214
     - 
     - 23.8 mW

The expected total is 94.5 mW, from 92.1 mW (each group at its median rate, and the
leaves below closed gates taken off the running tree) to 97.6 mW (each group at its
busiest flop's rate). The generator's rows open more often than the interpreter's
because their read addresses follow the write pointers while a VT is out of NORM,
which the workload's start holds for a while.

A gate over n flops with open rate r pays for itself when n (1 - r) s >= c0 + r c1.
With s = 6.2 uW that is one flop at r = 0 and two at r = 1/2, and nine at r = 0.9. Power
therefore never sets the smallest group. Area does (a gate is 30.8 um2, half a flop),
together with the enable's setup at the gate and a further tree level, so the rule is a
group of at least 8 flops that loads at most one cycle in 7.

The sign-off books an idle flop's clock pin at the sum of the Liberty's conditioned and
unconditioned internal power groups (2.08 and 2.12 uW). A one-flop netlist in the same
analysis gave 4.80 uW, and 2.59 uW with the unconditioned group taken out of a copy of
the Liberty. If the pin were counted once, the baseline would be about 100 mW and the
saving about 15 mW. The target is the sign-off's figure, so the estimate uses its
counting.

The ten memory BIST engines hold 678 flops that clock in every cycle but change only in
BIST. Gating them would save about 4.2 mW more, but the plan keeps them ungated.

Power of release 1.2
~~~~~~~~~~~~~~~~~~~~

Release 1.2 draws 95.87 mW under the same workload, the sign-off's power check of run
r25 at the typical corner, against the goal of at most 100 mW and the estimate of
94.5 mW. ``doc/power_r25.txt`` is the breakdown of that run and
``doc/power_compare.txt`` sets it beside release 1.1's, both generated by the scripts
that they name.

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.1 (r22)
     - release 1.2 (r25)
     - change
   * - context macros
     - 48.12 mW
     - 48.12 mW
     - 0.00 mW
   * - store banks
     - 0.97 mW
     - 0.97 mW
     - 0.00 mW
   * - flip-flops
     - 33.36 mW
     - 18.05 mW
     - -15.31 mW
   * - clock network, with the 97 gates
     - 21.58 mW
     - 14.41 mW
     - -7.17 mW
   * - combinational logic
     - 4.85 mW
     - 4.98 mW
     - +0.13 mW
   * - pads
     - 9.33 mW
     - 9.33 mW
     - 0.00 mW
   * - all
     - 118.21 mW
     - 95.87 mW
     - -22.35 mW

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.1 (r22)
     - release 1.2 (r25)
     - saving
     - planned saving
   * - ``vt_pointer_interp``
     - 9.73 mW
     - 1.20 mW
     - 8.53 mW
     - 8.56 mW
   * - ``vt_pointer_gen``
     - 8.30 mW
     - 2.46 mW
     - 5.84 mW
     - 6.57 mW
   * - four ``desync_lane``
     - 81.65 mW
     - 75.88 mW
     - 5.77 mW
     - 7.71 mW
   * - shared units with written groups
     - 5.30 mW
     - 3.34 mW
     - 1.96 mW
     - 0.92 mW
   * - top-level buffers
     - 3.40 mW
     - 3.20 mW
     - 0.20 mW
     -
   * - rest (pads, ``ds1_out``, test control, ``mbist_ctrl``)
     - 9.84 mW
     - 9.79 mW
     - 0.05 mW
     -

The interpreter came out as planned. The lanes saved 1.9 mW less than planned: their
flops fell by 1.15 mW a lane but their clock network by only 0.32 mW, since each
channel gate drives a small tree of its own and a preset window edge opens all seven
channels of a lane at once. The generator saved 0.73 mW less, as its rows stay open
while their VT is out of NORM. The shared units saved 1.04 mW more than planned,
because the transmit FIFO's words and the framer's and receive byte registers, which
the plan's groups left out, are gated too.

Reset
-----

``rst_n`` is asserted asynchronously and released through one synchronizer per
domain. Its minimum low time of 1 us covers four periods of each bus clock,
which the FIFO pointers and the two-stage synchronizers on both sides need. In
test mode the synchronizers are bypassed so that the tester controls reset
directly, and the tester holds ``rst_n`` high through shift and capture.

RTL freeze
----------

Release 1.0's RTL was frozen from the change that made each reset bypass a kit
multiplexer (run r08). At that freeze the bench reached the coverage target on
lines and branches, the die was 2,710 um square with a core of 3,874,795 um2, and
the synthesized design had 35,859 logic cells. Release 1.1 was an ECO patch on
1.0's frozen design. Release 1.2 is a new implementation from its RTL, with 1.1's
function folded into the sources and the clock gates added, on the same die,
floorplan, pads, macro placement and grid. A later RTL change needs a reason from a
report, a review or a failing test.
