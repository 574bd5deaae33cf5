# Sampler reference model

import math

import numpy as np

# Format code bits
FORMAT_TWELVE_BIT = 1
FORMAT_HIGH_BITS = 2
FORMAT_FULL_RANGE = 4
FORMAT_HLG = 8

# Fixed-point formats
RESULT_FRACTION = 20
RESULT_ONE = 1 << RESULT_FRACTION
DX_WIDTH = 17

# Range expansion factors
# The narrow Y factor is the tabulated 76609, one above round(2^28 / 3504).
FACTOR_Y_NARROW = 76609
FACTOR_C_NARROW = 74898
FACTOR_FULL = 65552

# Coefficient word fields
SCALE_SHIFT = 58
C0_SHIFT = 36
C1_SHIFT = 16
C0_WIDTH = 22
C1_WIDTH = 20
C2_WIDTH = 16
C0_FRACTION = 21
C1_FRACTION = 18
C2_FRACTION = 14

# Register values
BT2020_MATRIX = (16384, 0, 24160, 16384, -2696, -9361, 16384, 30825, 0)
ZERO_OFFSETS = (0, 0, 0)
ALPHA_ONE = 0x3C00

# Transfer curve constants
PQ_M1 = 2610 / 16384
PQ_M2 = 2523 / 4096 * 128
PQ_C1 = 3424 / 4096
PQ_C2 = 2413 / 4096 * 32
PQ_C3 = 2392 / 4096 * 32
HLG_A = 0.17883277
HLG_B = 1 - 4 * HLG_A
HLG_C = 0.5 - HLG_A * math.log(4 * HLG_A)


def sign_extend(value, width):
    value = np.asarray(value, dtype=np.int64) & ((1 << width) - 1)
    return value - ((value >> (width - 1)) << width)


# Unpack and range expansion

def extract_code(container, format_code):
    container = np.asarray(container, dtype=np.int64)
    format_code = np.asarray(format_code, dtype=np.int64)
    twelve = (format_code & FORMAT_TWELVE_BIT) != 0
    high = (format_code & FORMAT_HIGH_BITS) != 0
    width = np.where(twelve, 12, 10)
    low_code = container & ((1 << width) - 1)
    high_code = (container & 0xFFFF) >> (16 - width)
    return np.where(high, high_code, low_code)


def widen_code(code, format_code):
    twelve = (np.asarray(format_code, dtype=np.int64) & FORMAT_TWELVE_BIT) != 0
    code = np.asarray(code, dtype=np.int64)
    return np.where(twelve, code, code << 2)


def expand_component(code12, component, format_code):
    code12 = np.asarray(code12, dtype=np.int64)
    full = (np.asarray(format_code, dtype=np.int64) & FORMAT_FULL_RANGE) != 0
    if component == 0:
        offset = np.where(full, code12, code12 - 256)
        factor = np.where(full, FACTOR_FULL, FACTOR_Y_NARROW)
    else:
        offset = code12 - 2048
        factor = np.where(full, FACTOR_FULL, FACTOR_C_NARROW)
    return (offset * factor + 2048) >> 12


def split_texel(texel):
    texel = np.asarray(texel, dtype=np.int64)
    return [(texel >> (16 * k)) & 0xFFFF for k in range(3)]


def unpack_texel(texel, format_code):
    normalized = []
    for component, container in enumerate(split_texel(texel)):
        code = extract_code(container, format_code)
        code12 = widen_code(code, format_code)
        normalized.append(expand_component(code12, component, format_code))
    return normalized


# Matrix and offsets

def matrix_results(normalized, matrix=BT2020_MATRIX, offsets=ZERO_OFFSETS):
    results = []
    for i in range(3):
        total = np.int64(offsets[i]) << 14
        for j in range(3):
            total = total + np.int64(matrix[3 * i + j]) * normalized[j]
        results.append((total + 512) >> 10)
    return results


