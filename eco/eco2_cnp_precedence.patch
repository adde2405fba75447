CNP precedence: a waiting CNP goes ahead of a scheduler request that waits on a bank conflict.

--- a/rtl/rp_arbiter.sv
+++ b/rtl/rp_arbiter.sv
@@ -92,6 +92,7 @@
   logic replay_held;
   logic install_held;
   logic sch_held;
+  logic sch_gives_way;
   logic cnp_held;
   logic timer_held;
   logic replay_ok;
@@ -183,7 +184,10 @@
 
   assign replay_ok = replay_valid && !replay_held;
   assign install_ok = install_valid && cmu_room && !install_held;
-  assign sch_ok = sch_valid && new_room && cmu_room && !sch_held;
+  // A scheduler request that waits on its bank pair gives way to a CNP that is free to go. The two never
+  // share a set, because each set belongs to one bank pair, so no flow's events change order.
+  assign sch_gives_way = conflict[sch_flow[1:0]] && cnp_ok && !conflict[cnp_flow[1:0]];
+  assign sch_ok = sch_valid && new_room && cmu_room && !sch_held && !sch_gives_way;
   assign cnp_ok = cnp_valid && new_room && cmu_room && !cnp_held;
   assign timer_ok = timer_valid && new_room && cmu_room && !timer_held;
 
