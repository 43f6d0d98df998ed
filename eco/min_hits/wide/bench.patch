--- a/tb/lapidary_tf_tb.sv
+++ b/tb/lapidary_tf_tb.sv
@@ -2157,11 +2157,20 @@
 
   // the throughput workload at MIN_HITS 3 and at 4
   task automatic phase_workload();
+    workload_at("workload", "");
+  endtask
+
+  // the same checks on the full-window set
+  task automatic phase_full_windows();
+    workload_at("full_windows", "full_windows_");
+  endtask
+
+  task automatic workload_at(input string set, input string prefix);
     int trunc_seeds_read;
     int undispatched_read;
     int values [2] = '{3, 4};
     foreach (values[i]) begin
-      phase_begin($sformatf("workload_min%0d", values[i]));
+      phase_begin($sformatf("%s_min%0d", set, values[i]));
       no_trunc     = 1'b1;
       exact_period = 1'b1;
       write_min_hits(values[i], 0);
@@ -2173,7 +2182,7 @@
       for (int e = 0; e < n_events; e++) begin
         if (values_mem[e] != 4'(values[i])) fail($sformatf("set %s: event %0d at MIN_HITS %0d", set_name, e, values_mem[e]));
       end
-      phase_figures($sformatf("min%0d", values[i]), trunc_seeds_read, undispatched_read);
+      phase_figures($sformatf("%smin%0d", prefix, values[i]), trunc_seeds_read, undispatched_read);
     end
   endtask
 
@@ -2194,7 +2203,7 @@
 
     // Each event at its own value, written between events. The full-window
     // events at the end are still cut by the age deadline.
-    phase_begin("min_events");
+    phase_begin("min_events_wide");
     spacing  = 480;
     current  = int'(values_mem[0]);
     write_min_hits(current, 0);
@@ -2216,7 +2225,7 @@
     end
 
     // writes in mid-traffic, back to back
-    phase_begin("min_events");
+    phase_begin("min_events_wide");
     exact_period = 1'b1;
     ring_resume(1'b1);
     start_traffic();
@@ -2286,6 +2295,77 @@
     join
   endtask
 
+  // --------------------------------------------------------------------------
+  // MIN_HITS reads around resets
+  // --------------------------------------------------------------------------
+
+  // A read is watched at the ring port pins: the edge that takes it, counted
+  // in edges with rst_ring_n high, and ring_out_valid while the ring reset
+  // still holds the node.
+  logic [47:0] watch_flit;
+  bit          watching        = 1'b0;
+  bit          watch_hold      = 1'b0;
+  int          watch_edge      = -1;
+  real         watch_taken_ns  = -1.0;
+  int          ring_high_edges = 0;
+  logic        watch_valid;
+  logic        watch_ready;
+  logic [47:0] watch_data;
+  logic        watch_out_valid;
+
+  always @(negedge clk_ring) begin
+    watch_valid     = ring_in_valid;
+    watch_ready     = ring_in_ready;
+    watch_data      = ring_in_data;
+    watch_out_valid = ring_out_valid;
+  end
+
+  always @(posedge clk_ring) begin
+    ring_high_edges = rst_ring_n === 1'b1 ? ring_high_edges + 1 : 0;
+    if (watching && watch_edge < 0 && watch_valid === 1'b1 && watch_ready === 1'b1 && watch_data === watch_flit) begin
+      watch_edge     = ring_high_edges;
+      watch_taken_ns = $realtime;
+    end
+    if (watching && watch_hold && ring_high_edges <= RESET_RELEASE && watch_out_valid !== 1'b0)
+      fail("ring_out_valid high while the ring reset holds the node with a MIN_HITS read waiting");
+  end
+
+  // one read, not sent again if a ring reset loses it
+  task automatic watched_read(input bit hold, output int value);
+    int          tag;
+    int          status;
+    logic [31:0] data;
+    watch_flit     = ring.flit(2'd2, 3'd0, MIN_HITS_REG, $urandom);
+    watch_edge     = -1;
+    watch_taken_ns = -1.0;
+    watch_hold     = hold;
+    watching       = 1'b1;
+    tag = ring.post(watch_flit);
+    ring.collect(tag, status, data);
+    watching   = 1'b0;
+    watch_hold = 1'b0;
+    value      = status == -1 ? -1 : int'(data);
+  endtask
+
+  task automatic check_reset_read(input string when, input int value, input int allowed);
+    $display("MIN_HITS reads %0d %s, %s allowed", value, when, values_text(allowed));
+    if (value < 0 || value > 7 || !allowed[value])
+      fail($sformatf("MIN_HITS reads %0d %s, allowed %s", value, when, values_text(allowed)));
+  endtask
+
+  // The read is offered at the ring edge before the core reset ends, so that
+  // the node takes it at the first ring edge after.
+  task automatic read_after_core_reset(input real release_at, output int value);
+    @(posedge clk_ring);
+    while ($realtime + 2.0 * ring_period_ns < release_at) @(posedge clk_ring);
+    #(ring_period_ns * 0.25);
+    watched_read(1'b0, value);
+    $display("MIN_HITS read taken at core cycle %0.1f, the core reset ended at %0.1f", cycles_at(watch_taken_ns),
+             cycles_at(core_release_ns));
+    if (!(watch_taken_ns > core_release_ns && watch_taken_ns - ring_period_ns < core_release_ns))
+      fail("MIN_HITS read not taken at the first ring edge after the core reset");
+  endtask
+
   task automatic phase_core_reset();
     int          trunc_seeds_read;
     int          undispatched_read;
@@ -2294,24 +2374,34 @@
     logic [31:0] value;
     bit          ok;
     real         taken;
+    real         release_at;
+    int          read_value;
 
-    phase_begin("min_events");
+    phase_begin("min_events_wide");
     seed_pace = 1'b1;
     write_min_hits(4, 0);
     expect_min_hits(4);
     ring_resume(1'b1);
     start_traffic();
 
-    // core reset in mid-traffic with MIN_HITS at 4
+    // Core reset in mid-traffic with MIN_HITS at 4, read during it and in
+    // the first ring cycle after it. The ring is kept quiet, so that the
+    // second read is taken at the edge that it is offered for.
+    ring_quiet();
     wait_split(3);
+    release_at = $realtime + (300 + RESET_RELEASE - 0.25) * period_ns;
     fork
       core_pulse(300);
       begin
         repeat (MIN_STALE + 8) @(posedge clk_ring);
         ring.read(MIN_HITS_REG, value, ok);
-        $display("MIN_HITS reads %0d during a core reset, 4 before it", value);
+        if (rst_core_n !== 1'b0) fail("MIN_HITS read during the core reset answered after it");
+        check_reset_read("during a core reset, 4 before it", ok ? int'(value) : -1, 1 << 4 | 1 << 2);
+        read_after_core_reset(release_at, read_value);
+        check_reset_read("in the first ring cycle after the core reset", read_value, 1 << 4 | 1 << 2);
       end
     join
+    ring_resume(1'b1);
     expect_min_hits(2);
     wait_event(5);
     for (int e = 0; e < mon_event; e++) begin
@@ -2344,8 +2434,9 @@
     int          status;
     logic [31:0] value;
     bit          ok;
+    int          read_value;
 
-    phase_begin("min_events");
+    phase_begin("min_events_wide");
     spacing  = EVENT_PERIOD;
     poll_gap = 2;
     write_min_hits(3, 0);
@@ -2375,6 +2466,29 @@
     if (status != 0) fail($sformatf("MIN_HITS write after the ring reset answered %0d", status));
     ring_resume(1'b1);
     expect_min_hits(4);
+
+    // Read offered through a ring reset in mid-traffic. The node must hold
+    // it off until its release and take it in the first ring cycle after.
+    wait_event(14);
+    ring_quiet();
+    $display("ring reset with a MIN_HITS read offered at cycle %0d, stub event %0d of %0d", cycle, stub_event,
+             n_events);
+    fork
+      ring_reset(6);
+      begin
+        repeat (RESET_ACTS + 1) @(posedge clk_ring);
+        #(ring_period_ns * 0.25);
+        watched_read(1'b1, read_value);
+      end
+    join
+    if (watch_edge != RESET_RELEASE + 1)
+      fail($sformatf("MIN_HITS read offered through the ring reset taken at edge %0d after rst_ring_n rose, the node releases at %0d",
+                     watch_edge, RESET_RELEASE));
+    check_reset_read("in the first ring cycle after a ring reset, 4 before it", read_value, 1 << 0 | 1 << 4);
+    while ($realtime < ring_rise_ns + (RESET_RELEASE + MIN_CLEARED + 1) * ring_period_ns) @(posedge clk_ring);
+    ring.read(MIN_HITS_REG, value, ok);
+    check_reset_read("after the ring reset", ok ? int'(value) : -1, 1 << 4);
+    ring_resume(1'b1);
     phase_finish(trunc_seeds_read, undispatched_read);
     for (int e = 0; e < n_events; e++) begin
       if (judged_at[e] != 3 && judged_at[e] != 4)
@@ -2637,7 +2751,7 @@
     int  current = 2;
     real step;
 
-    phase_begin("min_events");
+    phase_begin("min_events_wide");
     spacing         = 4 * EVENT_PERIOD;
     race_held       = 0;
     race_inside     = 0;
@@ -2670,12 +2784,13 @@
   task automatic run_then();
     $display("phase %s after run %s", then_name, test_name);
     case (then_name)
-      "min_hits_workload":   phase_workload();
-      "min_hits_write":      phase_write();
-      "min_hits_core_reset": phase_core_reset();
-      "min_hits_ring_reset": phase_ring_reset();
-      "min_hits_registers":  phase_registers();
-      "min_hits_ring_race":  phase_ring_race();
+      "min_hits_workload":     phase_workload();
+      "min_hits_full_windows": phase_full_windows();
+      "min_hits_write":        phase_write();
+      "min_hits_core_reset":   phase_core_reset();
+      "min_hits_ring_reset":   phase_ring_reset();
+      "min_hits_registers":    phase_registers();
+      "min_hits_ring_race":    phase_ring_race();
       default: fail($sformatf("unknown phase '%s'", then_name));
     endcase
     foreach (change_open[k]) begin
