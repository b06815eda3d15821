--- a/tests/reset_x/eqt_reset_x_tb.sv
+++ b/tests/reset_x/eqt_reset_x_tb.sv
@@ -14,7 +14,7 @@
   localparam int OUTPUT_BITS = 66;
   localparam logic [7:0] NODE_ADDRESS = 8'h2C;
   localparam logic [6:0] REG_ID = 7'h00;
-  localparam logic [15:0] BLOCK_ID = 16'hE071;
+  localparam logic [15:0] BLOCK_ID = 16'hE072;
   localparam logic [7:0] RING_OK = 8'h01;
 
   // Number the output domains as rx 0 to 3, ring and core
