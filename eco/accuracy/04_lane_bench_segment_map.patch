Points the lane bench at the coefficient table and vectors of the curve accuracy revision's copy. The bench has no
segment map of its own, since every result it checks comes from the model's vectors.

--- a/tb/lane_tb.sv
+++ b/tb/lane_tb.sv
@@ -25,16 +25,16 @@
   localparam logic [1:0] COEFFICIENT_READ = 2'd2;
   localparam logic [1:0] STATUS_CLEAR = 2'd3;
 
-  // Vectors of the full-range luma fix, written by the patched model into the copy of the sources
-  localparam string TABLE_FILE = "build/eco_range/src/tests/cases/coefficient_table.hex";
-  localparam string MATRIX_B_FILE = "build/eco_range/src/tests/cases/matrix_b.hex";
-  localparam string RANDOM_FILE = "build/eco_range/src/tests/cases/lane_random.hex";
-  localparam string MATRIX_B_VECTOR_FILE = "build/eco_range/src/tests/cases/lane_matrix_b.hex";
-  localparam string WRAP_FILE = "build/eco_range/src/tests/cases/lane_wrap.hex";
-  localparam string EXACT_FILE = "build/eco_range/src/tests/cases/lane_exact.hex";
-  localparam string CLAMP_FILE = "build/eco_range/src/tests/cases/lane_clamp.hex";
-  localparam string CLAMP_MATRIX_FILE = "build/eco_range/src/tests/cases/clamp_matrices.hex";
-  localparam string CLAMP_TABLE_FILE = "build/eco_range/src/tests/cases/clamp_table.hex";
+  // Vectors of the curve accuracy revision, written by the patched model into the copy of the sources
+  localparam string TABLE_FILE = "build/accuracy/src/tests/cases/coefficient_table.hex";
+  localparam string MATRIX_B_FILE = "build/accuracy/src/tests/cases/matrix_b.hex";
+  localparam string RANDOM_FILE = "build/accuracy/src/tests/cases/lane_random.hex";
+  localparam string MATRIX_B_VECTOR_FILE = "build/accuracy/src/tests/cases/lane_matrix_b.hex";
+  localparam string WRAP_FILE = "build/accuracy/src/tests/cases/lane_wrap.hex";
+  localparam string EXACT_FILE = "build/accuracy/src/tests/cases/lane_exact.hex";
+  localparam string CLAMP_FILE = "build/accuracy/src/tests/cases/lane_clamp.hex";
+  localparam string CLAMP_MATRIX_FILE = "build/accuracy/src/tests/cases/clamp_matrices.hex";
+  localparam string CLAMP_TABLE_FILE = "build/accuracy/src/tests/cases/clamp_table.hex";
   localparam int CLAMP_FIELDS = 6;
   localparam int MAX_CLAMP_SETS = 16;
 
