Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later by a second reading of the plan.
Each finding below gives the case that fails, its severity, the fix now in the
specification or the reason for none, and the test or run that covers it.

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
     - Edge-counting simulation of ``clock_stagger`` through both mode changes with the final layout's delays at the slow and fast corners; scan shift simulation on the final netlist.
   * - R2
     - A lockup latch cannot carry a chain across two or more groups. A latch clocked by group 0 reopens when its 10 ns pulse ends, before group 2 (13 ns) or group 3 (19.5 ns) captures, and one bit is lost.
     - high
     - No chain passes to a later group. A chain stays in its group or passes from a later group to an earlier one, whose capture edge comes first and needs no latch.
     - The floorplan and scan check in CI fails on any hop to a later group; scan shift simulation on the final netlist.
   * - R3
     - The minimum stagger step leaves no margin for on-chip variation. A 2.6 ns step derated 5% early is 2.47 ns, and less 0.6 ns of group skew it gives 1.87 ns of separation.
     - medium
     - One step is at least 2.9 ns at the fast corner (about 6.5 ns at the slow corner).
     - Shift edge separation script at every corner with derates, on the final layout.
   * - R4
     - The frequency preset assumed a 7-cycle step. At 3 lanes a lane has 10 slots, and ``7 x count x 2^(32-W)`` starts the DS1 clock at 1.081 MHz, so the 288-byte region overflows in about 2.5 ms.
     - medium
     - The preset word is ``CHANNELS_PER_LANE x count x 2^(32-W)``. The throughput target holds at 4 lanes and above.
     - Model test of the preset at 3 to 6 lanes; RTL build and short simulation at 3 and 6 lanes outside CI.
   * - R5
     - BIST entry and exit break the macro's idle-cycle rule. The context macros are read and written in every cycle, so ``bist_en`` rising in mid-traffic corrupts the first March write, or a context word on exit.
     - medium
     - The BIST controller synchronizes ``bist_en``, stalls the lanes and the store, and idles every port one cycle either side of each change of the BIST enables. Normal operation after BIST starts with ``rst_n``.
     - Testbench run ``bist``, entering BIST in mid-traffic, with the idle-rule assertion in every macro wrapper, on RTL and netlists.
   * - R6
     - A stopped transmit clock lets the writer lap the pointer generator. With ``tx_clk`` stopped the writer reaches the generator's read address in 0.69 ms and all 28 outgoing pointers mark the wrong V5.
     - medium
     - The writer never waits. While the transmit side is in reset or its FIFO has stayed full for a frame, every generator read address follows its write address at the centre, and generation resumes with new pointers and NDF. Destuffers re-centre likewise.
     - Testbench run ``tx_stop``, which stops ``tx_clk`` for 2 ms in mid-traffic.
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
     - Model test of the preset at W = 24; testbench run ``preset``.
   * - S2
     - A 32-bit integrator at the frequency word's scale is too coarse. One LSB a step gives a loop natural frequency of 35 Hz, so critical damping needs a proportional gain at which one 8-bit pointer step moves the DS1 rate by 2,260 ppm.
     - medium
     - The integrator is a signed deviation from the nominal word with 8 fraction bits. The nominal word is added at E5, and the preset is converted to this format.
     - Model tests of the loop's step response and natural frequency.
   * - S3
     - The pointer generator had no recovery rule when its own fill underflows. After ``rx_clk`` stops for 4.85 ms the reader laps the writer and sends old and new bytes mixed, with no NDF.
     - medium
     - A generator whose fill leaves 16 to 272 bytes, or whose receive bytes resume after a stop, re-centres and sends a new pointer with NDF.
     - Testbench run ``rx_stop``.
   * - S4
     - The store readers could not find V5 after a new data flag, because the store holds only payload and the plan gave no other way to pass V5.
     - medium
     - On a realignment both readers get the store address of the new V5. Each keeps its old 104-byte count until its own read address reaches that address.
     - Testbench run ``pointer_events``; model test of the readers.
