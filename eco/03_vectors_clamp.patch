Adds the clamp vectors (register sets, a synthetic coefficient table, lane texels and sampler quads next to 0
and 1 and at the extreme results) to the vector generator, and checks the new files against the model.

--- a/model/make_vectors.py
+++ b/model/make_vectors.py
@@ -36,6 +36,19 @@
 BT709_BLUE = 0.0722
 MATRIX_B_OFFSETS = (131, -66, 98)
 
+# Clamp vectors
+# A row with a Y coefficient of 2^-14 and no chroma gives r = 16 * O + k with k = (nY + 512) >> 10,
+# so the offsets put R', G' and B' next to 0 and 1 and the Y code picks k.
+CLAMP_OFFSETS = (-1, 0, 65535, 65536)
+CLAMP_STEPS = (0, 1, 5, 15)
+MATRIX_LARGEST = (1 << 17) - 1
+MATRIX_SMALLEST = -(1 << 17)
+OFFSET_LARGEST = (1 << 19) - 1
+OFFSET_SMALLEST = -(1 << 19)
+CLAMP_FORMATS = tuple(width | full | curve for curve in (0, model.FORMAT_HLG)
+                      for width in (0, model.FORMAT_TWELVE_BIT) for full in (0, model.FORMAT_FULL_RANGE))
+MIXED_FRACTIONS = (64, 192)
+
 # Exact vectors
 PACKAGE_PATH = os.path.normpath(os.path.join(coefficient_table.MODEL_DIRECTORY, "..", "rtl", "sampler_pkg.sv"))
 SWEEP_FORMATS = (0, model.FORMAT_FULL_RANGE, model.FORMAT_TWELVE_BIT,
@@ -234,6 +247,171 @@
     return lane_cases, join_quads(quad_groups)
 
 
+# Clamp boundaries
+
+def clamp_table():
+    """Return a table in which every word has its own c0 and a nonzero c1 and c2.
+
+    With the fitted table the lowest segments all round to +0, so an index
+    taken from the wrong X cannot be seen there."""
+    return [model.encode_word(0, (address + 1) << 13, (1 << 12) + address, (1 << 8) - address)
+            for address in range(2 * coefficient_table.SEGMENTS)]
+
+
+def white_codes(format_code):
+    """Return the Y, Cb, Cr codes of nominal white."""
+    width = 12 if format_code & model.FORMAT_TWELVE_BIT else 10
+    if format_code & model.FORMAT_FULL_RANGE:
+        return ((1 << width) - 1, 1 << (width - 1), 1 << (width - 1))
+    return (235 << (width - 8), 128 << (width - 8), 128 << (width - 8))
+
+
+def grey_codes(format_code, level):
+    width = 12 if format_code & model.FORMAT_TWELVE_BIT else 10
+    peak = (1 << width) - 1
+    y = level * peak if format_code & model.FORMAT_FULL_RANGE else (16 + 219 * level) * (1 << (width - 8))
+    return (int(round(y)), 1 << (width - 1), 1 << (width - 1))
+
+
+def negative_codes(format_code):
+    """Return codes of a texel with R' below 0 and G' inside 0 to 1."""
+    width = 12 if format_code & model.FORMAT_TWELVE_BIT else 10
+    return (grey_codes(format_code, 0.0)[0], 1 << (width - 1), 112 << (width - 8))
+
+
+def step_codes(rng, format_code, step):
+    """Return codes whose Y gives (nY + 512) >> 10 = step, with random chroma."""
+    codes, luma, _ = expanded_components(format_code)
+    found = codes[((luma + 512) >> 10) == step]
+    if len(found) == 0:
+        raise ValueError(f"no Y code of format {format_code:X} gives k = {step}")
+    width = 12 if format_code & model.FORMAT_TWELVE_BIT else 10
+    chroma = rng.integers(0, 1 << width, 2)
+    return (int(found[rng.integers(0, len(found))]), int(chroma[0]), int(chroma[1]))
+
+
+def extreme_cases(width_code):
+    """Return the rows and code triples of the largest and the smallest r of one code width.
+
+    Each coefficient and component pair is chosen on its own from the
+    register limits and the extreme expanded values of each range."""
+    cases = []
+    for sign, offset in ((1, OFFSET_LARGEST), (-1, OFFSET_SMALLEST)):
+        best = None
+        for full in (0, model.FORMAT_FULL_RANGE):
+            format_code = width_code | full
+            codes, luma, chroma = expanded_components(format_code)
+            row = []
+            texel = []
+            total = offset << 14
+            for values in (luma, chroma, chroma):
+                choices = [(sign * coefficient * int(values[index]), coefficient, int(codes[index]))
+                           for coefficient in (MATRIX_LARGEST, MATRIX_SMALLEST)
+                           for index in (int(np.argmin(values)), int(np.argmax(values)))]
+                product, coefficient, code = max(choices)
+                row.append(coefficient)
+                texel.append(code)
+                total += sign * product
+            result = (total + 512) >> 10
+            if best is None or sign * result > sign * best[0]:
+                best = (result, tuple(row) + (offset,), tuple(texel), format_code)
+        cases.append(best)
+    return cases
+
+
+def clamp_matrices():
+    """Return the register sets of the clamp vectors, BT.2020 first."""
+    sets = [tuple(model.BT2020_MATRIX) + tuple(model.ZERO_OFFSETS)]
+    for start in range(len(CLAMP_OFFSETS)):
+        offsets = tuple(CLAMP_OFFSETS[(start + row) % len(CLAMP_OFFSETS)] for row in range(3))
+        sets.append((1, 0, 0, 1, 0, 0, 1, 0, 0) + offsets)
+
+    # Put the rows of the largest and the smallest r into every channel
+    largest, smallest = extreme_cases(0)
+    for width_code in (0, model.FORMAT_TWELVE_BIT):
+        found = extreme_cases(width_code)
+        if (found[0][1], found[1][1]) != (largest[1], smallest[1]):
+            raise ValueError("the extreme rows differ between the code widths")
+    for first, second in ((largest[1], smallest[1]), (smallest[1], largest[1])):
+        rows = (first, second, first)
+        sets.append(tuple(value for row in rows for value in row[:3]) + tuple(row[3] for row in rows))
+    return sets
+
+
+def clamp_cases(rng):
+    """Return (register set, code triple, format) of every clamp texel."""
+    cases = []
+    for format_code in CLAMP_FORMATS:
+        cases.append((0, white_codes(format_code), format_code))
+        cases.append((0, grey_codes(format_code, 0.0), format_code))
+        cases.append((0, negative_codes(format_code), format_code))
+    for index in range(len(CLAMP_OFFSETS)):
+        for format_code in CLAMP_FORMATS:
+            for step in CLAMP_STEPS:
+                cases.append((1 + index, step_codes(rng, format_code, step), format_code))
+    for index in range(2):
+        for width_code in (0, model.FORMAT_TWELVE_BIT):
+            triples = []
+            for _, _, codes, format_code in extreme_cases(width_code):
+                if (codes, format_code) not in triples:
+                    triples.append((codes, format_code))
+            for curve in (0, model.FORMAT_HLG):
+                for codes, format_code in triples:
+                    cases.append((1 + len(CLAMP_OFFSETS) + index, codes, format_code | curve))
+    return cases
+
+
+def clamp_sets(rng, table, width):
+    """Return the lane lines and the quads of the clamp vectors, with their register sets."""
+    matrices = clamp_matrices()
+    cases = clamp_cases(rng)
+    synthetic = clamp_table()
+    lane = []
+    for set_index, codes, format_code in cases:
+        format_code |= int(rng.integers(0, 2)) * model.FORMAT_HIGH_BITS
+        texel = texel_with_filler(rng, codes, format_code)
+        matrix, offsets = matrices[set_index][:9], matrices[set_index][9:]
+        result, flags = model.lane_result_exact(np.array([texel]), np.array([format_code]), table, width,
+                                                matrix, offsets)
+        other, _ = model.lane_result_exact(np.array([texel]), np.array([format_code]), synthetic, width,
+                                           matrix, offsets)
+        lane.append(f"{set_index:X} {texel:012X} {format_code:X} {int(result[0]):012X} {int(flags[0]):X} "
+                    f"{int(other[0]):012X}")
+
+    # Rotate the texels of each register set and format through the four quad positions
+    quads = []
+    for set_index in range(len(matrices)):
+        for format_code in sorted({case[2] for case in cases if case[0] == set_index}):
+            found = [case[1] for case in cases if case[0] == set_index and case[2] == format_code]
+            count = len(found)
+            texels = []
+            formats = []
+            for start in range(count):
+                placed = format_code | int(rng.integers(0, 2)) * model.FORMAT_HIGH_BITS
+                formats.append(placed)
+                texels.append([texel_with_filler(rng, found[(start + n) % count], placed) for n in range(4)])
+            quads.append((set_index, quad_group(rng, texels, formats)))
+
+    # Mix a low clamp, a high clamp and two greys in one quad, each texel once in every position
+    for format_code in CLAMP_FORMATS:
+        if format_code & model.FORMAT_FULL_RANGE:
+            continue
+        found = [negative_codes(format_code), white_codes(format_code), grey_codes(format_code, 0.25),
+                 grey_codes(format_code, 0.5)]
+        texels = [[texel_with_filler(rng, found[(start + n) % 4], format_code) for n in range(4)]
+                  for start in range(4)]
+        group = quad_group(rng, texels, [format_code] * 4)
+        group["frac_u"][:] = MIXED_FRACTIONS[0]
+        group["frac_v"][:] = MIXED_FRACTIONS[1]
+        quads.insert(0, (0, group))
+
+    lines = []
+    for set_index, group in quads:
+        matrix, offsets = matrices[set_index][:9], matrices[set_index][9:]
+        lines.extend(f"{set_index:X} {line}" for line in quad_lines(group, table, matrix, offsets, width))
+    return matrices, synthetic, lane, lines
+
+
 # Evaluator width of the RTL
 
 def read_evaluator_width(path=PACKAGE_PATH):
@@ -626,6 +804,14 @@
     exact_quads = join_quads([quads, wrap_quads, sweep_quads(rng, cases)])
     write_lines(directory, "sampler_exact.hex", quad_lines(exact_quads, table, *default, width))
 
+    print("Generating clamp vectors")
+    matrices, synthetic, lane, lines = clamp_sets(rng, table, width)
+    write_lines(directory, "clamp_matrices.hex",
+                [line for values in matrices for line in register_lines(values[:9], values[9:])])
+    write_lines(directory, "clamp_table.hex", [f"{word:016X}" for word in synthetic])
+    write_lines(directory, "lane_clamp.hex", lane)
+    write_lines(directory, "sampler_clamp.hex", lines)
+
     # Compare the exact results with the double-precision model
     exact, _ = model.lane_result(exact_texels, exact_formats, table, *default, width)
     double, _ = model.lane_result(exact_texels, exact_formats, table, *default)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -21,7 +21,8 @@
                    "matrix_b.hex", "sampler_random.hex", "sampler_matrix_b.hex",
                    "sampler_formats.hex", "sampler_wrap.hex", "sampler_exact.hex",
                    "lane_random.hex", "lane_matrix_b.hex", "lane_wrap.hex", "lane_exact.hex",
-                   "filter_random.hex")
+                   "filter_random.hex", "clamp_matrices.hex", "clamp_table.hex", "lane_clamp.hex",
+                   "sampler_clamp.hex")
 
 
 def test_expansion_factors():
