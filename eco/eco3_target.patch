Target at a CNP: the target rate takes the current rate only where a timer step has raised the rate since the last cut.

--- a/rtl/rp_rate_pipe.sv
+++ b/rtl/rp_rate_pipe.sv
@@ -196,7 +196,8 @@
     .raised(alpha_raised)
   );
 
-  assign rt_loads = x2_event.kind == EV_CNP
+  // the target keeps its value at a CNP while no timer step has raised the rate since the last cut
+  assign rt_loads = (x2_event.kind == EV_CNP && x2_context.tstage != 4'd0)
                   || (x2_step && (x2_event.kind == EV_TIMER || (x2_event.kind == EV_REQUEST && grant)));
 
   // new context, with the grant choosing between outcomes computed in parallel
