# Coefficient table generator

import argparse
import itertools
import math
import os
import textwrap

import numpy as np

import sampler_model as model

CURVE_NAMES = ("PQ", "HLG")
SEGMENTS = 64
FIT_SAMPLES = 2048
FIT_ITERATIONS = 120
EXCHANGE_ITERATIONS = 200
SEARCH_RADIUS = 3
REPORT_WIDTH = 74
ZERO_LIMIT = 2.0 ** -26
MODEL_DIRECTORY = os.path.dirname(os.path.abspath(__file__))
CASES_DIRECTORY = os.path.normpath(os.path.join(MODEL_DIRECTORY, "..", "tests", "cases"))


def fp16_ulp(value):
    """Return the FP16 unit in the last place at each exact value."""
    value = np.asarray(value, dtype=np.float64)
    _, exponent = np.frexp(np.maximum(value, 2.0 ** -14))
    return np.ldexp(1.0, exponent - 11)


def segment_points(segment):
    """Return the representable X of a segment and their dx in [0, 1)."""
    first, count = model.segment_codes(segment)
    offsets = np.arange(count, dtype=np.int64)
    return first + offsets, offsets / count


def segment_scale(largest):
    """Return the scale that puts the largest value in [0.5, 1)."""
    return min(max(-math.frexp(largest)[1], 0), 63)


# Lawson fit

def fit_points(curve, segment):
    """Return the dx and exact values used for fitting one segment.

    Small segments get a uniform grid on top of their own codes, so that the
    fit also follows the curve between the codes."""
    first, count = model.segment_codes(segment)
    _, positions = segment_points(segment)
    if count < FIT_SAMPLES:
        positions = np.union1d(positions, np.arange(FIT_SAMPLES) / FIT_SAMPLES)
    values = model.exact_curve(curve, (first + positions * count) / model.RESULT_ONE)
    return positions, values


def lawson_quadratic(positions, values, tolerance):
    """Fit a quadratic with the smallest largest error in units of tolerance.

    Use Lawson's reweighted least squares and keep the best iterate."""
    basis = np.stack([np.ones_like(positions), positions, positions * positions], axis=1)
    basis = basis / tolerance[:, None]
    target = values / tolerance
    weights = np.full(len(positions), 1.0 / len(positions))
    best = None
    best_error = math.inf
    for _ in range(FIT_ITERATIONS):
        root = np.sqrt(weights)
        coefficients = np.linalg.lstsq(basis * root[:, None], target * root, rcond=None)[0]
        error = np.abs(basis @ coefficients - target)
        if error.max() < best_error:
            best = coefficients
            best_error = error.max()
        weights = weights * error
        total = weights.sum()
        if total == 0:
            break
        weights = weights / total
    return best


def word_error(word, dx, exact, exact_codes, tolerance):
    """Return the largest FP16 code difference and the largest scaled error."""
    value = model.curve_value(np.uint64(word), dx)
    codes = model.to_fp16(value)
    return int(np.abs(codes - exact_codes).max()), float((np.abs(value - exact) / tolerance).max())


def lawson_segment(curve, segment, width):
    codes, _ = segment_points(segment)
    dx = (codes - codes[0]) << (model.DX_WIDTH - int(math.log2(len(codes))))
    exact = model.exact_curve(curve, codes / model.RESULT_ONE)
    largest = float(exact.max())

    # Give segments that always round to zero an empty word
    if largest < ZERO_LIMIT:
        return model.encode_word(63, 0, 0, 0)

    scale = segment_scale(largest)
    positions, values = fit_points(curve, segment)
    tolerance = fp16_ulp(values)
    fitted = lawson_quadratic(positions, np.ldexp(values, scale), np.ldexp(tolerance, scale))
    rounded = [int(round(fitted[0] * 2 ** model.C0_FRACTION)),
               int(round(fitted[1] * 2 ** model.C1_FRACTION)),
               int(round(fitted[2] * 2 ** model.C2_FRACTION))]

    # Try the neighbouring quantized coefficients on every code of the segment
    exact_codes = model.to_fp16(exact)
    exact_tolerance = fp16_ulp(exact)
    best_word = None
    best_error = None
    for step in itertools.product((0, -1, 1), repeat=3):
        word = model.encode_word(scale, *(value + delta for value, delta in zip(rounded, step)))
        error = word_error(word, dx, exact, exact_codes, exact_tolerance)
        if best_error is None or error < best_error:
            best_word = word
            best_error = error
    return best_word


# Minimax fit

