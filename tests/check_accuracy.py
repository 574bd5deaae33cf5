#!/usr/bin/env python3
"""Curve accuracy of a coefficient table."""

import argparse
import os
import re
import sys

LIMIT_ULP = 2
TABLE_WORDS = 128
CURVE_NAMES = ("PQ", "HLG")
PROJECT_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODEL_DIRECTORY = os.path.join(PROJECT_ROOT, "build", "accuracy", "src", "model")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_table(path):
    """Return the words of a table, one word of 16 hexadecimal digits a line."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    words = []
    for number, line in enumerate(lines, 1):
        if not re.fullmatch(r"[0-9A-Fa-f]{16}", line.strip()):
            fail(f"{path}:{number}: unparsed line {line.strip()!r}, expected 16 hexadecimal digits")
        words.append(int(line, 16))
    if len(words) != TABLE_WORDS:
        fail(f"{path}: {len(words)} words, expected {TABLE_WORDS}")
    return words


def load_model(directory):
    """Import the reference model and the package width reader of a source copy."""
    if not os.path.isfile(os.path.join(directory, "sampler_model.py")):
        fail(f"no reference model in {directory}")
    sys.path.insert(0, directory)
    try:
        import numpy
        import make_vectors
        import sampler_model
        width = make_vectors.read_evaluator_width()
    except (ImportError, OSError, ValueError) as error:
        fail(f"cannot load the model of {directory}: {error}")
    return numpy, sampler_model, width


def curve_errors(np, model, table, curve, width):
    """Return the error in ULP and the word of every X, evaluated as the lane evaluates."""
    x = np.arange(model.RESULT_ONE, dtype=np.int64)
    segment, dx = model.segment_index(x)
    address = model.word_address(curve, segment)
    codes = model.evaluator_rtl(np.asarray(table, dtype=np.uint64)[address], dx, width)
    exact = model.to_fp16(model.exact_curve(curve, x / model.RESULT_ONE))
    return np.abs(codes - exact), address


def main():
    parser = argparse.ArgumentParser(description="Check that every input of both curves lies within "
                                                 f"{LIMIT_ULP} FP16 ULP of the exact curve.")
    parser.add_argument("table", help="coefficient table, 128 words")
    parser.add_argument("--model-dir", default=MODEL_DIRECTORY,
                        help="model folder of the source copy (default: %(default)s)")
    arguments = parser.parse_args()

    print(f"Reading {arguments.table}")
    table = read_table(arguments.table)
    np, model, width = load_model(arguments.model_dir)
    print(f"Model of {arguments.model_dir}, EVALUATOR_WIDTH = {width}, segments a slot "
          + ",".join(map(str, model.SEGMENT_MAP)))

    failed = False
    for curve, name in enumerate(CURVE_NAMES):
        print(f"Evaluating {name} at all {model.RESULT_ONE} inputs")
        error, address = curve_errors(np, model, table, curve, width)
        worst = int(np.argmax(error))
        counts = [int((error > limit).sum()) for limit in range(3)]
        print(f"{name}: largest error {int(error[worst])} ULP at X = {worst:05X} (word {int(address[worst])}), "
              f"{counts[0]} X above 0 ULP, {counts[1]} above 1 ULP, {counts[2]} above 2 ULP")
        over = error > LIMIT_ULP
        if over.any():
            words = sorted(set(int(word) for word in address[over]))
            print(f"FAIL: {name}: {int(over.sum())} X more than {LIMIT_ULP} ULP off, in words "
                  + ", ".join(map(str, words)))
            failed = True
    if failed:
        sys.exit(1)
    print(f"PASS: every input of both curves lies within {LIMIT_ULP} ULP")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
