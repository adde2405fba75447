Rate cut: round to nearest instead of truncating, on the multiply's last stage.

--- a/rtl/rp_rate_cut_final.sv
+++ b/rtl/rp_rate_cut_final.sv
@@ -6,8 +6,8 @@
   output logic below
 );
 
-  // zero truncates the cut, and 36'd65536 would round it to nearest
-  localparam logic [35:0] ROUNDING = 36'd0;
+  // half the divisor, so that the cut rounds to nearest
+  localparam logic [35:0] ROUNDING = 36'd65536;
 
   logic [36:0] round_sum;
   logic [36:0] round_carry;
