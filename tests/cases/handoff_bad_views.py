#!/usr/bin/env python3
"""Damaged copy of the lane's hand-off views"""

import os
import re
import sys
from pathlib import Path


def replace_once(path, pattern, replacement):
    text = path.read_text()
    damaged, count = re.subn(pattern, replacement, text, count=1, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"{path}: no match for {pattern}")
    path.write_text(damaged)


def main():
    folder = Path(sys.argv[1])

    # Rename a port in the functional constraints
    replace_once(folder / "lane_func.sdc", r"(set_input_delay .*\{)texel_valid ", r"\1texel_valid_renamed ")
    print("lane_func.sdc: texel_valid renamed to texel_valid_renamed in its input delay")

    # Cut the closing bracket off the last line of the shift constraints
    replace_once(folder / "lane_shift.sdc", r"\]\n*\Z", "\n")
    print("lane_shift.sdc: last line cut short")

    # Name a clock that does not exist in the budgets
    replace_once(folder / "lane_budget.sdc", r"(set_clock_uncertainty .*)\[get_clocks clk\]", r"\1[get_clocks core_clock]")
    print("lane_budget.sdc: clock uncertainty on core_clock")

    # Rename the first net of the parasitics' name map
    replace_once(folder / "lane.spef", r"^(\*NAME_MAP\n\*\d+ \S+)", r"\1_renamed")
    print("lane.spef: first net of the name map renamed")

    # Cut the database and the GDS to half their length
    for name in ("lane.odb", "lane.gds"):
        path = folder / name
        size = path.stat().st_size
        os.truncate(path, size // 2)
        print(f"{name}: cut from {size} to {size // 2} bytes")

    # Lose the typical Liberty view
    (folder / "lane_typical.lib").unlink()
    print("lane_typical.lib: removed")


if __name__ == "__main__":
    main()
