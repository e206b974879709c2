diff --git a/design.json b/design.json
index 290a0fd..bc178ed 100644
--- a/design.json
+++ b/design.json
@@ -77,7 +77,8 @@
       "+test=stuffing",
       "+test=random +seed=1",
       "+test=scan",
-      "+test=uptime"
+      "+test=uptime",
+      "+test=report_phase"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/tb/flatiron_vtm_tb.sv b/tb/flatiron_vtm_tb.sv
index 17e52b4..93b902b 100644
--- a/tb/flatiron_vtm_tb.sv
+++ b/tb/flatiron_vtm_tb.sv
@@ -21,6 +21,18 @@ module flatiron_vtm_tb;
     localparam realtime RX_LATENCY_NS = 1000.0;
     localparam realtime TX_LATENCY_NS = 3000.0;
 
+    // VT 0's first V2 in the workload case, with J1 at row 1, column 4
+    localparam int V2_WORD = FRAME_BYTES + 4;
+
+    // A VT's state changes within 0.5 us of the rx_clk edge that writes its V2 byte into
+    // the receive FIFO. The loss of frame comes 500.0 to 500.5 us after the write edge of the last C1.
+    localparam realtime STATE_CHANGE_NS = 500.0;
+
+    // Receive stream delays after reset, in rx_clk cycles
+    // The workload's V2 bytes of VTs 0 to 11 then reach the receive FIFO 9 to 0 and 12
+    // to 3 tx_clk cycles before their report bytes leave in D4 to D6.
+    localparam int PHASE_DELAYS [2] = '{437, 434};
+
     // DS1 bits past the start-up bound that must match
     localparam real DS1_SHARE = 0.9;
 
@@ -148,6 +160,9 @@ module flatiron_vtm_tb;
     int start_low [VTS];
     int start_high [VTS];
 
+    // Model state changes passed to the transmit monitor
+    int changes_passed [VTS];
+
     int reset_generation = 0;
     bit tracking = 0;
     bit tx_held = 0;
@@ -283,6 +298,7 @@ module flatiron_vtm_tb;
 
     // Start the case stream once the receive side is out of reset
     task automatic start_stream();
+        set_state_lags();
         wait (!u_rx_source.blocked);
         u_rx_source.restart();
         if (!stalls_started && u_rx_source.stall_start.size() > 0) begin
@@ -293,6 +309,29 @@ module flatiron_vtm_tb;
         end
     endtask
 
+    // Bound how late the chip may make a change of the model's receive state
+    // A stall of the core side holds the pointer interpreter as well, so it adds the
+    // longest stall of the case to the lag of a change at V2.
+    task automatic set_state_lags();
+        realtime stall_ns = 0;
+        foreach (u_rx_source.stall_edges[i])
+            if (u_rx_source.stall_edges[i] * BUS_PERIOD_NS + 2 * STALL_OFFSET_NS > stall_ns)
+                stall_ns = u_rx_source.stall_edges[i] * BUS_PERIOD_NS + 2 * STALL_OFFSET_NS;
+        u_rx_source.pointer_lag = STATE_CHANGE_NS + stall_ns;
+        u_rx_source.loss_lag = STATE_CHANGE_NS;
+    endtask
+
+    // Pass each change of the model's receive state to the transmit monitor
+    always @(u_rx_source.state_changes) begin
+        for (int v = 0; v < VTS; v++) begin
+            if (u_rx_source.vt_change_count[v] != changes_passed[v]) begin
+                changes_passed[v] = u_rx_source.vt_change_count[v];
+                u_tx_monitor.state_change(v, u_rx_source.vt_state[v], u_rx_source.vt_changed[v],
+                                          u_rx_source.vt_change_lag[v], u_rx_source.vt_change_edge[v]);
+            end
+        end
+    end
+
     // Hold clk and tx_clk where the case stalls the core side
     // Word k is sampled on the receive clock edge after it is driven, and a stall
     // from word k for n edges ends just after the edge of word k + n. Count the edges
