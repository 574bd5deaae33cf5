#!/usr/bin/env python3
# Top parasitics with heavy wiring

import sys

FACTOR = 3.0
source, target = sys.argv[1], sys.argv[2]

# Scale every capacitance of the top's nets, as a detour of every route would
section = None
scaled = 0
with open(source) as inputs, open(target, "w") as outputs:
    for line in inputs:
        if line.startswith("*"):
            section = line.split()[0]
        elif section == "*CAP":
            fields = line.split()
            if len(fields) >= 3:
                fields[-1] = f"{float(fields[-1]) * FACTOR:g}"
                line = " ".join(fields) + "\n"
                scaled += 1
        outputs.write(line)
print(f"Timing fault: {scaled} capacitances of the top scaled by {FACTOR:g}")
