--- a/rtl/top/gtc_apb_registers.sv
+++ b/rtl/top/gtc_apb_registers.sv
@@ -35,7 +35,7 @@
   // ID holds "GTC" in ASCII over the revision, whose high nibble is the
   // base revision and low nibble the metal revision
   localparam logic [23:0] BLOCK_CODE = 24'h47_5443;
-  localparam logic [7:0]  REVISION   = 8'h21;
+  localparam logic [7:0]  REVISION   = 8'h22;
 
   // register indexes, address bits 11:2
   localparam logic [9:0] INDEX_ID         = 10'h000;
--- a/tb/gtc_tb.sv
+++ b/tb/gtc_tb.sv
@@ -66,7 +66,7 @@
   localparam bit [11:0] DEFECTS_ADDRESS    = 12'h01C;
   localparam bit [11:0] ROWS_ADDRESS       = 12'h020;
 
-  localparam bit [31:0] ID_VALUE = 32'h4754_4321;
+  localparam bit [31:0] ID_VALUE = 32'h4754_4322;
 
   localparam int THROTTLED_BIT = 17;
 
