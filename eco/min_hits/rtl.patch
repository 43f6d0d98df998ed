diff -ruN a/rtl/event_control.sv b/rtl/event_control.sv
--- a/rtl/event_control.sv
+++ b/rtl/event_control.sv
@@ -43,7 +43,11 @@
   input  logic              seed_undispatched,
   input  logic              seed_failed,
   input  logic              seed_truncated,
-  output logic [143:0]      status_counters
+  output logic [143:0]      status_counters,
+
+  // minimum inner hits
+  input  logic [2:0]        min_hits,
+  output logic [2:0]        search_min_hits
 );
 
   localparam int COUNTERS = 9;
@@ -283,6 +287,17 @@
     end
   end
 
+  // Every result of an event is judged against the value that MIN_HITS holds
+  // as its slot opens. The copy follows MIN_HITS while no slot is open or
+  // waits for its close, and holds from the opening edge to the close.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      search_min_hits <= 3'd2;
+    end else if (!search_active && (!slot_ended || closed)) begin
+      search_min_hits <= min_hits;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Status counters
   // --------------------------------------------------------------------------
diff -ruN a/rtl/lapidary_tf.sv b/rtl/lapidary_tf.sv
--- a/rtl/lapidary_tf.sv
+++ b/rtl/lapidary_tf.sv
@@ -132,6 +132,10 @@
   logic [5:0]                    readback_entry;
   logic [27:0]                   readback_data;
 
+  // minimum inner hits
+  logic [2:0]                    min_hits;
+  logic [2:0]                    search_min_hits;
+
   // binner writes
   logic [LAYERS-1:0]             write_valid;
   logic [LAYERS-1:0][7:0]        write_address;
@@ -257,7 +261,9 @@
     .seed_undispatched    (seed_undispatched),
     .seed_failed          (seed_failed),
     .seed_truncated       (seed_truncated),
-    .status_counters      (status_counters)
+    .status_counters      (status_counters),
+    .min_hits             (min_hits),
+    .search_min_hits      (search_min_hits)
   );
 
   // --------------------------------------------------------------------------
@@ -292,6 +298,7 @@
     .readback_valid     (readback_valid),
     .readback_entry     (readback_entry),
     .readback_data      (readback_data),
+    .min_hits           (min_hits),
     .lane_busy          (lane_busy),
     .lane_load          (lane_load),
     .load_seed          (load_seed),
@@ -413,6 +420,7 @@
     .result_hits_ok   (result_hits_ok),
     .result_truncated (result_truncated),
     .result_taken     (result_taken),
+    .min_hits         (search_min_hits),
     .close_request    (close_request),
     .close_event      (close_event),
     .close_dropped    (close_dropped),
@@ -453,6 +461,7 @@
     .readback_valid     (readback_valid),
     .readback_entry     (readback_entry),
     .readback_data      (readback_data),
+    .min_hits           (min_hits),
     .scan_en            (scan_en)
   );
 
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -25,6 +25,7 @@
   input  logic          readback_valid,
   input  logic [5:0]    readback_entry,
   input  logic [27:0]   readback_data,
+  input  logic [2:0]    min_hits,
 
   input  logic          scan_en
 );
@@ -42,14 +43,16 @@
   localparam logic [10:0] RB_SELECT     = 11'h040;
   localparam logic [10:0] RB_DATA       = 11'h041;
   localparam logic [10:0] RB_STATUS     = 11'h042;
+  localparam logic [10:0] MIN_HITS      = 11'h043;
   localparam logic [10:0] EVENTS        = 11'h080;
   localparam int          COUNTERS      = 9;
 
   localparam logic [31:0] STATUS_ACCEPTED = 32'd0;
   localparam logic [31:0] STATUS_BUSY     = 32'd1;
   localparam logic [31:0] STATUS_REJECTED = 32'd2;
+  localparam logic [31:0] STATUS_RANGE    = 32'd3;
 
-  localparam int SNAPSHOT_WIDTH = 3 + 1 + 6 + 28 + 144;
+  localparam int SNAPSHOT_WIDTH = 3 + 3 + 1 + 6 + 28 + 144;
 
   // --------------------------------------------------------------------------
   // Input buffer
@@ -136,17 +139,21 @@
   // --------------------------------------------------------------------------
 
   logic        write_allowed;
+  logic        value_allowed;
   logic        fifo_full;
   logic        fifo_push;
   logic [31:0] write_status;
   logic [2:0]  selects_accepted;
 
-  assign write_allowed = flit_address <= LAST_WRITABLE;
-  assign fifo_push = flit_execute && flit_op == OP_WRITE && write_allowed && !fifo_full;
+  assign write_allowed = flit_address <= LAST_WRITABLE || flit_address == MIN_HITS;
+  assign value_allowed = flit_address != MIN_HITS || (flit_data >= 32'd2 && flit_data <= 32'd4);
+  assign fifo_push = flit_execute && flit_op == OP_WRITE && write_allowed && value_allowed && !fifo_full;
 
   always_comb begin
     if (!write_allowed) begin
       write_status = STATUS_REJECTED;
+    end else if (!value_allowed) begin
+      write_status = STATUS_RANGE;
     end else if (fifo_full) begin
       write_status = STATUS_BUSY;
     end else begin
@@ -173,10 +180,11 @@
   logic [5:0]                copy_readback_entry;
   logic                      copy_readback_valid;
   logic [2:0]                copy_selects_performed;
+  logic [2:0]                copy_min_hits;
   logic                      readback_ready;
   logic [31:0]               read_value;
 
