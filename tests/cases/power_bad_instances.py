#!/usr/bin/env python3
"""Damaged power table"""

import shutil
import sys
from pathlib import Path

DROPPED = "leakage_w"


def main():
    if len(sys.argv) != 4:
        print("usage: power_bad_instances.py SIGNOFF_DIR LEVEL OUTPUT_DIR")
        return 2
    source = Path(sys.argv[1]) / sys.argv[2]
    target = Path(sys.argv[3]) / sys.argv[2]

    # Copy the files that the power split reads
    for name in ("report.json", "ir/VDD.tcl", "ir/VSS.tcl"):
        (target / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source / name, target / name)
        print(f"copied {source / name}")

    # Drop one column from every line of the instance table
    (target / "power").mkdir(parents=True, exist_ok=True)
    lines = (source / "power" / "instances.tsv").read_text().splitlines()
    column = lines[0].split("\t").index(DROPPED)
    with open(target / "power" / "instances.tsv", "w") as handle:
        for line in lines:
            fields = line.split("\t")
            del fields[column]
            handle.write("\t".join(fields) + "\n")
    print(f"wrote {target / 'power' / 'instances.tsv'} without {DROPPED}, {len(lines) - 1} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
