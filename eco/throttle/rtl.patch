--- a/rtl/top/gtc_apb_registers.sv
+++ b/rtl/top/gtc_apb_registers.sv
@@ -25,13 +25,17 @@
   input  logic [9:0]  status_shift,
   input  logic        status_marker_error,
   input  logic [31:0] status_defects,
-  input  logic [31:0] status_rows
+  input  logic [31:0] status_rows,
+  input  logic        status_throttled,
+
+  // STATUS bit 17, registered beside apb_prdata, which the top ORs it into
+  output logic        status_throttled_read
 );
 
   // ID holds "GTC" in ASCII over the revision, whose high nibble is the
   // base revision and low nibble the metal revision
   localparam logic [23:0] BLOCK_CODE = 24'h47_5443;
-  localparam logic [7:0]  REVISION   = 8'h20;
+  localparam logic [7:0]  REVISION   = 8'h21;
 
   // register indexes, address bits 11:2
   localparam logic [9:0] INDEX_ID         = 10'h000;
@@ -52,6 +56,7 @@
   logic [3:0]  vphase;
   logic [9:0]  shift_init;
   logic [31:0] read_value;
+  logic        read_throttled;
   logic        mapped;
   logic        writable;
   logic        error;
@@ -73,9 +78,10 @@
 
   // decode and read data
   always_comb begin
-    read_value = '0;
-    mapped     = 1'b1;
-    writable   = 1'b1;
+    read_value     = '0;
+    read_throttled = 1'b0;
+    mapped         = 1'b1;
+    writable       = 1'b1;
     case (index)
       INDEX_ID: begin
         read_value = {BLOCK_CODE, revision};
@@ -89,6 +95,7 @@
       INDEX_STATUS: begin
         read_value[9:0] = status_loaded ? status_shift : 10'd0;
         read_value[16]  = status_loaded & status_marker_error;
+        read_throttled  = status_loaded & status_throttled;
         writable        = 1'b0;
       end
       INDEX_DEFECTS: begin
@@ -147,7 +154,8 @@
   );
 
   always_ff @(posedge read_clock) begin
-    apb_prdata <= read_value;
+    apb_prdata            <= read_value;
+    status_throttled_read <= read_throttled;
   end
 
   always_ff @(posedge pclk or negedge rst_n) begin
--- a/rtl/top/gtc_defect_merge.sv
+++ b/rtl/top/gtc_defect_merge.sv
@@ -20,6 +20,7 @@
   input  logic                  dr_ready,
 
   output logic                  merge_full,
+  output logic                  throttled,
   output logic [31:0]           defect_count,
   output logic [31:0]           row_count
 );
@@ -71,6 +72,15 @@
 
   assign merge_full = |crowded;
 
+  // kept from the first crowded queue until reset
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      throttled <= 1'b0;
+    end else begin
+      throttled <= throttled | merge_full;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Row resolution
   // ---------------------------------------------------------------------------
@@ -364,5 +374,7 @@
     !(take_end & edge_head.first & edge_head.last & open_valid));
   assert property (@(posedge clk) disable iff (!rst_n)
     !(take_open & open_valid));
+  assert property (@(posedge clk) disable iff (!rst_n)
+    throttled == ($past(throttled) | $past(|crowded)));
 
 endmodule
--- a/rtl/top/gtc_top.sv
+++ b/rtl/top/gtc_top.sv
@@ -82,8 +82,8 @@
   logic [27:0] config_apb;
   logic [27:0] config_core;
   logic        config_loaded;
-  logic [74:0] status_core;
-  logic [74:0] status_apb;
+  logic [75:0] status_core;
+  logic [75:0] status_apb;
   logic        status_loaded;
 
   logic [7:0]            cf_k2;
@@ -98,26 +98,36 @@
   logic                  marker_error;
   logic [31:0]           defect_count;
   logic [31:0]           row_count;
+  logic                  throttled;
+  logic [31:0]           read_data;
+  logic                  throttled_read;
 
   gtc_apb_registers u_registers (
-    .pclk                (pclk),
-    .rst_n               (apb_rst_n),
-    .scan_en             (scan_en),
-    .apb_paddr           (apb_paddr),
-    .apb_psel            (apb_psel),
-    .apb_penable         (apb_penable),
-    .apb_pwrite          (apb_pwrite),
-    .apb_pwdata          (apb_pwdata),
-    .apb_prdata          (apb_prdata),
-    .apb_pready          (apb_pready),
-    .apb_pslverr         (apb_pslverr),
-    .config_word         (config_apb),
-    .status_loaded       (status_loaded),
-    .status_shift        (status_apb[9:0]),
-    .status_marker_error (status_apb[10]),
-    .status_defects      (status_apb[42:11]),
-    .status_rows         (status_apb[74:43])
-  );
+    .pclk                  (pclk),
+    .rst_n                 (apb_rst_n),
+    .scan_en               (scan_en),
+    .apb_paddr             (apb_paddr),
+    .apb_psel              (apb_psel),
+    .apb_penable           (apb_penable),
+    .apb_pwrite            (apb_pwrite),
+    .apb_pwdata            (apb_pwdata),
+    .apb_prdata            (read_data),
+    .apb_pready            (apb_pready),
+    .apb_pslverr           (apb_pslverr),
+    .config_word           (config_apb),
+    .status_loaded         (status_loaded),
+    .status_shift          (status_apb[9:0]),
+    .status_marker_error   (status_apb[10]),
+    .status_defects        (status_apb[42:11]),
+    .status_rows           (status_apb[74:43]),
+    .status_throttled      (status_apb[75]),
+    .status_throttled_read (throttled_read)
+  );
+
+  // STATUS bit 17 is built from spare cells about 400 um from the read
+  // multiplexer, whose bit 17 gate can't drive that far within the slew
+  // limit, so it has a register of its own and joins the read data here.
+  assign apb_prdata = {read_data[31:18], read_data[17] | throttled_read, read_data[16:0]};
 
   gtc_word_sync #(
     .WIDTH (28)
@@ -140,10 +150,10 @@
   assign cf_vphase    = config_core[17:14];
   assign shift_init   = config_core[27:18];
 
-  assign status_core = {row_count, defect_count, marker_error, al_shift};
+  assign status_core = {throttled, row_count, defect_count, marker_error, al_shift};
 
   gtc_word_sync #(
-    .WIDTH (75)
+    .WIDTH (76)
   ) u_status_sync (
     .scan_en       (scan_en),
     .source_clk    (clk),
@@ -637,7 +647,8 @@
     .dr_ready     (dr_ready),
     .merge_full   (merge_full),
     .defect_count (defect_count),
-    .row_count    (row_count)
+    .row_count    (row_count),
+    .throttled    (throttled)
   );
 
   // ===========================================================================