def remez_quadratic(positions, values, tolerance):
    """Return the quadratic with the smallest largest error in units of tolerance, and that error.

    This is the discrete Remez exchange with one point swapped per step, which
    ends on the best quadratic of the given points."""
    count = len(positions)
    reference = np.unique(np.round((1 - np.cos(np.pi * np.arange(4) / 3)) / 2 * (count - 1)).astype(np.int64))
    signs = np.array([1.0, -1.0, 1.0, -1.0])
    for _ in range(EXCHANGE_ITERATIONS):
        points = positions[reference]
        system = np.stack([np.ones(4), points, points * points, signs * tolerance[reference]], axis=1)
        *coefficients, level = np.linalg.solve(system, values[reference])
        error = (np.polyval(coefficients[::-1], positions) - values) / tolerance
        largest = int(np.argmax(np.abs(error)))
        if abs(error[largest]) <= abs(level) + 1e-9:
            break

        # Swap in the worst point and keep the signs alternating
        sign = np.sign(error[largest])
        reference_signs = np.sign(error[reference])
        place = int(np.searchsorted(reference, largest))
        if place == 0:
            if sign == reference_signs[0]:
                reference[0] = largest
            else:
                reference = np.concatenate([[largest], reference[:3]])
        elif place == 4:
            if sign == reference_signs[3]:
                reference[3] = largest
            else:
                reference = np.concatenate([reference[1:], [largest]])
        elif sign == reference_signs[place - 1]:
            reference[place - 1] = largest
        else:
            reference[place] = largest
    else:
        raise RuntimeError("Remez exchange did not converge")
    return np.array(coefficients), abs(level)


def search_key(words, dx, exact_codes, width):
    """Score words by their largest error in ULP, then by the counts above 2, 1 and 0 ULP."""
    codes = model.evaluator_rtl(words[:, None], dx[None, :], width)
    difference = np.abs(codes - exact_codes[None, :])
    return np.stack([difference.max(axis=1)] + [(difference > limit).sum(axis=1) for limit in (2, 1, 0)], axis=1)


def minimax_segment(curve, segment, width):
    codes, positions = segment_points(segment)
    dx = (codes - codes[0]) << (model.DX_WIDTH - int(math.log2(len(codes))))
    exact = model.exact_curve(curve, codes / model.RESULT_ONE)
    largest = float(exact.max())
    if largest < ZERO_LIMIT:
        return model.encode_word(63, 0, 0, 0)

    # Fit the error in ULP of the exact value on every code of the segment
    scale = segment_scale(largest)
    fitted, _ = remez_quadratic(positions, np.ldexp(exact, scale), np.ldexp(fp16_ulp(exact), scale))
    fractions = (model.C0_FRACTION, model.C1_FRACTION, model.C2_FRACTION)
    rounded = [int(round(value * 2 ** fraction)) for value, fraction in zip(fitted, fractions)]

    # Evaluate the nearby quantized words as the RTL does, nearest first
    steps = sorted(itertools.product(range(-SEARCH_RADIUS, SEARCH_RADIUS + 1), repeat=3),
                   key=lambda step: (sum(map(abs, step)), step))
    words = []
    for step in steps:
        # Skip words whose coefficients overflow their fields
        try:
            words.append(model.encode_word(scale, *(value + delta for value, delta in zip(rounded, step))))
        except ValueError:
            continue
    words = np.array(words, dtype=np.uint64)
    exact_codes = model.to_fp16(exact)
    keys = np.concatenate([search_key(words[start:start + 32], dx, exact_codes, width)
                           for start in range(0, len(words), 32)])
    best = min(range(len(words)), key=lambda index: (tuple(keys[index]), index))
    return int(words[best])


# Table

FIT_METHODS = {"lawson": lawson_segment, "minimax": minimax_segment}
DEFAULT_METHOD = "minimax"


def package_width():
    # Import here because the vector generator imports this module
    import make_vectors
    return make_vectors.read_evaluator_width()


def build_table(method=DEFAULT_METHOD):
    width = package_width()
    table = []
    for curve in range(2):
        print(f"Fitting {CURVE_NAMES[curve]} segments, {method} fit")
        for segment in range(SEGMENTS):
            table.append(FIT_METHODS[method](curve, segment, width))
    return table


def table_array(table):
    return np.array(table, dtype=np.uint64)


def read_table(path=None):
    path = path or os.path.join(CASES_DIRECTORY, "coefficient_table.hex")
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_table(table, directory):
    path = os.path.join(directory, "coefficient_table.hex")
    with open(path, "w") as handle:
        for word in table:
            handle.write(f"{word:016X}\n")
    print(f"Wrote {path}")


# Error report

