deliberate test bug: report_position
The pointer generator sends D10 (VTs 24 to 27) one byte late, in D11, and leaves
D10 at 00.

diff -ru a/build/eco1/rtl/vt_pointer_gen.sv b/build/eco1/rtl/vt_pointer_gen.sv
--- a/build/eco1/rtl/vt_pointer_gen.sv
+++ b/build/eco1/rtl/vt_pointer_gen.sv
@@ -204,8 +204,8 @@
         // Overhead bytes
         // D4 to D10 carry the state report: rows 5 and 6 (from 0) and the first byte of row 7
         at_report = (row >= REPORT_ROW) && (row <= REPORT_ROW + 4'd2)
-                    && !((row == REPORT_ROW + 4'd2) && (column != 7'd0));
-        report_index = 3'(row - REPORT_ROW) * 3'd3 + 3'(column);
+                    && !((row == REPORT_ROW + 4'd2) && (column != 7'd1));
+        report_index = 3'(row - REPORT_ROW) * 3'd3 + 3'(column) - 3'(row == REPORT_ROW + 4'd2);
         at_mark = 1'b0;
         at_fixed_byte = 8'h00;
         if (!at_spe) begin
