#!/usr/bin/env python3
"""Request synchronizer MTBF from routed resolution times and measured flip-flop figures"""

import argparse
import math
import re
import sys

SECONDS_PER_YEAR = 365.25 * 24 * 3600

STAGE_LIST = re.compile(r"^Request synchronizer (SS|FF): (\d+) stages, (.+)$")
STAGE_SLACK = re.compile(r"^Request stage (\d+) (SS|FF): (setup|hold) slack (-?[\d.]+) ps into (\S+)$")
OTHER_LINE = re.compile(r"^Request (loads|copy gate) (SS|FF): (setup|hold) slack (-?[\d.]+) ps into (\S+)$")
CROSSING_LINE = re.compile(r"^Request crossing (request|acknowledge) (SS|FF): arrival (-?[\d.]+) ps, slack (-?[\d.]+) ps into (\S+)$")
FLOP_LINE = re.compile(r"^flop (\S+) tau_ps=([\d.]+) window_ps=([\d.eE+-]+) edge=(rise|fall)$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Read the characterized flip-flops: cell name to (tau, window) in seconds
def read_flops(path):
    flops = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        match = FLOP_LINE.match(line)
        if match:
            flops[match.group(1)] = (float(match.group(2)) * 1e-12, float(match.group(3)) * 1e-12)
    if not flops:
        fail(f"{path} holds no flop line")
    return flops


# Read one design's stage report: cells of the stages, each stage's SS setup slack in seconds, and the SS
# slack of the two crossing paths in seconds
def read_stages(path):
    cells = None
    slack = {}
    crossing = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        match = STAGE_LIST.match(line)
        if match:
            if match.group(1) == "SS":
                cells = [item.rsplit("/", 1)[1] for item in match.group(3).split()]
                if len(cells) != int(match.group(2)):
                    fail(f"{path}: stage count {match.group(2)} against {len(cells)} cells")
            continue
        match = STAGE_SLACK.match(line)
        if match:
            if match.group(2) == "SS" and match.group(3) == "setup":
                slack[int(match.group(1))] = float(match.group(4)) * 1e-12
            continue
        if OTHER_LINE.match(line):
            continue
        match = CROSSING_LINE.match(line)
        if match:
            if match.group(2) == "SS":
                crossing[match.group(1)] = float(match.group(4)) * 1e-12
            continue
        fail(f"{path}: unparsed line: {line}")
    if cells is None:
        fail(f"{path}: no stage list at SS")
    missing = [stage for stage in range(2, len(cells) + 1) if stage not in slack]
    if missing:
        fail(f"{path}: no SS setup slack into stage {', '.join(map(str, missing))}")
    if sorted(crossing) != ["acknowledge", "request"]:
        fail(f"{path}: no SS slack of both crossing paths")
    return cells, [slack[stage] for stage in range(2, len(cells) + 1)], crossing


# Return the characterized figures of a stage's cell, by its threshold flavor
def flop_figures(flops, cell):
    flavor = cell.rsplit("_", 1)[1]
    for name, figures in flops.items():
        if name.rsplit("_", 1)[1] == flavor:
            return name, figures
    fail(f"no characterized flip-flop of flavor {flavor} for {cell}")


def years(exponent, window, clock_hz, data_hz, samplers):
    return math.exp(exponent) / (window * clock_hz * data_hz * samplers) / SECONDS_PER_YEAR


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flops", required=True)
    parser.add_argument("--data-mhz", type=float, required=True)
    parser.add_argument("--samplers", type=int, required=True)
    parser.add_argument("--target-years", type=float, required=True)
    parser.add_argument("--tau-factor", type=float, required=True)
    parser.add_argument("--config-period-ps", type=float, required=True)
    parser.add_argument("--design", action="append", required=True,
                        help="NAME:STAGE_REPORT:CLOCK_PERIOD_PS, or with :required where the target must be met")
    arguments = parser.parse_args()

    flops = read_flops(arguments.flops)
    data_hz = arguments.data_mhz * 1e6
    print(f"Request synchronizer MTBF at {arguments.data_mhz:g} MHz of request edges, "
          f"{arguments.samplers} samplers a chip, target {arguments.target_years:g} years at "
          f"{arguments.tau_factor:g} x tau")
    missed = []
    for entry in arguments.design:
        fields = entry.split(":")
        if len(fields) not in (3, 4) or (len(fields) == 4 and fields[3] != "required"):
            fail(f"bad design entry {entry}")
        name, report, period = fields[0], fields[1], float(fields[2])
        required = len(fields) == 4
        print(f"Reading {report} for {name}")
        cells, resolution, crossing = read_stages(report)
        clock_hz = 1e12 / period
        first_name, (_, window) = flop_figures(flops, cells[0])
        exponent = 0.0
        exponent_margin = 0.0
        for cell, time in zip(cells, resolution):
            _, (tau, _) = flop_figures(flops, cell)
            exponent += time / tau
            exponent_margin += time / (arguments.tau_factor * tau)
        sampler_years = years(exponent, window, clock_hz, data_hz, 1)
        chip_years = years(exponent, window, clock_hz, data_hz, arguments.samplers)
        chip_margin_years = years(exponent_margin, window, clock_hz, data_hz, arguments.samplers)
        verdict = "met" if chip_margin_years > arguments.target_years else "missed"
        times = " + ".join(f"{time * 1e12:.1f}" for time in resolution)
        print(f"MTBF {name}: {len(cells)} stages, resolution {times} ps, T_w of {first_name}, "
              f"sampler {sampler_years:.3g} years, chip {chip_years:.3g} years, "
              f"chip at {arguments.tau_factor:g} x tau {chip_margin_years:.3g} years, target {verdict}"
              f"{' (required)' if required else ''}")
        if required and verdict == "missed":
            missed.append(name)

        # Acknowledge in the fourth cfg_clk cycle: the request's stages, the decode and the acknowledge register
        # take stages + 2 core periods in the worst phase, and the two crossing paths take the rest of the period
        # bound that each meets with its slack
        period_s = period * 1e-12
        spent = sum(period_s - crossing[path] for path in ("request", "acknowledge"))
        margin = arguments.config_period_ps * 1e-12 - (len(cells) + 2) * period_s - spent
        print(f"Handshake {name}: {len(cells) + 2} core periods and {spent * 1e12:.1f} ps on the crossing paths, "
              f"margin {margin * 1e12:.1f} ps to the acknowledge in the fourth cfg_clk cycle")
        if required and margin <= 0:
            missed.append(f"{name} (handshake)")
    if missed:
        fail(f"MTBF target missed by {', '.join(missed)}")
    print("MTBF check: PASS")


if __name__ == "__main__":
    main()
