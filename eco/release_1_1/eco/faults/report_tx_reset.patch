deliberate test bug: report_tx_reset
The pointer generator reports every VT in LOP (0xAA) in the first frame after any
reset of the transmit side, also when the transmit side leaves reset later than the
core and the VTs are in NORM.

diff -ru a/build/eco1/rtl/vt_pointer_gen.sv b/build/eco1/rtl/vt_pointer_gen.sv
--- a/build/eco1/rtl/vt_pointer_gen.sv
+++ b/build/eco1/rtl/vt_pointer_gen.sv
@@ -99,6 +99,7 @@
     logic       at_mark;
     logic [7:0] at_fixed_byte;
     logic       at_report;
+    logic       report_started;
 
     // Slot in progress, loaded at S_LOAD
     logic       slot_sweep;
@@ -210,7 +211,7 @@
         at_fixed_byte = 8'h00;
         if (!at_spe) begin
             if (at_report) begin
-                at_fixed_byte = report_byte;
+                at_fixed_byte = report_started ? report_byte : 8'hAA;
             end else if ((row == 4'd0) && (column == 7'd2)) begin
                 at_fixed_byte = 8'h01;
                 at_mark = 1'b1;
@@ -572,6 +573,16 @@
         end
     end
 
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            report_started <= 1'b0;
+        end else if (tx_side_reset) begin
+            report_started <= 1'b0;
+        end else if (tx_push && (row == LAST_ROW) && (column == LAST_COLUMN)) begin
+            report_started <= 1'b1;
+        end
+    end
+
     // Advance the frame and the path parity
     // A transmit side reset restarts the frame, since the FIFO lost what it held.
     assign bip_next = tx_word[8] ? bip_running ^ tx_word[7:0] : bip_running;
