diff --git a/rtl/vt_pointer_gen.sv b/rtl/vt_pointer_gen.sv
index c3ba6b6..18e53e9 100644
--- a/rtl/vt_pointer_gen.sv
+++ b/rtl/vt_pointer_gen.sv
@@ -10,6 +10,8 @@ module vt_pointer_gen (
     input  logic [7:0]      packets_good,
     input  logic [7:0]      packets_bad,
     input  logic [27:0]     vt_ok,
+    output logic [2:0]      report_index,
+    input  logic [7:0]      report_byte,
     input  logic [28*9-1:0] wr_ptr,
     input  logic [28*7-1:0] wr_phase,
     input  logic            realign_valid,
@@ -41,6 +43,7 @@ module vt_pointer_gen (
     localparam logic [9:0]  I_BITS = 10'h2AA;
     localparam logic [9:0]  D_BITS = 10'h155;
     localparam logic [1:0]  HOLDOFF = 2'd3;
+    localparam logic [3:0]  REPORT_ROW = 4'd5;
 
     typedef enum logic [1:0] {
         JUST_NONE = 2'd0,
@@ -95,6 +98,7 @@ module vt_pointer_gen (
     logic       at_after_v3;
     logic       at_mark;
     logic [7:0] at_fixed_byte;
+    logic       at_report;
 
     // Slot in progress, loaded at S_LOAD
     logic       slot_sweep;
@@ -198,10 +202,16 @@ module vt_pointer_gen (
         at_after_v3 = (frame == 2'd2) && (row == '0) && (at_group == 2'd1);
 
         // Overhead bytes
+        // D4 to D10 carry the state report: rows 5 and 6 (from 0) and the first byte of row 7
+        at_report = (row >= REPORT_ROW) && (row <= REPORT_ROW + 4'd2)
+                    && !((row == REPORT_ROW + 4'd2) && (column != 7'd0));
+        report_index = 3'(row - REPORT_ROW) * 3'd3 + 3'(column);
         at_mark = 1'b0;
         at_fixed_byte = 8'h00;
         if (!at_spe) begin
-            if ((row == 4'd0) && (column == 7'd2)) begin
+            if (at_report) begin
+                at_fixed_byte = report_byte;
+            end else if ((row == 4'd0) && (column == 7'd2)) begin
                 at_fixed_byte = 8'h01;
                 at_mark = 1'b1;
             end else if ((row == 4'd1) && (column == 7'd1)) begin
diff --git a/rtl/vt_pointer_interp.sv b/rtl/vt_pointer_interp.sv
index 4d03d64..939ac5d 100644
--- a/rtl/vt_pointer_interp.sv
+++ b/rtl/vt_pointer_interp.sv
@@ -18,6 +18,8 @@ module vt_pointer_interp (
     output logic [8:0]      wr_addr,
     output logic [7:0]      wr_byte,
     output logic [27:0]     vt_ok,
+    input  logic [2:0]      report_index,
+    output logic [7:0]      report_byte,
     output logic [28*9-1:0] wr_ptr,
     output logic [28*7-1:0] wr_phase,
     output logic            realign_valid,
@@ -350,4 +352,17 @@ module vt_pointer_interp (
         end
     end
 
+    // Select the state report byte of VTs 4i to 4i + 3
+    // Each field is the state plus one, so that no field reads 00.
+    always_comb begin
+        report_byte = '0;
+        for (int i = 0; i < 7; i++) begin
+            if (report_index == 3'(i)) begin
+                for (int f = 0; f < 4; f++) begin
+                    report_byte[7 - 2*f -: 2] = state[4*i + f] + 2'd1;
+                end
+            end
+        end
+    end
+
 endmodule
diff --git a/rtl/vtm_core.sv b/rtl/vtm_core.sv
index c114d4c..428e8b4 100644
--- a/rtl/vtm_core.sv
+++ b/rtl/vtm_core.sv
@@ -72,6 +72,8 @@ module vtm_core #(
     logic [8:0]        wr_addr;
     logic [7:0]        wr_byte;
     logic [27:0]       vt_ok;
+    logic [2:0]        report_index;
+    logic [7:0]        report_byte;
     logic [28*9-1:0]   wr_ptr;
     logic [28*7-1:0]   wr_phase;
     logic              realign_valid;
@@ -212,6 +214,8 @@ module vtm_core #(
         .wr_addr       (wr_addr),
         .wr_byte       (wr_byte),
         .vt_ok         (vt_ok),
+        .report_index  (report_index),
+        .report_byte   (report_byte),
         .wr_ptr        (wr_ptr),
         .wr_phase      (wr_phase),
         .realign_valid (realign_valid),
@@ -253,6 +257,8 @@ module vtm_core #(
         .packets_good  (packets_good),
         .packets_bad   (packets_bad),
         .vt_ok         (vt_ok),
+        .report_index  (report_index),
+        .report_byte   (report_byte),
         .wr_ptr        (wr_ptr),
         .wr_phase      (wr_phase),
         .realign_valid (realign_valid),
