# Reference model checks

import filecmp
import math
import os
import sys
import tempfile
import traceback

import numpy as np

import coefficient_table
import make_vectors
import sampler_model as model

# BT.2020 luma weights
BT2020_RED = 0.2627
BT2020_BLUE = 0.0593

GENERATED_FILES = ("coefficient_table.hex", "coefficient_table.txt", "evaluator_width.txt",
                   "matrix_b.hex", "sampler_random.hex", "sampler_matrix_b.hex",
                   "sampler_formats.hex", "sampler_wrap.hex", "sampler_exact.hex",
                   "lane_random.hex", "lane_matrix_b.hex", "lane_wrap.hex", "lane_exact.hex",
                   "filter_random.hex")


def test_expansion_factors():
    # Keep the tabulated narrow Y factor, one above round(2^28 / 3504)
    assert model.FACTOR_Y_NARROW == 76609 == round(2 ** 28 / 3504) + 1
    assert model.FACTOR_C_NARROW == round(2 ** 28 / 3584) == 74898
    assert model.FACTOR_FULL == round(2 ** 28 / 4095) == 65552


def test_reset_matrix():
    assert model.BT2020_MATRIX == (16384, 0, 24160, 16384, -2696, -9361, 16384, 30825, 0)
    assert model.ZERO_OFFSETS == (0, 0, 0)

    # Derive the same values from the luma weights
    green = 1 - BT2020_RED - BT2020_BLUE
    real = (1, 0, 2 * (1 - BT2020_RED),
            1, -2 * BT2020_BLUE * (1 - BT2020_BLUE) / green, -2 * BT2020_RED * (1 - BT2020_RED) / green,
            1, 2 * (1 - BT2020_BLUE), 0)
    assert tuple(round(value * 2 ** 14) for value in real) == model.BT2020_MATRIX


def test_code_placement():
    assert model.extract_code(0xFFC0, 2) == 1023
    assert model.extract_code(0xFC00, 0) == 0
    assert model.extract_code(0x03FF, 0) == 1023
    assert model.extract_code(0xABC5, 3) == 0xABC
    assert model.extract_code(0xA5BC, 1) == 0x5BC
    assert model.widen_code(1023, 0) == 4092
    assert model.widen_code(4095, 1) == 4095


def test_range_expansion():
    # Narrow-range black and chroma limits land on 0 and +-0.5
    assert model.expand_component(256, 0, 0) == 0
    assert model.expand_component(3760, 0, 0) == (3504 * 76609 + 2048) >> 12 == 65537
    assert model.expand_component(3840, 1, 0) == (1792 * 74898 + 2048) >> 12 == 32768
    assert model.expand_component(256, 2, 0) == -32768
    assert model.expand_component(4095, 0, 4) == 65536
    assert model.expand_component(0, 1, 4) == (-2048 * 65552 + 2048) >> 12 == -32776


def test_wrap_example():
    texel = (392 << 32) | (512 << 16) | 237
    normalized = model.unpack_texel(texel, 0)
    assert [int(n) for n in normalized] == [12943, 0, -8777]

    # The sum before rounding is 5792 units of 2^-30, about +5.4e-6
    exact_sum = 16384 * 12943 + 24160 * -8777
    assert exact_sum == 5792
    assert abs(exact_sum / 2 ** 30 - 5.394e-6) < 1e-9
    results = model.matrix_results(normalized)
    assert int(results[0]) == 6
    assert not model.out_of_range(results[0])

    # The real-number R' of the same codes is negative
    real = (948 - 256) / 3504 + 24160 / 16384 * (1568 - 2048) / 3584
    assert abs(real + 3.75e-6) < 1e-8

    table = coefficient_table.read_table()
    result, flags = model.lane_result(texel, 0, table)
    assert int(flags) == 0
    assert int(result) & 0xFFFF == 0


def test_segment_index():
    cases = [(0, 0, 0), (7, 0, 7 << 14), (8, 1, 0), (31, 3, 7 << 14), (32, 4, 0),
             (63, 7, 7 << 14), (64, 8, 0), (1 << 19, 60, 0), ((1 << 20) - 1, 63, (1 << 17) - 1),
             (0b1101 << 15, 58, 1 << 16)]
    for x, segment, dx in cases:
        found = model.segment_index(x)
        assert (int(found[0]), int(found[1])) == (segment, dx), x
    assert int(model.wrap_result(-1)) == (1 << 20) - 1
    assert int(model.segment_index(model.wrap_result(-1))[0]) == 63
    assert int(model.wrap_result(1 << 20)) == 0


