--- a/model/gtc_model_pkg.sv
+++ b/model/gtc_model_pkg.sv
@@ -108,6 +108,10 @@
   // Defect test and template update
   // ==========================================================================
 
+  // One LSB^2 in the 12.4 format of V. It bounds the variance of the test
+  // only: the stored variance and its update keep their own value.
+  localparam int V_FLOOR = 16;
+
   function automatic pixel_t update_pixel(int x, bit [15:0] mean, bit [15:0] variance,
                                           settings_t settings);
     /* verilator no_inline_task */
@@ -115,7 +119,8 @@
     int     difference = x * 256 - int'(mean);
     longint magnitude  = difference < 0 ? -longint'(difference) : longint'(difference);
     longint square     = magnitude * magnitude;
-    longint threshold  = longint'(settings.k2) * longint'(variance);
+    longint floored    = variance < V_FLOOR ? longint'(V_FLOOR) : longint'(variance);
+    longint threshold  = longint'(settings.k2) * floored;
 
     result.defect   = settings.detect_en && ((square >> 8) > threshold);
     result.peak     = 8'(magnitude >> 8);
