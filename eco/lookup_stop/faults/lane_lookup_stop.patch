deliberate test bug: release 1.0's lane, without the lookup-stop term

--- a/build/eco/lookup_stop/src/rtl/search_lane.sv
+++ b/build/eco/lookup_stop/src/rtl/search_lane.sv
@@ -122,10 +122,8 @@
 
   // The step of the truncate cycle still completes, a fit update included,
   // and no later step starts. A seed that finishes at that edge keeps trunc
-  // clear, except from a lookup: the edge that raises truncate also clears
-  // the buffer's occupancy for the event after next, so a layer-0 lookup in
-  // this cycle reads an empty window that was never searched.
-  assign stopping = truncate && searching && (step == STEP_LOOKUP || step_onward != STEP_FINISH);
+  // clear.
+  assign stopping = truncate && searching && step_onward != STEP_FINISH;
   assign next_layer = step != STEP_IDLE && step_onward == STEP_WINDOW;
   assign step_next = stopping ? STEP_FINISH : step_onward;
 
