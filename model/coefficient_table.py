# Coefficient table generator

import itertools
import math
import os
import sys

import numpy as np

import sampler_model as model

CURVE_NAMES = ("PQ", "HLG")
SEGMENTS = 64
FIT_SAMPLES = 2048
FIT_ITERATIONS = 120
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


def minimax_quadratic(positions, values, tolerance):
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


def fit_segment(curve, segment):
    codes, _ = segment_points(segment)
    dx = (codes - codes[0]) << (model.DX_WIDTH - int(math.log2(len(codes))))
    exact = model.exact_curve(curve, codes / model.RESULT_ONE)
    largest = float(exact.max())

    # Give segments that always round to zero an empty word
    if largest < ZERO_LIMIT:
        return model.encode_word(63, 0, 0, 0)

    # Choose the scale that puts the largest value in [0.5, 1)
    scale = min(max(-math.frexp(largest)[1], 0), 63)
    positions, values = fit_points(curve, segment)
    tolerance = fp16_ulp(values)
    fitted = minimax_quadratic(positions, np.ldexp(values, scale), np.ldexp(tolerance, scale))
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


def build_table():
    table = []
    for curve in range(2):
        print(f"Fitting {CURVE_NAMES[curve]} segments")
        for segment in range(SEGMENTS):
            table.append(fit_segment(curve, segment))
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


def curve_errors(table, curve):
    """Compare the table with the exact curve on every X of one curve."""
    x = np.arange(model.RESULT_ONE, dtype=np.int64)
    segment, dx = model.segment_index(x)
    value = model.curve_value(table_array(table)[model.word_address(curve, segment)], dx)
    exact = model.exact_curve(curve, x / model.RESULT_ONE)
    difference = np.abs(model.to_fp16(value) - model.to_fp16(exact))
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
    }


def error_summary(table):
    lines = ["Generated by model/coefficient_table.py, do not edit.",
             "",
             "Coefficient table against the exact curves over all 2^20 values of X.",
             "The error in ULP is the difference of the FP16 codes after rounding both",
             "values. The counts give the number of X whose error exceeds 0, 1 and 2 ULP.",
             "The relative error compares the double-precision table value with the",
             "exact value, for exact values of 2^-14 and above, and X gives where it is",
             "largest.",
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
    return "\n".join(lines + [""] + details) + "\n"


def write_summary(table, directory):
    summary = error_summary(table)
    path = os.path.join(directory, "coefficient_table.txt")
    with open(path, "w") as handle:
        handle.write(summary)
    print(summary, end="")
    print(f"Wrote {path}")


def main(directory=CASES_DIRECTORY):
    table = build_table()
    write_table(table, directory)
    print("Measuring the table against the exact curves")
    write_summary(table, directory)


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else CASES_DIRECTORY)
