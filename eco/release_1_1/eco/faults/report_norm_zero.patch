deliberate test bug: report_norm_zero
The pointer interpreter sends the NORM field of the state report as 00 instead of
01, so a VT in NORM reads as a 1.0 part's empty byte.

diff -ru a/build/eco1/rtl/vt_pointer_interp.sv b/build/eco1/rtl/vt_pointer_interp.sv
--- a/build/eco1/rtl/vt_pointer_interp.sv
+++ b/build/eco1/rtl/vt_pointer_interp.sv
@@ -359,7 +359,7 @@
         for (int i = 0; i < 7; i++) begin
             if (report_index == 3'(i)) begin
                 for (int f = 0; f < 4; f++) begin
-                    report_byte[7 - 2*f -: 2] = state[4*i + f] + 2'd1;
+                    report_byte[7 - 2*f -: 2] = (state[4*i + f] == NORM) ? 2'b00 : state[4*i + f] + 2'd1;
                 end
             end
         end
