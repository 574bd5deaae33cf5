# Test vector generator

import os
import sys

import numpy as np

import coefficient_table
import evaluator_width
import sampler_model as model

SEED = 2084
RANDOM_QUADS = 2048
RANDOM_TEXELS = 2048
FORMAT_QUADS = 64
FILTER_VECTORS = 2048
EDGE_CHANCE = 0.25
GAMUT_CHANCE = 0.375
FRACTION_EDGE_CHANCE = 0.125
WRAP_SAMPLES = 1 << 22
WRAP_CHUNK = 1 << 20
WRAP_WINDOW = 64
WRAP_PER_TARGET = 4

# Narrow-range limits and chroma midpoint in 8-bit units
EDGE_LEVELS = (0, 16, 128, 235, 240, 255)

# Wrap example whose fixed-point R' is positive and whose real-number R' is negative
WRAP_EXAMPLE_CODES = (237, 512, 392)

# Luma weights
BT2020_RED = 0.2627
BT2020_BLUE = 0.0593
BT709_RED = 0.2126
BT709_BLUE = 0.0722
MATRIX_B_OFFSETS = (131, -66, 98)


def code_width(format_code):
    return np.where((np.asarray(format_code) & model.FORMAT_TWELVE_BIT) != 0, 12, 10)


def place_code(code, filler, format_code):
    """Put a code into a container whose other bits come from filler."""
    width = code_width(format_code)
    high = (np.asarray(format_code) & model.FORMAT_HIGH_BITS) != 0
    low_container = (filler & ~((1 << width) - 1) & 0xFFFF) | code
    high_container = (filler & ((1 << (16 - width)) - 1)) | (code << (16 - width))
    return np.where(high, high_container, low_container)


def edge_codes(rng, format_code):
    """Draw codes within three steps of zero, full scale, a range limit or the chroma midpoint."""
    width = code_width(format_code)
    levels = np.array(EDGE_LEVELS)[rng.integers(0, len(EDGE_LEVELS), len(format_code))]
    code = (levels << (width - 8)) + rng.integers(-3, 4, len(format_code))
    return np.clip(code, 0, (1 << width) - 1)


def gamut_codes(rng, format_code):
    """Draw codes of random BT.2020 colours with R', G' and B' in 0 to 1."""
    red, green, blue = rng.random((3, len(format_code)))
    luma = BT2020_RED * red + (1 - BT2020_RED - BT2020_BLUE) * green + BT2020_BLUE * blue
    chroma = ((blue - luma) / (2 * (1 - BT2020_BLUE)), (red - luma) / (2 * (1 - BT2020_RED)))
    width = code_width(format_code)
    full = (np.asarray(format_code) & model.FORMAT_FULL_RANGE) != 0
    peak = (1 << width) - 1
    unit = 1 << (width - 8)
    codes = [np.where(full, luma * peak, (16 + 219 * luma) * unit)]
    for difference in chroma:
        codes.append(np.where(full, difference * peak + (1 << (width - 1)), (128 + 224 * difference) * unit))
    return [np.clip(np.rint(code), 0, peak).astype(np.int64) for code in codes]


def random_texels(rng, format_code, gamut_quad=None):
    """Draw random 48-bit texels, some of them in gamut and some with near-edge codes."""
    count = len(format_code)
    gamut = rng.random(count) < GAMUT_CHANCE
    if gamut_quad is not None:
        gamut = gamut | gamut_quad
    colour = gamut_codes(rng, format_code)
    texel = np.zeros(count, dtype=np.int64)
    for component in range(3):
        container = rng.integers(0, 1 << 16, count)
        edge = rng.random(count) < EDGE_CHANCE
        biased = place_code(edge_codes(rng, format_code), container, format_code)
        container = np.where(edge, biased, container)
        container = np.where(gamut, place_code(colour[component], container, format_code), container)
        texel |= container << (16 * component)
    return texel


def random_fractions(rng, count):
    fraction = rng.integers(0, 256, count)
    edge = rng.random(count) < FRACTION_EDGE_CHANCE
    return np.where(edge, rng.choice([0, 255], count), fraction)


def random_quads(rng, count, format_code=None):
    if format_code is None:
        format_code = rng.integers(0, 16, count)
    gamut_quad = rng.random(count) < GAMUT_CHANCE
    return {
        "texels": [random_texels(rng, format_code, gamut_quad) for _ in range(4)],
        "frac_u": random_fractions(rng, count),
        "frac_v": random_fractions(rng, count),
        "tag": rng.integers(0, 256, count),
        "format": format_code,
    }


def join_quads(groups):
    return {
        "texels": [np.concatenate([group["texels"][n] for group in groups]) for n in range(4)],
        "frac_u": np.concatenate([group["frac_u"] for group in groups]),
        "frac_v": np.concatenate([group["frac_v"] for group in groups]),
        "tag": np.concatenate([group["tag"] for group in groups]),
        "format": np.concatenate([group["format"] for group in groups]),
    }


# Second matrix set

