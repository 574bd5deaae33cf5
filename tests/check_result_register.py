#!/usr/bin/env python3
"""Result register check"""

import re
import sys

RESULT_BITS = 81
STATUS_BITS = 3
CHANNELS = 3
DX_COPIES = ("u_index.dx", "u_evaluator.captured_dx", "u_evaluator.quadratic_dx", "u_evaluator.slope_dx")


def instances(text):
    # Map each instance name to its pin connections
    found = {}
    pattern = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        found[match.group(2)] = (match.group(1), pins)
    return found


def loads(text, net):
    # Count the pins that a net reaches, its driver included
    return len(re.findall(r"\(" + re.escape(net) + r"\)", text))


def check_dx_low(text, cells):
    """Count the failures among the two low dx bits of every channel and their three copies.

    After the curve accuracy revision dx has at most 15 significant bits, so these flip-flops stay on their
    chains while the index register's two low D pins are tied low."""
    failures = 0
    ties = {pins.get("L", "").strip() for cell, pins in cells.values() if cell.startswith("TIELO")}
    for channel in range(CHANNELS):
        prefix = f"g_channel[{channel}].u_channel."
        for copy in DX_COPIES:
            for bit in (0, 1):
                name = f"{prefix}{copy}[{bit}]"
                matches = [key for key in cells if key.startswith(name + "$")]
                if len(matches) != 1:
                    print(f"FAIL: {name} has {len(matches)} flip-flops")
                    failures += 1
                    continue
                cell, pins = cells[matches[0]]
                if copy == "u_index.dx" and pins.get("D", "").strip() not in ties:
                    print(f"FAIL: D of {name} ({cell}) is not tied low")
                    failures += 1
    print(f"Checked {CHANNELS * len(DX_COPIES) * 2} flip-flops of dx[1:0] and their copies, "
          f"and the ties of the index register's {CHANNELS * 2} low D pins")
    return failures


def main():
    arguments = sys.argv[1:]
    dx_low = "--dx-low-tied" in arguments
    arguments = [argument for argument in arguments if argument != "--dx-low-tied"]
    if len(arguments) != 1:
        print("usage: check_result_register.py [--dx-low-tied] NETLIST")
        return 2
    path = arguments[0]
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL: cannot read {path}: {error}")
        return 1
    print(f"Reading {path}")
    cells = instances(text)
    failures = 0

    # Check each bit of the full-width matrix result and each flag
    names = [f"u_matrix.result[{bit}]" for bit in range(RESULT_BITS)]
    names += [f"u_config.config_status[{bit}]" for bit in range(STATUS_BITS)]
    for name in names:
        matches = [key for key in cells if key.startswith(name + "$")]
        if len(matches) != 1:
            print(f"FAIL: {name} has {len(matches)} flip-flops")
            failures += 1
            continue
        cell, pins = cells[matches[0]]
        output = pins.get("QN", pins.get("Q", "")).strip()
        if not output or loads(text, output) < 2:
            print(f"FAIL: {name} ({cell}) drives nothing")
            failures += 1
    print(f"Checked {len(names)} register bits: {RESULT_BITS} of the matrix result, {STATUS_BITS} flags")
    if dx_low:
        failures += check_dx_low(text, cells)
    if failures:
        print(f"Result register check: {failures} failed")
        return 1
    print("Result register check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
