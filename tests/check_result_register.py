#!/usr/bin/env python3
"""Result register check"""

import re
import sys

RESULT_BITS = 81
STATUS_BITS = 3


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


def main():
    if len(sys.argv) != 2:
        print("usage: check_result_register.py NETLIST")
        return 2
    path = sys.argv[1]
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
    if failures:
        print(f"Result register check: {failures} failed")
        return 1
    print("Result register check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
