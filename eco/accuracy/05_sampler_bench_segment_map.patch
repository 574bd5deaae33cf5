Points the sampler bench at the coefficient table and vectors of the curve accuracy revision's copy, gives the
bench's own lane model the new segment map and dx alignment, and expects the identifier 4354_5332.

--- a/tb/sampler_tb.sv
+++ b/tb/sampler_tb.sv
@@ -10,7 +10,7 @@
   localparam int MAX_IN_FLIGHT = 30;
   localparam int MAX_VECTORS = 4096;
   localparam int TABLE_WORDS = 128;
-  localparam logic [31:0] ID_VALUE = 32'h4354_5331;
+  localparam logic [31:0] ID_VALUE = 32'h4354_5332;
   localparam logic [15:0] ALPHA_ONE = 16'h3C00;
 
   // Register addresses
@@ -37,8 +37,8 @@
   localparam int SET_CLAMP = 5;
   localparam int MAX_CLAMP_SETS = 16;
 
-  // Vectors of the full-range luma fix, written by the patched model into the copy of the sources
-  localparam string CASES = "build/eco_range/src/tests/cases/";
+  // Vectors of the curve accuracy revision, written by the patched model into the copy of the sources
+  localparam string CASES = "build/accuracy/src/tests/cases/";
 
   // Expectation of a quad
   localparam logic [1:0] MODE_DEFAULT = 2'd0;
@@ -1429,6 +1429,8 @@
     logic [63:0] word;
     int     zeros;
     int     position;
+    int     bits;
+    int     first_segment;
     int     segment;
     longint dxw;
     longint c0;
@@ -1452,8 +1454,36 @@
         zeros = 19 - i;
     if (zeros < 15) begin
       position = 19 - zeros;
-      segment = 4 * (15 - zeros) + int'((x >> (position - 2)) & 3);
-      dxw = longint'(x & ((20'd1 << (position - 2)) - 1)) << (MODEL_WIDTH - (position - 2));
+
+      // Split octaves 0 to 7 into 16, 8, 8, 4, 4, 2, 2 and 1 segments, and octaves 8 to 14 into 2 each
+      case (zeros)
+        0: begin
+          bits = 4;
+          first_segment = 48;
+        end
+        1, 2: begin
+          bits = 3;
+          first_segment = 40 - 8 * (zeros - 1);
+        end
+        3, 4: begin
+          bits = 2;
+          first_segment = 28 - 4 * (zeros - 3);
+        end
+        5, 6: begin
+          bits = 1;
+          first_segment = 22 - 2 * (zeros - 5);
+        end
+        7: begin
+          bits = 0;
+          first_segment = 18;
+        end
+        default: begin
+          bits = 1;
+          first_segment = 2 * (16 - zeros);
+        end
+      endcase
+      segment = first_segment + int'((x >> (position - bits)) & ((20'd1 << bits) - 1));
+      dxw = longint'(x & ((20'd1 << (position - bits)) - 1)) << (MODEL_WIDTH - (position - bits));
     end else begin
       segment = int'(x[4:3]);
       dxw = longint'(x[2:0]) << (MODEL_WIDTH - 3);
