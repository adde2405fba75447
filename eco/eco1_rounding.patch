Rate cut: round to nearest instead of truncating, on the multiply's last stage.

--- a/rtl/rp_rate_cut_final.sv
+++ b/rtl/rp_rate_cut_final.sv
@@ -5,13 +5,23 @@
   output logic [18:0] rate
 );
 
-  // zero truncates the cut, and 36'd65536 would round it to nearest
-  localparam logic [35:0] ROUNDING = 36'd0;
-
+  logic [35:0] product;
   logic [18:0] quotient;
+  logic [18:0] raise;
+
+  assign product = sum + carry;
+  assign quotient = 19'(product >> 17);
+
+  // The rounding bit goes through a row of half adders written out, so that synthesis keeps the cut's adder
+  // as the base built it.
+  assign raise[0] = product[16];
 
-  assign quotient = 19'((sum + carry + ROUNDING) >> 17);
+  for (genvar index = 1; index < 19; index++) begin : g_raise
+    assign raise[index] = raise[index - 1] & quotient[index - 1];
+  end
 
-  assign rate = quotient < rate_min ? rate_min : quotient;
+  // A quotient below rate_min can reach rate_min at most when rounded, so the clamp still decides on the
+  // truncated quotient.
+  assign rate = quotient < rate_min ? rate_min : quotient ^ raise;
 
 endmodule
