#!/usr/bin/env python3
# Netlist with a clock gate off scan enable

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# Tie the test enable of the first clock gate with a live enable low, so that its registers stop in shift
for match in re.finditer(r"ICGx\w+\s+(\S+)\s*\((.*?)\);", text, flags=re.S):
    pins = match.group(2)
    if ".ENA(1'b1)" in pins.replace(" ", ""):
        continue
    broken = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", pins)
    text = text[:match.start(2)] + broken + text[match.end(2):]
    print(f"Scan fault: clock gate {match.group(1)} has its test enable tied low")
    break
else:
    sys.exit("Scan fault: no clock gate found")

with open(target, "w") as handle:
    handle.write(text)
