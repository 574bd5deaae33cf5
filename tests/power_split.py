#!/usr/bin/env python3
"""Sign-off power split"""

import argparse
import csv
import datetime
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOLERANCE_MW = 0.1
ROW_TOLERANCE_W = 1e-9
INSTANCE_TOLERANCE_MW = 0.001
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SRAM = "fakeram7_128x64"
RAILS = ("VDD", "VSS")


class SplitError(Exception):
    pass


def read_json(path):
    if not path.is_file():
        raise SplitError(f"{path}: missing")
    with open(path) as handle:
        return json.load(handle)


def run_label(path):
    # Name the run by its report's write time and digest
    stamp = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    digest = hashlib.sha256(path.read_bytes()).hexdigest()[:8]
    return stamp.strftime("%Y-%m-%d %H:%M UTC"), digest


def figure(report, name, path):
    try:
        return float(report["figures"][name])
    except (KeyError, TypeError, ValueError):
        raise SplitError(f"{path}: no figure {name}")


def read_instances(path):
    if not path.is_file():
        raise SplitError(f"{path}: missing")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise SplitError(f"{path}: empty")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise SplitError(f"{path}: missing column {', '.join(missing)} (header: {' '.join(header)})")
        index = {name: header.index(name) for name in COLUMNS}
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                raise SplitError(f"{path}:{number}: unparsed line, {len(fields)} fields for {len(header)} columns")
            try:
                internal, switching, leakage, total = (float(fields[index[name]]) for name in COLUMNS[2:])
            except ValueError:
                raise SplitError(f"{path}:{number}: unparsed line, {' '.join(fields)}")
            if abs(internal + switching + leakage - total) > ROW_TOLERANCE_W:
                raise SplitError(f"{path}:{number}: total_w is not internal_w + switching_w + leakage_w")
            rows.append((fields[index["instance"]], fields[index["cell"]], total))
    if not rows:
        raise SplitError(f"{path}: no instances")
    return rows


def stated_figures(level):
    # Follow the level's includes, the level's own file taking precedence
    top = ROOT / "signoff" / f"{level}.toml"
    pending = [top]
    found = None
    while pending:
        path = pending.pop(0)
        if not path.is_file():
            raise SplitError(f"{path}: missing")
        with open(path, "rb") as handle:
            settings = tomllib.load(handle)
        if found is None and "macro_mw" in settings.get("power", {}):
            found = (dict(settings["power"]["macro_mw"]), path.relative_to(ROOT))
        include = settings.get("include", [])
        pending.extend(ROOT / name for name in ([include] if isinstance(include, str) else include))
    return found if found else ({}, None)


def drop_watts(path):
    if not path.is_file():
        raise SplitError(f"{path}: missing")
    text = path.read_text()
    match = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
    if not match:
        raise SplitError(f"{path}: no instance power list")
    pairs = re.findall(r'"((?:[^"\\]|\\.)*)" "([^"]*)"', match.group(1))
    if not pairs:
        raise SplitError(f"{path}: unparsed instance power list")
    try:
        return {name.replace("\\", ""): float(value) for name, value in pairs}
    except ValueError as error:
        raise SplitError(f"{path}: unparsed instance power, {error}")


def partition_levels(report, path):
    levels = {}
    for item in report.get("checks", {}).get("levels", {}).get("items", []):
        match = re.match(r"(?:\S*/)?signoff/([^/\s]+)/report\.json says", item.get("text", ""))
        if not match:
            raise SplitError(f"{path}: unparsed levels item {item}")
        levels[item["name"]] = match.group(1)
    return levels


