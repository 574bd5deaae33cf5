Makes the reference model widen 10-bit full-range Y codes the same way, and checks the widening over every 10-bit
code in both placements, the unchanged chroma, narrow and 12-bit codes, and 10-bit full-range white and black against
12-bit ones.

--- a/model/sampler_model.py
+++ b/model/sampler_model.py
@@ -66,10 +66,17 @@
     return np.where(high, high_code, low_code)
 
 
-def widen_code(code, format_code):
-    twelve = (np.asarray(format_code, dtype=np.int64) & FORMAT_TWELVE_BIT) != 0
+def widen_code(code, component, format_code):
+    """Widen a code to 12 bits.
+
+    A 10-bit full-range Y code repeats its two top bits below it, so that 0
+    and 1023 give 0 and 4095. Every other 10-bit code is shifted up by two."""
+    format_code = np.asarray(format_code, dtype=np.int64)
+    twelve = (format_code & FORMAT_TWELVE_BIT) != 0
+    full = (format_code & FORMAT_FULL_RANGE) != 0
     code = np.asarray(code, dtype=np.int64)
-    return np.where(twelve, code, code << 2)
+    low = np.where(full, code >> 8, 0) if component == 0 else 0
+    return np.where(twelve, code, (code << 2) | low)
 
 
 def expand_component(code12, component, format_code):
@@ -93,7 +100,7 @@
     normalized = []
     for component, container in enumerate(split_texel(texel)):
         code = extract_code(container, format_code)
-        code12 = widen_code(code, format_code)
+        code12 = widen_code(code, component, format_code)
         normalized.append(expand_component(code12, component, format_code))
     return normalized
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -50,8 +50,10 @@
     assert model.extract_code(0x03FF, 0) == 1023
     assert model.extract_code(0xABC5, 3) == 0xABC
     assert model.extract_code(0xA5BC, 1) == 0x5BC
-    assert model.widen_code(1023, 0) == 4092
-    assert model.widen_code(4095, 1) == 4095
+    assert model.widen_code(1023, 0, 0) == 4092
+    assert model.widen_code(1023, 0, 4) == 4095
+    assert model.widen_code(1023, 1, 4) == 4092
+    assert model.widen_code(4095, 0, 5) == 4095
 
 
 def test_range_expansion():
@@ -64,6 +66,59 @@
     assert model.expand_component(0, 1, 4) == (-2048 * 65552 + 2048) >> 12 == -32776
 
 
+def test_luma_range():
+    codes = np.arange(1024, dtype=np.int64)
+    ideal = codes * 4095 / 1023
+    rng = np.random.default_rng(1023)
+    filler = rng.integers(0, 1 << 16, len(codes))
+    for high in (0, model.FORMAT_HIGH_BITS):
+        # Take every 10-bit code from a container with random unused bits
+        full = model.FORMAT_FULL_RANGE | high
+        containers = make_vectors.place_code(codes, filler, full)
+        assert (model.extract_code(containers, full) == codes).all()
+
+        # Widen full-range Y by repeating the top bits, with black and white those of 12-bit codes
+        luma = model.widen_code(model.extract_code(containers, full), 0, full)
+        assert (luma == (codes << 2) | (codes >> 8)).all()
+        assert int(luma[0]) == int(model.widen_code(0, 0, full | 1)) == 0
+        assert int(luma[1023]) == int(model.widen_code(4095, 0, full | 1)) == 4095
+        error = np.abs(luma - ideal)
+        assert error.max() < 1, error.max()
+        print(f"  full-range Y, {'high' if high else 'low'} bits: worst widening error {error.max():.4f} "
+              f"12-bit codes, at code {int(np.argmax(error))}")
+
+        # Keep chroma and narrow range on the shift, which holds 512 on the 12-bit neutral level
+        for component in (1, 2):
+            assert (model.widen_code(codes, component, full) == codes << 2).all()
+        assert int(model.expand_component(model.widen_code(512, 1, full), 1, full)) == 0
+        chroma_error = np.abs((codes << 2) - 2048 - (codes - 512) * 4095 / 1023)
+        assert np.abs(chroma_error[[0, 1023]] - 1.5).max() < 0.01 and chroma_error.max() == chroma_error[0]
+        for component in range(3):
+            assert (model.widen_code(codes, component, high) == codes << 2).all()
+
+        # Keep every 12-bit code as it is
+        wide = np.arange(4096, dtype=np.int64)
+        for component in range(3):
+            for range_bit in (0, model.FORMAT_FULL_RANGE):
+                assert (model.widen_code(wide, component, range_bit | high | 1) == wide).all()
+
+    # Give 10-bit full-range white and black exactly the results and flags of 12-bit ones
+    table = coefficient_table.read_table()
+    for ten, twelve in ((((512 << 32) | (512 << 16) | 1023), ((2048 << 32) | (2048 << 16) | 4095)),
+                        (((512 << 32) | (512 << 16)), ((2048 << 32) | (2048 << 16)))):
+        for curve in (0, model.FORMAT_HLG):
+            found = model.lane_channels(ten, model.FORMAT_FULL_RANGE | curve, table)
+            expected = model.lane_channels(twelve, model.FORMAT_FULL_RANGE | model.FORMAT_TWELVE_BIT | curve, table)
+            assert [int(r) for r in found[2]] == [int(r) for r in expected[2]]
+            assert [int(f) for f in found[1]] == [int(f) for f in expected[1]]
+            assert [int(c) for c in found[0]] == [int(c) for c in expected[0]]
+    white = model.matrix_results(model.unpack_texel((512 << 32) | (512 << 16) | 1023, model.FORMAT_FULL_RANGE))
+    assert [int(r) for r in white] == [model.RESULT_ONE] * 3
+    assert all(model.out_of_range(r) for r in white)
+    print("  10-bit full-range white: R', G', B' = " + ", ".join(f"{int(r) / model.RESULT_ONE:.6f}" for r in white)
+          + ", as 12-bit white, with all three flags")
+
+
 def test_wrap_example():
     texel = (392 << 32) | (512 << 16) | 237
     normalized = model.unpack_texel(texel, 0)
