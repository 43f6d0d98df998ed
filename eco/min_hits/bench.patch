--- a/tb/lapidary_tf_tb.sv
+++ b/tb/lapidary_tf_tb.sv
@@ -47,6 +47,7 @@
   localparam logic [10:0] RB_SELECT    = 11'h040;
   localparam logic [10:0] RB_DATA      = 11'h041;
   localparam logic [10:0] RB_STATUS    = 11'h042;
+  localparam logic [10:0] MIN_HITS_REG = 11'h043;
   localparam logic [10:0] EVENTS_REG   = 11'h080;
   localparam logic [10:0] STUBS_REG    = 11'h081;
   localparam logic [10:0] DROPPED_REG  = 11'h082;
@@ -70,6 +71,12 @@
   localparam int SUM_PAIRS      = 9;     // timing pairs follow, one a line
   localparam int PAIR_LIMIT     = 32;
 
+  // MIN_HITS timing, in clk_ring cycles unless named core
+  localparam int MIN_STALE        = 12;  // age of a read value
+  localparam int MIN_CLEARED      = 16;  // reads of 0 after a ring reset
+  localparam int MIN_PERFORM_RING = 1;   // write performed, ring part
+  localparam int MIN_PERFORM_CORE = 8;   // and core part
+
   // --------------------------------------------------------------------------
   // Clocks, resets and ports
   // --------------------------------------------------------------------------
@@ -219,6 +226,7 @@
   logic [96:0] result_mem  [4 * SEEDS];
   logic [27:0] table_mem   [64];
   logic [31:0] summary_mem [SUM_PAIRS + 1 + PAIR_LIMIT];
+  string       cases_dir;
 
   int n_events;
   int n_stub_words;
@@ -233,13 +241,33 @@
   int pair_first    [PAIR_LIMIT];
   int pair_second   [PAIR_LIMIT];
 
+  // MIN_HITS vectors at 2, 3 and 4
+  bit           valued = 1'b0;
+  logic [2:0]   emit_mem     [4 * SEEDS];
+  logic [287:0] closings_mem [EVENTS];
+  logic [3:0]   values_mem   [EVENTS];
+
+  // MIN_HITS event times and judgements
+  real          cycle_zero_ns;
+  real          t_first_ns       [EVENTS];
+  real          t_last_ns        [EVENTS];
+  real          t_out_ns         [EVENTS];
+  int           event_words      = 0;
+  logic [2:0]   event_values     = 3'b111;
+  int           allowed_at       [EVENTS];
+  int           judged_at        [EVENTS];
+  int           judged_change    [EVENTS];
+  bit           judged_unique    [EVENTS];
+  bit           judged_truncated [EVENTS];
+  string        then_name;
+
   task automatic load_vectors(input string set);
     string folder;
     int    halves;
     int    seeds_counted;
     int    emitted;
 
-    folder = {"tests/cases/", set, "/"};
+    folder = {cases_dir, "/", set, "/"};
     foreach (summary_mem[i]) summary_mem[i] = 32'hffff_ffff;
     $readmemh({folder, "table.hex"}, table_mem);
     $readmemh({folder, "stubs.hex"}, stub_mem);
@@ -555,6 +583,7 @@
     clear_monitor();
     core_resets++;
     core_reset_pending = 1'b0;
+    min_hits_reset_acts();
   endtask
 
   // a silent ring or a flood of ring errors ends the run at once
@@ -610,7 +639,7 @@
       if (matched[s]) continue;
       for (int j = 3; j >= 1 && found < 0; j--) begin
         result = result_mem[4 * s + j];
-        if (result[96] && result[95:0] === data) begin
+        if (sent_at_some_value(4 * s + j) && result[95:0] === data) begin
           found = s;
           line  = j;
         end
@@ -632,6 +661,7 @@
       return;
     end
     matched[found]      = 1'b1;
+    if (valued) event_values &= emit_mem[4 * found + line];
     if (line == 3) event_full++;
     else event_partial++;
   endtask
@@ -643,7 +673,7 @@
     line = -1;
     for (int j = 3; j >= 1; j--) begin
       result = result_mem[4 * s + j];
-      if (line < 0 && result[96] && result[95:6] === data[95:6] && result[4:0] === data[4:0])
+      if (line < 0 && sent_at_some_value(4 * s + j) && result[95:6] === data[95:6] && result[4:0] === data[4:0])
         line = j;
     end
     return line >= 0;
@@ -657,6 +687,7 @@
     int          cond2;
 
     closing_words++;
+    if (valued) judge_event(e, data);
     expected   = closing_mem[e];
     t_closed[e] = cycle;
     if (seed_event <= e) closed_before_seeds++;
@@ -743,6 +774,8 @@
 
   task automatic take_word(input logic [95:0] data, input logic keep, input logic last);
     words_sent++;
+    if (event_words == 0 && mon_event < EVENTS) t_out_ns[mon_event] = $realtime;
+    event_words = keep === 1'b0 && last === 1'b1 ? 0 : event_words + 1;
     if (mon_event >= n_events) begin
       fail($sformatf("track word %h (keep %b last %b) after the last event", data, keep, last));
       return;
@@ -787,6 +820,7 @@
     logic [97:0] track_word;
 
     cycle++;
+    if (cycle == 1) cycle_zero_ns = $realtime - period_ns;
     track_word = {s_track_keep, s_track_last, s_track_data};
 
     // reset synchronizer edges
@@ -839,12 +873,14 @@
             stub_word = stub_mem[stub_next];
             if (stub_next == stub_base[stub_event]) begin
               check_admission(stub_event);
+              t_first_ns[stub_event]     = $realtime;
               t_first[stub_event]        = cycle;
               low_at_first[stub_event]   = track_low_cycles;
               words_at_admit[stub_event] = words_sent;
               events_admitted++;
             end
             stubs_accepted += int'(stub_word[64]) + int'(stub_word[65]);
+            if (stub_word[66]) t_last_ns[stub_event] = $realtime;
             if (stub_word[66]) stub_event++;
             stub_next++;
             stub_offer           = 1'b0;
