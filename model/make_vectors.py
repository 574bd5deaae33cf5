# Test vector generator

import os
import re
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

# Exact vectors
PACKAGE_PATH = os.path.normpath(os.path.join(coefficient_table.MODEL_DIRECTORY, "..", "rtl", "sampler_pkg.sv"))
SWEEP_FORMATS = (0, model.FORMAT_FULL_RANGE, model.FORMAT_TWELVE_BIT,
                 model.FORMAT_TWELVE_BIT | model.FORMAT_FULL_RANGE)
CHROMA_STEPS = (0, -1, 1, -2, 2, -3, 3)
GREY_SPREAD = 8
CHANNEL_SETS = ((0,), (1,), (2,), (0, 1, 2))
CHANNEL_SET_NAMES = ("R'", "G'", "B'", "all")
TIES_PER_CURVE = 8
SUBNORMAL_TIES_PER_CURVE = 2
MAX_LINES = 4096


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


# Evaluator width of the RTL

def read_evaluator_width(path=PACKAGE_PATH):
    """Return EVALUATOR_WIDTH from the package, or stop if it cannot be read."""
    with open(path) as handle:
        text = handle.read()
    found = re.findall(r"^\s*localparam\s+int\s+EVALUATOR_WIDTH\s*=\s*(\d+)\s*;", text, re.MULTILINE)
    if len(found) != 1:
        raise ValueError(f"{path}: expected one 'localparam int EVALUATOR_WIDTH = N;' line, found {len(found)}")
    width = int(found[0])
    if not 18 <= width <= 21:
        raise ValueError(f"{path}: EVALUATOR_WIDTH = {width} lies outside 18 to 21")
    return width


# Segment sweep

def format_name(format_code):
    width = 12 if format_code & model.FORMAT_TWELVE_BIT else 10
    return f"{width}-bit {'full' if format_code & model.FORMAT_FULL_RANGE else 'narrow'}"


def expanded_components(format_code):
    """Return every code of the format and its expanded Y and chroma values."""
    width = 12 if format_code & model.FORMAT_TWELVE_BIT else 10
    codes = np.arange(1 << width, dtype=np.int64)
    code12 = model.widen_code(codes, format_code)
    return codes, model.expand_component(code12, 0, format_code), model.expand_component(code12, 1, format_code)


def channel_reach(format_code, channel):
    """Map every X in 0 to 1 that a channel reaches to a packed Y, Cb, Cr code triple, or -1.

    Each pass sweeps Y and one chroma code with the other chroma code held
    near neutral. Passes stop once every X is reached."""
    codes, luma, chroma = expanded_components(format_code)
    middle = len(codes) // 2
    row = model.BT2020_MATRIX[3 * channel:3 * channel + 3]
    table = np.full(model.RESULT_ONE, -1, dtype=np.int64)
    for step in CHROMA_STEPS:
        for varied in (2, 1):
            if row[varied] == 0 or (row[3 - varied] == 0 and step != 0) or (table >= 0).all():
                continue
            held = middle + step
            fixed_part = row[3 - varied] * chroma[held]
            for y in codes:
                total = row[0] * luma[y] + fixed_part + row[varied] * chroma
                result = (total + 512) >> 10
                if varied == 2:
                    texel = y | (held << 16) | (codes << 32)
                else:
                    texel = y | (codes << 16) | (held << 32)
                inside = (result >= 0) & (result < model.RESULT_ONE)
                result, first = np.unique(result[inside], return_index=True)
                texel = texel[inside][first]
                empty = table[result] < 0
                table[result[empty]] = texel[empty]
    return table


def grey_candidates(format_code):
    """Return code triples near neutral chroma whose R', G' and B' share one segment."""
    codes, luma, chroma = expanded_components(format_code)
    middle = len(codes) // 2
    offsets = np.arange(middle - GREY_SPREAD, middle + GREY_SPREAD + 1)
    y, cb, cr = [axis.ravel() for axis in np.meshgrid(codes, offsets, offsets, indexing="ij")]
    results = np.stack(model.matrix_results([luma[y], chroma[cb], chroma[cr]]))
    inside = ((results >= 0) & (results < model.RESULT_ONE)).all(axis=0)
    segments = np.stack([model.segment_index(result)[0] for result in results])
    shared = inside & (segments[0] == segments[1]) & (segments[1] == segments[2])
    texels = y | (cb << 16) | (cr << 32)
    return texels[shared], results[:, shared], segments[0, shared]


