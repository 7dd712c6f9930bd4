--- a/rtl/top/gtc_defect_merge.sv
+++ b/rtl/top/gtc_defect_merge.sv
@@ -105,11 +105,17 @@
   run_t         joined;
   logic         row_frame_first;
   logic [15:0]  row_in_frame;
+  logic [15:0]  next_frame;
+  logic         frame_load;
+  logic         frame_clock;
   logic         unused_plain_flags;
 
   logic [47:0]  record;
+  logic [15:0]  record_frame;
   logic [47:0]  output_record;
+  logic [15:0]  output_frame;
   logic [47:0]  spare;
+  logic [15:0]  spare_frame;
   logic         spare_valid;
   logic         take;
   logic         taken;
@@ -264,6 +270,32 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Frame number
+  // ---------------------------------------------------------------------------
+
+  // next_frame is the number that the next frame with an output row will
+  // take. It advances when the first output row of a frame is flushed, so
+  // records sent before that flush, and the carried run sent with it, still
+  // read the old value.
+  assign frame_load   = take_flush & row_frame_first;
+  assign record_frame = emitted.frame_first ? next_frame : next_frame - 16'd1;
+
+  gtc_clock_gate u_frame_gate (
+    .clk     (clk),
+    .enable  (frame_load),
+    .scan_en (scan_en),
+    .gclk    (frame_clock)
+  );
+
+  always_ff @(posedge frame_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      next_frame <= '0;
+    end else begin
+      next_frame <= next_frame + 16'd1;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Output stage
   // ---------------------------------------------------------------------------
 
@@ -296,12 +328,14 @@
 
   always_ff @(posedge output_clock) begin
     output_record <= spare_valid ? spare : record;
+    output_frame  <= spare_valid ? spare_frame : record_frame;
   end
 
-  assign dr_data = {output_record, 16'd0};
+  assign dr_data = {output_record, output_frame};
 
   always_ff @(posedge spare_clock) begin
-    spare <= record;
+    spare       <= record;
+    spare_frame <= record_frame;
   end
 
   // the defect count follows the handshake one cycle later
