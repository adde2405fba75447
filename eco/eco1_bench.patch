Testbench for the rounded rate cut: the reference model rounds, and directed cuts of slow flows.

--- a/tb/rp_ref_pkg.sv
+++ b/tb/rp_ref_pkg.sv
@@ -3,7 +3,7 @@
   import rp_pkg::*;
 
   // 1 for the revision whose rate cut rounds to nearest
-  localparam bit CUT_ROUNDING = 1'b0;
+  localparam bit CUT_ROUNDING = 1'b1;
 
   // States kept between observations, and states reached while expanding towards one. Two
   // unresolved CNPs and a timer event of a flow can each fall in any microsecond of its
--- a/tb/velella_rp_tb.sv
+++ b/tb/velella_rp_tb.sv
@@ -2917,7 +2917,7 @@
         probe(lane, {16'(16'h0020 + i), 8'(32 + i)}, seen);
         expect_field($sformatf("alpha after a CNP at shift %0d", i == 0 ? 0 : i == 1 ? 11 : i == 2 ? 12 : 15), seen.alpha,
                      i == 0 ? 65535 : i == 1 ? 14936 : i == 2 ? 14924 : 14913);
-        expect_field("current rate after the cut from 828 at alpha 14911", seen.rc, 733);
+        expect_field("current rate after the cut from 828 at alpha 14911", seen.rc, 734);
       end
     end
     cfg_write_now(16'h0010, 4);
@@ -3034,6 +3034,34 @@
         expect_field("timer event after a CNP: CNP seen", seen.cnp_seen, 0);
       end
     end
+
+    // the cut rounds to nearest, so slow flows keep the unit that truncation drops
+    for (int lane = 0; lane < LANES; lane++) begin
+      preset(lane, {16'h0030, 8'd40}, plain_context(100, 100, 512, 0, 0));
+      preset(lane, {16'h0031, 8'd41}, plain_context(21, 21, 32768, 0, 0));
+      preset(lane, {16'h0032, 8'd42}, plain_context(14, 14, 32768, 0, 0));
+      preset(lane, {16'h0033, 8'd43}, plain_context(40, 40, 0, 0, 0));
+      send_cnp(lane, {16'h0030, 8'd40});
+      send_cnp(lane, {16'h0031, 8'd41});
+      send_cnp(lane, {16'h0032, 8'd42});
+      for (int k = 0; k < 6; k++) begin
+        send_cnp(lane, {16'h0033, 8'd43});
+      end
+    end
+    wait_idle();
+    for (int lane = 0; lane < LANES; lane++) begin
+      probe(lane, {16'h0030, 8'd40}, seen);
+      expect_field("rounded cut of 100 Mb/s at alpha 512 (99.61)", seen.rc, 100);
+      expect_field("target rate after the rounded cut", seen.rt, 100);
+      probe(lane, {16'h0031, 8'd41}, seen);
+      expect_field("rounded cut of 21 Mb/s at alpha 32768 (15.75)", seen.rc, 16);
+      probe(lane, {16'h0032, 8'd42}, seen);
+      expect_field("rounded cut of 14 Mb/s at alpha 32768 (10.5, a tie)", seen.rc, 11);
+      probe(lane, {16'h0033, 8'd43}, seen);
+      expect_field("six rounded cuts from 40 Mb/s", seen.rc, 26);
+      expect_field("target rate before the sixth cut", seen.rt, 30);
+      expect_field("alpha after six cuts", seen.alpha, 21043);
+    end
     evict(1'b1);
   endtask
 
