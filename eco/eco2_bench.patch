Testbench for CNP precedence: a CNP overtakes a request that waits on its bank pair.

--- a/tb/velella_rp_tb.sv
+++ b/tb/velella_rp_tb.sv
@@ -2657,6 +2657,17 @@
     cfg_wait();
   endtask
 
+  // cycle of the latest fetch of each flow
+  longint fetched_at [int unsigned];
+
+  always @(posedge clk) begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (rst_n && cmu_req_valid[lane] && cmu_req_ready[lane] && !cmu_req_write[lane]) begin
+        fetched_at[flow_key(lane, cmu_req_flow[lane])] = cycle;
+      end
+    end
+  end
+
   // DR-1, same-flow events every cycle, bank conflicts and bypass
   task automatic test_hazards();
     logic [23:0] flow;
@@ -2806,6 +2817,41 @@
       end
     end
 
+    // A CNP goes ahead of a scheduler request that waits on its bank pair. Five requests to resident flows
+    // of bank pair 0 fill its write buffer, so the sixth, a miss, waits. The second of two CNPs for bank
+    // pair 1 reaches the arbiter in that wait, so its fetch leaves first. Lane 1's CNPs pass one more
+    // register on their way in, so they are offered a cycle earlier.
+    cfg_write_now(16'h0018, 0);
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int s = 0; s < 5; s++) begin
+        preset(lane, {16'(16'h0700 + s), 8'(4 * s)}, plain_context(100000, 100000, 0, 1048576, 0));
+        send_request(lane, {16'(16'h0700 + s), 8'(4 * s)}, 0);
+      end
+      preset(lane, {16'h0720, 8'd1}, plain_context(100000, 100000, 0, 1048576, 0));
+      send_request(lane, {16'h0720, 8'd1}, 0);
+    end
+    wait_idle();
+    @(negedge clk);
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int s = 0; s < 5; s++) begin
+        send_request(lane, {16'(16'h0700 + s), 8'(4 * s)}, 64);
+      end
+      send_request(lane, {16'h0710, 8'd24}, 64);
+    end
+    wait_cycles(5);
+    send_cnp(1, {16'h0720, 8'd1});
+    send_cnp(1, {16'h0721, 8'd5});
+    wait_cycles(1);
+    send_cnp(0, {16'h0720, 8'd1});
+    send_cnp(0, {16'h0721, 8'd5});
+    wait_idle();
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (!fetched_at.exists(flow_key(lane, {16'h0721, 8'd5})) || !fetched_at.exists(flow_key(lane, {16'h0710, 8'd24})) ||
+          fetched_at[flow_key(lane, {16'h0721, 8'd5})] > fetched_at[flow_key(lane, {16'h0710, 8'd24})]) begin
+        fail($sformatf("lane %0d: the CNP did not go ahead of the request that waited on its bank pair", lane));
+      end
+    end
+
     evict(1'b1);
   endtask
 
