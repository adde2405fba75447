Target at a CNP: the target rate takes the current rate only where a timer step has raised the rate since the last cut.

--- a/rtl/rp_rate_pipe.sv
+++ b/rtl/rp_rate_pipe.sv
@@ -213,7 +213,10 @@
       EV_CNP: begin
         next_context.last = x2_time;
         next_context.credit = credit_refilled;
-        next_context.rt = x2_target;
+        // the target keeps its value while no timer step has raised the rate since the last cut
+        if (x2_context.tstage != 4'd0) begin
+          next_context.rt = x2_target;
+        end
         next_context.rc = rate_cut;
         next_context.alpha = alpha_raised;
         next_context.bytes = '0;
