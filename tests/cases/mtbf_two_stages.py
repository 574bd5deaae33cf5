#!/usr/bin/env python3
"""Damaged stage report: the lengthened synchronizer's last stage taken out"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines()
stages = max(int(match.group(1)) for line in lines if (match := re.match(r"^Request synchronizer \S+: (\d+) stages", line)))
damaged = []
for line in lines:
    match = re.match(r"^(Request synchronizer \S+: )(\d+) stages, (.*)$", line)
    if match:
        cells = match.group(3).split()[:-1]
        line = f"{match.group(1)}{len(cells)} stages, {' '.join(cells)}"
    elif line.startswith(f"Request stage {stages} "):
        continue
    damaged.append(line)
open(target, "w").write("\n".join(damaged) + "\n")
print(f"Wrote {target} with {stages - 1} stages")
