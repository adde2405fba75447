Testbench for the target rate at a CNP: the reference model keeps the target unless a timer step came since the last cut, and a run of directed CNPs with and without timer steps.

--- a/tb/rp_ref_pkg.sv
+++ b/tb/rp_ref_pkg.sv
@@ -107,7 +107,10 @@
     if (alpha > 65535) begin
       alpha = 65535;
     end
-    c.rt = c.rc;
+    // the target follows the current rate only where a timer step has come since the last cut
+    if (c.tstage != 0) begin
+      c.rt = c.rc;
+    end
     c.rc = cut[18:0];
     c.alpha = alpha[15:0];
     c.tstage = 0;
--- a/tb/velella_rp_tb.sv
+++ b/tb/velella_rp_tb.sv
@@ -3105,12 +3105,212 @@
       expect_field("rounded cut of 14 Mb/s at alpha 32768 (10.5, a tie)", seen.rc, 11);
       probe(lane, {16'h0033, 8'd43}, seen);
       expect_field("six rounded cuts from 40 Mb/s", seen.rc, 26);
-      expect_field("target rate before the sixth cut", seen.rt, 30);
+      expect_field("target rate after six cuts without a timer step", seen.rt, 40);
       expect_field("alpha after six cuts", seen.alpha, 21043);
     end
     evict(1'b1);
   endtask
 
+  // a directed context against the reference model, whose target rate must match the figure worked by hand
+  task automatic expect_context(int lane, string what, context_t seen, context_t expected, int target);
+    context_t rest;
+    if (expected.rt != target) begin
+      fail($sformatf("bench: the reference model gives %s a target rate of %0d, worked by hand %0d", what, expected.rt, target));
+    end
+    expect_field($sformatf("lane %0d, %s: target rate at the CNP", lane, what), seen.rt, expected.rt);
+    rest = seen;
+    rest.rt = expected.rt;
+    if (rest != expected) begin
+      fail($sformatf("lane %0d, %s: context differs from the reference model\n  expected %s\n  seen     %s", lane, what,
+                     context_text(expected), context_text(seen)));
+    end
+  endtask
+
+  // CNPs offered on every cycle to one flow of each lane
+  bit          cnp_stream_on = 1'b0;
+  logic [23:0] cnp_stream_flow;
+
+  always @(negedge clk) begin
+    #0;
+    if (cnp_stream_on) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (cnp_queue[lane].size() < 2) begin
+          send_cnp(lane, cnp_stream_flow);
+        end
+      end
+    end
+  end
+
+  // the target rate at a CNP, which takes the current rate only after a timer step since the last cut
+  task automatic test_target();
+    context_t seen;
+    context_t c;
+    context_t start;
+    context_t stages_start [5];
+    params_t p;
+    logic [19:0] now;
+    logic [63:0] value;
+    int timers_before [LANES];
+    int timers;
+    int cnps;
+    bit granted;
+
+    run_limit = 100000;
+    power_up();
+    cfg_write_now(16'h0018, 0);
+
+    // A shift of 15 leaves alpha below 32768 undecayed and adds 2 at each CNP, and with a divide of 0 every timer
+    // event is a timer step. Fast recovery leaves a current rate equal to the target, or one below it, where it
+    // is, so the cases below end the same after one or two timer events and the sweeper needs no exact count.
+    cfg_write_now(16'h0010, 15);
+    cfg_write_now(16'h0019, 0);
+    cfg_write_now(16'h0016, 1000);
+    freeze_time();
+    step_time(3);
+    exact_time_check();
+    now = lane_time_now();
+    p = params_from_registers();
+
+    // timer events between CNPs on one context
+    // The flow is the only valid way of its lane, so the lane's timer counter counts its timer events. While the
+    // CNP queue stays full, the set hold puts each timer event three cycles behind one CNP and three ahead of the
+    // next, so both pass through the same-flow bypass. At 10 Mb/s the cut stays at the minimum rate.
+    cnp_stream_flow = {16'h0E00, 8'd96};
+    start = plain_context(10, 12, 0, 0, 0);
+    for (int lane = 0; lane < LANES; lane++) begin
+      preset(lane, cnp_stream_flow, start);
+      send_request(lane, cnp_stream_flow, 0);
+    end
+    wait_idle();
+    for (int lane = 0; lane < LANES; lane++) begin
+      cfg_read_now(16'(16'h0103 + 16 * lane), value);
+      timers_before[lane] = value;
+    end
+    cnp_stream_on = 1'b1;
+    wait_cycles(30);
+    cfg_write_now(16'h0018, 1);
+    wait_cycles(2000);
+    cfg_write_now(16'h0018, 0);
+    wait_cycles(100);
+    cnp_stream_on = 1'b0;
+    wait_idle();
+    for (int lane = 0; lane < LANES; lane++) begin
+      cfg_read_now(16'(16'h0103 + 16 * lane), value);
+      timers = value - timers_before[lane];
+      probe(lane, cnp_stream_flow, seen);
+      cnps = flow_of(lane, cnp_stream_flow).cnp_accept.size();
+      $display("lane %0d: %0d timer events among %0d CNPs of one flow", lane, timers, cnps);
+      if (timers == 0) begin
+        fail($sformatf("lane %0d: no timer event reached the flow among its CNPs", lane));
+      end
+      c = rp_cnp(start, p, now);
+      c = rp_timer(c, p, now);
+      for (int k = 1; k < cnps; k++) begin
+        c = rp_cnp(c, p, now);
+      end
+      expect_context(lane, "CNPs with timer events back to back", seen, c, 11);
+    end
+
+    // CNPs without a timer step, with the sweeper stopped
+    for (int lane = 0; lane < LANES; lane++) begin
+      c = plain_context(80000, 100000, 32768, 0, 0);
+      c.tstage = 3;
+      preset(lane, {16'h0E10, 8'd100}, c);
+      preset(lane, {16'h0E11, 8'd101}, c);
+      preset(lane, {16'h0E12, 8'd102}, plain_context(1000, 1200, 0, 0, 0));
+      c = plain_context(600, 1000, 0, 1048576, 0);
+      c.bytes = 999;
+      preset(lane, {16'h0E13, 8'd103}, c);
+      for (int i = 0; i < 5; i++) begin
+        stages_start[i] = plain_context(700, 900, 0, 0, 0);
+        stages_start[i].tstage = (i < 4) ? 4'(1 << i) : 4'd15;
+        preset(lane, {16'(16'h0E20 + i), 8'(104 + i)}, stages_start[i]);
+      end
+      send_request(lane, {16'h0E13, 8'd103}, 1);
+    end
+    wait_idle();
+    for (int lane = 0; lane < LANES; lane++) begin
+      send_cnp(lane, {16'h0E10, 8'd100});
+      send_cnp(lane, {16'h0E10, 8'd100});
+      send_cnp(lane, {16'h0E11, 8'd101});
+      send_cnp(lane, {16'h0E12, 8'd102});
+      send_cnp(lane, {16'h0E13, 8'd103});
+      for (int i = 0; i < 5; i++) begin
+        send_cnp(lane, {16'(16'h0E20 + i), 8'(104 + i)});
+      end
+    end
+    wait_idle();
+    for (int lane = 0; lane < LANES; lane++) begin
+      send_cnp(lane, {16'h0E11, 8'd101});
+    end
+    wait_idle();
+    for (int lane = 0; lane < LANES; lane++) begin
+      c = plain_context(80000, 100000, 32768, 0, 0);
+      c.tstage = 3;
+      c = rp_cnp(rp_cnp(c, p, now), p, now);
+      probe(lane, {16'h0E10, 8'd100}, seen);
+      expect_context(lane, "two CNPs back to back without a timer step", seen, c, 80000);
+      probe(lane, {16'h0E11, 8'd101}, seen);
+      expect_context(lane, "two CNPs apart without a timer step", seen, c, 80000);
+
+      c = rp_cnp(plain_context(1000, 1200, 0, 0, 0), p, now);
+      probe(lane, {16'h0E12, 8'd102}, seen);
+      expect_context(lane, "a CNP at timer stage 0", seen, c, 1200);
+
+      c = plain_context(600, 1000, 0, 1048576, 0);
+      c.bytes = 999;
+      c = rp_request(c, p, now, 1, granted);
+      c = rp_cnp(c, p, now);
+      probe(lane, {16'h0E13, 8'd103}, seen);
+      expect_context(lane, "a CNP after a byte step alone", seen, c, 1000);
+
+      for (int i = 0; i < 5; i++) begin
+        probe(lane, {16'(16'h0E20 + i), 8'(104 + i)}, seen);
+        expect_context(lane, $sformatf("a CNP at timer stage %0d", stages_start[i].tstage), seen,
+                       rp_cnp(stages_start[i], p, now), 700);
+      end
+    end
+
+    // CNPs after timer steps: one or two timer events reach each flow in a sweep and a quarter
+    for (int lane = 0; lane < LANES; lane++) begin
+      c = plain_context(49999, 50000, 20000, 0, 0);
+      c.cnp_seen = 1'b1;
+      preset(lane, {16'h0E30, 8'd110}, c);
+      c = plain_context(399999, 400000, 20000, 0, 0);
+      c.tstage = 15;
+      c.cnp_seen = 1'b1;
+      preset(lane, {16'h0E31, 8'd111}, c);
+      send_request(lane, {16'h0E30, 8'd110}, 0);
+      send_request(lane, {16'h0E31, 8'd111}, 0);
+    end
+    wait_idle();
+    cfg_write_now(16'h0018, 1);
+    wait_cycles(1300);
+    cfg_write_now(16'h0018, 0);
+    wait_idle();
+    for (int lane = 0; lane < LANES; lane++) begin
+      send_cnp(lane, {16'h0E30, 8'd110});
+      send_cnp(lane, {16'h0E30, 8'd110});
+      send_cnp(lane, {16'h0E31, 8'd111});
+      send_cnp(lane, {16'h0E31, 8'd111});
+    end
+    wait_idle();
+    for (int lane = 0; lane < LANES; lane++) begin
+      c = plain_context(49999, 50000, 20000, 0, 0);
+      c.cnp_seen = 1'b1;
+      c = rp_cnp(rp_cnp(rp_timer(c, p, now), p, now), p, now);
+      probe(lane, {16'h0E30, 8'd110}, seen);
+      expect_context(lane, "a CNP after a timer step, and one more", seen, c, 49999);
+      c = plain_context(399999, 400000, 20000, 0, 0);
+      c.tstage = 15;
+      c.cnp_seen = 1'b1;
+      c = rp_cnp(rp_cnp(rp_timer(c, p, now), p, now), p, now);
+      probe(lane, {16'h0E31, 8'd111}, seen);
+      expect_context(lane, "a CNP after a timer step at stage 15, and one more", seen, c, 399999);
+    end
+    evict(1'b1);
+  endtask
+
   // counterexamples of the protocol models as directed cases. Cycle n is the model's
   // arbitration cycle: a request numbered n is taken at the port in cycle n - 2 + shift. A
   // fetch reaches the port one cycle later than in the model, because the port is a register,
@@ -3647,6 +3847,7 @@
       "config":        test_config();
       "hazards":       test_hazards();
       "rate":          test_rate();
+      "target":        test_target();
       "model_cases":   test_model_cases();
       "random":        test_random();
       default: fail($sformatf("unknown test %s", test_name));