def test_curve_points():
    assert model.pq_curve(0.0) == 0.0
    assert abs(model.pq_curve(1.0) - 1.0) < 1e-12
    assert abs(model.pq_curve(0.5) * 10000 - 92.2457) < 1e-3
    assert abs(model.hlg_curve(0.5) - 1 / 12) < 1e-15
    assert abs(model.hlg_curve(0.25) - 1 / 48) < 1e-15
    assert abs(model.hlg_curve(1.0) - 1.0) < 1e-7


def test_fp16_ties():
    cases = [(1 + 2 ** -11, 0x3C00), (1 + 3 * 2 ** -11, 0x3C02), (1 + 2 ** -11 + 2 ** -40, 0x3C01),
             (2 ** -25, 0x0000), (3 * 2 ** -25, 0x0002), (5 * 2 ** -25, 0x0002),
             (2 ** -25 + 2 ** -60, 0x0001), (2045 * 2 ** -25, 0x03FE), (2047 * 2 ** -25, 0x0400),
             (0.4375, 0x3700), (-1.0, 0x0000), (-0.0, 0x0000)]
    for value, code in cases:
        assert int(model.to_fp16(value)) == code, value
        if value > 0:
            mantissa, exponent = value.as_integer_ratio()
            assert model.round_fp16_integer(mantissa, -int(math.log2(exponent))) == code, value


def test_fp16_against_integer():
    # Draw ties and near ties from below the smallest subnormal up to 4
    rng = np.random.default_rng(16)
    count = 8000
    shift = rng.integers(0, 30, count)
    mantissa = (rng.integers(1 << 11, 1 << 12, count) << shift) + rng.integers(-1, 2, count)
    exponent = rng.integers(-37, -9, count) - shift
    values = np.ldexp(mantissa.astype(np.float64), exponent)
    codes = model.to_fp16(values)
    for index in range(len(values)):
        assert codes[index] == model.round_fp16_integer(int(mantissa[index]), int(exponent[index]))


def test_evaluator():
    word = model.encode_word(1, 1 << 20, 1 << 17, 1 << 13)
    half = 1 << 16
    assert model.curve_value(np.uint64(word), half) == 0.4375
    for width in range(18, 22):
        assert int(model.evaluator_rtl(np.uint64(word), half, width)) == 0x3700

    # Lose the low product bits with a tiny c2
    word = np.uint64(model.encode_word(0, 0, 0, 1))
    last = (1 << 17) - 1
    assert int(model.to_fp16(model.curve_value(word, last))) == 0x0400
    assert int(model.evaluator_rtl(word, last, 18)) == 14 << 6 == 0x0380
    assert int(model.evaluator_rtl(word, last, 21)) == 126 << 3 == 0x03F0


def test_weights():
    fu, fv = np.meshgrid(np.arange(256), np.arange(256))
    assert (sum(model.bilinear_weights(fu, fv)) == 65536).all()
    assert [int(w) for w in model.bilinear_weights(64, 192)] == [12288, 4096, 36864, 12288]


def test_blend():
    assert int(model.blend_channel([0x3C00, 0, 0, 0], 128, 0)) == 0x3800
    assert int(model.blend_channel([0x3555, 0x3555, 0x3555, 0x3555], 77, 201)) == 0x3555
    assert int(model.blend_channel([0, 0, 0, 0x3C00], 255, 255)) == int(model.to_fp16(65025 / 65536))
    assert int(model.blend_channel([1, 0, 0, 0], 128, 0)) == 0
    assert int(model.blend_channel([3, 0, 0, 0], 128, 0)) == 2


def test_packing():
    assert model.pixel_word(0x123456789ABC, 0x5A) == 0x5A3C00123456789ABC
    quad = model.pack_quad([1, 2, 3, 4], 0x11, 0x22, 0x33, 0xC)
    fields = (0xC << 216) | (0x33 << 208) | (0x22 << 200) | (0x11 << 192)
    assert quad == fields | (4 << 144) | (3 << 96) | (2 << 48) | 1
    assert model.unpack_quad(quad) == ([1, 2, 3, 4], 0x11, 0x22, 0x33, 0xC)


def test_package_width():
    width = make_vectors.read_evaluator_width()
    assert 18 <= width <= 21

    # Reject a package without the line, with two, with a commented one or out of range
    bad_packages = ["package sampler_pkg;\nendpackage\n",
                    "  localparam int EVALUATOR_WIDTH = 20;\n  localparam int EVALUATOR_WIDTH = 21;\n",
                    "  // localparam int EVALUATOR_WIDTH = 20;\n",
                    "  localparam int EVALUATOR_WIDTH = 17;\n"]
    with tempfile.TemporaryDirectory() as directory:
        path = os.path.join(directory, "sampler_pkg.sv")
        for text in bad_packages:
            with open(path, "w") as handle:
                handle.write(text)
            try:
                make_vectors.read_evaluator_width(path)
            except ValueError as error:
                print(f"  rejected as expected: {error}")
            else:
                raise AssertionError(f"accepted {text!r}")
        with open(path, "w") as handle:
            handle.write("package sampler_pkg;\n  localparam int EVALUATOR_WIDTH = 19;\nendpackage\n")
        assert make_vectors.read_evaluator_width(path) == 19


