diff -ruN a/rtl/wide/lapidary_tf.sv b/rtl/wide/lapidary_tf.sv
--- a/rtl/wide/lapidary_tf.sv
+++ b/rtl/wide/lapidary_tf.sv
@@ -132,6 +132,10 @@
   logic [5:0]                    readback_entry;
   logic [27:0]                   readback_data;
 
+  // minimum inner hits
+  logic [2:0]                    min_hits;
+  logic [2:0]                    search_min_hits;
+
   // binner writes
   logic [LAYERS-1:0]             write_valid;
   logic [LAYERS-1:0][6:0]        write_address;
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
 
