Expects the revised identifier, 32'h43545332, in the power-up reset bench's ID read.

--- a/tests/reset_tb.sv
+++ b/tests/reset_tb.sv
@@ -8,7 +8,7 @@
   localparam real CLK_PERIOD = 0.941;
   localparam real CFG_PERIOD = 5.0;
   localparam real RESET_LOW = 40.0;
-  localparam logic [31:0] ID_VALUE = 32'h43545331;
+  localparam logic [31:0] ID_VALUE = 32'h43545332;
   localparam int QUADS = 16;
 
   logic clk = 1'b0;
