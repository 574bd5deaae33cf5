Points the sampler bench at the vectors of the luma fix's copy, and widens 10-bit full-range Y codes in the bench's
own lane model as the lane does.

--- a/tb/sampler_tb.sv
+++ b/tb/sampler_tb.sv
@@ -37,8 +37,8 @@
   localparam int SET_CLAMP = 5;
   localparam int MAX_CLAMP_SETS = 16;
 
-  // Vectors of the revised lane, written by the patched model into the copy of the sources
-  localparam string CASES = "build/eco/src/tests/cases/";
+  // Vectors of the full-range luma fix, written by the patched model into the copy of the sources
+  localparam string CASES = "build/eco_range/src/tests/cases/";
 
   // Expectation of a quad
   localparam logic [1:0] MODE_DEFAULT = 2'd0;
@@ -1408,6 +1408,10 @@
       code = format[1] ? longint'(container[15:4]) : longint'(container[11:0]);
     else
       code = (format[1] ? longint'(container[15:6]) : longint'(container[9:0])) << 2;
+
+    // Repeat the top bits of a 10-bit full-range Y code below it
+    if (!format[0] && format[2] && component == 0)
+      code += code >> 10;
     if (component == 0) begin
       offset = format[2] ? code : code - 256;
       factor = format[2] ? 65552 : 76609;