def matrix_b():
    """Return BT.709 YCbCr to R'G'B' coefficients and small offsets."""
    green = 1 - BT709_RED - BT709_BLUE
    real = (1.0, 0.0, 2 * (1 - BT709_RED),
            1.0, -2 * BT709_BLUE * (1 - BT709_BLUE) / green, -2 * BT709_RED * (1 - BT709_RED) / green,
            1.0, 2 * (1 - BT709_BLUE), 0.0)
    return tuple(int(round(value * (1 << 14))) for value in real), MATRIX_B_OFFSETS


# Wrap boundary search

def wrap_targets():
    """Return the r windows around 0 and 1 and whether the largest r is nearest."""
    one = model.RESULT_ONE
    return ((-WRAP_WINDOW, -1, True), (0, WRAP_WINDOW - 1, False),
            (one - WRAP_WINDOW, one - 1, True), (one, one + WRAP_WINDOW - 1, False))


def find_wrap_codes(rng, format_code):
    """Search random code triples for results next to 0 and 1 in each channel."""
    width = 12 if format_code & model.FORMAT_TWELVE_BIT else 10
    hits = [[[] for _ in wrap_targets()] for _ in range(3)]
    for _ in range(WRAP_SAMPLES // WRAP_CHUNK):
        codes = rng.integers(0, 1 << width, (3, WRAP_CHUNK))
        texel = codes[0] | (codes[1] << 16) | (codes[2] << 32)
        results = model.matrix_results(model.unpack_texel(texel, format_code))
        for channel, result in enumerate(results):
            for target, (low, high, _) in enumerate(wrap_targets()):
                inside = (result >= low) & (result <= high)
                hits[channel][target].append(np.stack([result[inside], texel[inside]], axis=1))
    chosen = []
    for channel in range(3):
        for target, (_, _, from_top) in enumerate(wrap_targets()):
            found = np.unique(np.concatenate(hits[channel][target]), axis=0)
            distance = -found[:, 0] if from_top else found[:, 0]
            order = np.lexsort((found[:, 1], distance))
            chosen.extend(int(found[index, 1]) for index in order[:WRAP_PER_TARGET])
    return chosen


def texel_with_filler(rng, codes, format_code):
    """Place a Y, Cb, Cr code triple into containers with random unused bits."""
    texel = 0
    for component, code in enumerate(codes):
        filler = int(rng.integers(0, 1 << 16))
        container = int(place_code(np.array([code]), np.array([filler]), np.array([format_code]))[0])
        texel |= container << (16 * component)
    return texel


def texel_codes(texel):
    return [(texel >> (16 * component)) & 0xFFFF for component in range(3)]


def quad_group(rng, texels, formats):
    count = len(formats)
    return {
        "texels": [np.array([quad[n] for quad in texels], dtype=np.int64) for n in range(4)],
        "frac_u": random_fractions(rng, count),
        "frac_v": random_fractions(rng, count),
        "tag": rng.integers(0, 256, count),
        "format": np.array(formats, dtype=np.int64),
    }


def wrap_sets(rng):
    """Return lists of (texel, format) for the lane file and quads for the sampler file."""
    lane_cases = []
    quad_groups = []
    for base_format in (0, 1, 4, 5):
        print(f"Searching wrap boundaries for format {base_format:X}")
        found = find_wrap_codes(rng, base_format)
        for curve in (0, model.FORMAT_HLG):
            for codes in map(texel_codes, found):
                format_code = base_format | curve | int(rng.integers(0, 2)) * model.FORMAT_HIGH_BITS
                lane_cases.append((texel_with_filler(rng, codes, format_code), format_code))

            # Rotate the texels through the four quad positions
            count = len(found)
            formats = []
            texels = []
            for start in range(count):
                format_code = base_format | curve | int(rng.integers(0, 2)) * model.FORMAT_HIGH_BITS
                formats.append(format_code)
                texels.append([texel_with_filler(rng, texel_codes(found[(start + n) % count]), format_code)
                               for n in range(4)])
            quad_groups.append(quad_group(rng, texels, formats))

    # Add the example with every curve and placement
    example = []
    example_formats = []
    for format_code in (0, 2, 8, 10):
        texel = texel_with_filler(rng, WRAP_EXAMPLE_CODES, format_code)
        lane_cases.append((texel, format_code))
        example.append([texel] * 4)
        example_formats.append(format_code)
    quad_groups.append(quad_group(rng, example, example_formats))
    return lane_cases, join_quads(quad_groups)


# Filter inputs

def largest_lane_codes(table):
    x = np.arange(model.RESULT_ONE, dtype=np.int64)
    segment, dx = model.segment_index(x)
    words = coefficient_table.table_array(table)
    return [int(model.to_fp16(model.curve_value(words[model.word_address(curve, segment)], dx)).max())
            for curve in range(2)]


def filter_cases(rng, table):
    largest = max(largest_lane_codes(table))
    count = FILTER_VECTORS
    kind = rng.integers(0, 5, (4, 3, count))
    random_code = [rng.integers(0, largest + 1, (4, 3, count)),
                   rng.integers(1, 0x400, (4, 3, count)),
                   np.zeros((4, 3, count), dtype=np.int64),
                   np.full((4, 3, count), largest),
                   model.to_fp16(model.pq_curve(rng.random((4, 3, count))))]
    codes = np.choose(kind, random_code)

    # Make some quads uniform
    equal = rng.random(count) < 0.125
    codes[:, :, equal] = codes[0:1, :, equal]

    frac_u = random_fractions(rng, count)
    frac_v = random_fractions(rng, count)
    tag = rng.integers(0, 256, count)

    # Put fixed corner cases first
    fixed = [(0, 0, 0, 0), (largest, largest, largest, largest), (1, 1, 1, 1),
             (0x3FF, 0x3FF, 0x3FF, 0x3FF), (largest, 0, 0, largest), (1, 0, 0, 0),
             (0, largest, 1, 0x3FF)]
    fractions = [(0, 0), (255, 255), (0, 255), (255, 0), (128, 128), (1, 1)]
    row = 0
    for lanes in fixed:
        for fu, fv in fractions:
            for n in range(4):
                codes[n, :, row] = lanes[n]
            frac_u[row] = fu
            frac_v[row] = fv
            row += 1
    results = [codes[n, 0] | (codes[n, 1] << 16) | (codes[n, 2] << 32) for n in range(4)]
    return results, frac_u, frac_v, tag


# File writers

def write_lines(directory, name, lines):
    path = os.path.join(directory, name)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"Wrote {path} ({len(lines)} lines)")