@@ -883,6 +919,7 @@
       if (core_reset_edges > RESET_ACTS) judge_core = 1'b1;
     end else if (core_edges_high == RESET_RELEASE && core_resets > 0) begin
       core_release_cycle     = cycle;
+      min_hits_release();
       stub_release_pending   = stub_offer;
       seed_release_pending   = seed_offer;
       last_progress          = cycle;
@@ -1065,6 +1102,7 @@
     int          kind;
     logic [10:0] addr;
     int          answered;
+    logic [31:0] data;
     while (polling) begin
       index = $urandom_range(8);
       tag   = ring.post(ring.flit(2'd2, 3'd0, EVENTS_REG + 11'(index), $urandom));
@@ -1084,7 +1122,9 @@
         end
         4: begin
           addr = 11'($urandom_range(11'h041, 11'h7ff));
-          tag  = ring.post(ring.flit(2'd1, 3'd0, addr, $urandom));
+          data = $urandom;
+          if (addr == MIN_HITS_REG) data[31] = 1'b1;  // out of range
+          tag  = ring.post(ring.flit(2'd1, 3'd0, addr, data));
           ring.collect(tag, status, value);
         end
         default: ;
@@ -1599,6 +1639,837 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // MIN_HITS history
+  // --------------------------------------------------------------------------
+
+  // Every value that the register can have taken is kept in order: the value
+  // after power-up, each write in range as the node took it, and each core
+  // reset. A change may show from its early time and has surely happened by
+  // its late time.
+  localparam real NEVER      = 1.0e18;
+  localparam int  RING_TIMES = 1024;
+
+  localparam int CHANGE_START = 0;
+  localparam int CHANGE_WRITE = 1;
+  localparam int CHANGE_RESET = 2;
+
+  int  change_kind     [$];
+  int  change_tag      [$];
+  int  change_value    [$];
+  real change_early    [$];
+  real change_late     [$];
+  real change_answered [$];
+
+  real reset_fall    [$];
+  real reset_release [$];
+
+  real ring_edge_ns [RING_TIMES];
+  int  ring_now          = 0;
+  int  synced_writes     = 0;
+  real ring_rise_ns      = 0.0;
+  real core_release_ns   = 0.0;
+  int  epoch_change      = 0;
+  int  held_during       = 0;
+  int  held_after        = 0;
+  int  min_reads_checked = 0;
+
+  initial add_change(CHANGE_START, -1, 2, 0.0, 0.0);
+
+  task automatic add_change(input int kind, input int tag, input int value, input real early,
+                            input real late);
+    change_kind.push_back(kind);
+    change_tag.push_back(tag);
+    change_value.push_back(value);
+    change_early.push_back(early);
+    change_late.push_back(late);
+    change_answered.push_back(-1.0);
+  endtask
+
+  function automatic real ring_time(input int edge_number);
+    return ring_edge_ns[edge_number % RING_TIMES];
+  endfunction
+
+  function automatic real cycles_at(input real time_ns);
+    return (time_ns - cycle_zero_ns) / period_ns;
+  endfunction
+
+  function automatic string values_text(input int mask);
+    string text = "";
+    for (int value = 0; value < 8; value++) begin
+      if (mask[value]) text = {text, text == "" ? "" : " or ", $sformatf("%0d", value)};
+    end
+    return text == "" ? "none" : text;
+  endfunction
+
+  // A write answered during a core reset waits for the release, so its
+  // deadline counts from there.
+  function automatic real write_deadline(input real answered);
+    real start = answered;
+    foreach (reset_fall[r]) begin
+      if (reset_fall[r] <= answered && answered <= reset_release[r]) start = reset_release[r];
+    end
+    if (start == NEVER) return NEVER;
+    return start + MIN_PERFORM_RING * ring_period_ns + MIN_PERFORM_CORE * period_ns;
+  endfunction
+
+  task automatic sync_changes();
+    int tag;
+    while (synced_writes < ring.min_write_tags.size()) begin
+      tag = ring.min_write_tags[synced_writes];
+      synced_writes++;
+      add_change(CHANGE_WRITE, tag, ring.min_write_value[tag], ring_time(ring.min_write_taken[tag]), NEVER);
+    end
+    for (int k = 0; k < change_kind.size(); k++) begin
+      if (change_kind[k] != CHANGE_WRITE || change_late[k] != NEVER) continue;
+      tag = change_tag[k];
+      if (ring.min_write_status[tag] == -1) begin
+        fail("MIN_HITS write lost to a ring reset, its effect unknown");
+        change_late[k] = 0.0;
+      end
+      if (ring.min_write_status[tag] == 0 && change_answered[k] < 0.0)
+        change_answered[k] = ring_time(ring.min_write_shown[tag]);
+      if (change_answered[k] >= 0.0) change_late[k] = write_deadline(change_answered[k]);
+    end
+  endtask
+
+  // writes answered busy or out of range never change the register
+  function automatic bit change_live(input int k);
+    int status;
+    if (change_kind[k] != CHANGE_WRITE) return 1'b1;
+    status = ring.min_write_status[change_tag[k]];
+    return status == 0 || status < 0;
+  endfunction
+
+  // changes whose value the register may hold at some time from..to
+  function automatic void value_range(input real from, input real to, output int first, output int last);
+    int next;
+    first = -1;
+    last  = -1;
+    for (int k = 0; k < change_kind.size(); k++) begin
+      if (!change_live(k) || change_early[k] > to) continue;
+      next = k + 1;
+      while (next < change_kind.size() && !change_live(next)) next++;
+      if (next < change_kind.size() && change_late[next] <= from) continue;
+      if (first < 0) first = k;
+      last = k;
+    end
+  endfunction
+
+  function automatic int values_in(input int first, input int last);
+    int mask = 0;
+    if (first < 0) return 0;
+    for (int k = first; k <= last; k++) begin
+      if (change_live(k)) mask |= 1 << change_value[k];
+    end
+    return mask;
+  endfunction
+
+  always @(posedge clk_ring) begin
+    ring_now++;
+    ring_edge_ns[ring_now % RING_TIMES] = $realtime;
+    sync_changes();
+    while (ring.min_read_values.size() > 0) begin
+      check_min_read(ring.min_read_values[0], ring.min_read_shown[0]);
+      ring.min_read_values.delete(0);
+      ring.min_read_shown.delete(0);
+    end
+  end
+
+  always @(posedge rst_ring_n) ring_rise_ns = $realtime;
+
+  // A write still under way as the core reset falls could land on either side
+  // of it, so the phases keep clear of that.
+  always @(negedge rst_core_n) begin
+    if (judge_core) begin
+      sync_changes();
+      for (int k = 0; k < change_kind.size(); k++) begin
+        if (change_live(k) && change_late[k] > $realtime)
+          fail("MIN_HITS write under way as the core reset falls");
+      end
+      reset_fall.push_back($realtime);
+      reset_release.push_back(NEVER);
+      add_change(CHANGE_RESET, -1, 2, $realtime, NEVER);
+    end
+  end
+
+  task automatic min_hits_reset_acts();
+    for (int k = change_kind.size() - 1; k >= 0; k--) begin
+      if (change_kind[k] == CHANGE_RESET) begin
+        change_late[k] = $realtime;
+        epoch_change   = k;
+        break;
+      end
+    end
+    event_words  = 0;
+    event_values = 3'b111;
+    foreach (judged_at[e]) begin
+      judged_at[e]     = 0;
+      judged_change[e] = -1;
+    end
+  endtask
+
+  task automatic min_hits_release();
+    core_release_ns = $realtime;
+    if (reset_release.size() > 0) reset_release[reset_release.size() - 1] = $realtime;
+  endtask
+
+  // A core reset holds the ring-side copy, so from its fall until MIN_STALE
+  // ring cycles after its release a read may return the value from before it.
+  task automatic check_min_read(input int value, input int shown_edge);
+    real shown;
+    int  first;
+    int  last;
+    int  held;
+    int  mask;
+
+    shown = ring_time(shown_edge);
+    value_range(shown - MIN_STALE * ring_period_ns, shown, first, last);
+    mask = values_in(first, last);
+    if (shown <= ring_rise_ns + (RESET_RELEASE + MIN_CLEARED) * ring_period_ns) mask |= 1;
+
+    held = 0;
+    foreach (reset_fall[r]) begin
+      if (reset_fall[r] <= shown && shown <= reset_release[r] + MIN_STALE * ring_period_ns) begin
+        value_range(reset_fall[r] - MIN_STALE * ring_period_ns, reset_fall[r], first, last);
+        held |= values_in(first, last);
+      end
+    end
+
+    min_reads_checked++;
+    if (!mask[value] && !held[value])
+      fail($sformatf("MIN_HITS read %0d at core cycle %0.1f, the register held %s in the %0d ring cycles before",
+                     value, cycles_at(shown), values_text(mask), MIN_STALE));
+    else if (!mask[value] && rst_core_n === 1'b1 && core_edges_high > RESET_RELEASE)
+      held_after++;
+    else if (!mask[value])
+      held_during++;
+  endtask
+
+  // --------------------------------------------------------------------------
+  // MIN_HITS value of each event
+  // --------------------------------------------------------------------------
+
+  function automatic bit sent_at_some_value(input int line);
+    return valued ? emit_mem[line] != 3'd0 : result_mem[line][96];
+  endfunction
+
+  task automatic load_values(input string set);
+    string folder;
+    int    index;
+
+    folder = {cases_dir, "/", set, "/"};
+    foreach (values_mem[i]) values_mem[i] = 4'hf;
+    $readmemh({folder, "emits.hex"}, emit_mem);
+    $readmemh({folder, "closings.hex"}, closings_mem);
+    $readmemh({folder, "min_hits.hex"}, values_mem);
+    for (int e = 0; e < n_events; e++) begin
+      if (values_mem[e] < 4'd2 || values_mem[e] > 4'd4) begin
+        fail($sformatf("vectors: set %s has no MIN_HITS value for event %0d", set, e));
+        finish_run();
+      end
+      index = int'(values_mem[e]) - 2;
+      if (closings_mem[e][96 * index +: 96] !== closing_mem[e])
+        fail($sformatf("vectors: event %0d closing word differs from its value %0d", e, values_mem[e]));
+      for (int line = 4 * seed_base[e]; line < 4 * seed_base[e + 1]; line++) begin
+        if (emit_mem[line][index] !== result_mem[line][96])
+          fail($sformatf("vectors: result line %0d emit bit differs from its value %0d", line, values_mem[e]));
+      end
+    end
+    if (errors > 0) finish_run();
+    valued       = 1'b1;
+    event_values = 3'b111;
+  endtask
+
+  // vectors of event e at MIN_HITS index + 2
+  task automatic retarget(input int e, input int index);
+    int tracks = 0;
+    int failed = 0;
+    for (int s = seed_base[e]; s < seed_base[e + 1]; s++) begin
+      for (int j = 0; j < 4; j++) result_mem[4 * s + j][96] = emit_mem[4 * s + j][index];
+      tracks += int'(emit_mem[4 * s + 3][index]);
+    end
+    closing_mem[e]  = closings_mem[e][96 * index +: 96];
+    n_tracks[e]     = tracks;
+    failed_seeds[e] = n_seeds[e] - tracks;
+    tracks = 0;
+    for (int n = 0; n < n_events; n++) begin
+      tracks += n_tracks[n];
+      failed += failed_seeds[n];
+    end
+    summary_mem[SUM_TRACKS] = 32'(tracks);
+    summary_mem[SUM_FAILED] = 32'(failed);
+  endtask
+
+  // The slot opens between the event's last stub word and its first word at
+  // the track port. Its words must fit one value that the register may hold
+  // in that time, and successive events must follow the order of the changes.
+  task automatic judge_event(input int e, input logic [95:0] data);
+    int          first;
+    int          last;
+    int          allowed;
+    int          fitting;
+    int          chosen;
+    int          index;
+    int          count;
+    int          k;
+    logic [95:0] expected;
+
+    sync_changes();
+    value_range(t_last_ns[e], t_out_ns[e], first, last);
+    allowed = (values_in(first, last) >> 2) & 7;
+    fitting = 0;
+    for (int value = 0; value < 3; value++) begin
+      expected = closings_mem[e][96 * value +: 96];
+      count    = 0;
+      for (int s = seed_base[e]; s < seed_base[e + 1]; s++) count += int'(emit_mem[4 * s + 3][value]);
+      if (data[5]) begin
+        expected[87:80] = 8'(event_tracks);
+        expected[5]     = 1'b1;
+      end
+      if (event_values[value] && data === expected
+          && (data[5] || (event_tracks == count && event_partial == 0)))
+        fitting |= 1 << value;
+    end
+
+    chosen = fitting & allowed;
+    index  = 0;
+    if (chosen == 0) begin
+      fail($sformatf("event %0d: tracks and closing word fit MIN_HITS %s, the register held %s while its slot could open",
+                     e, values_text(fitting << 2), values_text(allowed << 2)));
+      while (index < 2 && !allowed[index]) index++;
+    end else if (data[5]) begin
+      index = 2;
+      while (!chosen[index]) index--;
+    end else begin
+      while (!chosen[index]) index++;
+    end
+    retarget(e, index);
+
+    allowed_at[e]       = allowed << 2;
+    judged_at[e]        = index + 2;
+    judged_unique[e]    = $countones(fitting) == 1;
+    judged_truncated[e] = data[5];
+    judged_change[e]    = -1;
+    if ($countones(chosen) == 1) begin
+      k = first > epoch_change ? first : epoch_change;
+      while (k <= last && !(change_live(k) && change_value[k] == index + 2)) k++;
+      if (k > last) begin
+        fail($sformatf("event %0d judged at MIN_HITS %0d after an earlier event was judged at a later write",
+                       e, index + 2));
+      end else begin
+        judged_change[e] = k;
+        epoch_change     = k;
+      end
+    end
+    event_values = 3'b111;
+  endtask
+
+  // --------------------------------------------------------------------------
+  // MIN_HITS ring access
+  // --------------------------------------------------------------------------
+
+  bit reading       = 1'b0;
+  int reader_active = 0;
+  int poll_active   = 0;
+
+  task automatic read_loop();
+    logic [31:0] value;
+    bit          ok;
+    reader_active++;
+    while (reading) begin
+      ring.read(MIN_HITS_REG, value, ok);
+      repeat ($urandom_range(4, 16)) @(posedge clk_ring);
+    end
+    reader_active--;
+  endtask
+
+  task automatic ring_resume(input bit poll);
+    polling = poll;
+    reading = 1'b1;
+    fork
+      if (poll) begin
+        poll_active++;
+        poll_loop();
+        poll_active--;
+      end
+      read_loop();
+    join_none
+  endtask
+
+  // no flit queued, offered or waiting for its answer
+  task automatic ring_quiet();
+    polling = 1'b0;
+    reading = 1'b0;
+    @(posedge clk_ring);
+    while (poll_active > 0 || reader_active > 0 || ring.send_queue.size() > 0 || ring.offering
+           || ring.taken.size() > 0)
+      @(posedge clk_ring);
+  endtask
+
+  task automatic post_min_hits(input logic [31:0] value, output int tag);
+    tag = ring.post(ring.flit(2'd1, 3'd0, MIN_HITS_REG, value));
+  endtask
+
+  task automatic write_min_hits(input logic [31:0] value, input int expected);
+    int          status;
+    logic [31:0] answer;
+    int          tag;
+    post_min_hits(value, tag);
+    ring.collect(tag, status, answer);
+    if (status != expected)
+      fail($sformatf("MIN_HITS write of %h answered %0d, expected %0d", value, status, expected));
+  endtask
+
+  // read after the last write has settled
+  task automatic expect_min_hits(input int value);
+    logic [31:0] read;
+    bit          ok;
+    repeat (MIN_STALE + 4) @(posedge clk_ring);
+    ring.read(MIN_HITS_REG, read, ok);
+    if (!ok || read !== 32'(value))
+      fail($sformatf("MIN_HITS reads %h, expected %0d", read, value));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // MIN_HITS phases
+  // --------------------------------------------------------------------------
+
+  task automatic phase_settings();
+    spacing         = 0;
+    stub_half       = 1'b0;
+    stub_stall_pct  = 0;
+    seed_stall_pct  = 0;
+    track_stall_pct = 0;
+    no_trunc        = 1'b0;
+    show_figures    = 1'b0;
+    timed_pairs     = 1'b0;
+    rewrite_table   = 1'b0;
+    readbacks       = 4;
+    poll_gap        = 40;
+    exact_period    = 1'b0;
+    hold_event      = -1;
+    seed_pace       = 1'b0;
+    late_event      = -1;
+    progress_grace  = 0;
+    track_hold      = 0;
+    ring.in_gap_pct    = 0;
+    ring.out_stall_pct = 0;
+  endtask
+
+  // phase start from a core reset
+  task automatic phase_begin(input string set);
+    traffic_on = 1'b0;
+    ring_quiet();
+    core_reset(20);
+    repeat (RESET_RELEASE + 2) @(posedge clk_core);
+    phase_settings();
+    if (set != "") begin
+      set_name = set;
+      load_vectors(set);
+      load_values(set);
+      ring.load_table(table_mem, 1'b0);
+      check_entries(readbacks, table_mem);
+    end
+    $display("phase %s: set %s, %0d events, from cycle %0d", then_name, set, n_events, cycle);
+  endtask
+
+  task automatic phase_finish(output int trunc_seeds_read, output int undispatched_read);
+    wait_done();
+    ring_quiet();
+    traffic_on = 1'b0;
+    repeat (200) @(posedge clk_ring);
+    check_final_counters(trunc_seeds_read, undispatched_read);
+    $display("events %0d, track words %0d, truncated events %0d: %0d complete and %0d truncated tracks of %0d seeds; largest latency %0d cycles",
+             n_events, track_words, trunc_events, full_tracks_in_trunc, trunc_tracks, seeds_in_trunc,
+             max_latency);
+    $display("events judged at MIN_HITS: %s", judged_text());
+  endtask
+
+  function automatic string judged_text();
+    string text = "";
+    for (int e = 0; e < n_events; e++) text = {text, $sformatf("%0d", judged_at[e])};
+    return text;
+  endfunction
+
+  task automatic expect_judged(input int first, input int value);
+    for (int e = first; e < n_events; e++) begin
+      if (judged_at[e] != value)
+        fail($sformatf("event %0d judged at MIN_HITS %0d, expected %0d", e, judged_at[e], value));
+    end
+  endtask
+
+  task automatic phase_figures(input string prefix, input int trunc_seeds_read, input int undispatched_read);
+    int  truncated;
+    real mean;
+    mean      = real'(t_first[n_events - 1] - t_first[0]) / real'(n_events - 1);
+    truncated = trunc_tracks + missing_in_trunc;
+    if (trunc_seeds_read + undispatched_read > truncated) truncated = trunc_seeds_read + undispatched_read;
+    if (trunc_events > truncated) truncated = trunc_events;
+    if (t_first[n_events - 1] - t_first[0] == EVENT_PERIOD * (n_events - 1))
+      $display("FIGURE %s_event_cycles %0d", prefix, EVENT_PERIOD);
+    else
+      $display("FIGURE %s_event_cycles %0.2f", prefix, mean);
+    $display("FIGURE %s_track_latency_cycles %0d", prefix, max_latency);
+    $display("FIGURE %s_truncated_seeds %0d", prefix, truncated);
+  endtask
+
+  // the throughput workload at MIN_HITS 3 and at 4
+  task automatic phase_workload();
+    int trunc_seeds_read;
+    int undispatched_read;
+    int values [2] = '{3, 4};
+    foreach (values[i]) begin
+      phase_begin($sformatf("workload_min%0d", values[i]));
+      no_trunc     = 1'b1;
+      exact_period = 1'b1;
+      write_min_hits(values[i], 0);
+      expect_min_hits(values[i]);
+      ring_resume(1'b1);
+      start_traffic();
+      phase_finish(trunc_seeds_read, undispatched_read);
+      expect_judged(0, values[i]);
+      for (int e = 0; e < n_events; e++) begin
+        if (values_mem[e] != 4'(values[i])) fail($sformatf("set %s: event %0d at MIN_HITS %0d", set_name, e, values_mem[e]));
+      end
+      phase_figures($sformatf("min%0d", values[i]), trunc_seeds_read, undispatched_read);
+    end
+  endtask
+
+  // Write sweep across the events. Each write is posted to be performed
+  // about sweep_shift cycles after the last stub word of its event.
+  localparam int SWEEP = 9;
+  localparam int SWEEP_AHEAD = 45;
+  int sweep_event [SWEEP] = '{1, 3, 5, 7, 9, 11, 13, 15, 17};
+  int sweep_shift [SWEEP] = '{-60, -25, -10, -2, 4, 10, 18, 35, 70};
+  int sweep_value [SWEEP] = '{3, 4, 2, 4, 3, 2, 3, 2, 4};
+
+  task automatic phase_write();
+    int trunc_seeds_read;
+    int undispatched_read;
+    int current;
+    int due;
+    int tag [SWEEP];
+
+    // Each event at its own value, written between events. The full-window
+    // events at the end are still cut by the age deadline.
+    phase_begin("min_events");
+    spacing  = 480;
+    current  = int'(values_mem[0]);
+    write_min_hits(current, 0);
+    expect_min_hits(current);
+    ring_resume(1'b1);
+    start_traffic();
+    for (int e = 1; e < n_events; e++) begin
+      while (mon_event < e) @(posedge clk_core);
+      if (int'(values_mem[e]) != current) begin
+        current = int'(values_mem[e]);
+        write_min_hits(current, 0);
+      end
+    end
+    phase_finish(trunc_seeds_read, undispatched_read);
+    for (int e = 0; e < n_events; e++) begin
+      if (judged_at[e] != int'(values_mem[e]) || $countones(allowed_at[e]) != 1)
+        fail($sformatf("event %0d judged at MIN_HITS %0d with %s possible, written %0d before it",
+                       e, judged_at[e], values_text(allowed_at[e]), values_mem[e]));
+    end
+
+    // writes in mid-traffic, back to back
+    phase_begin("min_events");
+    exact_period = 1'b1;
+    ring_resume(1'b1);
+    start_traffic();
+    for (int k = 0; k < SWEEP; k++) begin
+      while (events_admitted < sweep_event[k]) @(posedge clk_core);
+      due = t_first[sweep_event[k] - 1] + EVENT_PERIOD + stub_base[sweep_event[k] + 1]
+            - stub_base[sweep_event[k]] - 1 + sweep_shift[k] - SWEEP_AHEAD;
+      while (cycle < due) @(posedge clk_core);
+      post_min_hits(sweep_value[k], tag[k]);
+    end
+    for (int k = 0; k < SWEEP; k++) begin
+      int          status;
+      logic [31:0] answer;
+      ring.collect(tag[k], status, answer);
+      if (status != 0) fail($sformatf("MIN_HITS write %0d answered %0d", k, status));
+    end
+    phase_finish(trunc_seeds_read, undispatched_read);
+    for (int k = 0; k < SWEEP; k++) report_write(tag[k], k);
+    for (int e = 0; e < n_events; e++) begin
+      if (!judged_truncated[e] && !judged_unique[e])
+        fail($sformatf("event %0d fits more than one MIN_HITS value", e));
+    end
+  endtask
+
+  // the first event judged at a write and the events around it
+  task automatic report_write(input int tag, input int number);
+    int k = -1;
+    int e = 0;
+    for (int i = 0; i < change_kind.size(); i++) begin
+      if (change_kind[i] == CHANGE_WRITE && change_tag[i] == tag) k = i;
+    end
+    if (k < 0) begin
+      fail($sformatf("MIN_HITS write %0d not seen at the node", number));
+      return;
+    end
+    while (e < n_events && judged_change[e] < k) e++;
+    $display("MIN_HITS write %0d of %0d: taken at core cycle %0.1f, answered at %0.1f, performed by %0.1f",
+             number, change_value[k], cycles_at(change_early[k]), cycles_at(change_answered[k]),
+             cycles_at(change_late[k]));
+    if (e >= n_events) begin
+      fail($sformatf("no event judged at MIN_HITS write %0d", number));
+      return;
+    end
+    if (e > 0)
+      $display("  event %0d at %0d of %s: last stub word at cycle %0.1f, first word at the track port at %0.1f",
+               e - 1, judged_at[e - 1], values_text(allowed_at[e - 1]), cycles_at(t_last_ns[e - 1]),
+               cycles_at(t_out_ns[e - 1]));
+    $display("  event %0d at %0d of %s: first stub word at cycle %0.1f, last at %0.1f, first word at the track port at %0.1f",
+             e, judged_at[e], values_text(allowed_at[e]), cycles_at(t_first_ns[e]), cycles_at(t_last_ns[e]),
+             cycles_at(t_out_ns[e]));
+  endtask
+
+  // The write is offered at the ring edge before the core reset ends, so
+  // that the node takes it at the first ring edge after.
+  task automatic release_write(input int cycles, input logic [31:0] value, output int tag);
+    real release_at;
+    release_at = $realtime + (cycles + RESET_RELEASE - 0.25) * period_ns;
+    fork
+      core_pulse(cycles);
+      begin
+        @(posedge clk_ring);
+        while (!($realtime + ring_period_ns < release_at && $realtime + 2.0 * ring_period_ns > release_at))
+          @(posedge clk_ring);
+        #(ring_period_ns * 0.25);
+        post_min_hits(value, tag);
+      end
+    join
+  endtask
+
+  task automatic phase_core_reset();
+    int          trunc_seeds_read;
+    int          undispatched_read;
+    int          tag;
+    int          status;
+    logic [31:0] value;
+    bit          ok;
+    real         taken;
+
+    phase_begin("min_events");
+    seed_pace = 1'b1;
+    write_min_hits(4, 0);
+    expect_min_hits(4);
+    ring_resume(1'b1);
+    start_traffic();
+
+    // core reset in mid-traffic with MIN_HITS at 4
+    wait_split(3);
+    fork
+      core_pulse(300);
+      begin
+        repeat (MIN_STALE + 8) @(posedge clk_ring);
+        ring.read(MIN_HITS_REG, value, ok);
+        $display("MIN_HITS reads %0d during a core reset, 4 before it", value);
+      end
+    join
+    expect_min_hits(2);
+    wait_event(5);
+    for (int e = 0; e < mon_event; e++) begin
+      if (judged_at[e] != 2) fail($sformatf("event %0d after the core reset judged at MIN_HITS %0d", e, judged_at[e]));
+    end
+
+    // write of 3 in the first ring cycle after the next core reset
+    ring_quiet();
+    wait_split(6);
+    release_write(250, 3, tag);
+    ring.collect(tag, status, value);
+    if (status != 0) fail($sformatf("MIN_HITS write after the core reset answered %0d", status));
+    taken = ring_time(ring.min_write_taken[tag]);
+    $display("MIN_HITS write taken at core cycle %0.1f, the core reset ended at %0.1f", cycles_at(taken),
+             cycles_at(core_release_ns));
+    if (!(taken > core_release_ns && taken - ring_period_ns < core_release_ns))
+      fail("MIN_HITS write not taken at the first ring edge after the core reset");
+    ring_resume(1'b1);
+    expect_min_hits(3);
+    phase_finish(trunc_seeds_read, undispatched_read);
+    $display("event 0 after the write: last stub word at cycle %0.1f, write performed by %0.1f",
+             cycles_at(t_last_ns[0]), cycles_at(change_late[change_late.size() - 1]));
+    expect_judged(0, 3);
+  endtask
+
+  task automatic phase_ring_reset();
+    int          trunc_seeds_read;
+    int          undispatched_read;
+    int          tag;
+    int          status;
+    logic [31:0] value;
+    bit          ok;
+
+    phase_begin("min_events");
+    spacing  = EVENT_PERIOD;
+    poll_gap = 2;
+    write_min_hits(3, 0);
+    expect_min_hits(3);
+    ring_resume(1'b1);
+    start_traffic();
+
+    // ring reset in mid-traffic, with flits in flight
+    wait_event(4);
+    ring_busy_reset(6);
+    repeat (RESET_RELEASE + MIN_CLEARED) @(posedge clk_ring);
+    ring.read(MIN_HITS_REG, value, ok);
+    if (!ok || value !== 32'd3) fail($sformatf("MIN_HITS reads %h after a ring reset, 3 before it", value));
+
+    // write of 4 offered through the next ring reset
+    wait_event(9);
+    ring_quiet();
+    fork
+      ring_reset(5);
+      begin
+        repeat (RESET_ACTS + 1) @(posedge clk_ring);
+        #(ring_period_ns * 0.25);
+        post_min_hits(4, tag);
+      end
+    join
+    ring.collect(tag, status, value);
+    if (status != 0) fail($sformatf("MIN_HITS write after the ring reset answered %0d", status));
+    ring_resume(1'b1);
+    expect_min_hits(4);
+    phase_finish(trunc_seeds_read, undispatched_read);
+    for (int e = 0; e < n_events; e++) begin
+      if (judged_at[e] != 3 && judged_at[e] != 4)
+        fail($sformatf("event %0d judged at MIN_HITS %0d", e, judged_at[e]));
+    end
+    expect_judged(12, 4);
+  endtask
+
+  // register access alone, with the block idle
+  localparam int BAD_WRITES = 30;
+  logic [31:0] bad_value [BAD_WRITES] = '{
+    32'h0000_0000, 32'h0000_0001, 32'h0000_0005, 32'h0000_0006, 32'h0000_0007,
+    32'h0000_0008, 32'h0000_0009, 32'h0000_000a, 32'h0000_000b, 32'h0000_000c,
+    32'h0000_000f, 32'h0000_0012, 32'h0000_0013, 32'h0000_0014, 32'h0000_0042,
+    32'h0000_0083, 32'h0000_0103, 32'h0000_0204, 32'h0001_0002, 32'h0100_0003,
+    32'h4000_0004, 32'h8000_0002, 32'h8000_0003, 32'h8000_0004, 32'h7fff_ffff,
+    32'hffff_fffa, 32'hffff_fffb, 32'hffff_fffc, 32'hffff_fffe, 32'hffff_ffff};
+
+  logic [10:0] alias_address [5] = '{11'h0c3, 11'h143, 11'h243, 11'h443, 11'h7c3};
+
+  task automatic phase_registers();
+    logic [27:0] table_now [64];
+    logic [31:0] value;
+    logic [31:0] data;
+    bit          ok;
+    int          tag    [8];
+    int          status [8];
+    int          expected [8] = '{0, 0, 0, 0, 1, 3, 3, 1};
+    int          values [5] = '{3, 4, 2, 4, 3};
+
+    phase_begin("");
+    ring_resume(1'b0);
+    expect_min_hits(2);
+
+    // read-back of every value
+    foreach (values[i]) begin
+      write_min_hits(values[i], 0);
+      expect_min_hits(values[i]);
+    end
+
+    // values out of range leave the register alone
+    for (int current = 3; current <= 4; current++) begin
+      write_min_hits(current, 0);
+      expect_min_hits(current);
+      for (int i = 0; i < BAD_WRITES; i++) write_min_hits(bad_value[i], 3);
+      for (int i = 0; i < 8; i++) begin
+        data = $urandom;
+        if (data >= 2 && data <= 4) data[31] = 1'b1;
+        write_min_hits(data, 3);
+      end
+      expect_min_hits(current);
+    end
+
+    // MIN_HITS and the window table, and other addresses alike in bits 6:0
+    table_now = table_mem;
+    write_min_hits(2, 0);
+    ring.write(TABLE_BASE + 11'd3, {4'd0, table_now[3][27:3], 3'd4}, status[0]);
+    if (status[0] == 0) table_now[3] = {table_now[3][27:3], 3'd4};
+    ring.write(RB_SELECT, 32'd3, status[0]);
+    ring.last_select = 3;
+    foreach (alias_address[i]) begin
+      ring.write(alias_address[i], values[i], status[0]);
+      if (status[0] != 2) fail($sformatf("write of %h answered %0d", alias_address[i], status[0]));
+    end
+    void'(ring.post(ring.flit(2'd1, 3'd1, MIN_HITS_REG, 32'd4)));
+    expect_min_hits(2);
+    check_entries(64, table_now);
+    ring.load_table(table_mem, 1'b0);
+
+    // a core reset returns MIN_HITS to 2
+    write_min_hits(4, 0);
+    expect_min_hits(4);
+    core_reset(50);
+    expect_min_hits(2);
+
+    // With the core in reset, the write FIFO takes the first two MIN_HITS
+    // writes and two table writes, to be performed in order after the reset.
+    // The writes after them are busy or out of range.
+    write_min_hits(4, 0);
+    expect_min_hits(4);
+    fork
+      core_reset(400);
+      begin
+        fork
+          repeat (3) @(posedge clk_ring);
+          repeat (6) @(posedge clk_core);
+        join
+        post_min_hits(2, tag[0]);
+        post_min_hits(3, tag[1]);
+        tag[2] = ring.post(ring.flit(2'd1, 3'd0, TABLE_BASE + 11'd20, {4'd0, ~table_mem[20]}));
+        tag[3] = ring.post(ring.flit(2'd1, 3'd0, TABLE_BASE + 11'd21, {4'd0, ~table_mem[21]}));
+        post_min_hits(4, tag[4]);
+        post_min_hits(32'h8000_0002, tag[5]);
+        post_min_hits(7, tag[6]);
+        tag[7] = ring.post(ring.flit(2'd1, 3'd0, TABLE_BASE + 11'd22, {4'd0, ~table_mem[22]}));
+        for (int i = 0; i < 8; i++) ring.collect(tag[i], status[i], value);
+        repeat (MIN_STALE) @(posedge clk_ring);
+        ring.read(MIN_HITS_REG, value, ok);
+        $display("MIN_HITS reads %0d during a core reset with writes of 2 and 3 waiting, 4 before it", value);
+        if (rst_core_n !== 1'b0) fail("write FIFO fill outlasted the core reset");
+      end
+    join
+    for (int i = 0; i < 8; i++) begin
+      if (status[i] != expected[i])
+        fail($sformatf("write %0d into the held write FIFO answered %0d, expected %0d", i, status[i], expected[i]));
+    end
+    expect_min_hits(3);
+    table_now = table_mem;
+    table_now[20] = ~table_mem[20];
+    table_now[21] = ~table_mem[21];
+    check_entries(64, table_now);
+    ring.load_table(table_mem, 1'b0);
+
+    // a ring reset keeps the value
+    ring_quiet();
+    ring_reset(4);
+    ring_resume(1'b0);
+    repeat (RESET_RELEASE + MIN_CLEARED + 2) @(posedge clk_ring);
+    expect_min_hits(3);
+    ring_quiet();
+  endtask
+
+  task automatic run_then();
+    $display("phase %s after run %s", then_name, test_name);
+    case (then_name)
+      "min_hits_workload":   phase_workload();
+      "min_hits_write":      phase_write();
+      "min_hits_core_reset": phase_core_reset();
+      "min_hits_ring_reset": phase_ring_reset();
+      "min_hits_registers":  phase_registers();
+      default: fail($sformatf("unknown phase '%s'", then_name));
+    endcase
+    $display("phase %s ended at %0.1f us, %0d MIN_HITS reads checked; the value from before a core reset came back %0d times during the reset and %0d times after it",
+             then_name, $realtime / 1000.0, min_reads_checked, held_during, held_after);
+  endtask
+
+  // --------------------------------------------------------------------------
   // Main
   // --------------------------------------------------------------------------
 
@@ -1609,6 +2480,7 @@
     real mean;
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
@@ -1692,6 +2564,7 @@
       $display("FIGURE track_latency_cycles %0d", max_latency);
       $display("FIGURE workload_truncated_seeds %0d", truncated);
     end
+    if ($value$plusargs("then=%s", then_name)) run_then();
     finish_run();
   end
 
--- a/tb/ring_master.sv
+++ b/tb/ring_master.sv
@@ -26,13 +26,16 @@
   localparam logic [10:0] RB_SELECT = 11'h040;
   localparam logic [10:0] RB_DATA   = 11'h041;
   localparam logic [10:0] RB_STATUS = 11'h042;
+  localparam logic [10:0] MIN_HITS  = 11'h043;
   localparam logic [10:0] COUNTERS  = 11'h080;
   localparam int          COUNTER_COUNT = 9;
 
   localparam int STATUS_ACCEPTED = 0;
   localparam int STATUS_BUSY     = 1;
   localparam int STATUS_REJECTED = 2;
+  localparam int STATUS_RANGE    = 3;
   localparam int STATUS_LOST     = -1;
+  localparam int STATUS_WAITING  = -2;
 
   localparam int ANSWER_TIMEOUT = 1000;
   localparam int RELEASE_TAKE   = 1;    // edge after release that takes a held flit
@@ -45,14 +48,18 @@
   endfunction
 
   function automatic bit writable(input logic [10:0] addr);
-    return addr <= RB_SELECT;
+    return addr <= RB_SELECT || addr == MIN_HITS;
   endfunction
 
   function automatic bit listed_read(input logic [10:0] addr);
-    return addr == RB_DATA || addr == RB_STATUS
+    return addr == RB_DATA || addr == RB_STATUS || addr == MIN_HITS
         || (addr >= COUNTERS && addr < COUNTERS + 11'(COUNTER_COUNT));
   endfunction
 
+  function automatic bit min_hits_value(input logic [31:0] data);
+    return data >= 32'd2 && data <= 32'd4;
+  endfunction
+
   // --------------------------------------------------------------------------
   // State
   // --------------------------------------------------------------------------
@@ -99,6 +106,16 @@
   int          last_select;
   int          writes_accepted;   // since the ring reset
 
+  // MIN_HITS reads and writes, in ring cycles
+  int          min_read_values  [$];
+  int          min_read_shown   [$];
+  int          min_write_tags   [$];
+  int          min_write_value  [int];
+  int          min_write_status [int];
+  int          min_write_taken  [int];
+  int          min_write_shown  [int];
+  int          shown_cycle;
+
   initial begin
     ring_in_valid   = 1'b0;
     ring_in_data    = '0;
@@ -149,6 +166,7 @@
   task automatic reset_acts();
     foreach (taken[i]) begin
       if (taken[i].tag >= 0) state[taken[i].tag] = 2;
+      if (min_write_status.exists(taken[i].tag)) min_write_status[taken[i].tag] = STATUS_LOST;
     end
     taken.delete();
     out_waiting     = 1'b0;
@@ -186,7 +204,10 @@
         fail($sformatf("flit %h answered with header %h, expected op 3, hops 0, addr %h",
                        request.flit, got[47:32], addr));
       if (op == OP_WRITE) begin
-        if (writable(addr)) begin
+        if (addr == MIN_HITS && !min_hits_value(data)) begin
+          if (got[31:0] !== STATUS_RANGE)
+            fail($sformatf("MIN_HITS write of %h answered with status %h, expected 3", data, got[31:0]));
+        end else if (writable(addr)) begin
           if (got[31:0] !== STATUS_ACCEPTED && got[31:0] !== STATUS_BUSY)
             fail($sformatf("write of %h answered with status %h", addr, got[31:0]));
           if (got[31:0] === STATUS_BUSY) busy_answers++;
@@ -200,6 +221,10 @@
         if (got[31:28] !== 4'd0) fail($sformatf("RB_DATA bits 31:28 set: %h", got[31:0]));
       end else if (addr == RB_STATUS) begin
         if (got[30:6] !== '0) fail($sformatf("RB_STATUS bits 30:6 set: %h", got[31:0]));
+      end else if (addr == MIN_HITS) begin
+        if (got[31:3] !== '0) fail($sformatf("MIN_HITS bits 31:3 set: %h", got[31:0]));
+        min_read_values.push_back(int'(got[2:0]));
+        min_read_shown.push_back(shown_cycle);
       end else if (got[31:16] !== 16'd0) begin
         fail($sformatf("counter %h bits 31:16 set: %h", addr, got[31:0]));
       end
@@ -210,6 +235,10 @@
         fail($sformatf("answer to %h has unknown bits: %h", request.flit, got));
     end
 
+    if (min_write_status.exists(request.tag)) begin
+      min_write_status[request.tag] = int'(got[31:0]);
+      min_write_shown[request.tag]  = shown_cycle;
+    end
     if (request.tag >= 0) begin
       state[request.tag]        = 1;
       answer[request.tag]       = got[31:0];
@@ -259,6 +288,13 @@
             lost_flits++;
           end else begin
             if (offer.flit[47:46] != OP_IDLE) taken.push_back(offer);
+            if (offer.flit[47:43] == {OP_WRITE, 3'd0} && offer.flit[42:32] == MIN_HITS
+                && min_hits_value(offer.flit[31:0])) begin
+              min_write_tags.push_back(offer.tag);
+              min_write_value[offer.tag]  = int'(offer.flit[31:0]);
+              min_write_status[offer.tag] = STATUS_WAITING;
+              min_write_taken[offer.tag]  = ring_cycle;
+            end
             offering = 1'b0;
             flits_sent++;
             release_pending = 1'b0;
@@ -266,6 +302,7 @@
         end
 
         // flit received
+        if (sampled_out_valid === 1'b1 && !out_waiting) shown_cycle = ring_cycle - 1;  // edge that loaded ring_out
         if (sampled_out_valid === 1'b1 && ring_out_ready) begin
           receive(sampled_out_data);
           out_last = sampled_out_data;