def test_evaluator_exact():
    # c0 = 0.5 + 2^-12 lies halfway between 0x3800 and 0x3801, and c1 * dx adds only 2^-35
    word = np.uint64(model.encode_word(0, (1 << 20) + (1 << 9), 1, 0))
    assert int(model.to_fp16(model.curve_value(word, 1))) == 0x3801
    for width in range(18, 22):
        assert int(model.evaluator_fixed(word, 1, width)[0]) == ((1 << 20) + (1 << 9)) >> (21 - width)
        assert int(model.evaluator_rtl(word, 1, width)) == 0x3800

    # Floor a negative product, c2 * dxw = -16 gives -1 and t * dxw = -16 gives -1 at W = 21
    word = np.uint64(model.encode_word(0, (1 << 20) + (1 << 9) + 1, 0, -1))
    assert int(model.evaluator_fixed(word, 1, 21)[0]) == (1 << 20) + (1 << 9)
    assert int(model.evaluator_rtl(word, 1, 21)) == 0x3800
    assert int(model.to_fp16(model.curve_value(word, 1))) == 0x3801

    # Scale 14 gives subnormals, 2^-15 and the ties 512.5 and 513.5 units of 2^-24
    for c0, code in (((1 << 20), 0x0200), ((1 << 20) + (1 << 10), 0x0200), ((1 << 20) + (3 << 10), 0x0202)):
        assert int(model.evaluator_rtl(np.uint64(model.encode_word(14, c0, 0, 0)), 5, 21)) == code

    # Flush a negative and a zero yw to +0
    word = np.uint64(model.encode_word(0, 1, -(1 << 19), 0))
    assert int(model.evaluator_fixed(word, 1 << 16, 21)[0]) == 1 - (1 << 21)
    assert int(model.evaluator_rtl(word, 1 << 16, 21)) == 0
    assert int(model.evaluator_rtl(np.uint64(model.encode_word(3, 0, 0, 0)), 0, 21)) == 0

    # Round every 97th X of both curves with integer arithmetic
    width = make_vectors.read_evaluator_width()
    table = coefficient_table.table_array(coefficient_table.read_table())
    x = np.arange(0, model.RESULT_ONE, 97, dtype=np.int64)
    segment, dx = model.segment_index(x)
    for curve in range(2):
        word = table[model.word_address(curve, segment)]
        yw, scale = model.evaluator_fixed(word, dx, width)
        codes = model.evaluator_rtl(word, dx, width)
        for index in range(len(x)):
            expected = model.round_fp16_integer(int(yw[index]), -(width + int(scale[index])))
            assert int(codes[index]) == expected, (curve, int(x[index]))


def test_fp16_tie():
    cases = [((1 << 20) + (1 << 9), -21, True), ((1 << 20) + (1 << 9) + 1, -21, False),
             ((1 << 20) + (3 << 9), -21, True), (1 << 20, -21, False), ((1 << 20) + (1 << 10), -35, True),
             (1, -25, True), (3, -25, True), (1, -26, False), (1, -24, False), (0, 0, False), (-1, -25, False)]
    for mantissa, exponent, tie in cases:
        assert bool(model.fp16_tie(mantissa, exponent)) == tie, (mantissa, exponent)


def fp16_units(code):
    """Return an FP16 code as an integer number of 2^-24."""
    exponent = code >> 10
    fraction = code & 0x3FF
    return fraction if exponent == 0 else (fraction + 1024) << (exponent - 1)


def test_pixel_exact():
    # Blend 0.5 and the next code up to a tie, which rounds to even
    assert int(model.blend_channel([0x3800, 0x3801, 0, 0], 128, 0)) == 0x3800
    assert int(model.blend_channel([0x3801, 0x3802, 0, 0], 128, 0)) == 0x3802

    # Round the integer weighted sum of random lane codes once
    rng = np.random.default_rng(71)
    count = 4000
    codes = rng.integers(0, 0x4800, (4, count))
    frac_u = rng.integers(0, 256, count)
    frac_v = rng.integers(0, 256, count)
    blended = model.blend_channel(list(codes), frac_u, frac_v)
    weights = model.bilinear_weights(frac_u, frac_v)
    for index in range(count):
        total = sum(int(weights[n][index]) * fp16_units(int(codes[n][index])) for n in range(4))
        assert int(blended[index]) == model.round_fp16_integer(total, -40), index


