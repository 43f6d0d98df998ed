--- a/rtl/lapidary_tf_pkg.sv
+++ b/rtl/lapidary_tf_pkg.sv
@@ -17,7 +17,7 @@
 
   localparam int LAYERS = 4;
   localparam int BINS   = 32;
-  localparam int ZWIN   = 384;
+  localparam int ZWIN   = 320;
 
   // --------------------------------------------------------------------------
   // Fit gains
