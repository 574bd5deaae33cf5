Points the lane bench at the vectors of the luma fix's copy, and widens 10-bit full-range Y codes in the bench's own
expansion as the lane does.

--- a/tb/lane_tb.sv
+++ b/tb/lane_tb.sv
@@ -25,16 +25,16 @@
   localparam logic [1:0] COEFFICIENT_READ = 2'd2;
   localparam logic [1:0] STATUS_CLEAR = 2'd3;
 
-  // Vectors of the revised lane, written by the patched model into the copy of the sources
-  localparam string TABLE_FILE = "build/eco/src/tests/cases/coefficient_table.hex";
-  localparam string MATRIX_B_FILE = "build/eco/src/tests/cases/matrix_b.hex";
-  localparam string RANDOM_FILE = "build/eco/src/tests/cases/lane_random.hex";
-  localparam string MATRIX_B_VECTOR_FILE = "build/eco/src/tests/cases/lane_matrix_b.hex";
-  localparam string WRAP_FILE = "build/eco/src/tests/cases/lane_wrap.hex";
-  localparam string EXACT_FILE = "build/eco/src/tests/cases/lane_exact.hex";
-  localparam string CLAMP_FILE = "build/eco/src/tests/cases/lane_clamp.hex";
-  localparam string CLAMP_MATRIX_FILE = "build/eco/src/tests/cases/clamp_matrices.hex";
-  localparam string CLAMP_TABLE_FILE = "build/eco/src/tests/cases/clamp_table.hex";
+  // Vectors of the full-range luma fix, written by the patched model into the copy of the sources
+  localparam string TABLE_FILE = "build/eco_range/src/tests/cases/coefficient_table.hex";
+  localparam string MATRIX_B_FILE = "build/eco_range/src/tests/cases/matrix_b.hex";
+  localparam string RANDOM_FILE = "build/eco_range/src/tests/cases/lane_random.hex";
+  localparam string MATRIX_B_VECTOR_FILE = "build/eco_range/src/tests/cases/lane_matrix_b.hex";
+  localparam string WRAP_FILE = "build/eco_range/src/tests/cases/lane_wrap.hex";
+  localparam string EXACT_FILE = "build/eco_range/src/tests/cases/lane_exact.hex";
+  localparam string CLAMP_FILE = "build/eco_range/src/tests/cases/lane_clamp.hex";
+  localparam string CLAMP_MATRIX_FILE = "build/eco_range/src/tests/cases/clamp_matrices.hex";
+  localparam string CLAMP_TABLE_FILE = "build/eco_range/src/tests/cases/clamp_table.hex";
   localparam int CLAMP_FIELDS = 6;
   localparam int MAX_CLAMP_SETS = 16;
 
@@ -227,6 +227,9 @@
     container = texel[16 * component +: 16];
     if (format[0]) code = format[1] ? int'(container[15:4]) : int'(container[11:0]);
     else code = format[1] ? int'(container[15:6]) << 2 : int'(container[9:0]) << 2;
+
+    // Repeat the top bits of a 10-bit full-range Y code below it
+    if (!format[0] && format[2] && component == 0) code += code >> 10;
     if (component == 0) begin
       offset = format[2] ? code : code - 256;
       factor = format[2] ? 65552 : 76609;
