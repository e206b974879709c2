Design review
=============

The plan went through a review before design work, with only the requirements
and the plan as input, and through a second reading later (rows S1 to S4).
Rows S5 and S6 were found by the reference model, and row S7 when the test
plan's reset cases were read against the reset pin's behaviour. Rows T1 to T9
come from the review of the VT state report of release 1.1, held on its draft
specification before its RTL, with the requirements, the plan and the change as
the only input. Rows P1 to P5 come from the review of the plan's release 1.2
section, and rows G1 to G13 from a review of the clock gating change, made
before its RTL with the requirements, the plan and the change as the only input,
working concrete cases through it. Row B1 was found by the chip bench during
the sign-off of release 1.2, and row B2 by reasoning while fixing it. Rows Q1
to Q5 come from the review of the plan's release 1.3 section, with the
requirements, the plan and the change as the only input. Each finding below gives the
case that fails, its severity, the fix now in the specification or the reason
for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Capture to shift: group 3's delayed capture pulse is still high (about 19.6 to 32 ns at the slow corner) when ``scan_en`` moves its mux at 30.3 ns, so the mux passes a runt edge and a quarter of the flops shift or capture once more.
     - high
     - A clock gate enabled by ``test_mode & scan_en`` feeds the delay lines, so a line is empty whenever its mux turns to it. Shift to capture can only cut a pulse short.
     - ``make stagger-sim``: one edge per group per tester period at both corners with the routed layout's delays, shortest pulse 8.93 ns at the slow corner; it fails with the gate tied open. ``make scan-sim`` on the final netlist.
   * - R2
     - A lockup latch cannot carry a chain across two or more groups. A latch clocked by group 0 reopens when its 10 ns pulse ends, before group 2 (13 ns) or group 3 (19.5 ns) captures, and one bit is lost.
     - high
     - No chain passes to a later group. A chain stays in its group or passes from a later group to an earlier one, whose capture edge comes first and needs no latch.
     - The floorplan check in CI, which fails on a hop to a later group; ``make scan-sim`` flushes and loads all eight chains of the final netlist.
   * - R3
     - The minimum stagger step leaves no margin for on-chip variation. A 2.6 ns step derated 5% early is 2.47 ns, and less 0.6 ns of group skew it gives 1.87 ns of separation.
     - medium
     - One step is at least 2.9 ns at the fast corner (3.25 ns fast and 7.6 ns slow in release 1.2.1's layout, Design plan, section Clocking).
     - ``make checks``: least separation 2.197 ns, fast corner, groups 2 to 3, with derates.
   * - R4
     - The frequency preset assumed a 7-cycle step. At 3 lanes a lane has 10 slots, and ``7 x count x 2^(32-W)`` starts the DS1 clock at 1.081 MHz, so the 288-byte region overflows in about 2.5 ms.
     - medium
     - The preset word is ``CHANNELS_PER_LANE x count x 2^(32-W)``. The throughput target holds at 4 lanes and above.
     - Model test of the preset at 3 to 6 lanes; ``make lanes-check`` builds and runs the core at 3 and 6 lanes.
   * - R5
     - BIST entry and exit break the macro's idle-cycle rule. The context macros are read and written in every cycle, so ``bist_en`` rising in mid-traffic corrupts the first March write, or a context word on exit.
     - medium
     - The BIST controller synchronizes ``bist_en``, stalls the lanes and the store, and idles every port one cycle either side of each change of the BIST enables. Normal operation after BIST starts with ``rst_n``.
     - Bench run ``bist``, entering BIST in mid-traffic, with the idle-rule assertion in every macro wrapper. A reset during BIST also broke the rule, because the lane's read enable followed the stall combinationally; it is now a register that opens after reset, checked by the lane bench.
   * - R6
     - A stopped transmit clock lets the writer lap the pointer generator. With ``tx_clk`` stopped the writer reaches the generator's read address in 0.69 ms and all 28 outgoing pointers mark the wrong V5.
     - medium
     - The writer never waits. While the transmit side is in reset or its FIFO has stayed full for a frame, every generator read address follows its write address at the centre, and generation resumes with new pointers and NDF. Destuffers re-centre likewise.
     - Bench run ``tx_stop``, which stops ``tx_clk`` for 2 ms in mid-traffic and wants NDF on all 28 VTs after it.
   * - R7
     - A 16 mA output pad cannot drive the 10 pF board load within its Liberty limits (3.75 ns transition against 1.2 ns), so the electrical check fails on all 66 outputs.
     - high
     - Every output uses ``sg13g2_IOPadOut30mA``. The outside pins are listed as macro pins held to the pad's own tables.
     - Sign-off electrical and slack checks in every mode.
   * - R8
     - The first mesh directions contradicted the kit. TopMetal1 parallel to the Metal5 straps would reach the SRAMs, 70% of the load, only where they overlap.
     - medium
     - TopMetal1 vertical, TopMetal2 horizontal, horizontal Metal5 straps over each SRAM crossed by TopMetal1.
     - Sign-off grid and IR checks, and the IR maps of both loads.
   * - R9
     - The store banks read in 7.5 ns at the slow corner, not 5.3 ns, which leaves 8.4 ns of a 10 ns read stage only with the register at the pins.
     - low
     - Every read data bus is registered beside the macro's pins with no logic in front.
     - Placed and routed timing at the slow corner, with the store read paths listed in the run record.
   * - S1
     - The frequency preset restarts forever when W is 17 or more. Until the count ends the accumulator takes no bits, the 288-byte region fills in about 0.69 ms, the window rule re-centres the destuffer and restarts the count.
     - high
     - During the preset the destuffer reads at the write rate, holding the centre fill, and counts the bits it extracts. The channel sends ones at the nominal rate, and the window is not checked until the preset word is loaded.
     - Model test of the preset at W = 24; the lane bench at W = 12 to 24.
   * - S2
     - A 32-bit integrator at the frequency word's scale is too coarse. One LSB a step gives a loop natural frequency of 35 Hz, so critical damping needs a proportional gain at which one 8-bit pointer step moves the DS1 rate by 2,260 ppm.
     - medium
     - The integrator is a signed deviation from the nominal word with 8 fraction bits. The nominal word is added at E5, and the preset is converted to this format.
     - Model tests of the loop's step response and natural frequency.
   * - S3
     - The pointer generator had no recovery rule when its own fill underflows. After ``rx_clk`` stops for 4.85 ms the reader laps the writer and sends old and new bytes mixed, with no NDF.
     - medium
     - A generator whose fill leaves 16 to 272 bytes, or whose receive frame is lost, re-centres and sends a new pointer with NDF.
     - Bench run ``bist``, whose first part stops and restarts ``rx_clk``; the generator's unit bench.
   * - S4
     - The store readers could not find V5 after a new data flag, because the store holds only payload and the plan gave no other way to pass V5.
     - medium
     - On a realignment both readers get the store address of the new V5. Each keeps its old 104-byte count until its own read address reaches that address.
     - Bench run ``pointer_events``; model test of the readers; the store unit benches.
   * - S5
     - Found by the model: bits reach the store a byte at a time, so the count of a short preset window is off by several bytes. At 2^15 cycles the start error reached 48 kHz, beyond what the loop holds inside its fill window, and 12 of 16 runs took a second preset.
     - medium
     - ``PRESET_WINDOW`` reads 17 to 24. Every run from 2^17 to 2^24 locked with one preset at 4 lanes. At 3 lanes a worst start can still take a second preset about 64 ms later, which stays open.
     - Model sweep of 16 runs a window; ``make lanes-check``.
   * - S6
     - Found by the model: a reader that re-centres when its VT enters NORM reads 144 stale bytes from before the VT was lost.
     - medium
     - A VT that enters NORM starts both readers at the write address, and they wait for 144 new bytes, sending VT AIS or ones meanwhile.
     - Bench runs ``bist`` (its stopped receive clock), ``pointer_events`` and ``resets``; the lane and generator unit benches fail on stale reads.
   * - S7
     - The Interface listed the core in reset alone as not supported, and the test plan said that the chip never has it. ``rst_n`` is one pin, so a ``clk`` that is stopped while ``rst_n`` rises leaves the core in reset with both bus domains running: the usual power-up order where the core oscillator settles after the bus clocks, and the state after ``clk`` stops through a reset in mid-traffic. Nothing said what the pins do then or what the first frames carry, and a generator whose B3 register kept its value through such a reset passed every test.
     - medium
     - The Reset section gives each domain alone, the core included: every transmit and DS1 pin at 0, the transmit FIFO empty and every receive byte dropped while the core is in reset; after it, the core's reset values, a first transmit frame with B3 = ``0x00``, E1 = F1 = 0 and VT AIS in every VT, new pointers with NDF and a fresh DS1 start on each VT's entry into NORM. The RTL already did so, and needed no change.
     - Bench run ``resets``, whose last part holds the core alone in reset for three frame times with both bus clocks running; the reset unit bench ``start_state_core`` from the zero, four-state and random starts 1 to 4; the first-frame B3 check after every reset in the transmit monitor.
   * - T1
     - ``rx_clk`` stops just after the edge that samples a V2 or a C1. The byte enters the receive FIFO only on the next edge, so that V2 never changes the state, and the loss of frame comes one frame earlier than a bound counted from the last C1 sampled.
     - medium
     - The report's timing counts from the write edge, the edge after the one that samples the byte, and the Interface says that a byte with no edge after it reaches the core only when ``rx_clk`` runs again.
     - Bench run ``bist`` of release 1.1, whose ``rx_clk`` stops just after sampling a C1 and, after the restart, just after sampling VT 0's first V2; the transmit monitor's report check, which counts from write edges.
   * - T2
     - A pin reset with ``tx_clk`` stopped as ``rst_n`` rises. VTs can reach NORM before ``tx_clk`` runs, so the first frame shows NORM where the draft promised every VT in LOP, and the 1.0 text's E1 = F1 = 0 and VT AIS in the first frame fail the same case.
     - medium
     - The first-frame rule (every VT in LOP, E1 = F1 = 0, VT AIS) holds when ``tx_clk`` runs as the core leaves reset. A transmit side that leaves reset later sends the states of its time.
     - Bench run ``resets`` of release 1.1, which releases the transmit side after every VT is in NORM and wants ``0x55`` in its first frame; the ECO fault ``report_tx_reset`` fails it.
   * - T3
     - The draft gave three superframes as the earliest NORM after reset. An enabled NDF gives NORM on the VT's first V2, 812 receive bytes after the first C1, so frame 1 can already show NORM and a bench built on the draft would fail a correct chip.
     - medium
     - The Interface gives the earliest NORM and why the first frame still shows LOP (D10 leaves about 630 ``tx_clk`` cycles after the release).
     - The model test of the report (LOP in frame 0, NORM from frame 2 on the workload case), and the report check in every bench run.
   * - T4
     - The draft's timing rested on the build instant and the state change, neither of which a bench sees at the pins. The loss-of-frame time had no tolerance, and "at the build edge" did not say before or after.
     - medium
     - One rule a case at the pins, each with an early and a late side: old state up to the write edge, new state from the 11th ``tx_clk`` edge after the write edge plus 0.5 us, LOP 50,000 to 50,050 ``clk`` cycles after the last C1's write edge.
     - The transmit monitor's report check in every frame of every run, with the ECO fault ``report_stale``; bench run ``report_phase``, which asserts every distance from 0 to 12 ``tx_clk`` cycles between a V2's write edge and its report byte, with the ECO fault ``frame_late``.
   * - T5
     - A state shorter than the report's interval is never shown, for instance a LOP while ``tx_clk`` is stopped, or a loss of frame ended by a new pointer in the next frame.
     - medium
     - The Interface bounds only states that hold for 821 ``tx_clk`` cycles while ``tx_clk`` runs, and says that a shorter one can be missed. Holding LOP and AIS until reported would need 28 new registers, which the ECO does not add.
     - Bench run ``tx_stop``, whose second stop of ``tx_clk`` puts every VT in LOP by a stopped ``rx_clk``: the first frame built after ``tx_clk`` returns must report ``0xAA``, VT AIS is wanted from the bytes built after the return, and every VT must send a new pointer with NDF after it enters NORM again. No run makes a state that begins and ends within a stop.
   * - T6
     - The Transmit bus table's row "other transport overhead ``0x00``" covered D4 to D10, so a bench built from the table would flag every 1.1 frame.
     - medium
     - The table has a row for D4 to D10 and keeps D11 and D12 at ``0x00``.
     - The transmit monitor's overhead check, which wants ``0x00`` in D11, D12 and every other unused byte, with the ECO fault ``report_position``.
   * - T7
     - The receive side in reset alone was said to hold its states until the loss of frame. It can be in reset alone only after a pin reset, which puts every VT in LOP, and the mid-traffic stop of ``rx_clk`` was missing.
     - low
     - The report's table gives the receive side in reset alone as LOP throughout, and adds rows for ``rx_clk`` stopped in mid-traffic and for its return.
     - Bench run ``resets`` of release 1.1, with ``rx_clk`` held about 600 us after a pin reset and every report byte ``0xAA`` meanwhile.
   * - T8
     - In scan test mode ``tx_spe`` and ``tx_c1j1v1`` keep moving, so a monitor that locks to them reads chain bits, ``0x00`` among them, in D4.
     - low
     - The Interface says that the markers mark no frame in test mode, and the rule that a 1.1 part never sends ``0x00`` in D4 holds in normal operation.
     - The scan shift simulation of the ECO layout, with no frame expected.
   * - T9
     - The draft passed the 56 state bits to the generator, which lies east of the store banks, while the interpreter lies west of them: 56 new nets across the store channel.
     - medium
     - The interpreter selects the report byte by a 3-bit index from the generator, so 11 nets cross, and no register is added.
     - The ECO's sign-off: setup and hold on the new paths, routing, LVS, and the equivalence of the ECO netlist with the patched RTL.
   * - P1
     - tx_clk stops with ``rst_n`` high. The transmit FIFO fills, generation pauses and no generator VT slot comes. After a frame every read pointer must follow its write pointer, but a gate opened only by the VT slot stays shut, the pointers freeze, the writer laps them after about 10.7 frames and generation restarts from stale pointers without NDF.
     - high
     - Each gate's enable is the OR of every condition under which any of its registers loads in 1.1's RTL, not a fixed list. The generator's follow runs through the row's commit, which the sweep drives while the transmit side is held, so the row enable is its VT's commit, its realignment and ``!vt_ok``.
     - Bench runs ``tx_stop`` and ``resets`` on the RTL and netlists, and ``make gating-check`` with its fault.
   * - P2
     - The gate's enable checks carry no condition on the test enable. A slot decode in group 0 feeding a gate in group 1 sees the gate's clock at least 2.9 ns later at the fast corner, a hold miss of about 2.5 ns, and 8.3 ns from three groups back.
     - high
     - The enable checks are timed in func, bist and capture. In shift they are disabled as the scan flip-flops' D pins are, since the test enable holds every gate open.
     - The sign-off's slack and exceptions checks in every mode.
   * - P3
     - The draft order's 95 mW disagreed with the locked 100 mW, so a 97 mW result would pass sign-off and fail the order.
     - medium
     - The requirement is the locked 100 mW. The expected figure is derived again from 1.1's per-instance power: 94.5 mW, from 92.1 to 97.6 mW (plan, section Power).
     - The sign-off's goals check on ``power_mw``.
   * - P4
     - The draft order moved the open items to the locked ``tb/pending``, against the requirements' ``signoff/pending``.
     - medium
     - The project keeps ``signoff/pending`` and has no ``tb/pending``. The locked list's one row ``*`` lets it list any item.
     - The sign-off's lock check.
   * - P5
     - With a term left out of a gate's enable, netlist equivalence compares two gated designs with the same fault, static timing passes, and the locked bench has no new case.
     - high
     - A check in CI proves 1.2's RTL equal to 1.1's with each gate taken as a load enable of its registers, register by register.
     - ``make gating-check`` in CI, and its fault in the sign-off.
   * - G1
     - A bounded proof from reset never sets the rare terms: the follow needs a transmit FIFO full for a frame (12,500 cycles), the end of a preset window 4,096 to 16.8 million cycles, and a destuffer read held by the arbiter returns outside the channel's slot. A gate without such a term passes.
     - high
     - The completeness check compares every register's next-state function over all states, registers paired one to one, so it needs no reachability.
     - ``make gating-check`` and its fault, which drops a generator row's follow term.
   * - G2
     - A gate's clock arrives before its registers' by the gate and its buffers, so an enable has less time than the registers' D paths. A data-dependent term such as the accumulator carry would put the loop's critical path into an enable.
     - medium
     - Each enable is built from registered slot decodes and control flags of its own unit (the interpreter's selected VT, the generator's commit and realignment, the lanes' E1 slot, pop and window edge). Data-dependent qualifiers stay in the registers' own load enables. An enable may be wider than the loads, never narrower.
     - The sign-off's slack check on the gate enable pins in func, bist and capture at every corner.
   * - G3
     - The plan's range of 92 to 95 mW does not follow from its own parts (94.7 to 95.7 mW), and leaves out the gates' count and the enable logic.
     - medium
     - The estimate is derived again by group with the gate count and costs (102 gates, 0.43 mW) and a measured open rate for each group: 94.5 mW, from 92.1 to 97.6 mW.
     - The sign-off's power check on 1.2's layout, with the before-and-after table by unit and kind.
   * - G4
     - A gated branch carries the gate and at least one buffer, so the tree grows toward the 3.5 ns insertion limit, and a tree balanced at the slow corner can exceed 0.6 ns of skew at the fast one.
     - medium
     - Each gate is placed at the centre of its registers and gets its own tree, and the gate's clock input taps its group's tree where its arrival plus the gated branch's delay comes nearest the group's mean.
     - ``make checks``: skew per group and in func, insertion, separation and DS1 pair skew at the slow and fast corners.
   * - G5
     - Below a gate the leaves serve only its registers, so a chain ordered by location crosses between gated and ungated leaves many times, and each crossing is a shift hold path.
     - medium
     - Chains keep their stitching by location and leaf, and hold repair in shift is counted in the hold buffer share.
     - The hold buffer share under 8%, the chain balance check and the scan shift simulation of the final netlist.
   * - G6
     - Each register keeps its own load enable behind its gate. A mutant that widens a gate's enable changes only power, and one that forces an own enable to 1 is hidden by the closed gate, so the locked bench cannot kill either.
     - medium
     - The own enables are kept, as the change requires, since they make an extra edge harmless. A survivor that the locked bench cannot catch is listed with that reason.
     - The sign-off's mutant run on the new RTL.
   * - G7
     - The test enable pins are timed in no mode, since ``scan_en`` is held by case analysis in shift and capture. A gate that sees the test enable late on capture to shift misses the first shift pulse.
     - low
     - Two timing views leave out the case analysis and time each change at every corner. The scan enable view times ``scan_en`` from the tester's change at 30 ns into the scan enables of the flip-flops, the clock gates' test enables, the shift gate and the stagger multiplexers' selects, once with the groups staggered as in shift and once straight as in capture. The BIST mode view times ``bist_mode`` into the ten macros' BIST enables within two core periods, as the idle-rule assertion ``bist_switch_idle`` allows, and into the transmit pin multiplexers within one, since nothing in the RTL keeps the pins unread for two cycles. The macros' timing views have no check on the BIST enables, so the view holds them to the widest setup and hold of the controls they select. The sign-off's limits bind any mode other than func, shift, capture and bist to a 10 ns clock and a port budget of one core period, so ``make checks`` times the views (rule ``switching``).
     - ``make checks`` rule ``switching`` on release 1.3.1's layout (run r35), which passes. ``scan_en`` has +4.873 ns of setup (slow corner, groups straight) and +4.572 ns of hold (slow corner, groups staggered, into a flip-flop of lane 3). ``bist_mode`` has +16.198 ns of setup into the BIST enables and +0.217 ns into ``tx_data[3]`` (slow corner), and +2.922 ns of hold (fast corner, ``tx_data[7]``). The scan shift simulation on the final netlist enters shift from capture.
   * - G8
     - An enable term from another domain, such as the transmit side's reset release, could make a gate's latch metastable.
     - low
     - Every enable term is a core-domain register or decode. The transmit side's state reaches the generator only through its synchronizers.
     - The sign-off's crossings check.
   * - G9
     - The plan names BIST writes as an enable term but no gated register that BIST loads.
     - low
     - The BIST engines and ``mbist_ctrl`` are ungated. The lanes' and the store's stall holds their gated registers, and a gate opens in BIST only for the loads of 1.1's RTL.
     - Bench run ``bist`` on the RTL and netlists, and the BIST simulation of the final netlist.
   * - G10
     - Gates in the bus clock domains would save about 2 uW each and might sit ahead of the test clock multiplexer, and a configuration word whose fields lie in several shift groups cannot have one gate.
     - low
     - No gate in the ``rx_clk`` or ``tx_clk`` domain. A gate's registers lie in its unit, which runs on one group clock.
     - The scan stitch, which fails on a flop reached by two groups.
   * - G11
     - If the gate's simulation model drove the gated clock through a non-blocking assignment, a gated register could take the new value of an ungated one on the same edge.
     - low
     - The wrapper instantiates the kit's cell, which the bench simulates from its Liberty function as a latch open while the clock is low and a continuous AND, with no delay.
     - The locked bench on the RTL and on both netlists.
   * - G12
     - The plan's IR derivation rests on an 80 mW load, while 1.1 measured 118.2 mW.
     - low
     - The Power section takes the load from the sign-off's measured figures.
     - The IR maps of both loads from 1.2's run r25, and the Power section of the plan with its measured loads.
   * - G13
     - Review rows P1 to P5 were not in the plan.
     - low
     - They are in this table.
     - None beyond the document.
   * - B1
     - A VT that enters NORM and takes a new pointer with NDF within its generator's wait for 144 new bytes, such that the generator re-centres after the pointer word and before its V5 is written. The interpreter set the write phase to the new count at the pointer word, so the re-centre gave the 144 bytes behind the write address, all written on the old count, the new count. The first transmitted superframe then marked as V5 a byte that the receive side did not, and no new pointer followed for the realignment. The Interface says that a realignment reaches the readers when its V5 byte is written, that a reader keeps its old count until it reaches the new V5 (section Elastic store), and that a new pointer follows each realignment that the generator reaches (section Pointer generation). The same held at any re-centre of the generator in that window (a fill outside 16 to 272 bytes, the sweep while the transmit side is held). By the RTL, a re-centre 1 to 40 bytes after the new V5 is written has the same effect if the generator sends its NDF before its reader passes the byte 104 before the new V5, since the 144 bytes back then reach more than 103 bytes before it; no run has shown that case at the pins.
     - medium
     - Fixed in release 1.2.1. The interpreter keeps the old count in the write phase until the new V5 is written; the candidate, whose count is zero from the new pointer to the next V2, counts down the bytes to it. The generator re-centres 103 bytes before a new V5 written 1 to 40 bytes before the re-centre (a fill of 104 to 143 bytes), so that its first V5 is the new one (Interface, section Elastic store). The clock-gate check compares with release 1.1 with the same fix applied to it. The 1.2 sign-off bench described the window as "V5 written less than 40 bytes before the re-centre"; the model's byte count shows that the failing case's V5 was written about 13 bytes after the re-centre, after the pointer word.
     - Found by the first version of case ``new_pointers`` (VT 12, run ``pointer_events``) during the sign-off of release 1.2: ``VT 12: run of 541 bytes from V5 matches the case for 0 bytes only (case byte 50)``, a listed miss until the fix. Case ``new_pointers`` now holds it for VT 12 and, with a pointer word taken 40 bytes before the re-centre, for VT 14; on release 1.2's RTL the run fails for both VTs (``VT 14: run of 420 bytes from V5 matches the case for 0 bytes only (case byte 88)``) and passes on 1.2.1's. VT 11's V5 is written about 20 bytes before its re-centre, which takes the new re-centre, but its NDF goes out after the reader has passed the byte in question, so the run passes on both RTLs. The model's tests ``test_near_recentre_*`` and ``test_new_pointers_in_the_wait``.
   * - B2
     - By the RTL, found while fixing row B1: a destuffer that re-centres in TRACK (its fill outside the window) after the V5 of a new pointer is written counts the 144 bytes behind the write address from the new V5, so it reads the bytes before that V5, written on the old count, with the C and S bits at the wrong bytes. Row Q1 gives the window (1 to 143 bytes). Every misread byte is read during the wait and preset that follow the re-centre, while the channel sends ones, so the DS1 bits are those of a correct destuffer. Only the preset's bit count changes, by -2 to +17 bits in the model (-1 to +16 in the RTL), up to about 0.8% of the rate, on top of the count's own error of -1.4% to +0.9%.
     - low
     - Fixed in release 1.3. A re-centre out of the fill window keeps a realignment that lies after the new read address in read order and carries the destuffer's own count to that address, takes one at or before it as reached and counts from its V5, and after a fill below 32 starts no earlier than a V5 that the destuffer has read after the new read address (Interface, section Desynchronizer). Two bits a channel hold how far back that V5 lies. The clock-gate check compares with release 1.1 with this fix and that of row B1 applied to it.
     - ``make destuffer-unit``, which fails on release 1.2.1's destuffer (``fill 270, k = 100: ... position 60 ... want ... position 59, pending 1``) and passes on the fix. The model's tests ``test_recentre.py`` (26 of 39 fail on release 1.2.1's rule). Case ``recentres`` in run ``stuffing`` re-centres every channel in tracking with new pointers placed around it, and the DS1 monitor holds each slip to the Interface; it passes on both releases, as the DS1 bits are the same. ``make gating-check`` fails without the B2 patch.
   * - B3
     - At the pins against the Interface: a stop of ``clk`` that loses receive SPE bytes (Interface, section Receive bus) leaves the VTs that lost a byte with a write phase one position behind the source. A pointer word equal to the pointer in use was never compared with that count, so V5 stayed one byte off on the transmit bus and in the destuffer, and the DS1 channels carried wrong bits, until the pointer changed.
     - high
     - Fixed in release 1.3.1. A pointer word in NORM equal to the pointer in use compares the write phase of the byte after V2 with 104 less the pointer, and a phase that disagrees is re-based there as a realignment that both readers take. The generator then sends a new pointer with NDF, since V5 moves. The clock-gate check compares with release 1.1 with this fix applied to it as well.
     - Run ``bist``, whose last part stops ``clk`` for 4 ``rx_clk`` edges in row 4 so that VTs 26 and 27 lose a byte, then holds every VT's transmit bytes and DS1 bits to the case. It fails on release 1.3's RTL and passes on the fix; the sign-off's fault ``steady_no_rebase`` replays the failure (test plan, section Lost receive bytes).
   * - B4
     - At the pins against the Interface: a reset while BIST is running clears ``bist_mode``, and with it every macro's BIST enables, in the same instant as the engines' port enables. The SRAM wrappers' assertion ``bist_switch_idle`` fired on the next ``clk`` edge, although the reset cannot give idle cycles and the arrays it may disturb are written before they are read.
     - low
     - Fixed in release 1.3.1. Both wrappers take the core reset, and the assertion leaves out a change of the BIST enables while it is asserted. Every other change is still held to the idle rule. The Interface says that a reset ends BIST at once (section Memory BIST).
     - Run ``bist``, whose second BIST is cut short 9,400 cycles in by a 1 us reset, followed by normal traffic. It stops on release 1.3's wrappers and passes on the fix; the sign-off's fault ``bist_reset_idle`` replays the failure (test plan, section BIST cut short by a reset).
   * - Q1
     - The fault window of row B2 is k = 1 to 143 bytes, not 1 to 40. With a fill of 270 and a new V5 written k = 100 bytes before the write address, the re-centred read address lies 44 bytes before the V5, on bytes written with the old count. Release 1.2.1 takes position 100 - 40 = 60 there, where the old count gives (own + 126) mod 104. At k = 1, 143 bytes are misread.
     - high
     - The plan gives the window as k = 1 to 143. The fix of row B2 covers all of it. Row B2 gives what the misread bytes change.
     - The model's tests at k = 1 to 144 and ``test_row_q1_numbers`` (on release 1.2.1's rule ``assert 60 == 59``), and the destuffer unit bench. Case ``recentres`` places new V5 bytes k = 1, 40, 41, 103, 104, 143 and 144 bytes before re-centres above 256 and below 32, each k read from the RTL (test plan, section Re-centres in tracking).
   * - Q2
     - A pending realignment that a re-centre above 256 passes over would get the old count if every pending realignment were kept. With a fill of 270 and the V5 50 bytes ahead of the read address, the new read address is 76 bytes past it, so its position is 76, which release 1.2.1 gives. Across the region's end (read address 250, write address 232, new read address 88, V5 at 270) a plain address compare keeps the realignment, and the reader would realign a lap later on a byte that is no V5.
     - medium
     - Distances are taken in read order modulo 288 before any modulo 104. A realignment after the new read address is kept, with the destuffer's own count moved by the distance; one at or before it is taken as reached, with the position (R - A) mod 288 mod 104.
     - The model's tests ``test_row_q2_*``, which fail on a model that keeps every realignment or compares addresses, and the destuffer unit bench's cases of both. Case ``recentres``: VT 14 re-centres past its V5 (k = 177) and VT 15 across the region's end (V5 at 260, new read address 47).
   * - Q3
     - No island can be within 150 um of the lane pipelines if islands are barred from the channels that routing needs. A lane channel runs the 703 um length of the context macros' pin edge, so a register at its middle is 351 um along it from either end, and 137 um plus half the channel across a macro. The store channel is alike.
     - medium
     - Three island sites are reserved along each lane channel and the store channel, with their tracks counted in the channel's routing, and the reach is measured as a Manhattan path around the macros (Design plan, section Spare cells). The reach is taken to the island's nearest cell: measured to island centres, no cover of 60 islands or fewer was found.
     - The floorplan check's rule ``spares`` on the placed layout in ``make test`` and on the final layout in ``make checks``: 59 islands, every register within 140 um of one (155 um of its centre), three islands in each lane channel and in the store channel. Its bad input ``spares_register_behind_macro`` fails with a register 144 um from an island straight across a macro and 270 um around it.
   * - Q4
     - The spare-cell check in CI would have no input. CI's flow ends at placement, but the report was to be made from the routed database, so every landing's check would fail on a missing report.
     - medium
     - A layout stage after placement repair and before the clock tree plans the islands from the placed registers and inserts them placed, fixed and kept from repair. The spare report is written from the placed layout, which CI's flow ends with, and again from the final layout at sign-off.
     - The floorplan check in ``make test`` (placed) and ``make checks`` (final), and its bad inputs ``spares_flop_clock_on_tree`` and ``spares_moved_by_repair``, which fail with a spare flip-flop clocked from the tree and with a spare moved from its stage's place.
   * - Q5
     - A spare flip-flop used by a later change can fail hold in shift. A metal-only change clocks it from a group-1 leaf with its D from a group-0 register. In shift group 1's edge comes at least 2.9 ns later at the fast corner, and the spare has no scan multiplexer, so hold fails by about 2.5 ns for a 0.4 ns path, more than one island's buffer can add.
     - low
     - The integration notes (section Spare cells) say that a spare flip-flop taken by a change has its D input disabled in shift through the island's multiplexer, as the scan flip-flops' are, with that reason, that it is on no chain, and that its state is uncontrolled in capture.
     - The integration notes. The shift constraints and sign-off of the metal-only release will hold it; no such release has been made.