def quad_lines(quads, table, matrix, offsets):
    pixels, flags = model.sampler_pixels(quads["texels"], quads["frac_u"], quads["frac_v"],
                                         quads["tag"], quads["format"], table, matrix, offsets)
    lines = []
    for index, pixel in enumerate(pixels):
        quad = model.pack_quad([quads["texels"][n][index] for n in range(4)], quads["frac_u"][index],
                               quads["frac_v"][index], quads["tag"][index], quads["format"][index])
        lines.append(f"{quad:055X} {pixel:018X} {int(flags[index]):03X}")
    return lines


def lane_lines(texels, formats, table, matrix, offsets):
    results, flags = model.lane_result(texels, formats, table, matrix, offsets)
    return [f"{int(texel):012X} {int(format_code):X} {int(result):012X} {int(flag):X}"
            for texel, format_code, result, flag in zip(texels, formats, results, flags)]


def filter_lines(results, frac_u, frac_v, tag):
    rgb = model.blend(results, frac_u, frac_v)
    lines = []
    for index in range(len(tag)):
        lanes = " ".join(f"{int(result[index]):012X}" for result in results)
        pixel = model.pixel_word(rgb[index], tag[index])
        lines.append(f"{lanes} {int(frac_u[index]):02X} {int(frac_v[index]):02X} "
                     f"{int(tag[index]):02X} {pixel:018X}")
    return lines


def register_lines(matrix, offsets):
    return [f"{value & 0xFFFFFFFF:08X}" for value in tuple(matrix) + tuple(offsets)]


def main(directory=coefficient_table.CASES_DIRECTORY):
    rng = np.random.default_rng(SEED)
    os.makedirs(directory, exist_ok=True)

    # Coefficient table and its reports
    table = coefficient_table.build_table()
    coefficient_table.write_table(table, directory)
    print("Measuring the table against the exact curves")
    coefficient_table.write_summary(table, directory)
    evaluator_width.write_report(table, directory)
    default = (model.BT2020_MATRIX, model.ZERO_OFFSETS)
    second = matrix_b()
    write_lines(directory, "matrix_b.hex", register_lines(*second))

    print("Generating random quads")
    quads = random_quads(rng, RANDOM_QUADS)
    write_lines(directory, "sampler_random.hex", quad_lines(quads, table, *default))
    write_lines(directory, "sampler_matrix_b.hex", quad_lines(quads, table, *second))

    print("Generating quads for every format code")
    groups = [random_quads(rng, FORMAT_QUADS, np.full(FORMAT_QUADS, code)) for code in range(16)]
    write_lines(directory, "sampler_formats.hex", quad_lines(join_quads(groups), table, *default))

    print("Generating random texels")
    formats = rng.integers(0, 16, RANDOM_TEXELS)
    texels = random_texels(rng, formats)
    write_lines(directory, "lane_random.hex", lane_lines(texels, formats, table, *default))
    write_lines(directory, "lane_matrix_b.hex", lane_lines(texels, formats, table, *second))

    lane_cases, wrap_quads = wrap_sets(rng)
    wrap_texels = np.array([texel for texel, _ in lane_cases], dtype=np.int64)
    wrap_formats = np.array([format_code for _, format_code in lane_cases], dtype=np.int64)
    write_lines(directory, "lane_wrap.hex", lane_lines(wrap_texels, wrap_formats, table, *default))
    write_lines(directory, "sampler_wrap.hex", quad_lines(wrap_quads, table, *default))

    print("Generating filter inputs")
    write_lines(directory, "filter_random.hex", filter_lines(*filter_cases(rng, table)))


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else coefficient_table.CASES_DIRECTORY)