def out_of_range(result):
    result = np.asarray(result, dtype=np.int64)
    return (result < 0) | (result >= RESULT_ONE)


def wrap_result(result):
    return np.asarray(result, dtype=np.int64) & (RESULT_ONE - 1)


# Segment index

def leading_zeros(x):
    x = np.asarray(x, dtype=np.int64)
    count = np.full(x.shape, 20, dtype=np.int64)
    for bit in range(20):
        count = np.where((x >> bit) != 0, 19 - bit, count)
    return count


def segment_index(x):
    """Return the segment (0 to 63) and dx in units of 2^-17."""
    x = np.asarray(x, dtype=np.int64)
    e = np.minimum(leading_zeros(x), 15)
    p = 19 - e

    # Take the two bits below the leading one, or X[4:3] at the bottom
    sub_shift = np.where(e < 15, p - 2, 3)
    sub = (x >> sub_shift) & 3

    # Align the remaining bits to 17 fraction bits
    dx_bits = np.where(e < 15, p - 2, 3)
    dx = (x & ((1 << dx_bits) - 1)) << (DX_WIDTH - dx_bits)
    return 4 * (15 - e) + sub, dx


def segment_codes(segment):
    """Return the first X of a segment and its number of codes."""
    if segment < 4:
        return 8 * segment, 8
    e = 15 - segment // 4
    p = 19 - e
    sub = segment % 4
    return (1 << p) + (sub << (p - 2)), 1 << (p - 2)


def word_address(curve, segment):
    return (np.asarray(curve, dtype=np.int64) << 6) + segment


# Coefficient words

def decode_word(word):
    word = np.asarray(word, dtype=np.uint64)
    scale = (word >> np.uint64(SCALE_SHIFT)).astype(np.int64)
    c0 = sign_extend((word >> np.uint64(C0_SHIFT)).astype(np.int64), C0_WIDTH)
    c1 = sign_extend((word >> np.uint64(C1_SHIFT)).astype(np.int64), C1_WIDTH)
    c2 = sign_extend((word & np.uint64(0xFFFF)).astype(np.int64), C2_WIDTH)
    return scale, c0, c1, c2


def encode_word(scale, c0, c1, c2):
    for value, width in ((c0, C0_WIDTH), (c1, C1_WIDTH), (c2, C2_WIDTH)):
        if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
            raise ValueError(f"coefficient {value} does not fit {width} bits")
    if not 0 <= scale < 64:
        raise ValueError(f"scale {scale} does not fit 6 bits")
    word = scale << SCALE_SHIFT
    word |= (c0 & ((1 << C0_WIDTH) - 1)) << C0_SHIFT
    word |= (c1 & ((1 << C1_WIDTH) - 1)) << C1_SHIFT
    word |= c2 & ((1 << C2_WIDTH) - 1)
    return word


def curve_value(word, dx):
    """Evaluate a coefficient word in double precision at dx (units of 2^-17).

    Every step is exact in double precision, because the operands have at most
    51 significant bits and the scale never leaves the normal range."""
    scale, c0, c1, c2 = decode_word(word)
    position = np.ldexp(np.asarray(dx, dtype=np.float64), -DX_WIDTH)
    value = np.ldexp(c2.astype(np.float64), -C2_FRACTION) * position
    value = (value + np.ldexp(c1.astype(np.float64), -C1_FRACTION)) * position
    value = value + np.ldexp(c0.astype(np.float64), -C0_FRACTION)
    return np.ldexp(value, -scale)


# FP16 rounding

def to_fp16(value):
    """Round to FP16, to nearest with ties to even, giving +0 for values <= 0."""
    value = np.asarray(value, dtype=np.float64)
    value = np.where(value > 0, value, 0.0)
    return value.astype(np.float16).view(np.uint16).astype(np.int64)


def fp16_value(code):
    return np.asarray(code, dtype=np.uint16).view(np.float16).astype(np.float64)