@@ -350,6 +351,83 @@
     assert not missing, missing[:8]
 
 
+def clamp_matrices():
+    values = [int(line[0]) for line in read_fields("clamp_matrices.hex")]
+    values = [value - (1 << 32) if value >> 31 else value for value in values]
+    assert len(values) % 12 == 0
+    return [(tuple(values[k:k + 9]), tuple(values[k + 9:k + 12])) for k in range(0, len(values), 12)]
+
+
+def clamp_line_errors(lines, matrices, table, synthetic, width):
+    """Return the indices of clamp lane lines that differ from the exact model with either table."""
+    errors = []
+    for index, (set_index, texel, format_code, result, flags, other) in enumerate(lines):
+        matrix, offsets = matrices[set_index]
+        found = model.lane_result_exact(texel, format_code, table, width, matrix, offsets)
+        again = model.lane_result_exact(texel, format_code, synthetic, width, matrix, offsets)
+        if (int(found[0]), int(found[1]), int(again[0])) != (result, flags, other):
+            errors.append(index)
+    return errors
+
+
+def test_clamp_files():
+    width = make_vectors.read_evaluator_width()
+    table = coefficient_table.read_table()
+    synthetic = coefficient_table.read_table(os.path.join(coefficient_table.CASES_DIRECTORY, "clamp_table.hex"))
+    matrices = clamp_matrices()
+    assert matrices[0] == (model.BT2020_MATRIX, model.ZERO_OFFSETS)
+
+    # Give every synthetic word its own c0 and a nonzero c1
+    _, c0, c1, _ = model.decode_word(coefficient_table.table_array(synthetic))
+    assert len(synthetic) == 128 and len(set(c0.tolist())) == 128 and (c1 != 0).all()
+
+    # Check each lane line against the exact model with both tables, and catch a wrong one
+    lanes = read_fields("lane_clamp.hex")
+    assert clamp_line_errors(lanes, matrices, table, synthetic, width) == []
+    wrong = [list(line) for line in lanes[:8]]
+    wrong[6][5] ^= 1
+    assert clamp_line_errors(wrong, matrices, table, synthetic, width) == [6]
+    reached = set()
+    for set_index, texel, format_code, *_ in lanes:
+        matrix, offsets = matrices[set_index]
+        results = model.matrix_results(model.unpack_texel(texel, format_code), matrix, offsets)
+        reached |= {(format_code & 9, channel, int(r)) for channel, r in enumerate(results)}
+
+    # Reach -2^-20, 0, 1 - 2^-20, 1.0, 1 + 2^-20 and both extremes in every channel, code width and curve
+    print(f"  checking {len(lanes)} lane lines")
+    for width_code in (0, model.FORMAT_TWELVE_BIT):
+        extremes = [case[0] for case in make_vectors.extreme_cases(width_code)]
+        for curve in (0, model.FORMAT_HLG):
+            for target in (-1, 0, model.RESULT_ONE - 1, model.RESULT_ONE, model.RESULT_ONE + 1, *extremes):
+                for channel in range(3):
+                    assert (width_code | curve, channel, target) in reached, (width_code | curve, channel, target)
+
+    # Check each quad, and that every lane of a quad sees the same targets
+    quads = read_fields("sampler_clamp.hex")
+    print(f"  checking {len(quads)} sampler lines")
+    positions = set()
+    mixed = 0
+    for set_index, quad, pixel, flags in quads:
+        matrix, offsets = matrices[set_index]
+        texels, frac_u, frac_v, tag, format_code = model.unpack_quad(quad)
+        found = model.sampler_pixels_exact([np.array([texel]) for texel in texels], np.array([frac_u]),
+                                           np.array([frac_v]), np.array([tag]), np.array([format_code]), table,
+                                           width, matrix, offsets)
+        assert (int(found[0][0]), int(found[1][0])) == (pixel, flags), hex(quad)
+        lane_flags = [(flags >> (3 * n)) & 7 for n in range(4)]
+        mixed += 0 in lane_flags and 7 in lane_flags and (frac_u, frac_v) == make_vectors.MIXED_FRACTIONS
+        for n, texel in enumerate(texels):
+            results = model.matrix_results(model.unpack_texel(texel, format_code), matrix, offsets)
+            positions |= {(format_code & 9, n, channel, int(r)) for channel, r in enumerate(results)}
+    lane_targets = {(code, channel, r) for code, channel, r in reached}
+    quad_targets = {(code, channel, r) for code, _, channel, r in positions}
+    assert lane_targets <= quad_targets
+    for code, channel, r in quad_targets:
+        for n in range(4):
+            assert (code, n, channel, r) in positions, (code, n, channel, r)
+    assert mixed >= 16, mixed
+
+
 def test_generated_files():
     with tempfile.TemporaryDirectory() as directory:
         make_vectors.main(directory)
