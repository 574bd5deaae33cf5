Clamps R', G' and B' ahead of the segment index of every lane channel: a negative result indexes with X = 0 and
one of 1.0 or above with X = 2^20 - 1, while the out-of-range flags still read the unclamped result register.

--- a/rtl/lane_matrix.sv
+++ b/rtl/lane_matrix.sv
@@ -95,10 +95,13 @@
     curve <= sum_curve;
   end
 
-  // Check the range and pass the fraction bits to the index
+  // Check the range and clamp the index input to 0 to 1
+  // The sign must win over the integer bits, because every reachable negative result also has integer bits set.
   for (genvar i = 0; i < 3; i++) begin : g_range
     assign out_of_range[i] = result[i][RESULT_WIDTH-1] | (|result[i][RESULT_WIDTH-2:RESULT_FRACTION]);
-    assign fraction[i] = result[i][RESULT_FRACTION-1:0];
+    assign fraction[i] = result[i][RESULT_WIDTH-1] ? {RESULT_FRACTION{1'b0}}
+                       : (|result[i][RESULT_WIDTH-2:RESULT_FRACTION]) ? {RESULT_FRACTION{1'b1}}
+                       : result[i][RESULT_FRACTION-1:0];
   end
 
 endmodule