def round_fp16_integer(mantissa, exponent):
    """Round mantissa * 2^exponent to an FP16 code with integer arithmetic.

    This is an independent check of the numpy conversion. Values that
    overflow FP16 give the infinity code."""
    if mantissa <= 0:
        return 0
    bits = mantissa.bit_length()
    value_exponent = bits - 1 + exponent
    quantum = max(value_exponent - 10, -24)
    shift = quantum - exponent
    if shift <= 0:
        units = mantissa << -shift
    else:
        units = mantissa >> shift
        remainder = mantissa - (units << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and units & 1):
            units += 1
    if quantum == -24:
        code = units
    else:
        code = ((quantum + 25) << 10) + units - 1024
    return min(code, 0x7C00)


# RTL evaluator, bit exact for a given width

def evaluator_fixed(word, dx, width):
    """Return yw in units of 2^-width and the scale s of the Horner evaluation."""
    scale, c0, c1, c2 = decode_word(word)
    dxw = np.asarray(dx, dtype=np.int64) << (width - DX_WIDTH)
    t = (c1 << (width - C1_FRACTION)) + ((c2 * dxw) >> C2_FRACTION)
    yw = (c0 >> (C0_FRACTION - width)) + ((t * dxw) >> width)
    return yw, scale


def evaluator_rtl(word, dx, width):
    """Return the FP16 code of yw * 2^-(width + s), the lane result the RTL must give.

    The conversion of yw to double and the scaling are exact, so the only
    rounding is the one to FP16."""
    yw, scale = evaluator_fixed(word, dx, width)
    return to_fp16(np.ldexp(yw.astype(np.float64), -(width + scale)))


def fp16_tie(mantissa, exponent):
    """Tell which positive mantissa * 2^exponent lie exactly halfway between two FP16 codes."""
    mantissa = np.asarray(mantissa, dtype=np.int64)
    _, bits = np.frexp(np.maximum(mantissa, 1).astype(np.float64))
    quantum = np.maximum(bits - 1 + exponent - 10, -24)
    shift = np.clip(quantum - exponent, 0, 62)
    half = np.where(shift > 0, np.left_shift(1, np.maximum(shift - 1, 0)), 0)
    remainder = mantissa & (np.left_shift(1, shift) - 1)
    return (mantissa > 0) & (shift > 0) & (remainder == half)


# Exact transfer curves

def pq_curve(x):
    x = np.asarray(x, dtype=np.float64)
    power = np.power(x, 1 / PQ_M2)
    ratio = np.maximum(power - PQ_C1, 0.0) / (PQ_C2 - PQ_C3 * power)
    return np.power(ratio, 1 / PQ_M1)


def hlg_curve(x):
    x = np.asarray(x, dtype=np.float64)
    upper = (np.exp((np.maximum(x, 0.5) - HLG_C) / HLG_A) + HLG_B) / 12
    return np.where(x <= 0.5, x * x / 3, upper)


def exact_curve(curve, x):
    return hlg_curve(x) if curve else pq_curve(x)


# Conversion lane

def lane_channels(texel, format_code, table, matrix=BT2020_MATRIX, offsets=ZERO_OFFSETS, width=None):
    """Return the three FP16 codes, the three out-of-range flags and the results r.

    Without a width the curve is evaluated in double precision, with one it is
    evaluated as the RTL evaluator of that width does."""
    table = np.asarray(table, dtype=np.uint64)
    format_code = np.asarray(format_code, dtype=np.int64)
    curve = (format_code >> 3) & 1
    results = matrix_results(unpack_texel(texel, format_code), matrix, offsets)
    codes = []
    flags = []
    for result in results:
        segment, dx = segment_index(wrap_result(result))
        word = table[word_address(curve, segment)]
        if width is None:
            codes.append(to_fp16(curve_value(word, dx)))
        else:
            codes.append(evaluator_rtl(word, dx, width))
        flags.append(out_of_range(result))
    return codes, flags, results


