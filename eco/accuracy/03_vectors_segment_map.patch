Aims the segment sweep of the vector generator at the words that some X reaches, so that the word which the revised
map leaves between two slots gets no targets.

--- a/model/make_vectors.py
+++ b/model/make_vectors.py
@@ -488,6 +488,9 @@
 
 
 def position_targets(segment):
+    """Return the first, middle and last X of a segment, or none for a word that no X reaches."""
+    if segment not in model.used_segments():
+        return ()
     start, count = model.segment_codes(segment)
     return (start, start + count // 2, start + count - 1)
 
@@ -553,7 +556,7 @@
                 reached = np.unique(segment_of_x[reaches[index][channels[0]] >= 0])
             else:
                 reached = np.unique(greys[index][2])
-            missing = sorted(set(range(coefficient_table.SEGMENTS)) - set(int(k) for k in reached))
+            missing = sorted(set(model.used_segments()) - set(int(k) for k in reached))
             print(f"  {format_name(format_code)} {name}: {len(reached)} segments reached, "
                   f"missing {missing if missing else 'none'}")
 
@@ -562,7 +565,7 @@
     """Return (code triple, sweep format, curve) for every curve, segment, channel set and position."""
     cases = []
     for curve in range(2):
-        for segment in range(coefficient_table.SEGMENTS):
+        for segment in model.used_segments():
             for set_index, channels in enumerate(CHANNEL_SETS):
                 for position, target in enumerate(position_targets(segment)):
                     first = (segment + set_index + position + curve) % len(SWEEP_FORMATS)
