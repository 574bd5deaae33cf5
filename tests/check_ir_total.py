#!/usr/bin/env python3
"""Combined IR drop"""

import json
import re
import sys

LIMIT_PCT = 3.0


def drops(path):
    # Read each rail's worst drop from a sign-off report
    with open(path) as handle:
        report = json.load(handle)
    found = {}
    for item in report["checks"]["ir"]["items"]:
        match = re.match(r"drop/(\S+)$", item["name"])
        value = re.match(r"\s*([0-9.]+) %", item["text"])
        if not match or not value:
            raise ValueError(f"{path}: unparsed ir item {item['name']}: {item['text']}")
        found[match.group(1)] = float(value.group(1))
    if not found:
        raise ValueError(f"{path}: no ir items")
    return found


def main():
    if len(sys.argv) < 3:
        print("usage: check_ir_total.py TOP_REPORT PARTITION_REPORT...")
        return 2
    try:
        top = drops(sys.argv[1])
        partitions = {path: drops(path) for path in sys.argv[2:]}
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    failures = 0

    # Add the top's worst drop to the worst partition's, rail by rail
    for rail, top_drop in sorted(top.items()):
        worst = 0.0
        worst_path = ""
        for path, rails in partitions.items():
            if rail not in rails:
                print(f"FAIL: {path} has no drop for {rail}")
                failures += 1
                continue
            if rails[rail] > worst:
                worst = rails[rail]
                worst_path = path
        total = top_drop + worst
        verdict = "ok" if total <= LIMIT_PCT else "over"
        print(f"{rail}: top {top_drop:.3f}% + partition {worst:.3f}% ({worst_path}) = {total:.3f}%, limit {LIMIT_PCT}%, {verdict}")
        if total > LIMIT_PCT:
            failures += 1
    if failures:
        print(f"Combined IR drop: {failures} failed")
        return 1
    print("Combined IR drop: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
