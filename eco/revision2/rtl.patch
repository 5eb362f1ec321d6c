--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -54,7 +54,7 @@
   localparam logic [7:0] ADDR_SEGMENT_COUNT = 8'h0B;
   localparam logic [7:0] ADDR_CTU_COUNT     = 8'h0C;
 
-  localparam logic [31:0] NODE_INFO = 32'h2650_0100;
+  localparam logic [31:0] NODE_INFO = 32'h2650_0200;
 
   localparam int COUNTERS = 5;
 
