Makes the reference model clamp the matrix result before the segment index instead of wrapping it, and checks
the clamp, including the table values that nominal white and a negative result now give.

--- a/model/sampler_model.py
+++ b/model/sampler_model.py
@@ -115,8 +115,9 @@
     return (result < 0) | (result >= RESULT_ONE)
 
 
-def wrap_result(result):
-    return np.asarray(result, dtype=np.int64) & (RESULT_ONE - 1)
+def clamp_result(result):
+    """Return the index input X: 0 below 0, 2^20 - 1 from 1.0 up, and the fraction bits in between."""
+    return np.clip(np.asarray(result, dtype=np.int64), 0, RESULT_ONE - 1)
 
 
 # Segment index
@@ -299,7 +300,7 @@
     codes = []
     flags = []
     for result in results:
-        segment, dx = segment_index(wrap_result(result))
+        segment, dx = segment_index(clamp_result(result))
         word = table[word_address(curve, segment)]
         if width is None:
             codes.append(to_fp16(curve_value(word, dx)))
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -93,9 +93,32 @@
     for x, segment, dx in cases:
         found = model.segment_index(x)
         assert (int(found[0]), int(found[1])) == (segment, dx), x
-    assert int(model.wrap_result(-1)) == (1 << 20) - 1
-    assert int(model.segment_index(model.wrap_result(-1))[0]) == 63
-    assert int(model.wrap_result(1 << 20)) == 0
+
+
+def test_clamp():
+    # Clamp below 0 and from 1.0 up, so that -2^-20 gives segment 0 and 1.0 the last code of segment 63
+    cases = [(-1, 0, 0, 0), (-16, 0, 0, 0), (-27166135, 0, 0, 0), (0, 0, 0, 0), (1, 1, 0, 1 << 14),
+             ((1 << 20) - 1, (1 << 20) - 1, 63, (1 << 17) - 1), (1 << 20, (1 << 20) - 1, 63, (1 << 17) - 1),
+             ((1 << 20) + 5, (1 << 20) - 1, 63, (1 << 17) - 1), (27166122, (1 << 20) - 1, 63, (1 << 17) - 1)]
+    for result, x, segment, dx in cases:
+        assert int(model.clamp_result(result)) == x, result
+        found = model.segment_index(model.clamp_result(result))
+        assert (int(found[0]), int(found[1])) == (segment, dx), result
+        assert bool(model.out_of_range(result)) == (not 0 <= result < 1 << 20), result
+
+    # Give the table's value at X = 2^20 - 1 for nominal white and at X = 0 for a negative result
+    table = coefficient_table.read_table()
+    words = coefficient_table.table_array(table)
+    for curve in range(2):
+        top = int(model.to_fp16(model.curve_value(words[model.word_address(curve, 63)], (1 << 17) - 1)))
+        bottom = int(model.to_fp16(model.curve_value(words[model.word_address(curve, 0)], 0)))
+        for texel, format_code in (((512 << 32) | (512 << 16) | 940, 0), ((2048 << 32) | (2048 << 16) | 3760, 1),
+                                   ((2048 << 32) | (2048 << 16) | 4095, 5)):
+            result, flags = model.lane_result(texel, format_code | curve * model.FORMAT_HLG, table)
+            assert int(result) == top * 0x100010001 and int(flags) == 7, (texel, format_code, curve)
+        result, flags = model.lane_result((512 << 32) | (512 << 16) | 64, curve * model.FORMAT_HLG, table,
+                                        offsets=(-1, -1, -1))
+        assert int(result) == bottom * 0x100010001 and int(flags) == 7, curve
 
 
 def test_curve_points():