@@ -672,6 +711,8 @@ module flatiron_vtm_tb;
         run_case_out();
         for (int v = 0; v < VTS; v++)
             if (u_rx_source.new_pointer_count[v] < 2) note($sformatf("VT %0d had no pointer event after its first", v));
+        u_tx_monitor.check_report();
+        if (u_tx_monitor.fields_seen[3] == 0) fail("no VT reported in AIS");
     endtask
 
     // Every new receive pointer must reach the transmit side as a new pointer with NDF
@@ -801,10 +842,14 @@ module flatiron_vtm_tb;
     endtask
 
     // Receive clock stopped: LOP, VT AIS and ones, then recovery
+    // rx_clk stops just after the edge that samples a C1, so that the loss of frame counts
+    // from the C1 before it. After the restart it stops again just after the edge that
+    // samples VT 0's first V2, which enters NORM only once rx_clk runs again.
     task automatic stop_rx_clock();
         realtime restart_at;
-        note("rx_clk stopped");
+        do @(posedge rx_clk); while (!(rx_c1j1v1 === 1'b1 && rx_spe === 1'b0));
         rx_run = 0;
+        note("rx_clk stopped after sampling a C1");
         run_for(4 * FRAME_NS + 150000.0);
         for (int v = 0; v < VTS; v++) begin
             if (u_rx_source.vt_state[v] == VT_NORM) fail("bench model kept a VT in NORM with rx_clk stopped");
@@ -817,6 +862,18 @@ module flatiron_vtm_tb;
         fork
             watch_new_pointers();
         join_none
+
+        // Hold VT 0's V2 between its sampling edge and its write edge for a frame time
+        do begin
+            @(posedge rx_clk);
+            #1;
+        end while (u_rx_source.sampled_index != V2_WORD || !u_rx_source.sampled_taken);
+        rx_run = 0;
+        note("rx_clk stopped after sampling VT 0's V2");
+        run_for(FRAME_NS + 10000.0);
+        if (u_rx_source.vt_state[0] != VT_LOP) fail("bench model took a V2 byte that was never written");
+        rx_run = 1;
+        note("rx_clk running again");
         wait_new_pointers(restart_at, "recovery");
     endtask
 
@@ -833,11 +890,13 @@ module flatiron_vtm_tb;
     // Resets in mid-traffic at their minimum length
     task automatic run_resets();
         realtime restart_at;
+        int reports;
         one_run = 0;
         start_run("workload");
         run_for(300000.0);
 
         // Sweep the release over one receive clock period
+        reports = u_tx_monitor.first_reports;
         for (int k = 0; k < 16; k++) begin
             int found;
             realtime released;
@@ -854,10 +913,15 @@ module flatiron_vtm_tb;
             run_for(10000.0);
         end
         run_for(130000.0);
