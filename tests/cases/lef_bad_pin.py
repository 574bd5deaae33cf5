#!/usr/bin/env python3
"""Move the first pin shape of a LEF view by 0.144 um, a deliberate test fault."""

import sys

source, damaged = sys.argv[1:]
moved = False
with open(source) as view, open(damaged, "w") as out:
    for line in view:
        words = line.split()
        if not moved and words and words[0] == "RECT":
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            line = f"        RECT  {x0 + 0.144:.3f} {y0} {x1 + 0.144:.3f} {y1} ;\n"
            moved = True
        out.write(line)
if not moved:
    sys.exit("no pin shape found")
