deliberate test bug: frame_late
The transmit FIFO reads as full for 40 clk cycles after each release of the
transmit side, so every transmit frame after a reset leaves two to three tx_clk
cycles late.

diff -ru a/build/eco1/rtl/tx_bus_if.sv b/build/eco1/rtl/tx_bus_if.sv
--- a/build/eco1/rtl/tx_bus_if.sv
+++ b/build/eco1/rtl/tx_bus_if.sv
@@ -78,7 +78,19 @@
     // Accept words only while the transmit side runs
     // A transmit side in reset reads as full, so the generator holds its words.
     assign full = (wr_gray == {~rd_gray_core[ADDR_BITS:ADDR_BITS-1], rd_gray_core[ADDR_BITS-2:0]});
-    assign tx_full = full || !tx_ready_core;
+    logic [5:0] start_wait;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            start_wait <= '0;
+        end else if (!tx_ready_core) begin
+            start_wait <= '0;
+        end else if (start_wait != 6'd40) begin
+            start_wait <= start_wait + 1'b1;
+        end
+    end
+
+    assign tx_full = full || !tx_ready_core || (start_wait != 6'd40);
     assign push = tx_push && !tx_full;
     assign wr_bin_next = wr_bin + 1'b1;
 
