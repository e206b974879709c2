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
