#!/usr/bin/env python3
"""Compare the outline and pins of two LEF views of one block."""

import re
import sys


def read_view(path):
    """Return the macro's size and its pins in file order, each with direction, use and shapes."""
    size = None
    pins = []
    current = None
    layer = None
    with open(path) as view:
        for number, line in enumerate(view, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = " ".join(words[1:4])
            elif words[0] == "PIN":
                current = {"name": words[1], "direction": None, "use": None, "shapes": []}
                pins.append(current)
            elif current is not None and words[0] == "END" and len(words) > 1 and words[1] == current["name"]:
                current = None
            elif current is not None and words[0] == "DIRECTION":
                current["direction"] = words[1]
            elif current is not None and words[0] == "USE":
                current["use"] = words[1]
            elif current is not None and words[0] == "LAYER":
                layer = words[1]
            elif current is not None and words[0] == "RECT":
                if not re.fullmatch(r"RECT( -?[\d.]+){4} ;", " ".join(words)):
                    sys.exit(f"FAIL: {path}:{number}: unparsed pin shape: {line.strip()}")
                current["shapes"].append((layer, tuple(words[1:5])))
    if size is None:
        sys.exit(f"FAIL: {path}: no SIZE line")
    if not pins:
        sys.exit(f"FAIL: {path}: no pins")
    return size, pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_lef.py CLOSED.lef REVISED.lef")
    closed_path, revised_path = sys.argv[1:]
    closed_size, closed_pins = read_view(closed_path)
    revised_size, revised_pins = read_view(revised_path)
    print(f"Comparing {revised_path} with {closed_path}: {len(closed_pins)} pins")

    failures = []
    if closed_size != revised_size:
        failures.append(f"outline {revised_size} differs from {closed_size}")
    closed_names = [pin["name"] for pin in closed_pins]
    revised_names = [pin["name"] for pin in revised_pins]
    if closed_names != revised_names:
        missing = sorted(set(closed_names) - set(revised_names))
        added = sorted(set(revised_names) - set(closed_names))
        failures.append(f"pin list or order differs (missing {missing[:5]}, added {added[:5]})")
    for closed, revised in zip(closed_pins, revised_pins):
        if closed != revised:
            failures.append(f"pin {closed['name']} differs in direction, use or shape")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS: outline {closed_size} and {len(closed_pins)} pins with equal shapes, in the same order")


if __name__ == "__main__":
    main()
