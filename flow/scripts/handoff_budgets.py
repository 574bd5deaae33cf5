#!/usr/bin/env python3
"""Partition budget table of the specification, as CSV"""

import argparse
import csv
import re
import sys

def is_underline(line):
    return re.fullmatch(r"-{3,}|~{3,}|={3,}", line.strip()) is not None


def table_rows(lines, section):
    # Find the section, then the first list table before the next title
    start = None
    for number, line in enumerate(lines[:-1]):
        if line.strip() == section and is_underline(lines[number + 1]):
            start = number + 2
            break
    if start is None:
        sys.exit(f"no section '{section}' in the specification")
    table = None
    for number in range(start, len(lines)):
        if lines[number].startswith(".. list-table::"):
            table = number
            break
        if number + 1 < len(lines) and is_underline(lines[number + 1]):
            break
    if table is None:
        sys.exit(f"no list table in the section '{section}'")

    # Read rows and cells until the indentation ends, joining wrapped cell lines
    rows = []
    header_rows = 0
    for line in lines[table + 1:]:
        if line.strip() and not line.startswith("   "):
            break
        option = re.match(r"\s+:header-rows:\s*(\d+)", line)
        if option:
            header_rows = int(option.group(1))
        elif re.match(r"   \* - ", line):
            rows.append([line[7:].strip()])
        elif re.match(r"     - ", line):
            rows[-1].append(line[7:].strip())
        elif line.strip() and rows and not line.strip().startswith(":"):
            rows[-1][-1] += " " + line.strip()
    if not rows or header_rows != 1:
        sys.exit(f"the table of '{section}' has no rows or not one header row")
    if any(len(row) != len(rows[0]) for row in rows):
        sys.exit(f"the rows of the table of '{section}' differ in length")
    return rows[0], rows[1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--section", default="Partition budgets")
    parser.add_argument("specification")
    parser.add_argument("partition")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.specification, encoding="utf-8") as source:
        header, rows = table_rows(source.read().splitlines(), arguments.section)
    print(f"Budget table: {len(rows)} rows in '{arguments.section}' of {arguments.specification}")

    # Keep the rows whose ports cell names the partition first
    kept = [row for row in rows if row[0].split()[0] == arguments.partition]
    if not kept:
        sys.exit(f"no row of the budget table names the partition {arguments.partition}")
    with open(arguments.output, "w", newline="", encoding="utf-8") as output:
        writer = csv.writer(output, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(kept)
    for row in kept:
        print(f"Budget of {arguments.partition}: {' | '.join(row)}")


if __name__ == "__main__":
    main()