-  assign {copy_selects_performed, copy_readback_valid, copy_readback_entry, copy_readback_data, copy_counters} = snapshot_copy;
+  assign {copy_min_hits, copy_selects_performed, copy_readback_valid, copy_readback_entry, copy_readback_data, copy_counters} = snapshot_copy;
 
   // A copy taken before the core performed the last RB_SELECT still carries
   // the previous result, so its valid bit is withheld.
@@ -188,6 +196,8 @@
       read_value = {4'd0, copy_readback_data};
     end else if (flit_address == RB_STATUS) begin
       read_value = {readback_ready, 25'd0, copy_readback_entry};
+    end else if (flit_address == MIN_HITS) begin
+      read_value = {29'd0, copy_min_hits};
     end
     for (int index = 0; index < COUNTERS; index++) begin
       if (flit_address == EVENTS + 11'(index)) begin
@@ -337,7 +347,7 @@
     .ring_reset_core (ring_reset_core),
     .link_reset      (link_reset),
     .core_reset      (core_reset),
-    .snapshot_data   ({selects_performed, readback_valid, readback_entry, readback_data, status_counters}),
+    .snapshot_data   ({min_hits, selects_performed, readback_valid, readback_entry, readback_data, status_counters}),
     .clk_ring        (clk_ring),
     .reset           (reset),
     .snapshot_copy   (snapshot_copy),
diff -ruN a/rtl/seed_dispatch.sv b/rtl/seed_dispatch.sv
--- a/rtl/seed_dispatch.sv
+++ b/rtl/seed_dispatch.sv
@@ -38,6 +38,7 @@
   output logic              readback_valid,
   output logic [5:0]        readback_entry,
   output logic [27:0]       readback_data,
+  output logic [2:0]        min_hits,
 
   // lanes
   input  logic [LANES-1:0]  lane_busy,
@@ -48,6 +49,7 @@
 );
 
   localparam logic [6:0] RB_SELECT = 7'h40;
+  localparam logic [6:0] MIN_HITS  = 7'h43;
 
   // --------------------------------------------------------------------------
   // Ring writes
@@ -62,6 +64,15 @@
   assign select = ring_write_valid && ring_write_address == RB_SELECT;
   assign ring_write_pop = ring_write_valid;
 
+  // The ring node passes only the values 2, 3 and 4.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      min_hits <= 3'd2;
+    end else if (ring_write_valid && ring_write_address == MIN_HITS) begin
+      min_hits <= ring_write_data[2:0];
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Seed events
   // --------------------------------------------------------------------------
diff -ruN a/rtl/track_formatter.sv b/rtl/track_formatter.sv
--- a/rtl/track_formatter.sv
+++ b/rtl/track_formatter.sv
@@ -15,6 +15,7 @@
   input  logic [LANES-1:0]        result_hits_ok,
   input  logic [LANES-1:0]        result_truncated,
   output logic [LANES-1:0]        result_taken,
+  input  logic [2:0]              min_hits,
 
   // closing word
   input  logic                    close_request,
@@ -53,8 +54,9 @@
   logic             room;
   logic             take;
   logic [95:0]      chosen_word;
-  logic             chosen_hits_ok;
   logic             chosen_truncated;
+  logic [LANES-1:0] result_sent;
+  logic             chosen_sent;
 
   assign upper = result_valid & after_last;
   assign upper_first = upper & ~(upper - LANES'(1));
@@ -63,13 +65,33 @@
   assign take = room && result_valid != '0;
   assign result_taken = room ? grant : '0;
 
+  // Each lane's result is judged before the selection, so that the hit
+  // count stays off the round-robin path. MIN_HITS holds only 2, 3 or 4,
+  // so a result needs three or four mask bits when it asks for them.
+  logic need_three;
+  logic need_four;
+
+  assign need_three = min_hits >= 3'd3;
+  assign need_four = min_hits >= 3'd4;
+
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_judge
+    logic [3:0] mask;
+    logic       three;
+    logic       four;
+
+    assign mask = result_word[lane][15:12];
+    assign three = (mask[0] & mask[1] & mask[2]) | (mask[0] & mask[1] & mask[3]) | (mask[0] & mask[2] & mask[3]) | (mask[1] & mask[2] & mask[3]);
+    assign four = &mask;
+    assign result_sent[lane] = result_hits_ok[lane] && (three || !need_three) && (four || !need_four);
+  end
+
   always_comb begin
     chosen_word = '0;
-    chosen_hits_ok = 1'b0;
+    chosen_sent = 1'b0;
     chosen_truncated = 1'b0;
     for (int lane = 0; lane < LANES; lane++) begin
       chosen_word = chosen_word | (grant[lane] ? result_word[lane] : 96'd0);
-      chosen_hits_ok = chosen_hits_ok | (grant[lane] & result_hits_ok[lane]);
+      chosen_sent = chosen_sent | (grant[lane] & result_sent[lane]);
       chosen_truncated = chosen_truncated | (grant[lane] & result_truncated[lane]);
     end
   end
@@ -122,16 +144,16 @@
       seed_failed    <= 1'b0;
       seed_truncated <= 1'b0;
     end else begin
-      stage_valid    <= start_close || (take && chosen_hits_ok);
+      stage_valid    <= start_close || (take && chosen_sent);
       stage_last     <= start_close;
-      seed_failed    <= take && !chosen_hits_ok;
+      seed_failed    <= take && !chosen_sent;
       seed_truncated <= take && chosen_truncated;
     end
   end
 
   clock_gate u_track_gate (
     .clk         (clk),
-    .enable      (reset || start_close || (take && chosen_hits_ok)),
+    .enable      (reset || start_close || (take && chosen_sent)),
     .test_enable (scan_en),
     .gated_clk   (track_clock)
   );