def curve_errors(table, curve, width=None):
    """Compare the table with the exact curve on every X of one curve.

    Without a width the table is evaluated in double precision, with one as
    the RTL evaluator of that width."""
    x = np.arange(model.RESULT_ONE, dtype=np.int64)
    segment, dx = model.segment_index(x)
    words = table_array(table)[model.word_address(curve, segment)]
    value = model.curve_value(words, dx)
    codes = model.to_fp16(value) if width is None else model.evaluator_rtl(words, dx, width)
    exact = model.exact_curve(curve, x / model.RESULT_ONE)
    difference = np.abs(codes - model.to_fp16(exact))
    normal = exact >= 2.0 ** -14
    relative = np.abs(value[normal] - exact[normal]) / exact[normal]
    segment_ulp = np.zeros(SEGMENTS, dtype=np.int64)
    np.maximum.at(segment_ulp, segment, difference)
    return {
        "max_ulp": int(difference.max()),
        "over_0": int((difference > 0).sum()),
        "over_1": int((difference > 1).sum()),
        "over_2": int((difference > 2).sum()),
        "max_relative": float(relative.max()),
        "worst_x": int(x[normal][np.argmax(relative)]),
        "segment_ulp": segment_ulp,
        "segment_over_2": np.bincount(segment[difference > 2], minlength=SEGMENTS),
    }


def fp16_bounds(codes):
    """Return the smallest and largest values that round to each FP16 code, ties included."""
    below = model.fp16_value(np.maximum(codes - 1, 0))
    return (below + model.fp16_value(codes)) / 2, (model.fp16_value(codes) + model.fp16_value(codes + 1)) / 2


def error_floor(curve, segment):
    """Return the smallest largest error in ULP that any quadratic reaches on the codes of a segment.

    A quadratic keeps every code within K ULP exactly when it stays inside
    the values that round to the exact code -K to +K, and the Remez exchange
    on the middle of these intervals, weighted by their half widths, tells
    whether one does."""
    codes, positions = segment_points(segment)
    exact_codes = model.to_fp16(model.exact_curve(curve, codes / model.RESULT_ONE))
    scale = segment_scale(float(model.fp16_value(exact_codes.max())))
    low, high = 0, 64
    while low < high:
        limit = (low + high) // 2
        if exact_codes.min() <= limit:
            raise ValueError(f"segment {segment} reaches zero within {limit} ULP")
        lower = fp16_bounds(exact_codes - limit)[0]
        upper = fp16_bounds(exact_codes + limit)[1]
        _, level = remez_quadratic(positions, np.ldexp((upper + lower) / 2, scale),
                                   np.ldexp((upper - lower) / 2, scale))
        if level <= 1:
            high = limit
        else:
            low = limit + 1
    return low


def comparison_summary(tables, width):
    """Compare the two fits, and give the cause of every error left above 2 ULP."""
    errors = {(method, curve, evaluation): curve_errors(tables[method], curve, evaluation)
              for method in FIT_METHODS for curve in range(2) for evaluation in (None, width)}
    lines = ["Fits compared", ""]
    lines += textwrap.wrap(
        "The Lawson fit is the method used before the minimax fit, reweighted least squares on the "
        "error in ULP followed by a choice among the words one code away from the rounded "
        "coefficients, scored in double precision (coefficient_table.py --method lawson writes it). "
        "The minimax fit is the discrete Remez exchange on the error in ULP of the exact value, over "
        f"every code of the segment, followed by a search of every word within {SEARCH_RADIUS} codes "
        "of the rounded c0, c1 and c2. The search evaluates each word as the RTL evaluator does at "
        f"W = {width} on every code of the segment and keeps the smallest largest error in ULP, then "
        "the fewest X above 2 ULP, then the fewest above 1 and above 0 ULP. Both fits are measured "
        "over all 2^20 values of X, with the double-precision model and with the RTL evaluator.",
        REPORT_WIDTH)
    lines += ["",
              f"{'fit':9}{'curve':6}{'evaluation':12}{'max ULP':>8}{'over 1':>9}{'over 2':>9}"
              "  segments above 2 ULP (largest error)"]
    for curve in range(2):
        for method in FIT_METHODS:
            for evaluation in (None, width):
                found = errors[(method, curve, evaluation)]
                name = "model" if evaluation is None else f"RTL W={width}"
                worst = ", ".join(f"{segment} ({ulp})" for segment, ulp in enumerate(found["segment_ulp"]) if ulp > 2)
                lines.append(f"{method:9}{CURVE_NAMES[curve]:6}{name:12}{found['max_ulp']:>8}"
                             f"{found['over_1']:>9}{found['over_2']:>9}  {worst or 'none'}")

    # Find the floor of every segment still above 2 ULP
    remaining = [(curve, segment) for curve in range(2) for segment in range(SEGMENTS)
                 if max(errors[(method, curve, width)]["segment_ulp"][segment] for method in FIT_METHODS) > 2]
    print(f"Finding the error floor of {len(remaining)} segments")
    floors = {key: error_floor(*key) for key in remaining}
    reachable = [f"{CURVE_NAMES[curve]} {segment}" for (curve, segment), floor in floors.items() if floor <= 2]
    if reachable:
        cause = "Segments " + ", ".join(reachable) + " could stay within 2 ULP but do not."
    else:
        cause = ("Every X still above 2 ULP lies in a segment whose floor is 3 ULP or more. The frozen "
                 "index gives each octave four segments, and across each of these segments the curve "
                 "bends too much for a quadratic to follow it within 2 ULP, so only a finer index "
                 "removes these errors.")
    for curve in range(2):
        largest = errors[("minimax", curve, width)]["max_ulp"]
        floor = max([floors[key] for key in floors if key[0] == curve], default=None)
        if floor is None:
            continue
        if largest == floor:
            cause += (f" The largest {CURVE_NAMES[curve]} error of the minimax fit, {largest} ULP, is the "
                      "floor of its worst segment, so no choice of coefficients lowers it.")
        else:
            cause += (f" The largest {CURVE_NAMES[curve]} error of the minimax fit, {largest} ULP, lies "
                      f"above the highest floor, {floor} ULP.")
    lines.append("")
    lines += textwrap.wrap(
        "The floor of a segment is the smallest largest error, in ULP, that any quadratic reaches on "
        "the codes of the segment, with exact coefficients and exact arithmetic. The errors in the "
        "table below come from the RTL evaluator.", REPORT_WIDTH)
    lines += [""] + textwrap.wrap(cause, REPORT_WIDTH)
    lines += ["",
              f"{'curve':6}{'segment':>8}{'X from (hex)':>14}{'floor':>7}{'Lawson':>8}{'over 2':>8}"
              f"{'minimax':>9}{'over 2':>8}"]
    for curve, segment in remaining:
        first, _ = model.segment_codes(segment)
        previous = errors[("lawson", curve, width)]
        current = errors[("minimax", curve, width)]
        lines.append(f"{CURVE_NAMES[curve]:6}{segment:>8}{first:>14X}{floors[(curve, segment)]:>7}"
                     f"{previous['segment_ulp'][segment]:>8}{previous['segment_over_2'][segment]:>8}"
                     f"{current['segment_ulp'][segment]:>9}{current['segment_over_2'][segment]:>8}")
    return lines


