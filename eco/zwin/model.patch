--- a/model/lapidary_tf_model.py
+++ b/model/lapidary_tf_model.py
@@ -13,7 +13,7 @@
 SLOTS = 8
 BIN_SHIFT = 9
 PHI_MAX = 16383
-ZWIN = 384
+ZWIN = 320
 SEARCH_ORDER = (3, 2, 1, 0)
 
 RADIUS = (24, 40, 56, 72)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -161,6 +161,16 @@
     assert high.windows[0].empty and high.reads[0] == 0 and high.final.M == 0
 
 
+def test_z_acceptance_bound():
+    # a lone stub on the predicted phi, with dz at and beyond the bound
+    seed = Seed(phi0=5000, curv=0, z0=0, tanl=0, cbin=0)
+    for dz, taken in ((320, True), (-320, True), (321, False), (-321, False), (384, False),
+                      (-384, False)):
+        result = search(seed, PLAIN, memory_of([Stub(5000, dz, 0, 3)]))
+        assert result.reads[3] == 1
+        assert (result.states[0].M == 0b1000) == taken, dz
+
+
 def test_equal_metrics_keep_earlier_candidate():
     # pp 1024: dphi +8 in bin 2 and -8 in bin 1, bin 1 is read first
     seed = Seed(phi0=1024, curv=0, z0=0, tanl=0, cbin=0)