def lane_result(texel, format_code, table, matrix=BT2020_MATRIX, offsets=ZERO_OFFSETS, width=None):
    """Return result_data (R, G, B FP16) and the 3-bit flags of one or more texels."""
    codes, flags, _ = lane_channels(texel, format_code, table, matrix, offsets, width)
    result = codes[0] | (codes[1] << 16) | (codes[2] << 32)
    flag_bits = [flag.astype(np.int64) for flag in flags]
    flag_bits = flag_bits[0] | (flag_bits[1] << 1) | (flag_bits[2] << 2)
    return result, flag_bits


def lane_result_exact(texel, format_code, table, width, matrix=BT2020_MATRIX, offsets=ZERO_OFFSETS):
    """Return result_data and flags exactly as a lane with EVALUATOR_WIDTH = width gives them."""
    return lane_result(texel, format_code, table, matrix, offsets, width)


# Bilinear filter

def bilinear_weights(frac_u, frac_v):
    fu = np.asarray(frac_u, dtype=np.int64)
    fv = np.asarray(frac_v, dtype=np.int64)
    return ((256 - fu) * (256 - fv), fu * (256 - fv), (256 - fu) * fv, fu * fv)


def blend_channel(lane_codes, frac_u, frac_v):
    """Blend four FP16 codes and round once.

    The double sum is the exact sum, because every term is a multiple of
    2^-24 below 2^19, so this is the exact filter result."""
    weights = bilinear_weights(frac_u, frac_v)
    total = 0.0
    for weight, code in zip(weights, lane_codes):
        total = total + weight * fp16_value(code)
    return to_fp16(total / 65536)


def blend(lane_results, frac_u, frac_v):
    rgb = 0
    for channel in range(3):
        codes = [(np.asarray(result, dtype=np.int64) >> (16 * channel)) & 0xFFFF
                 for result in lane_results]
        rgb = rgb | (blend_channel(codes, frac_u, frac_v) << (16 * channel))
    return rgb


def pixel_word(rgb, tag):
    return (int(tag) << 64) | (ALPHA_ONE << 48) | int(rgb)


# Texel quad

def pack_quad(texels, frac_u, frac_v, tag, format_code):
    quad = 0
    for n, texel in enumerate(texels):
        quad |= int(texel) << (48 * n)
    quad |= int(frac_u) << 192
    quad |= int(frac_v) << 200
    quad |= int(tag) << 208
    quad |= int(format_code) << 216
    return quad


def unpack_quad(quad):
    texels = [(quad >> (48 * n)) & ((1 << 48) - 1) for n in range(4)]
    return texels, (quad >> 192) & 0xFF, (quad >> 200) & 0xFF, (quad >> 208) & 0xFF, (quad >> 216) & 0xF


def sampler_pixels(texels, frac_u, frac_v, tag, format_code, table,
                   matrix=BT2020_MATRIX, offsets=ZERO_OFFSETS, width=None):
    """Return pix_data and the 12 flags for quads given as field arrays.

    texels is a list of four arrays, one per texel position. Without a width
    the lane results come from the double-precision curves, with one they are
    the exact RTL lane results."""
    lane_results = []
    flags = 0
    for n in range(4):
        result, lane_flags = lane_result(texels[n], format_code, table, matrix, offsets, width)
        lane_results.append(result)
        flags = flags | (lane_flags << (3 * n))
    rgb = blend(lane_results, frac_u, frac_v)
    pixels = [pixel_word(value, t) for value, t in zip(np.atleast_1d(rgb), np.atleast_1d(tag))]
    return pixels, flags


def sampler_pixels_exact(texels, frac_u, frac_v, tag, format_code, table, width,
                         matrix=BT2020_MATRIX, offsets=ZERO_OFFSETS):
    """Return pix_data and flags exactly as the sampler with EVALUATOR_WIDTH = width gives them."""
    return sampler_pixels(texels, frac_u, frac_v, tag, format_code, table, matrix, offsets, width)
