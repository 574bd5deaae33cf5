#!/usr/bin/env python3
"""Write a copy of a top's DEF with the places of two texel pins swapped, which the pin order check must fail."""

import re
import sys

FIRST, SECOND = "tex_data[0]", "tex_data[1]"


def main():
    source, target = sys.argv[1:]
    lines = open(source).read().split("\n")
    places = {}
    current = None
    for index, line in enumerate(lines):
        match = re.match(r"\s*- (\S+) ", line)
        if match:
            current = match.group(1)
        if current in (FIRST, SECOND) and re.search(r"\+ (PLACED|FIXED) \(", line):
            places[current] = index
    if len(places) != 2:
        sys.exit(f"no placement lines for {FIRST} and {SECOND}")
    first, second = places[FIRST], places[SECOND]
    lines[first], lines[second] = lines[second], lines[first]
    open(target, "w").write("\n".join(lines))
    print(f"Swapped the places of {FIRST} and {SECOND}")


if __name__ == "__main__":
    main()