+        expect_first_report(reports, 8'hAA, "a pin reset");
 
         // Receive side alone: rx_clk stopped through the reset
         note("receive side held in reset");
         rx_run = 0;
+        reports = u_tx_monitor.first_reports;
+        fork
+            expect_first_report(reports, 8'hAA, "a pin reset with the receive side held");
+        join_none
         chip_reset(1000.0);
         run_for(4 * FRAME_NS + 100000.0);
 
@@ -873,24 +937,31 @@ module flatiron_vtm_tb;
         rx_run = 1;
         start_stream();
         note("receive side out of reset");
-        run_for(100000.0);
+
+        // Release the transmit side once every VT is in NORM, which its first frame must report
+        for (int v = 0; v < VTS; v++) wait (u_rx_source.vt_state[v] == VT_NORM);
+        run_for(20000.0);
+        reports = u_tx_monitor.first_reports;
         tx_held = 0;
         tx_run = 1;
         restart_at = $realtime;
         note("transmit side out of reset");
         fork
             watch_new_pointers();
+            expect_first_report(reports, 8'h55, "the transmit side left reset alone");
         join_none
         wait_new_pointers(restart_at, "the transmit side left reset");
         run_for(150000.0);
 
         // Core alone: clk stopped through a pin reset for three frame times while both
         // bus clocks and the stream run on, then the case stream from its start
+        reports = u_tx_monitor.first_reports;
         reset_core_alone(3 * FRAME_NS);
         restart_at = $realtime;
         start_stream();
         fork
             watch_new_pointers();
+            expect_first_report(reports, 8'hAA, "the core left reset alone");
         join_none
         wait_new_pointers(restart_at, "the core left reset");
         run_for(20000.0);
@@ -1080,6 +1151,44 @@ module flatiron_vtm_tb;
         drain();
     endtask
 
+    // Entries into NORM at V2 in every tx_clk phase of the report bytes
+    // Each reset restarts the stream a set number of rx_clk cycles later, which moves the
+    // V2 bytes against the transmit frame. The first frame after each reset reports LOP.
+    task automatic run_report_phase();
+        one_run = 0;
+        tx_least_bytes = 0;
+        load_case("workload");
+        tracking = 1;
+        #(1.0e3);
+        foreach (PHASE_DELAYS[k]) begin
+            int reports = u_tx_monitor.first_reports;
+            chip_reset(1200.0);
+            wait (!u_rx_source.blocked);
+            repeat (PHASE_DELAYS[k]) @(posedge rx_clk);
+            start_stream();
+            note($sformatf("receive stream started %0d rx_clk cycles late", PHASE_DELAYS[k]));
+            expect_first_report(reports, 8'hAA, "a pin reset");
+            for (int v = 0; v < 12; v++) wait (u_rx_source.vt_state[v] == VT_NORM);
+            run_for(FRAME_NS + 20000.0);
+        end
+        for (int d = 0; d < u_tx_monitor.PHASES; d++)
+            if (u_tx_monitor.phase_hits[d] == 0) fail($sformatf("no change at V2 was %0d tx_clk cycles before its report byte", d));
+    endtask
+
+    // Expect the first frame after a reset to report one state for every VT
+    task automatic expect_first_report(int seen, logic [7:0] value, string why);
+        realtime limit = $realtime + 2 * FRAME_NS;
+        while (u_tx_monitor.first_reports == seen && $realtime < limit) #(1000.0);
+        if (u_tx_monitor.first_reports == seen) begin
+            fail($sformatf("no state report in the first frame after %s", why));
+            return;
+        end
+        for (int b = 0; b < 7; b++)
+            if (u_tx_monitor.first_report[b] !== value)
+                fail($sformatf("D%0d is %02x in the first frame after %s, expected %02x", b + 4, u_tx_monitor.first_report[b],
+                               why, value));
+    endtask
+
     // Random clock phases, offsets and reset length, with pointers found without NDF
     task automatic run_random();
         int rx_offset;
@@ -1112,6 +1221,19 @@ module flatiron_vtm_tb;
         end
         check_ds1(one_run);
         check_tx(least_tx);
+        check_report();
+    endtask
+
+    task automatic check_report();
+        string phases = "";
+        u_tx_monitor.check_report();
+        for (int d = 0; d < u_tx_monitor.PHASES; d++) phases = {phases, $sformatf(" %0d", u_tx_monitor.phase_hits[d])};
+        note($sformatf("state report: %0d bytes checked, fields NORM %0d, LOP %0d, AIS %0d, 00 %0d", u_tx_monitor.report_bytes_checked,
+                       u_tx_monitor.fields_seen[1], u_tx_monitor.fields_seen[2], u_tx_monitor.fields_seen[3],
+                       u_tx_monitor.fields_seen[0]));
+        note($sformatf("state report: a change shown at most %0d tx_clk cycles after its latest time", u_tx_monitor.longest_owed));
+        note($sformatf("changes at V2 by distance 0 to 12 tx_clk cycles from their report byte:%s, %0d farther", phases,
+                       u_tx_monitor.phase_far));
     endtask
 
     // Report and end the run
@@ -1156,6 +1278,7 @@ module flatiron_vtm_tb;
             "random": run_random();
             "scan": run_scan();
             "uptime": run_uptime();
+            "report_phase": run_report_phase();
             default: fail($sformatf("unknown test %s", test));
         endcase
         check_results();
diff --git a/tb/rx_source.sv b/tb/rx_source.sv
index d96aea0..7058f4b 100644
--- a/tb/rx_source.sv
+++ b/tb/rx_source.sv
@@ -74,6 +74,24 @@ module rx_source (
     int new_pointer_count [VTS];
     int norm_entries [VTS];
 
+    // State changes for the transmit report, with how much later the chip may make each
+    int state_changes = 0;
+    int vt_change_count [VTS];
+    realtime vt_change_lag [VTS];
+    realtime vt_change_edge [VTS];
+    realtime pointer_lag = 0;
+    realtime loss_lag = 0;
+    bit at_v2 = 0;
+
+    // Bytes on their way into the receive FIFO: driven, sampled, then written on the next edge
+    logic [9:0] driven_word = 0;
+    logic [9:0] sampled_word = 0;
+    bit driven_taken = 0;
+    bit sampled_taken = 0;
+    int driven_index = 0;
+    int sampled_index = 0;
+    int seen_index = 0;
+
     // Case record of each pointer evaluation
     localparam int MAX_EVENTS = 4096;
     logic [31:0] events [0:MAX_EVENTS-1];
@@ -142,6 +160,8 @@ module rx_source (
     // Forget the receive state, as a chip reset does
     task automatic chip_reset();
         if (next_word > 0) events_live = 0;
+        driven_taken = 0;
+        sampled_taken = 0;
         frame_known = 0;
         after_c1 = 0;
         spe_known = 0;
@@ -170,6 +190,7 @@ module rx_source (
             norm_credit[v] = 0;
             new_pointer_count[v] = 0;
             norm_entries[v] = 0;
+            vt_change_count[v] = 0;
         end
         rx_data = 0;
         rx_spe = 0;
@@ -194,7 +215,21 @@ module rx_source (
             if (running) finished = 1;
         end
         {rx_c1j1v1, rx_spe, rx_data} <= word;
-        if (!blocked && kept) see_byte(word);
+        driven_word = word;
+        driven_taken = !blocked && kept;
+        driven_index = next_word - 1;
+    end
+
+    // Follow each byte on its write edge, so that a byte sampled just before rx_clk stops is not seen
+    always @(posedge rx_clk) begin
+        if (sampled_taken) begin
+            seen_index = sampled_index;
+            see_byte(sampled_word);
+        end
+        sampled_word = driven_word;
+        sampled_taken = driven_taken;
+        sampled_index = driven_index;
+        driven_taken = 0;
     end
 
     // Follow the stream as the chip should see it
@@ -234,7 +269,11 @@ module rx_source (
         if (spe_count >= 1 && spe_count <= VTS) begin
             int v = spe_count - 1;
             if (superframe_frame == 0) v1_byte[v] = data;
-            if (superframe_frame == 1) interpret(v, {v1_byte[v], data});
+            if (superframe_frame == 1) begin
+                at_v2 = 1;
+                interpret(v, {v1_byte[v], data});
+                at_v2 = 0;
+            end
         end
     endtask
 
@@ -251,7 +290,7 @@ module rx_source (
                 hunt_stage = 3;
             end
             default: begin
-                realtime frame_end = $realtime + (FRAME_BYTES - 1 - frame_position) * BUS_PERIOD_NS;
+                realtime frame_end = $realtime + (FRAME_BYTES - 2.5 - frame_position) * BUS_PERIOD_NS;
                 bit good = (data == crc8(packet_address, packet_data));
                 hunt_stage = 0;
                 if (good) begin
@@ -335,7 +374,7 @@ module rx_source (
     // Compare each evaluation with the case's own record of it
     task automatic compare_event(int v);
         logic [31:0] event_word;
-        int frame = (next_word - 1) / FRAME_BYTES;
+        int frame = seen_index / FRAME_BYTES;
         if (!events_live) return;
         if (next_event >= MAX_EVENTS || events[next_event] === 32'hFFFF_FFFF) begin
             events_live = 0;
@@ -364,9 +403,19 @@ module rx_source (
             if (state == VT_NORM) norm_entries[v]++;
             vt_state[v] = state;
             vt_changed[v] = $realtime;
+            if (at_v2) note_change(v, pointer_lag, $realtime);
+            else note_change(v, 0, -1);
         end
     endtask
 
+    // Count a change, with the V2 write edge that made it or -1
+    task automatic note_change(int v, realtime lag, realtime write_edge);
+        vt_change_lag[v] = lag;
+        vt_change_edge[v] = write_edge;
+        vt_change_count[v]++;
+        state_changes++;
+    endtask
+
     // Credit the time a VT spent in NORM beyond the delay before its payload leaves
     task automatic credit_norm(int v, realtime ending);
         realtime span = ending - vt_changed[v] - payload_delay;
@@ -395,6 +444,7 @@ module rx_source (
                     if (vt_state[v] == VT_NORM) credit_norm(v, last_frame_time + 4 * FRAME_NS);
                     vt_state[v] = VT_LOP;
                     vt_changed[v] = last_frame_time + 4 * FRAME_NS;
+                    note_change(v, loss_lag, -1);
                 end
             end
         end
diff --git a/tb/tx_monitor.sv b/tb/tx_monitor.sv
index 5234f6c..99d999a 100644
--- a/tb/tx_monitor.sv
+++ b/tb/tx_monitor.sv
@@ -21,6 +21,14 @@ module tx_monitor (
     // Bytes at the end of a run that a re-centre or realignment may change before its new pointer
     localparam int TAIL_BYTES = 140;
 
+    // State report: D4 to D10, four VTs a byte
+    localparam int REPORT_BYTES = 7;
+    localparam int NEW_STATE_EDGES = 11;
+    localparam int SHOW_CYCLES = 821;
+    localparam int HISTORY = 8;
+    localparam int EDGES = 16;
+    localparam int PHASES = 13;
+
     // Controls from the bench
     bit active = 0;
     bit [27:0] ais_expected = '0;
@@ -73,6 +81,42 @@ module tx_monitor (
     // Expected bytes of one VT
     logic [8:0] expected [0:MAX_VT_BYTES-1];
 
+    // Receive states of the bench's model, the last HISTORY of each VT
+    // The chip makes a change from its model time to that time plus its lag.
+    realtime history_time [VTS][HISTORY];
+    realtime history_lag [VTS][HISTORY];
+    int history_state [VTS][HISTORY];
+    int history_size [VTS];
+
+    // Rising tx_clk edges, and those counted while the frame is found
+    realtime edge_time [EDGES];
+    longint edges = 0;
+    longint synced_edges = 0;
+
+    // Report bytes of the current frame, checked at its end
+    bit report_valid [REPORT_BYTES];
+    logic [7:0] report_value [REPORT_BYTES];
+    realtime report_old_until [REPORT_BYTES];
+    realtime report_left [REPORT_BYTES];
+    logic [7:0] first_report [REPORT_BYTES];
+    int first_reports = 0;
+    int report_bytes_checked = 0;
+    int fields_seen [4];
+
+    // Changes that the report still owes, with the tx_clk edges since the change was due
+    bit owed [VTS];
+    int owed_state [VTS];
+    realtime owed_time [VTS];
+    realtime owed_due [VTS];
+    int owed_age [VTS];
+    int longest_owed = 0;
+
+    // Distance from a change at V2 to the departure of the VT's next report byte
+    bit phase_open [VTS];
+    realtime phase_edge [VTS];
+    int phase_hits [PHASES];
+    int phase_far = 0;
+
     task automatic fail(string message);
         errors++;
         if (error_prints < 40) begin
@@ -83,6 +127,8 @@ module tx_monitor (
 
     // Drop frame and pointer state, as after a reset of the transmit side
     task automatic resync();
+        check_report();
+        for (int v = 0; v < VTS; v++) owed_age[v] = 0;
         synced = 0;
         frame_number_known = 0;
         previous_parity_valid = 0;
@@ -94,7 +140,16 @@ module tx_monitor (
     endtask
 
     initial begin
+        for (int p = 0; p < PHASES; p++) phase_hits[p] = 0;
+        for (int c = 0; c < 4; c++) fields_seen[c] = 0;
+        for (int b = 0; b < REPORT_BYTES; b++) report_valid[b] = 0;
         for (int v = 0; v < VTS; v++) begin
+            history_time[v][0] = 0;
+            history_lag[v][0] = 0;
+            history_state[v][0] = VT_LOP;
+            history_size[v] = 1;
+            owed[v] = 0;
+            phase_open[v] = 0;
             mode[v] = MODE_UNKNOWN;
             in_run[v] = 0;
             ndf_time[v] = -1;
@@ -107,6 +162,24 @@ module tx_monitor (
         end
     end
 
+    // Age the owed changes on each edge of a found frame
+    always @(posedge tx_clk) begin
+        edge_time[edges % EDGES] = $realtime;
+        edges++;
+        if (active && synced) begin
+            synced_edges++;
+            for (int v = 0; v < VTS; v++) begin
+                if (!owed[v] || $realtime <= owed_due[v]) continue;
+                owed_age[v]++;
+                if (owed_age[v] > SHOW_CYCLES) begin
+                    owed[v] = 0;
+                    fail($sformatf("VT %0d entered %s at %0.3f us and no report byte showed it in %0d tx_clk cycles", v,
+                                   state_name(owed_state[v]), owed_time[v] / 1000.0, SHOW_CYCLES));
+                end
+            end
+        end
+    end
+
     always @(negedge tx_clk) if (active) see_byte(tx_data, tx_spe, tx_c1j1v1);
 
     task automatic see_byte(logic [7:0] data, logic spe, logic mark);
@@ -158,6 +231,7 @@ module tx_monitor (
         else see_spe(row, column - 3, data);
 
         if (position == FRAME_BYTES - 1) begin
+            check_report();
             previous_parity = parity;
             previous_parity_valid = 1;
             first_frame = 0;
@@ -167,7 +241,10 @@ module tx_monitor (
     endtask
 
     task automatic see_overhead(int at, logic [7:0] data);
-        if (at == 2) begin
+        int b = report_byte_at(at);
+        if (b >= 0) begin
+            see_report(b, data);
+        end else if (at == 2) begin
             if (data !== 8'h01) fail($sformatf("C1 is %02x", data));
         end else if (at == ROW_BYTES + 1) begin
             if (data < (rejected_low & 8'hFF) || data > (rejected_high & 8'hFF))
@@ -181,6 +258,127 @@ module tx_monitor (
         end
     endtask
 
+    // D4 to D6 in row 6, D7 to D9 in row 7, D10 in row 8
+    function automatic int report_byte_at(int at);
+        int row = at / ROW_BYTES;
+        int column = at % ROW_BYTES;
+        if (row < 5 || row > 7 || column > 2) return -1;
+        if (row == 7 && column > 0) return -1;
+        return (row - 5) * 3 + column;
+    endfunction
+
+    function automatic logic [1:0] report_code(int state);
+        case (state)
+            VT_NORM: return 2'b01;
+            VT_LOP: return 2'b10;
+            default: return 2'b11;
+        endcase
+    endfunction
+
+    function automatic string state_name(int state);
+        case (state)
+            VT_NORM: return "NORM";
+            VT_LOP: return "LOP";
+            VT_AIS: return "AIS";
+            default: return "none";
+        endcase
+    endfunction
+
+    // Take a change of the model's receive state
+    // The chip makes it from at to at + lag. write_edge is the V2 write edge of a change
+    // at V2, or -1.
+    task automatic state_change(int v, int state, realtime at, realtime lag, realtime write_edge);
+        int k = history_size[v] % HISTORY;
+        history_time[v][k] = at;
+        history_lag[v][k] = lag;
+        history_state[v][k] = state;
+        history_size[v]++;
+        owed[v] = 1;
+        owed_state[v] = state;
+        owed_time[v] = at;
+        owed_due[v] = at + lag;
+        owed_age[v] = 0;
+        phase_open[v] = write_edge >= 0;
+        phase_edge[v] = write_edge;
+    endtask
+
+    // Whether a byte that leaves at left may carry a state
+    // The old state of a change stays possible while the change's latest time is
+    // after old_until, the tenth edge before the byte's, and the new one once the byte
+    // leaves after the change's earliest time.
+    function automatic bit state_possible(int v, int state, realtime old_until, realtime left);
+        int oldest = history_size[v] > HISTORY ? history_size[v] - HISTORY : 0;
+        if (oldest > 0 && old_until < history_time[v][oldest % HISTORY]) return 1;
+        for (int n = oldest; n < history_size[v]; n++) begin
+            realtime held_from = history_time[v][n % HISTORY];
+            realtime held_to = left;
+            if (n + 1 < history_size[v]) held_to = history_time[v][(n + 1) % HISTORY] + history_lag[v][(n + 1) % HISTORY];
+            if (history_state[v][n % HISTORY] == state && (n == 0 || held_from < left) && held_to >= old_until) return 1;
+        end
+        return 0;
+    endfunction
+
+    // Keep a report byte, and clear the change it shows
+    task automatic see_report(int b, logic [7:0] data);
+        realtime left = edge_time[(edges - 1) % EDGES];
+        report_valid[b] = 1;
+        report_value[b] = data;
+        report_left[b] = left;
+        report_old_until[b] = edges >= NEW_STATE_EDGES ? edge_time[(edges - NEW_STATE_EDGES) % EDGES] : 0;
+        if (first_frame) begin
+            first_report[b] = data;
+            if (b == REPORT_BYTES - 1) begin
+                first_reports++;
+                $display("[%9.1f us] tx: first frame after a reset reports %02x %02x %02x %02x %02x %02x %02x",
+                         $realtime / 1000.0, first_report[0], first_report[1], first_report[2], first_report[3],
+                         first_report[4], first_report[5], first_report[6]);
+            end
+        end
+
+        for (int j = 0; j < 4; j++) begin
+            int v = 4 * b + j;
+            if (owed[v] && left > owed_time[v] && data[7 - 2 * j -: 2] == report_code(owed_state[v])) begin
+                owed[v] = 0;
+                if (owed_age[v] > longest_owed) longest_owed = owed_age[v];
+            end
+        end
+
+        // Count tx_clk edges strictly between the V2 write edge and this byte's edge
+        for (int j = 0; j < 4; j++) begin
+            int v = 4 * b + j;
+            int distance = 0;
+            if (!phase_open[v] || left <= phase_edge[v]) continue;
+            phase_open[v] = 0;
+            while (distance < EDGES - 1 && distance + 2 <= edges &&
+                   edge_time[(edges - 2 - distance) % EDGES] > phase_edge[v])
+                distance++;
+            if (distance < PHASES) phase_hits[distance]++;
+            else phase_far++;
+        end
+    endtask
+
+    // Check the frame's report bytes against the model
+    // The check waits for the frame's end, since the model takes the loss of frame
+    // up to 1 us after the time it records for it.
+    task automatic check_report();
+        for (int b = 0; b < REPORT_BYTES; b++) begin
+            if (!report_valid[b]) continue;
+            report_valid[b] = 0;
+            report_bytes_checked++;
+            for (int j = 0; j < 4; j++) begin
+                int v = 4 * b + j;
+                logic [1:0] code = report_value[b][7 - 2 * j -: 2];
+                int state = code == 2'b01 ? VT_NORM : code == 2'b10 ? VT_LOP : code == 2'b11 ? VT_AIS : -1;
+                fields_seen[code]++;
+                if (state < 0 || !state_possible(v, state, report_old_until[b], report_left[b]))
+                    fail($sformatf("D%0d is %02x: VT %0d code %b (%s) at %0.3f us, the model held %s from %0.3f us",
+                                   b + 4, report_value[b], v, code, state_name(state), report_left[b] / 1000.0,
+                                   state_name(history_state[v][(history_size[v] - 1) % HISTORY]),
+                                   history_time[v][(history_size[v] - 1) % HISTORY] / 1000.0));
+            end
+        end
+    endtask
+
     task automatic see_spe(int row, int column, logic [7:0] data);
         int v;
         logic [7:0] fixed;
