--- a/model/gtc_model_pkg.sv
+++ b/model/gtc_model_pkg.sv
@@ -227,12 +227,14 @@
   // Defect records
   // ==========================================================================
 
-  function automatic bit [63:0] make_record(int row, int start, int length, int peak, bit crossing);
-    return {16'(row), 11'(start), 12'(length), 8'(peak), crossing, 16'h0000};
+  // frame is the count of numbered frames since rst_n, kept modulo 2^16
+  function automatic bit [63:0] make_record(int row, int start, int length, int peak, bit crossing,
+                                            int frame);
+    return {16'(row), 11'(start), 12'(length), 8'(peak), crossing, 16'(frame)};
   endfunction
 
   function automatic void find_runs(input bit [SWATH-1:0] flags, input row_t peaks,
-                                    input int row, output bit [63:0] records[$]);
+                                    input int row, input int frame, output bit [63:0] records[$]);
     /* verilator no_inline_task */
     int g = 0;
     records.delete();
@@ -246,7 +248,7 @@
           if (g > start && g % BAND == 0) crossing = 1'b1;
           g++;
         end
-        records.push_back(make_record(row, start, g - start, peak, crossing));
+        records.push_back(make_record(row, start, g - start, peak, crossing, frame));
       end else begin
         g++;
       end