def position_targets(segment):
    start, count = model.segment_codes(segment)
    return (start, start + count // 2, start + count - 1)


def nearest_single(reach, segment, target):
    """Return the X nearest to target that the reach table holds inside the segment, or None."""
    start, count = model.segment_codes(segment)
    found = np.flatnonzero(reach[start:start + count] >= 0) + start
    if len(found) == 0:
        return None
    return int(found[np.argmin(np.abs(found - target))])


def sweep_candidate(reaches, greys, channels, segment, target, index):
    """Return (distance, format index, code triple) of the code closest to the target in one format, or None."""
    if len(channels) == 1:
        x = nearest_single(reaches[index][channels[0]], segment, target)
        if x is None:
            return None
        return abs(x - target), index, int(reaches[index][channels[0]][x])
    texels, results, segments = greys[index]
    inside = np.flatnonzero(segments == segment)
    if len(inside) == 0:
        return None
    spread = np.abs(results[:, inside] - target).max(axis=0)
    return int(spread.min()), index, int(texels[inside[np.argmin(spread)]])


def choose_texels(reaches, greys, channels, segment, target, first):
    """Pick a texel from the first format, counting from index first, that reaches the segment.

    A single channel that misses the target X there gets a second texel from
    the format that comes closest. Both code widths then reach every segment,
    and every target X is hit where any format reaches it."""
    order = [(first + turn) % len(SWEEP_FORMATS) for turn in range(len(SWEEP_FORMATS))]
    found = [candidate for candidate in (sweep_candidate(reaches, greys, channels, segment, target, index)
                                         for index in order) if candidate is not None]
    if not found:
        return []
    chosen = [found[0]]
    closest = min(found, key=lambda candidate: candidate[0])
    if len(channels) == 1 and closest[0] < found[0][0]:
        chosen.append(closest)
    return [(texel, index) for _, index, texel in chosen]


def sweep_reach():
    reaches = []
    greys = []
    for format_code in SWEEP_FORMATS:
        print(f"Searching the segments reached in {format_name(format_code)} range")
        reaches.append([channel_reach(format_code, channel) for channel in range(3)])
        greys.append(grey_candidates(format_code))
    return reaches, greys


def reach_report(reaches, greys):
    """Print, for each sweep format and channel set, the segments that no code reaches."""
    segment_of_x, _ = model.segment_index(np.arange(model.RESULT_ONE, dtype=np.int64))
    for index, format_code in enumerate(SWEEP_FORMATS):
        for name, channels in zip(CHANNEL_SET_NAMES, CHANNEL_SETS):
            if len(channels) == 1:
                reached = np.unique(segment_of_x[reaches[index][channels[0]] >= 0])
            else:
                reached = np.unique(greys[index][2])
            missing = sorted(set(range(coefficient_table.SEGMENTS)) - set(int(k) for k in reached))
            print(f"  {format_name(format_code)} {name}: {len(reached)} segments reached, "
                  f"missing {missing if missing else 'none'}")


def sweep_cases(reaches, greys):
    """Return (code triple, sweep format, curve) for every curve, segment, channel set and position."""
    cases = []
    for curve in range(2):
        for segment in range(coefficient_table.SEGMENTS):
            for set_index, channels in enumerate(CHANNEL_SETS):
                for position, target in enumerate(position_targets(segment)):
                    first = (segment + set_index + position + curve) % len(SWEEP_FORMATS)
                    for texel, index in choose_texels(reaches, greys, channels, segment, target, first):
                        cases.append((texel, index, curve))
    return cases


def rounding_cases(reaches, table, width):
    """Return (code triple, sweep format, curve) for X whose exact results are FP16 ties or subnormals."""
    x = np.arange(model.RESULT_ONE, dtype=np.int64)
    segment, dx = model.segment_index(x)
    words = coefficient_table.table_array(table)
    twelve_bit = [index for index, code in enumerate(SWEEP_FORMATS) if code & model.FORMAT_TWELVE_BIT]
    cases = []
    for curve in range(2):
        word = words[model.word_address(curve, segment)]
        yw, scale = model.evaluator_fixed(word, dx, width)
        codes = model.evaluator_rtl(word, dx, width)
        tie = model.fp16_tie(yw, -(width + scale))
        subnormal = (codes > 0) & (codes < 0x400)
        chosen = []

        # Spread the ties over X, half rounding down to even and half rounding up
        for rounds_up in (False, True):
            found = np.flatnonzero(tie & ~subnormal & (((codes & 1) == 1) == rounds_up))
            picks = np.linspace(0, len(found) - 1, TIES_PER_CURVE // 2).round().astype(int) if len(found) else []
            chosen.extend(int(found[k]) for k in np.unique(picks))
        found = np.flatnonzero(tie & subnormal)
        chosen.extend(int(k) for k in found[:SUBNORMAL_TIES_PER_CURVE])

        # Add the smallest and largest subnormal results and the first normal one above them
        found = np.flatnonzero(subnormal)
        if len(found):
            normal = np.flatnonzero((codes >= 0x400) & (x > found[0]))
            chosen.extend([int(found[np.argmin(codes[found])]), int(found[np.argmax(codes[found])])])
            if len(normal):
                chosen.append(int(normal[0]))
        print(f"  {coefficient_table.CURVE_NAMES[curve]}: {int(tie.sum())} ties, "
              f"{int((tie & subnormal).sum())} of them subnormal, {int(subnormal.sum())} subnormal results")

        # Reach each X from a 12-bit format, rotating through the channels
        for number, target in enumerate(chosen):
            index = twelve_bit[number % len(twelve_bit)]
            for turn in range(3):
                texel = int(reaches[index][(number + turn) % 3][target])
                if texel >= 0:
                    cases.append((texel, index, curve))
                    break
    return cases


def sweep_lane_cases(rng, cases):
    """Place the sweep code triples into texels with random unused bits and placement."""
    texels = []
    formats = []
    for codes, index, curve in cases:
        format_code = SWEEP_FORMATS[index] | curve * model.FORMAT_HLG | int(rng.integers(0, 2)) * model.FORMAT_HIGH_BITS
        texels.append(texel_with_filler(rng, texel_codes(codes), format_code))
        formats.append(format_code)
    return np.array(texels, dtype=np.int64), np.array(formats, dtype=np.int64)


def sweep_quads(rng, cases):
    """Build quads from the sweep code triples of one format and curve, each triple once in every position."""
    groups = []
    for index in range(len(SWEEP_FORMATS)):
        for curve in range(2):
            found = [codes for codes, case_index, case_curve in cases if (case_index, case_curve) == (index, curve)]
            count = len(found)
            formats = []
            texels = []
            for start in range(count):
                format_code = (SWEEP_FORMATS[index] | curve * model.FORMAT_HLG
                               | int(rng.integers(0, 2)) * model.FORMAT_HIGH_BITS)
                formats.append(format_code)
                texels.append([texel_with_filler(rng, texel_codes(found[(start + n) % count]), format_code)
                               for n in range(4)])
            if count:
                groups.append(quad_group(rng, texels, formats))
    return join_quads(groups)


def count_differences(exact, double):
    """Count the FP16 channels of exact that differ from double by more than 0 and more than 1 ULP."""
    over = [0, 0]
    total = 0
    for first, second in zip(exact, double):
        for channel in range(3):
            difference = abs(((int(first) >> (16 * channel)) & 0xFFFF) - ((int(second) >> (16 * channel)) & 0xFFFF))
            over[0] += difference > 0
            over[1] += difference > 1
            total += 1
    return over[0], over[1], total


def report_differences(name, exact, double):
    over_zero, over_one, total = count_differences(exact, double)
    print(f"{name}: {over_zero} of {total} channels differ from the double model, {over_one} by more than 1 ULP")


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
    if len(lines) > MAX_LINES:
        raise ValueError(f"{name} would hold {len(lines)} lines, more than {MAX_LINES}")
    path = os.path.join(directory, name)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"Wrote {path} ({len(lines)} lines)")


def quad_lines(quads, table, matrix, offsets, width=None):
    pixels, flags = model.sampler_pixels(quads["texels"], quads["frac_u"], quads["frac_v"],
                                         quads["tag"], quads["format"], table, matrix, offsets, width)
    lines = []
    for index, pixel in enumerate(pixels):
        quad = model.pack_quad([quads["texels"][n][index] for n in range(4)], quads["frac_u"][index],
                               quads["frac_v"][index], quads["tag"][index], quads["format"][index])
        lines.append(f"{quad:055X} {pixel:018X} {int(flags[index]):03X}")
    return lines


def lane_lines(texels, formats, table, matrix, offsets, width=None):
    results, flags = model.lane_result(texels, formats, table, matrix, offsets, width)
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

    width = read_evaluator_width()
    print(f"Generating exact vectors for EVALUATOR_WIDTH = {width}")
    reaches, greys = sweep_reach()
    reach_report(reaches, greys)
    cases = sweep_cases(reaches, greys)
    print("Searching ties and subnormal results")
    cases += rounding_cases(reaches, table, width)
    sweep_texels, sweep_formats = sweep_lane_cases(rng, cases)
    exact_texels = np.concatenate([texels, wrap_texels, sweep_texels])
    exact_formats = np.concatenate([formats, wrap_formats, sweep_formats])
    write_lines(directory, "lane_exact.hex", lane_lines(exact_texels, exact_formats, table, *default, width))
    exact_quads = join_quads([quads, wrap_quads, sweep_quads(rng, cases)])
    write_lines(directory, "sampler_exact.hex", quad_lines(exact_quads, table, *default, width))

    # Compare the exact results with the double-precision model
    exact, _ = model.lane_result(exact_texels, exact_formats, table, *default, width)
    double, _ = model.lane_result(exact_texels, exact_formats, table, *default)
    report_differences("lane_exact.hex", exact, double)
    fields = (exact_quads["texels"], exact_quads["frac_u"], exact_quads["frac_v"], exact_quads["tag"],
              exact_quads["format"], table, *default)
    report_differences("sampler_exact.hex", model.sampler_pixels(*fields, width)[0], model.sampler_pixels(*fields)[0])

if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else coefficient_table.CASES_DIRECTORY)
