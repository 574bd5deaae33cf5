Gives the reference model the revised segment map, held as the segment counts of the 16 leading slots, from which
the index, the segment codes and the table generator's dx all follow, and checks the map over every X against the
slot parameters of the index. The table generator fits a table for any map and writes the floor and the largest
error of each segment to a figures file.

--- a/model/sampler_model.py
+++ b/model/sampler_model.py
@@ -137,30 +137,79 @@
     return count
 
 
-def segment_index(x):
+# Segments of each leading slot, slot 0 holding every X below 2^5 and slot o every X whose leading one is
+# fraction bit o + 4. The released designs give every slot four segments.
+RELEASED_MAP = (4,) * 16
+SEGMENT_MAP = (4, 2, 2, 2, 2, 2, 2, 2, 1, 2, 2, 4, 4, 8, 8, 16)
+CURVE_WORDS = 64
+
+
+def slot_top(slot):
+    """Return the number of X bits under the leading one, slot 0 splitting X[4:0] as slot 1 does."""
+    return max(slot + 4, 5)
+
+
+def slot_bases(segment_map=SEGMENT_MAP):
+    """Return the first word of each slot, the lowest multiple of its count above the slot below.
+
+    Stop on a map that the index cannot decode: a count that is no power of
+    two, more segments than X bits or fewer than dx bits allow, or more
+    words than a curve holds."""
+    if len(segment_map) != 16:
+        raise ValueError(f"a segment map gives 16 slot counts, not {len(segment_map)}")
+    bases = []
+    word = 0
+    for slot, count in enumerate(segment_map):
+        bits = int(count).bit_length() - 1
+        if count < 1 or count != 1 << bits:
+            raise ValueError(f"slot {slot} has {count} segments, not a power of two")
+        if bits > slot_top(slot) or slot_top(slot) - bits > DX_WIDTH:
+            raise ValueError(f"slot {slot} cannot hold {count} segments")
+        word = -(-word // count) * count
+        bases.append(word)
+        word += count
+    if word > CURVE_WORDS:
+        raise ValueError(f"the map takes {word} words, more than {CURVE_WORDS}")
+    return tuple(bases)
+
+
+def slot_segments(segment_map=SEGMENT_MAP):
+    """Return (slot, first word, count) of every slot."""
+    return [(slot, base, int(count)) for slot, (base, count) in enumerate(zip(slot_bases(segment_map), segment_map))]
+
+
+def used_segments(segment_map=SEGMENT_MAP):
+    """Return the words that some X reaches, in rising order."""
+    return [base + sub for _, base, count in slot_segments(segment_map) for sub in range(count)]
+
+
+def segment_index(x, segment_map=SEGMENT_MAP):
     """Return the segment (0 to 63) and dx in units of 2^-17."""
     x = np.asarray(x, dtype=np.int64)
-    e = np.minimum(leading_zeros(x), 15)
-    p = 19 - e
-
-    # Take the two bits below the leading one, or X[4:3] at the bottom
-    sub_shift = np.where(e < 15, p - 2, 3)
-    sub = (x >> sub_shift) & 3
-
-    # Align the remaining bits to 17 fraction bits
-    dx_bits = np.where(e < 15, p - 2, 3)
-    dx = (x & ((1 << dx_bits) - 1)) << (DX_WIDTH - dx_bits)
-    return 4 * (15 - e) + sub, dx
-
-
-def segment_codes(segment):
-    """Return the first X of a segment and its number of codes."""
-    if segment < 4:
-        return 8 * segment, 8
-    e = 15 - segment // 4
-    p = 19 - e
-    sub = segment % 4
-    return (1 << p) + (sub << (p - 2)), 1 << (p - 2)
+    slot = 15 - np.minimum(leading_zeros(x), 15)
+    counts = np.asarray(segment_map, dtype=np.int64)
+    bases = np.asarray(slot_bases(segment_map), dtype=np.int64)
+
+    # Take the segment bits under the leading one, or from X[4:0] at the bottom
+    bits = np.log2(counts).astype(np.int64)[slot]
+    rest = np.maximum(slot + 4, 5) - bits
+    sub = (x >> rest) & ((1 << bits) - 1)
+
+    # Left-align the remaining bits to 17 fraction bits
+    dx = (x & ((1 << rest) - 1)) << (DX_WIDTH - rest)
+    return bases[slot] + sub, dx
+
+
+def segment_codes(segment, segment_map=SEGMENT_MAP):
+    """Return the first X of a segment and its number of codes.
+
+    Stop on a word that no X reaches, one left between two slots."""
+    for slot, base, count in slot_segments(segment_map):
+        if base <= segment < base + count:
+            rest = slot_top(slot) - (count.bit_length() - 1)
+            start = 0 if slot == 0 else 1 << slot_top(slot)
+            return start + ((segment - base) << rest), 1 << rest
+    raise ValueError(f"no X reaches word {segment} of the map {segment_map}")
 
 
 def word_address(curve, segment):
--- a/model/coefficient_table.py
+++ b/model/coefficient_table.py
@@ -11,13 +11,14 @@
 import sampler_model as model
 
 CURVE_NAMES = ("PQ", "HLG")
-SEGMENTS = 64
+SEGMENTS = model.CURVE_WORDS
 FIT_SAMPLES = 2048
 FIT_ITERATIONS = 120
 EXCHANGE_ITERATIONS = 200
 SEARCH_RADIUS = 3
 REPORT_WIDTH = 74
 ZERO_LIMIT = 2.0 ** -26
+EMPTY_WORD = model.encode_word(63, 0, 0, 0)
 MODEL_DIRECTORY = os.path.dirname(os.path.abspath(__file__))
 CASES_DIRECTORY = os.path.normpath(os.path.join(MODEL_DIRECTORY, "..", "tests", "cases"))
 
@@ -29,13 +30,18 @@
     return np.ldexp(1.0, exponent - 11)
 
 
-def segment_points(segment):
+def segment_points(segment, segment_map=model.SEGMENT_MAP):
     """Return the representable X of a segment and their dx in [0, 1)."""
-    first, count = model.segment_codes(segment)
+    first, count = model.segment_codes(segment, segment_map)
     offsets = np.arange(count, dtype=np.int64)
     return first + offsets, offsets / count
 
 
+def segment_dx(codes, segment_map=model.SEGMENT_MAP):
+    """Return the dx of each X in units of 2^-17, as the index gives it."""
+    return model.segment_index(codes, segment_map)[1]
+
+
 def segment_scale(largest):
     """Return the scale that puts the largest value in [0.5, 1)."""
     return min(max(-math.frexp(largest)[1], 0), 63)
@@ -43,13 +49,13 @@
 
 # Lawson fit
 
-def fit_points(curve, segment):
+def fit_points(curve, segment, segment_map=model.SEGMENT_MAP):
     """Return the dx and exact values used for fitting one segment.
 
     Small segments get a uniform grid on top of their own codes, so that the
     fit also follows the curve between the codes."""
-    first, count = model.segment_codes(segment)
-    _, positions = segment_points(segment)
+    first, count = model.segment_codes(segment, segment_map)
+    _, positions = segment_points(segment, segment_map)
     if count < FIT_SAMPLES:
         positions = np.union1d(positions, np.arange(FIT_SAMPLES) / FIT_SAMPLES)
     values = model.exact_curve(curve, (first + positions * count) / model.RESULT_ONE)
@@ -88,18 +94,18 @@
     return int(np.abs(codes - exact_codes).max()), float((np.abs(value - exact) / tolerance).max())
 
 
-def lawson_segment(curve, segment, width):
-    codes, _ = segment_points(segment)
-    dx = (codes - codes[0]) << (model.DX_WIDTH - int(math.log2(len(codes))))
+def lawson_segment(curve, segment, width, segment_map=model.SEGMENT_MAP):
+    codes, _ = segment_points(segment, segment_map)
+    dx = segment_dx(codes, segment_map)
     exact = model.exact_curve(curve, codes / model.RESULT_ONE)
     largest = float(exact.max())
 
     # Give segments that always round to zero an empty word
     if largest < ZERO_LIMIT:
-        return model.encode_word(63, 0, 0, 0)
+        return EMPTY_WORD
 
     scale = segment_scale(largest)
-    positions, values = fit_points(curve, segment)
+    positions, values = fit_points(curve, segment, segment_map)
     tolerance = fp16_ulp(values)
     fitted = lawson_quadratic(positions, np.ldexp(values, scale), np.ldexp(tolerance, scale))
     rounded = [int(round(fitted[0] * 2 ** model.C0_FRACTION)),
@@ -169,13 +175,13 @@
     return np.stack([difference.max(axis=1)] + [(difference > limit).sum(axis=1) for limit in (2, 1, 0)], axis=1)
 
 
-def minimax_segment(curve, segment, width):
-    codes, positions = segment_points(segment)
-    dx = (codes - codes[0]) << (model.DX_WIDTH - int(math.log2(len(codes))))
+def minimax_segment(curve, segment, width, segment_map=model.SEGMENT_MAP):
+    codes, positions = segment_points(segment, segment_map)
+    dx = segment_dx(codes, segment_map)
     exact = model.exact_curve(curve, codes / model.RESULT_ONE)
     largest = float(exact.max())
     if largest < ZERO_LIMIT:
-        return model.encode_word(63, 0, 0, 0)
+        return EMPTY_WORD
 
     # Fit the error in ULP of the exact value on every code of the segment
     scale = segment_scale(largest)
@@ -213,13 +219,18 @@
     return make_vectors.read_evaluator_width()
 
 
-def build_table(method=DEFAULT_METHOD):
+def build_table(method=DEFAULT_METHOD, segment_map=model.SEGMENT_MAP):
+    """Fit every segment of both curves, and give the words that no X reaches an empty word."""
     width = package_width()
+    used = model.used_segments(segment_map)
     table = []
     for curve in range(2):
         print(f"Fitting {CURVE_NAMES[curve]} segments, {method} fit")
         for segment in range(SEGMENTS):
-            table.append(FIT_METHODS[method](curve, segment, width))
+            if segment in used:
+                table.append(FIT_METHODS[method](curve, segment, width, segment_map))
+            else:
+                table.append(EMPTY_WORD)
     return table
 
 
@@ -243,13 +254,13 @@
 
 # Error report
 
-def curve_errors(table, curve, width=None):
+def curve_errors(table, curve, width=None, segment_map=model.SEGMENT_MAP):
     """Compare the table with the exact curve on every X of one curve.
 
     Without a width the table is evaluated in double precision, with one as
     the RTL evaluator of that width."""
     x = np.arange(model.RESULT_ONE, dtype=np.int64)
-    segment, dx = model.segment_index(x)
+    segment, dx = model.segment_index(x, segment_map)
     words = table_array(table)[model.word_address(curve, segment)]
     value = model.curve_value(words, dx)
     codes = model.to_fp16(value) if width is None else model.evaluator_rtl(words, dx, width)
@@ -277,22 +288,24 @@
     return (below + model.fp16_value(codes)) / 2, (model.fp16_value(codes) + model.fp16_value(codes + 1)) / 2
 
 
-def error_floor(curve, segment):
+def error_floor(curve, segment, segment_map=model.SEGMENT_MAP):
     """Return the smallest largest error in ULP that any quadratic reaches on the codes of a segment.
 
     A quadratic keeps every code within K ULP exactly when it stays inside
     the values that round to the exact code -K to +K, and the Remez exchange
     on the middle of these intervals, weighted by their half widths, tells
-    whether one does."""
-    codes, positions = segment_points(segment)
+    whether one does. Where the exact code lies within K of zero the lower
+    bound is held at zero, although the evaluator also gives +0 below zero,
+    so the floor of such a segment may come out above the true one."""
+    codes, positions = segment_points(segment, segment_map)
     exact_codes = model.to_fp16(model.exact_curve(curve, codes / model.RESULT_ONE))
+    if exact_codes.max() == 0:
+        return 0
     scale = segment_scale(float(model.fp16_value(exact_codes.max())))
     low, high = 0, 64
     while low < high:
         limit = (low + high) // 2
-        if exact_codes.min() <= limit:
-            raise ValueError(f"segment {segment} reaches zero within {limit} ULP")
-        lower = fp16_bounds(exact_codes - limit)[0]
+        lower = fp16_bounds(np.maximum(exact_codes - limit, 0))[0]
         upper = fp16_bounds(exact_codes + limit)[1]
         _, level = remez_quadratic(positions, np.ldexp((upper + lower) / 2, scale),
                                    np.ldexp((upper - lower) / 2, scale))
@@ -337,13 +350,14 @@
     print(f"Finding the error floor of {len(remaining)} segments")
     floors = {key: error_floor(*key) for key in remaining}
     reachable = [f"{CURVE_NAMES[curve]} {segment}" for (curve, segment), floor in floors.items() if floor <= 2]
+    if not remaining:
+        return lines + ["", "No X of either fit lies more than 2 ULP off with the RTL evaluator."]
     if reachable:
         cause = "Segments " + ", ".join(reachable) + " could stay within 2 ULP but do not."
     else:
-        cause = ("Every X still above 2 ULP lies in a segment whose floor is 3 ULP or more. The frozen "
-                 "index gives each octave four segments, and across each of these segments the curve "
-                 "bends too much for a quadratic to follow it within 2 ULP, so only a finer index "
-                 "removes these errors.")
+        cause = ("Every X still above 2 ULP lies in a segment whose floor is 3 ULP or more. Across each "
+                 "of these segments the curve bends too much for a quadratic to follow it within 2 ULP, "
+                 "so only a finer segment map removes these errors.")
     for curve in range(2):
         largest = errors[("minimax", curve, width)]["max_ulp"]
         floor = max([floors[key] for key in floors if key[0] == curve], default=None)
@@ -414,16 +428,142 @@
     print(f"Wrote {path}")
 
 
+# Segment map figures
+
+def parse_map(text):
+    """Read a segment map given as the counts of the 16 slots, slot 0 first."""
+    try:
+        counts = tuple(int(field) for field in text.replace(",", " ").split())
+        model.slot_bases(counts)
+    except ValueError as error:
+        raise argparse.ArgumentTypeError(str(error))
+    return counts
+
+
+def slot_name(slot):
+    return "below 2^-15" if slot == 0 else f"{15 - slot}"
+
+
+def map_errors(table, segment_map, width):
+    """Return the errors of both curves with the RTL evaluator and the floor of every reached segment."""
+    errors = []
+    floors = []
+    for curve in range(2):
+        print(f"Measuring {CURVE_NAMES[curve]} over every X and finding the floor of each segment")
+        errors.append(curve_errors(table, curve, width, segment_map))
+        floors.append({segment: error_floor(curve, segment, segment_map)
+                       for segment in model.used_segments(segment_map)})
+    return errors, floors
+
+
+def map_lines(title, segment_map, errors, floors):
+    """Return the slots of a map and the floor and largest error of each of its segments."""
+    lines = [title, "", f"{'octave':>12}{'slot':>6}{'X from (hex)':>14}{'segments':>10}{'words':>9}"]
+    for slot, base, count in reversed(model.slot_segments(segment_map)):
+        start = 0 if slot == 0 else 1 << model.slot_top(slot)
+        words = f"{base}" if count == 1 else f"{base}-{base + count - 1}"
+        lines.append(f"{slot_name(slot):>12}{slot:>6}{start:>14X}{count:>10}{words:>9}")
+    unused = sorted(set(range(SEGMENTS)) - set(model.used_segments(segment_map)))
+    if unused:
+        lines += [""] + textwrap.wrap(
+            "No X reaches word " + ", ".join(map(str, unused)) + " of either curve, which holds the empty "
+            "word (scale 63, zero coefficients).", REPORT_WIDTH)
+    lines += ["", f"{'word':>4}{'X from (hex)':>14}{'codes':>8}"
+              + "".join(f"{name + ' floor':>11}{name + ' max':>9}{name + ' over 2':>12}" for name in CURVE_NAMES)]
+    for segment in model.used_segments(segment_map):
+        first, count = model.segment_codes(segment, segment_map)
+        line = f"{segment:>4}{first:>14X}{count:>8}"
+        for curve in range(2):
+            line += (f"{floors[curve][segment]:>11}{int(errors[curve]['segment_ulp'][segment]):>9}"
+                     f"{int(errors[curve]['segment_over_2'][segment]):>12}")
+        lines.append(line)
+    return lines
+
+
+def figures_report(table, segment_map, width, header, released=None):
+    """Report a map and its table against the exact curves, after the released ones if given."""
+    sections = []
+    if released is not None:
+        sections.append(("Released map", model.RELEASED_MAP, released))
+    name = "Revised map" if segment_map == model.SEGMENT_MAP else "Candidate map"
+    sections.append((name, segment_map, table))
+    measured = [(title, section_map, *map_errors(words, section_map, width))
+                for title, section_map, words in sections]
+
+    lines = [header, ""]
+    lines += textwrap.wrap(
+        "A segment map gives each leading slot of X a number of segments. Slot 0 holds every X below "
+        "2^-15 and slot o every X whose leading one is fraction bit o + 4, which is octave 15 - o. "
+        "Each slot takes the lowest multiple of its count above the words of the slot below as its "
+        "first word, and dx is the bits under the segment bits, left-aligned to 17 bits.", REPORT_WIDTH)
+    lines.append("")
+    lines += textwrap.wrap(
+        "Errors are counted over all 2^20 values of X of each curve, the clamped ones included, with "
+        f"the RTL evaluator at W = {width}. The error in ULP is the difference of the FP16 code of the "
+        "lane result and that of the exact BT.2100 value, and the counts give the number of X whose "
+        "error exceeds 0, 1 and 2 ULP. The floor of a segment is the smallest largest error, in ULP, "
+        "that any quadratic reaches on the codes of the segment with exact coefficients and exact "
+        "arithmetic.", REPORT_WIDTH)
+    lines += ["", f"{'map':10}{'curve':6}{'max ULP':>9}{'over 0':>9}{'over 1':>9}{'over 2':>9}"
+              f"{'highest floor':>15}"]
+    for title, _, errors, floors in measured:
+        for curve in range(2):
+            found = errors[curve]
+            lines.append(f"{title.split()[0].lower():10}{CURVE_NAMES[curve]:6}{found['max_ulp']:>9}"
+                         f"{found['over_0']:>9}{found['over_1']:>9}{found['over_2']:>9}"
+                         f"{max(floors[curve].values()):>15}")
+    for title, section_map, errors, floors in measured:
+        lines += [""] + map_lines(title, section_map, errors, floors)
+    return "\n".join(lines) + "\n"
+
+
+def write_figures(arguments):
+    width = package_width()
+    table = read_table(arguments.table) if arguments.table else build_table(arguments.method, arguments.map)
+    released = read_table(arguments.released) if arguments.released else None
+    for words, path in ((table, arguments.table), (released, arguments.released)):
+        if words is not None and len(words) != 2 * SEGMENTS:
+            raise SystemExit(f"{path}: {len(words)} words, not {2 * SEGMENTS}")
+    command = f"--figures {arguments.figures}"
+    if arguments.map != model.SEGMENT_MAP:
+        command += " --map " + ",".join(map(str, arguments.map))
+    if arguments.table:
+        command += f" --table {arguments.table}"
+    if arguments.released:
+        command += f" --released {arguments.released}"
+    header = (f"Generated by model/coefficient_table.py of the curve accuracy revision's copy (make "
+              f"accuracy-source, then run the copy's model/coefficient_table.py {command} from the project "
+              "root), do not edit.")
+    report = figures_report(table, arguments.map, width, header, released)
+    with open(arguments.figures, "w") as handle:
+        handle.write(report)
+    print(report, end="")
+    print(f"Wrote {arguments.figures}")
+
+
 def main():
     parser = argparse.ArgumentParser(description="Fit the coefficient table and report its error.")
     parser.add_argument("directory", nargs="?", default=CASES_DIRECTORY, help="output folder")
     parser.add_argument("--method", choices=sorted(FIT_METHODS), default=DEFAULT_METHOD,
                         help=f"fit written to the table (default: {DEFAULT_METHOD})")
+    parser.add_argument("--figures", metavar="FILE",
+                        help="write the floors and errors of a segment map to FILE instead of a table")
+    parser.add_argument("--map", type=parse_map, default=model.SEGMENT_MAP,
+                        help="segment counts of the 16 slots, slot 0 first, for --figures (default: "
+                             + ",".join(map(str, model.SEGMENT_MAP)) + ")")
+    parser.add_argument("--table", metavar="HEX", help="table of the map for --figures (default: fit one)")
+    parser.add_argument("--released", metavar="HEX",
+                        help="add the figures of this table with the released map to --figures")
     arguments = parser.parse_args()
-    table = build_table(arguments.method)
-    write_table(table, arguments.directory)
-    print("Measuring the table against the exact curves")
-    write_summary(table, arguments.directory, arguments.method)
+    if not arguments.figures:
+        if arguments.map != model.SEGMENT_MAP or arguments.table or arguments.released:
+            parser.error("--map, --table and --released need --figures")
+        table = build_table(arguments.method)
+        write_table(table, arguments.directory)
+        print("Measuring the table against the exact curves")
+        write_summary(table, arguments.directory, arguments.method)
+        return
+    write_figures(arguments)
 
 
 if __name__ == "__main__":
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -3,6 +3,7 @@
 import filecmp
 import math
 import os
+import re
 import sys
 import tempfile
 import traceback
@@ -17,6 +18,9 @@
 BT2020_RED = 0.2627
 BT2020_BLUE = 0.0593
 
+INDEX_PATH = os.path.normpath(os.path.join(coefficient_table.MODEL_DIRECTORY, "..", "rtl", "lane_index.sv"))
+CLAMP_DX = (1 << 17) - 4
+
 GENERATED_FILES = ("coefficient_table.hex", "coefficient_table.txt", "evaluator_width.txt",
                    "matrix_b.hex", "sampler_random.hex", "sampler_matrix_b.hex",
                    "sampler_formats.hex", "sampler_wrap.hex", "sampler_exact.hex",
@@ -143,19 +147,123 @@
 
 
 def test_segment_index():
-    cases = [(0, 0, 0), (7, 0, 7 << 14), (8, 1, 0), (31, 3, 7 << 14), (32, 4, 0),
-             (63, 7, 7 << 14), (64, 8, 0), (1 << 19, 60, 0), ((1 << 20) - 1, 63, (1 << 17) - 1),
-             (0b1101 << 15, 58, 1 << 16)]
+    cases = [(0, 0, 0), (7, 0, 7 << 14), (8, 1, 0), (31, 3, 7 << 14), (32, 4, 0), (47, 4, 15 << 13),
+             (48, 5, 0), (63, 5, 15 << 13), (64, 6, 0), (127, 7, 31 << 12), (0x800, 16, 0),
+             (0xFFF, 17, 0x3FF << 7), (0x1000, 18, 0), (0x1FFF, 18, 0xFFF << 5), (0x2000, 20, 0),
+             (0x34155, 37, 0x155 << 3), (0x68000, 45, 0), (1 << 19, 48, 0), (0xE0000, 60, 0),
+             ((1 << 20) - 1, 63, CLAMP_DX)]
     for x, segment, dx in cases:
         found = model.segment_index(x)
         assert (int(found[0]), int(found[1])) == (segment, dx), x
 
+    # Keep the released map of four segments a slot
+    released = [(0, 0, 0), (31, 3, 7 << 14), (63, 7, 7 << 14), (64, 8, 0), (1 << 19, 60, 0),
+                ((1 << 20) - 1, 63, (1 << 17) - 1), (0b1101 << 15, 58, 1 << 16)]
+    for x, segment, dx in released:
+        found = model.segment_index(x, model.RELEASED_MAP)
+        assert (int(found[0]), int(found[1])) == (segment, dx), x
+
+
+def test_segment_map():
+    x = np.arange(model.RESULT_ONE, dtype=np.int64)
+    segment, dx = model.segment_index(x)
+
+    # Check the slots: powers of two, each first word a multiple of its count, 64 words a curve
+    slots = model.slot_segments()
+    assert [count for _, _, count in slots] == list(model.SEGMENT_MAP)
+    for slot, base, count in slots:
+        assert count & (count - 1) == 0 and base % count == 0, slot
+    assert slots[-1][1] + slots[-1][2] == coefficient_table.SEGMENTS
+    unused = sorted(set(range(coefficient_table.SEGMENTS)) - set(model.used_segments()))
+    print(f"  words {slots[0][1]} to {slots[-1][1] + slots[-1][2] - 1}, unused {unused}")
+
+    # Rise with X and reach every used word
+    assert (np.diff(segment) >= 0).all()
+    assert sorted(set(segment.tolist())) == model.used_segments()
+
+    # Put every X inside its segment, with segment_codes and segment_index agreeing
+    first = 0
+    for word in model.used_segments():
+        start, count = model.segment_codes(word)
+        assert start == first, word
+        assert (segment[start:start + count] == word).all(), word
+        assert (dx[start:start + count] == np.arange(count) << (model.DX_WIDTH - int(math.log2(count)))).all(), word
+        first = start + count
+    assert first == model.RESULT_ONE
+    for word in unused:
+        try:
+            model.segment_codes(word)
+        except ValueError:
+            continue
+        raise AssertionError(f"word {word} has codes")
+
+    # Leave dx[1:0] at zero, and give the clamp the last word and the largest dx
+    assert not (dx & 3).any()
+    assert int(segment[-1]) == 63 and int(dx[-1]) == int(dx.max()) == CLAMP_DX
+
+    # Keep X below 2^5 as before
+    assert (segment[:32] == x[:32] >> 3).all() and (dx[:32] == (x[:32] & 7) << 14).all()
+
+    # Reject maps the index cannot decode
+    for bad in ((4,) * 15, (3,) + (4,) * 15, (4,) * 15 + (32,), (64,) + (1,) * 15, (4,) * 15 + (2,)):
+        try:
+            model.slot_bases(bad)
+        except ValueError as error:
+            print(f"  rejected as expected: {error}")
+        else:
+            raise AssertionError(f"accepted {bad}")
+
+
+def rtl_slot_parameter(text, name):
+    found = re.findall(rf"localparam\s+int\s+{name}\s*\[16\]\s*=\s*'\{{([^}}]*)\}};", text)
+    if len(found) != 1:
+        raise ValueError(f"{INDEX_PATH}: expected one {name} [16] line, found {len(found)}")
+    values = [int(field) for field in found[0].split(",")]
+    if len(values) != 16:
+        raise ValueError(f"{INDEX_PATH}: {name} holds {len(values)} values")
+    return values
+
+
+def test_segment_rtl():
+    # Take the slot parameters of the index and decode every X as its slot logic does
+    with open(INDEX_PATH) as handle:
+        text = handle.read()
+    bits = rtl_slot_parameter(text, "SLOT_BITS")
+    bases = rtl_slot_parameter(text, "SLOT_BASE")
+    assert [1 << value for value in bits] == list(model.SEGMENT_MAP)
+    assert tuple(bases) == model.slot_bases()
+
+    x = np.arange(model.RESULT_ONE, dtype=np.int64)
+    slot = np.where(x < 32, 0, np.frexp(x.astype(np.float64))[1] - 5)
+    segment = np.zeros_like(x)
+    dx = np.zeros_like(x)
+    for o in range(16):
+        top = 5 if o == 0 else o + 4
+        rest = top - bits[o]
+        inside = slot == o
+        segment[inside] = bases[o] | ((x[inside] >> rest) & ((1 << bits[o]) - 1))
+        dx[inside] = ((x[inside] & ((1 << rest) - 1)) << (model.DX_WIDTH - rest)) & ((1 << model.DX_WIDTH) - 1)
+        print(f"  slot {o:2}: {1 << bits[o]:2} segments from word {bases[o]:2}, dx = X[{rest - 1}:0] << {model.DX_WIDTH - rest}")
+    found = model.segment_index(x)
+    assert (found[0] == segment).all() and (found[1] == dx).all()
+
+
+def test_curve_accuracy():
+    # Keep every X of both curves within 2 ULP of the exact curve, evaluated as the lane evaluates
+    width = make_vectors.read_evaluator_width()
+    table = coefficient_table.read_table()
+    for curve in range(2):
+        errors = coefficient_table.curve_errors(table, curve, width)
+        print(f"  {coefficient_table.CURVE_NAMES[curve]}: largest error {errors['max_ulp']} ULP, "
+              f"{errors['over_1']} X above 1 ULP")
+        assert errors["max_ulp"] <= 2, errors["max_ulp"]
+
 
 def test_clamp():
     # Clamp below 0 and from 1.0 up, so that -2^-20 gives segment 0 and 1.0 the last code of segment 63
     cases = [(-1, 0, 0, 0), (-16, 0, 0, 0), (-27166135, 0, 0, 0), (0, 0, 0, 0), (1, 1, 0, 1 << 14),
-             ((1 << 20) - 1, (1 << 20) - 1, 63, (1 << 17) - 1), (1 << 20, (1 << 20) - 1, 63, (1 << 17) - 1),
-             ((1 << 20) + 5, (1 << 20) - 1, 63, (1 << 17) - 1), (27166122, (1 << 20) - 1, 63, (1 << 17) - 1)]
+             ((1 << 20) - 1, (1 << 20) - 1, 63, CLAMP_DX), (1 << 20, (1 << 20) - 1, 63, CLAMP_DX),
+             ((1 << 20) + 5, (1 << 20) - 1, 63, CLAMP_DX), (27166122, (1 << 20) - 1, 63, CLAMP_DX)]
     for result, x, segment, dx in cases:
         assert int(model.clamp_result(result)) == x, result
         found = model.segment_index(model.clamp_result(result))
@@ -166,7 +274,7 @@
     table = coefficient_table.read_table()
     words = coefficient_table.table_array(table)
     for curve in range(2):
-        top = int(model.to_fp16(model.curve_value(words[model.word_address(curve, 63)], (1 << 17) - 1)))
+        top = int(model.to_fp16(model.curve_value(words[model.word_address(curve, 63)], CLAMP_DX)))
         bottom = int(model.to_fp16(model.curve_value(words[model.word_address(curve, 0)], 0)))
         for texel, format_code in (((512 << 32) | (512 << 16) | 940, 0), ((2048 << 32) | (2048 << 16) | 3760, 1),
                                    ((2048 << 32) | (2048 << 16) | 4095, 5)):
