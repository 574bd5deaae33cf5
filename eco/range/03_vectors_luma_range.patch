Widens Y and chroma codes each with its own rule when the vector generator searches the segments that a format
reaches.

--- a/model/make_vectors.py
+++ b/model/make_vectors.py
@@ -438,8 +438,9 @@
     """Return every code of the format and its expanded Y and chroma values."""
     width = 12 if format_code & model.FORMAT_TWELVE_BIT else 10
     codes = np.arange(1 << width, dtype=np.int64)
-    code12 = model.widen_code(codes, format_code)
-    return codes, model.expand_component(code12, 0, format_code), model.expand_component(code12, 1, format_code)
+    luma = model.expand_component(model.widen_code(codes, 0, format_code), 0, format_code)
+    chroma = model.expand_component(model.widen_code(codes, 1, format_code), 1, format_code)
+    return codes, luma, chroma
 
 
 def channel_reach(format_code, channel):