def error_summary(table, method=DEFAULT_METHOD):
    """Report the table against the exact curves, and compare it with the table of the other fit."""
    lines = ["Generated by model/coefficient_table.py, do not edit.",
             "",
             f"Coefficient table of the {method} fit against the exact curves over all",
             "2^20 values of X. The error in ULP is the difference of the FP16 codes",
             "after rounding both values. The counts give the number of X whose error",
             "exceeds 0, 1 and 2 ULP. The relative error compares the double-precision",
             "table value with the exact value, for exact values of 2^-14 and above,",
             "and X gives where it is largest.",
             "",
             f"{'curve':6}{'max ULP':>9}{'over 0':>9}{'over 1':>9}{'over 2':>9}"
             f"{'max relative':>14}{'X (hex)':>9}"]
    details = []
    for curve in range(2):
        errors = curve_errors(table, curve)
        lines.append(f"{CURVE_NAMES[curve]:6}{errors['max_ulp']:>9}{errors['over_0']:>9}"
                     f"{errors['over_1']:>9}{errors['over_2']:>9}"
                     f"{errors['max_relative']:>14.3e}{errors['worst_x']:>9X}")
        worst = [f"{segment} ({ulp})" for segment, ulp in enumerate(errors["segment_ulp"]) if ulp > 1]
        details.append(f"{CURVE_NAMES[curve]} segments above 1 ULP, with their largest error: "
                       + (", ".join(worst) if worst else "none") + ".")
    lines += [""] + details + [""]

    # Fit the table of the other method for the comparison
    other_method = next(name for name in FIT_METHODS if name != method)
    tables = {method: table, other_method: build_table(other_method)}
    lines += comparison_summary(tables, package_width())
    return "\n".join(lines) + "\n"


def write_summary(table, directory, method=DEFAULT_METHOD):
    summary = error_summary(table, method)
    path = os.path.join(directory, "coefficient_table.txt")
    with open(path, "w") as handle:
        handle.write(summary)
    print(summary, end="")
    print(f"Wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Fit the coefficient table and report its error.")
    parser.add_argument("directory", nargs="?", default=CASES_DIRECTORY, help="output folder")
    parser.add_argument("--method", choices=sorted(FIT_METHODS), default=DEFAULT_METHOD,
                        help=f"fit written to the table (default: {DEFAULT_METHOD})")
    arguments = parser.parse_args()
    table = build_table(arguments.method)
    write_table(table, arguments.directory)
    print("Measuring the table against the exact curves")
    write_summary(table, arguments.directory, arguments.method)


if __name__ == "__main__":
    main()
