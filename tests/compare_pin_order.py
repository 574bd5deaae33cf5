#!/usr/bin/env python3
"""Compare the pin edges and the pin order along each edge of two DEF layouts of one top."""

import re
import sys


def read_pins(path):
    """Return the die box and each signal pin's edge and position along that edge."""
    die = None
    pins = {}
    in_pins = False
    statement = []
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = re.findall(r"-?\d+", line)
                if len(numbers) != 4:
                    sys.exit(f"FAIL: {path}:{number}: unparsed die area: {line.strip()}")
                die = tuple(int(value) for value in numbers)
            elif words[0] == "PINS":
                in_pins = True
            elif in_pins and words[:2] == ["END", "PINS"]:
                in_pins = False
            elif in_pins:
                statement.extend(words)
                if statement[-1] == ";":
                    add_pin(path, statement, pins)
                    statement = []
    if die is None:
        sys.exit(f"FAIL: {path}: no DIEAREA line")
    if not pins:
        sys.exit(f"FAIL: {path}: no signal pins")
    return die, {name: edge_of(path, name, point, die) for name, point in pins.items()}


def add_pin(path, words, pins):
    """Record the placed point of one signal pin statement."""
    if words[0] != "-":
        sys.exit(f"FAIL: {path}: unparsed pin statement: {' '.join(words[:8])}")
    name = words[1]
    if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
        return
    for keyword in ("PLACED", "FIXED"):
        if keyword in words:
            index = words.index(keyword)
            if words[index + 1] != "(" or words[index + 4] != ")":
                sys.exit(f"FAIL: {path}: unparsed placement of pin {name}")
            pins[name] = (int(words[index + 2]), int(words[index + 3]))
            return
    sys.exit(f"FAIL: {path}: pin {name} is not placed")


def edge_of(path, name, point, die):
    """Name the edge that a pin sits on, with its position along the edge from the lower or left corner."""
    x, y = point
    x0, y0, x1, y1 = die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    edge = min(distances, key=distances.get)
    if distances[edge] > 1000:
        sys.exit(f"FAIL: {path}: pin {name} at ({x}, {y}) lies on no edge")
    return edge, (y if edge in ("west", "east") else x)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_pin_order.py REFERENCE.def LAYOUT.def")
    reference_path, layout_path = sys.argv[1:]
    reference_die, reference = read_pins(reference_path)
    layout_die, layout = read_pins(layout_path)
    print(f"Comparing the pins of {layout_path} with {reference_path}: {len(reference)} signal pins")
    print(f"Outline: {reference_die} and {layout_die}, {'the same' if reference_die == layout_die else 'different'}")
    failures = 0
    for name in sorted(set(reference) ^ set(layout)):
        print(f"FAIL: pin {name} is in only one layout")
        failures += 1
    for edge in ("north", "south", "west", "east"):
        names = [name for name in reference if name in layout and reference[name][0] == edge]
        moved = [name for name in names if layout[name][0] != edge]
        for name in moved:
            print(f"FAIL: pin {name} moved from the {edge} edge to the {layout[name][0]} edge")
            failures += 1
        kept = [name for name in names if name not in moved]
        reference_order = sorted(kept, key=lambda name: reference[name][1])
        layout_order = sorted(kept, key=lambda name: layout[name][1])
        for index, (expected, found) in enumerate(zip(reference_order, layout_order)):
            if expected != found:
                print(f"FAIL: {edge} edge, place {index}: {found} where {expected} stands in the reference")
                failures += 1
                break
        print(f"Pins: {len(kept)} on the {edge} edge, order {'kept' if reference_order == layout_order else 'changed'}")
    if failures:
        print(f"Pin order: {failures} failed")
        sys.exit(1)
    print("Pin order: passed")


if __name__ == "__main__":
    main()
