--- a/rtl/lane/gtc_lane_detect.sv
+++ b/rtl/lane/gtc_lane_detect.sv
@@ -82,6 +82,8 @@
   logic [TR_BITS-1:0]           test_template;
   logic [23:0]                  test_square;
   logic [23:0]                  test_threshold;
+  logic [7:0]                   test_k2;
+  logic [23:0]                  floor_threshold;
   logic [15:0]                  test_mean;
   logic [7:0]                   test_peak;
   logic                         test_detect;
@@ -273,11 +275,19 @@
     test_template  <= square_template;
     test_square    <= 24'(square_full >> 8);
     test_threshold <= threshold;
+    test_k2        <= square_k2;
     test_mean      <= mean_updated;
     test_peak      <= square_magnitude[15:8];
   end
 
-  assign defect = test_detect && (test_square > test_threshold);
+  // The test compares with K2 * max(V, V_FLOOR), V_FLOOR = 16 (one LSB^2
+  // in V's 12.4 format). K2 is never negative, so that threshold is
+  // max(K2 * V, K2 * V_FLOOR), and the floor is a second compare beside
+  // the first, with the row's K2 taken along with the pixel, since
+  // square_k2 already holds the next row's K2 while a row's last columns
+  // are in this step. The multiplier's path keeps its fan-in.
+  assign floor_threshold = {12'd0, test_k2, 4'd0};
+  assign defect = test_detect && (test_square > test_threshold) && (test_square > floor_threshold);
   assign keep   = defect || !test_update;
 
   // min(sq >> 12, 65535) - V