def read_fields(name):
    with open(os.path.join(coefficient_table.CASES_DIRECTORY, name)) as handle:
        return [[int(field, 16) for field in line.split()] for line in handle]


def lane_line_errors(lines, table, width):
    """Return the indices of lane lines whose result or flags differ from the exact model."""
    texels = np.array([line[0] for line in lines], dtype=np.int64)
    formats = np.array([line[1] for line in lines], dtype=np.int64)
    results, flags = model.lane_result_exact(texels, formats, table, width)
    return [index for index, line in enumerate(lines)
            if (line[2], line[3]) != (int(results[index]), int(flags[index]))]


def quad_line_errors(lines, table, width):
    """Return the indices of sampler lines whose pixel or flags differ from the exact model."""
    quads = [model.unpack_quad(line[0]) for line in lines]
    texels = [np.array([quad[0][n] for quad in quads], dtype=np.int64) for n in range(4)]
    frac_u, frac_v, tag, formats = (np.array([quad[k] for quad in quads], dtype=np.int64) for k in range(1, 5))
    pixels, flags = model.sampler_pixels_exact(texels, frac_u, frac_v, tag, formats, table, width)
    return [index for index, line in enumerate(lines)
            if (line[1], line[2]) != (int(pixels[index]), int(flags[index]))]


def test_exact_files():
    width = make_vectors.read_evaluator_width()
    table = coefficient_table.read_table()
    lanes = read_fields("lane_exact.hex")
    quads = read_fields("sampler_exact.hex")
    assert len(lanes) <= make_vectors.MAX_LINES and len(quads) <= make_vectors.MAX_LINES

    # Start with the random and wrap texels and quads
    lane_inputs = [line[:2] for line in read_fields("lane_random.hex") + read_fields("lane_wrap.hex")]
    assert [line[:2] for line in lanes[:len(lane_inputs)]] == lane_inputs
    quad_inputs = [line[0] for line in read_fields("sampler_random.hex") + read_fields("sampler_wrap.hex")]
    assert [line[0] for line in quads[:len(quad_inputs)]] == quad_inputs

    print(f"  checking {len(lanes)} lane and {len(quads)} sampler lines at W = {width}")
    assert lane_line_errors(lanes, table, width) == []
    assert quad_line_errors(quads, table, width) == []

    # Change one channel by 1 ULP and expect the line to be caught
    wrong = [list(line) for line in lanes[:8]]
    wrong[5][2] ^= 1 << 16
    assert lane_line_errors(wrong, table, width) == [5]
    wrong = [list(line) for line in quads[:8]]
    wrong[3][1] += 1
    assert quad_line_errors(wrong, table, width) == [3]

    # Hit the start, middle and last code of every segment in each channel of both curves
    sweep = lanes[len(lane_inputs):]
    texels = np.array([line[0] for line in sweep], dtype=np.int64)
    formats = np.array([line[1] for line in sweep], dtype=np.int64)
    results = model.matrix_results(model.unpack_texel(texels, formats))
    targets = {(curve, channel, x) for curve in range(2) for channel in range(3)
               for segment in range(coefficient_table.SEGMENTS) for x in make_vectors.position_targets(segment)}
    found = {(int(curve), channel, int(x)) for channel in range(3)
             for curve, x in zip(formats >> 3, results[channel])}
    missing = sorted(targets - found)
    assert not missing, missing[:8]


def test_generated_files():
    with tempfile.TemporaryDirectory() as directory:
        make_vectors.main(directory)
        generated = sorted(os.listdir(directory))
        assert generated == sorted(GENERATED_FILES), generated
        _, mismatch, missing = filecmp.cmpfiles(directory, coefficient_table.CASES_DIRECTORY,
                                                generated, shallow=False)
        assert not mismatch and not missing, mismatch + missing


def main(selected):
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function) and (not selected or name in selected)]
    unknown = [name for name in selected if name not in dict(tests)]
    failed = list(unknown)
    for name in unknown:
        print(f"FAIL {name}, no such check")
    for name, function in tests:
        print(f"Running {name}", flush=True)
        try:
            function()
            print(f"PASS {name}")
        except Exception:
            traceback.print_exc()
            print(f"FAIL {name}")
            failed.append(name)
    total = len(tests) + len(unknown)
    print(f"{total - len(failed)} of {total} checks passed")
    return 1 if failed or not tests else 0

if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
