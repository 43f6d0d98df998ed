--- a/tb/lapidary_tf_tb.sv
+++ b/tb/lapidary_tf_tb.sv
@@ -261,6 +261,10 @@
   bit           judged_truncated [EVENTS];
   string        then_name;
 
+  // candidates at the z bound, and the result line matched by each seed
+  logic [47:0]  boundary_mem [128];
+  int           taken_line   [SEEDS];
+
   task automatic load_vectors(input string set);
     string folder;
     int    halves;
@@ -661,6 +665,7 @@
       return;
     end
     matched[found]      = 1'b1;
+    taken_line[found]   = line;
     if (valued) event_values &= emit_mem[4 * found + line];
     if (line == 3) event_full++;
     else event_partial++;
@@ -2781,6 +2786,129 @@
     phase_finish(trunc_seeds_read, undispatched_read);
   endtask
 
+  // --------------------------------------------------------------------------
+  // Z acceptance bound
+  // --------------------------------------------------------------------------
+
+  // Each seed of the set holds one candidate at the bound, which would be its
+  // layer's only best if accepted, so that its acceptance shows in the track
+  // word. The events are far apart and hold eight seeds, so that every lane
+  // is idle when a slot opens and seed i goes to lane i.
+  localparam int BOUNDARY_LANES   = 8;
+  localparam int BOUNDARY_OFFSETS = 6;
+
+  function automatic string signed_text(input int value);
+    return $sformatf("%s%0d", value < 0 ? "-" : "+", value < 0 ? -value : value);
+  endfunction
+
+  function automatic int offset_of(input int line);
+    return int'($signed(boundary_mem[line][11:0]));
+  endfunction
+
+  task automatic load_boundary(output int count);
+    int          offsets [$];
+    int          seen;
+    int          e;
+    int          s;
+    int          layer;
+    bit          accepted;
+    logic [7:0]  address;
+    logic [96:0] expected;
+
+    foreach (boundary_mem[i]) boundary_mem[i] = '1;
+    $readmemh({cases_dir, "/zwin_boundary/boundary.hex"}, boundary_mem);
+    count = 0;
+    while (count < $size(boundary_mem) && boundary_mem[count] !== '1) count++;
+
+    // every lane takes every offset once in each slot of a word
+    for (int i = 0; i < count; i++) begin
+      seen = 0;
+      foreach (offsets[k]) if (offsets[k] == offset_of(i)) seen = 1;
+      if (!seen) offsets.push_back(offset_of(i));
+    end
+    if (offsets.size() != BOUNDARY_OFFSETS || count != BOUNDARY_LANES * BOUNDARY_OFFSETS * 2)
+      fail($sformatf("vectors: %0d z bound candidates at %0d offsets, %0d at %0d expected",
+                     count, offsets.size(), BOUNDARY_LANES * BOUNDARY_OFFSETS * 2, BOUNDARY_OFFSETS));
+    for (int lane = 0; lane < BOUNDARY_LANES; lane++) begin
+      foreach (offsets[k]) begin
+        for (int parity = 0; parity < 2; parity++) begin
+          seen = 0;
+          for (int i = 0; i < count; i++) begin
+            if (int'(boundary_mem[i][39:32]) == lane && offset_of(i) == offsets[k]
+                && boundary_mem[i][16] == parity[0])
+              seen++;
+          end
+          if (seen != 1)
+            fail($sformatf("vectors: lane %0d has %0d z bound candidates at %s in the %s slot",
+                           lane, seen, signed_text(offsets[k]), parity ? "odd" : "even"));
+        end
+      end
+    end
+
+    // the model's result takes the candidate exactly when it accepts it
+    for (int i = 0; i < count; i++) begin
+      e        = int'(boundary_mem[i][47:40]);
+      s        = int'(boundary_mem[i][39:32]);
+      layer    = int'(boundary_mem[i][29:28]);
+      accepted = boundary_mem[i][24];
+      address  = boundary_mem[i][23:16];
+      if (e >= n_events || n_seeds[e] > BOUNDARY_LANES || s >= n_seeds[e]) begin
+        fail($sformatf("vectors: z bound candidate %0d names event %0d seed %0d", i, e, s));
+        continue;
+      end
+      expected = result_mem[4 * (seed_base[e] + s) + 3];
+      if (!expected[96] || !expected[12 + layer] || (expected[16 + 8 * layer +: 8] == address) != accepted)
+        fail($sformatf("vectors: event %0d seed %0d track %h does not follow its z bound candidate %h",
+                       e, s, expected[95:0], address));
+    end
+    if (errors > 0) finish_run();
+  endtask
+
+  task automatic phase_zwin_boundary();
+    int         trunc_seeds_read;
+    int         undispatched_read;
+    int         count;
+    int         e;
+    int         s;
+    int         dz;
+    int         differ;
+    logic [7:0] address;
+
+    phase_begin("zwin_boundary");
+    load_boundary(count);
+    spacing  = 480;
+    no_trunc = 1'b1;
+    foreach (taken_line[i]) taken_line[i] = 0;
+    ring_resume(1'b1);
+    start_traffic();
+    phase_finish(trunc_seeds_read, undispatched_read);
+
+    for (e = 1; e < n_events; e++) begin
+      if (t_closed[e - 1] >= t_first[e])
+        fail($sformatf("event %0d admitted at cycle %0d, before event %0d closed at %0d", e, t_first[e], e - 1,
+                       t_closed[e - 1]));
+    end
+
+    differ = 0;
+    for (int i = 0; i < count; i++) begin
+      e       = int'(boundary_mem[i][47:40]);
+      s       = int'(boundary_mem[i][39:32]);
+      dz      = offset_of(i);
+      address = boundary_mem[i][23:16];
+      $display("z bound: event %2d lane %0d layer %0d slot %0d (%s) dz %s, %s by the model: track %s",
+               e, s, boundary_mem[i][29:28], address[2:0], address[0] ? "odd" : "even", signed_text(dz),
+               boundary_mem[i][24] ? "accepted" : "rejected",
+               taken_line[seed_base[e] + s] == 3 ? "as the model" : "differs");
+      if (taken_line[seed_base[e] + s] != 3) begin
+        differ++;
+        fail($sformatf("z bound: event %0d lane %0d candidate at dz %s, track differs from the model", e, s,
+                       signed_text(dz)));
+      end
+    end
+    $display("z bound: %0d candidates, %0d lanes each with %0d offsets in both slots: %0d tracks as the model, %0d differ",
+             count, BOUNDARY_LANES, BOUNDARY_OFFSETS, count - differ, differ);
+  endtask
+
   task automatic run_then();
     $display("phase %s after run %s", then_name, test_name);
     case (then_name)
@@ -2791,6 +2919,7 @@
       "min_hits_ring_reset":   phase_ring_reset();
       "min_hits_registers":    phase_registers();
       "min_hits_ring_race":    phase_ring_race();
+      "zwin_boundary":         phase_zwin_boundary();
       default: fail($sformatf("unknown phase '%s'", then_name));
     endcase
     foreach (change_open[k]) begin
@@ -2812,7 +2941,9 @@
     real mean;
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
+    // The level's vectors are regenerated into its patched tree, because the
+    // released ones expect the old z acceptance.
+    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "build/eco/zwin/src/tests/cases";
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