def partition_notes(report):
    notes = {}
    for note in report.get("checks", {}).get("power", {}).get("notes", []):
        match = re.match(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
        if match:
            notes[match.group(1)] = match.group(2)
    return notes


def split(level, signoff, done):
    if level in done:
        return done[level]
    base = signoff / level
    report_path = base / "report.json"
    report = read_json(report_path)
    when, digest = run_label(report_path)
    print(f"{level}: reading {report_path}, power/instances.tsv, ir/*.tcl")
    total = figure(report, "power_mw", report_path)
    liberty_figures = sum(figure(report, f"{name}_power_mw", report_path) for name in ("internal", "switching", "leakage"))
    macro_figure = figure(report, "macro_power_mw", report_path)
    stated, stated_file = stated_figures(level)
    partitions = partition_levels(report, report_path)
    notes = partition_notes(report)

    # Sort each instance into standard cells, SRAMs and partitions
    cells = 0.0
    srams = {}
    partition_liberty = 0.0
    partition_power = 0.0
    partition_count = {}
    partition_instances = {}
    for instance, cell, watts in read_instances(base / "power" / "instances.tsv"):
        if STANDARD_CELL.search(cell):
            cells += watts * 1e3
        elif cell == SRAM or cell in stated:
            srams[instance] = (cell, watts * 1e3)
        elif cell in partitions:
            inner = split(partitions[cell], signoff, done)
            partition_liberty += watts * 1e3
            partition_power += inner["total"]
            partition_count[cell] = partition_count.get(cell, 0) + 1
            partition_instances[instance] = inner["total"]
        else:
            raise SplitError(f"{base}/power/instances.tsv: {instance} has cell {cell}, neither a standard cell, an SRAM nor a partition")

    # Check each partition figure against the one the top's run noted
    for cell, count in partition_count.items():
        inner = done[partitions[cell]]
        if cell not in notes:
            raise SplitError(f"{report_path}: no power note for the partition {cell}")
        noted = notes[cell]
        decimals = len(noted.split(".")[1]) if "." in noted else 0
        if abs(inner["total"] - float(noted)) > 0.5 * 10 ** -decimals + 1e-9:
            raise SplitError(f"{report_path}: counts {cell} at {noted} mW, but {partitions[cell]}'s report now says {inner['total']:.4f} mW")

    sram_liberty = sum(watts for _, watts in srams.values())
    sram_stated = sum(stated.get(cell, 0.0) for cell, _ in srams.values())
    per_sram = [watts + stated.get(cell, 0.0) for cell, watts in srams.values()]
    parts = cells + sram_liberty + sram_stated + partition_liberty + partition_power

    # Check the parts against the report's own figures
    problems = []
    if abs(parts - total) > TOLERANCE_MW:
        problems.append(f"parts {parts:.3f} mW against power_mw {total:.3f} mW")
    if abs(cells + sram_liberty + partition_liberty - liberty_figures) > TOLERANCE_MW:
        problems.append(f"Liberty power {cells + sram_liberty + partition_liberty:.3f} mW against internal + switching + leakage {liberty_figures:.3f} mW")
    if abs(sram_liberty + sram_stated + partition_liberty + partition_power - macro_figure) > TOLERANCE_MW:
        problems.append(f"macros {sram_liberty + sram_stated + partition_liberty + partition_power:.3f} mW against macro_power_mw {macro_figure:.3f} mW")

    # Check what the drop analysis takes for each SRAM and partition
    drop_sram = []
    for rail in RAILS:
        tcl = base / "ir" / f"{rail}.tcl"
        watts = drop_watts(tcl)
        rail_total = sum(watts.values()) * 1e3
        if abs(rail_total - total) > TOLERANCE_MW:
            problems.append(f"{rail} drop analysis takes {rail_total:.3f} mW against power_mw {total:.3f} mW")
        expected = {name: cell_watts + stated.get(cell, 0.0) for name, (cell, cell_watts) in srams.items()}
        expected.update(partition_instances)
        for name, value in expected.items():
            if name not in watts:
                raise SplitError(f"{tcl}: no power for {name}")
            if abs(watts[name] * 1e3 - value) > INSTANCE_TOLERANCE_MW:
                problems.append(f"{rail} drop analysis takes {name} at {watts[name] * 1e3:.3f} mW, not {value:.3f} mW")
            if name in srams:
                drop_sram.append(watts[name] * 1e3)

    if partition_count:
        inner = [done[partitions[cell]] for cell in partition_count]
        per_sram = [value for entry in inner for value in entry["per_sram"]]
        drop_sram = [value for entry in inner for value in entry["drop_sram"]]
    result = {
        "level": level,
        "run": when,
        "digest": digest,
        "total": total,
        "cells": cells,
        "sram_count": len(srams),
        "sram_liberty": sram_liberty,
        "sram_stated": sram_stated,
        "stated_each": sorted(set(stated.get(cell, 0.0) for cell, _ in srams.values())),
        "stated_file": stated_file,
        "partition_liberty": partition_liberty,
        "partition_power": partition_power,
        "partitions": ", ".join(f"{count} x {partitions[cell]}" for cell, count in sorted(partition_count.items())),
        "per_sram": per_sram,
        "drop_sram": drop_sram,
        "parts": parts,
        "problems": problems,
    }
    status = "adds up" if not problems else "; ".join(problems)
    source = f", stated figure from {stated_file}" if stated_file else ""
    print(f"{level}: {len(srams)} SRAMs, {sum(partition_count.values())} partitions{source}, parts {parts:.3f} mW, sign-off {total:.3f} mW, {status}")
    done[level] = result
    return result


def spread(values):
    if not values:
        return "-"
    low, high = min(values), max(values)
    return f"{low:.2f}" if round(low, 2) == round(high, 2) else f"{low:.2f}-{high:.2f}"


def rows(results):
    for entry in results:
        stated = "-" if not entry["sram_count"] else f"{entry['sram_stated']:.3f} ({entry['sram_count']} x {spread(entry['stated_each'])})"
        partitions = "-" if not entry["partitions"] else f"{entry['partition_power']:.3f} ({entry['partitions']})"
        yield (entry["level"], f"{entry['run']}, {entry['digest']}", f"{entry['total']:.3f}", f"{entry['cells']:.3f}",
               f"{entry['sram_liberty']:.3f}" if entry["sram_count"] else "-", stated,
               f"{entry['partition_liberty']:.3f}" if entry["partitions"] else "-", partitions,
               spread(entry["per_sram"]), spread(entry["drop_sram"]))


HEADINGS = ("Level", "Run (report.json written, digest)", "Sign-off total", "Cells", "SRAMs, Liberty", "SRAMs, stated",
            "Partitions, Liberty", "Partitions, own reports", "Per SRAM", "Per SRAM in drop analysis")


def print_text(results):
    table = [HEADINGS] + list(rows(results))
    widths = [max(len(line[i]) for line in table) for i in range(len(HEADINGS))]
    for line in table:
        print("  ".join(field.ljust(width) for field, width in zip(line, widths)).rstrip())


def print_rst(results):
    print(".. list-table:: Generated by ``python3 tests/power_split.py --rst``")
    print("   :header-rows: 1")
    print()
    for line in [HEADINGS] + list(rows(results)):
        for i, field in enumerate(line):
            print(f"   {'*' if i == 0 else ' '} - {field}")


def main():
    parser = argparse.ArgumentParser(description="Split each level's sign-off power into cells, SRAMs and partitions (mW)")
    parser.add_argument("levels", nargs="*")
    parser.add_argument("--signoff-dir", type=Path, default=ROOT / "build" / "signoff")
    parser.add_argument("--rst", action="store_true", help="print the table as an RST list-table")
    arguments = parser.parse_args()
    signoff = arguments.signoff_dir

    # Take every level that sign-off ran when none is named
    levels = arguments.levels
    if not levels:
        if not signoff.is_dir():
            print(f"FAIL: {signoff}: missing")
            return 1
        levels = sorted(path.name for path in signoff.iterdir() if path.is_dir())
        if not levels:
            print(f"FAIL: {signoff}: no levels")
            return 1

    results = []
    done = {}
    try:
        for level in levels:
            results.append(split(level, signoff, done))
    except (SplitError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {error}")
        return 1

    print()
    print("Power in mW at SS on each level's workload run")
    if arguments.rst:
        print_rst(results)
    else:
        print_text(results)
    print()
    failed = [entry for entry in results if entry["problems"]]
    for entry in failed:
        for problem in entry["problems"]:
            print(f"FAIL: {entry['level']}: {problem}")
    if failed:
        print(f"Power split: {len(failed)} of {len(results)} levels do not add up")
        return 1
    print(f"Power split: {len(results)} levels add up within {TOLERANCE_MW} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
