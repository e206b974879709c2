deliberate test bug: report_stale
The pointer generator sends each report byte from a register loaded when the byte
left one frame earlier, so every state change reaches the report a frame late.

diff -ru a/build/eco1/rtl/vt_pointer_gen.sv b/build/eco1/rtl/vt_pointer_gen.sv
--- a/build/eco1/rtl/vt_pointer_gen.sv
+++ b/build/eco1/rtl/vt_pointer_gen.sv
@@ -99,6 +99,7 @@
     logic       at_mark;
     logic [7:0] at_fixed_byte;
     logic       at_report;
+    logic [7:0] report_held [8];
 
     // Slot in progress, loaded at S_LOAD
     logic       slot_sweep;
@@ -210,7 +211,7 @@
         at_fixed_byte = 8'h00;
         if (!at_spe) begin
             if (at_report) begin
-                at_fixed_byte = report_byte;
+                at_fixed_byte = report_held[report_index];
             end else if ((row == 4'd0) && (column == 7'd2)) begin
                 at_fixed_byte = 8'h01;
                 at_mark = 1'b1;
@@ -572,6 +573,14 @@
         end
     end
 
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            for (int i = 0; i < 8; i++) report_held[i] <= 8'hAA;
+        end else if (tx_push && at_report && !at_spe) begin
+            report_held[report_index] <= report_byte;
+        end
+    end
+
     // Advance the frame and the path parity
     // A transmit side reset restarts the frame, since the FIFO lost what it held.
     assign bip_next = tx_word[8] ? bip_running ^ tx_word[7:0] : bip_running;
