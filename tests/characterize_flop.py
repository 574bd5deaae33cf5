#!/usr/bin/env python3
"""Metastability resolution of the scan flip-flop."""

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys
import threading
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flop_deck  # noqa: E402

PROJECT_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLAVORS = ("R", "L")
FLOPS = {flavor: f"SDFHx1_ASAP7_75t_{flavor}" for flavor in FLAVORS}
INVERTERS = {flavor: f"INVx1_ASAP7_75t_{flavor}" for flavor in FLAVORS}
EDGES = ("rise", "fall")
SIDES = ("capture", "miss")
HALF = flop_deck.SUPPLY / 2
PROCESSES = 4
RUN_TIMEOUT = 1200

# Stimulus, times at the PWL sources
SLOPE = 30e-12
WIRE = 1e-15
CLOCK_EDGES = (80e-12, 240e-12, 400e-12)
SAMPLE_EDGE = CLOCK_EDGES[-1]
STOP = 1.6e-9
SETTLED = 0.1 * flop_deck.SUPPLY

# Accuracy. Gear integration damps the ringing of the extracted RC. abstol is raised to 10 pA because at the
# default 1 pA the supply current intermittently fails to converge and stops the run. A step cap of 0.1 ps
# instead of 0.25 ps moves clock to QN by under 0.3 ps.
OPTIONS = "reltol=1e-7 abstol=1e-11 method=gear"
MAX_STEP = 0.25e-12

# Search and sweep of the data-to-clock offset
BRACKET = (0.0, 100e-12)
RESOLUTION = 1e-18
SWEEP_DECADES = (-17, -10)
SWEEP_PER_DECADE = 4

# A side counts as metastable only with a log-linear stretch of three decades, a resolution constant above
# 1 ps and a rise of three constants above the clock-to-output far from the edge.
FIT_DECADES = 3.0
FIT_TOLERANCE = 0.1
MINIMUM_TAU = 1e-12
MINIMUM_RISE = 3.0

# FO4 chain
FO4_PERIOD = 800e-12
FO4_STOP = 800e-12

print_lock = threading.Lock()
slots = threading.BoundedSemaphore(PROCESSES)


class CharacterizationError(Exception):
    pass


def report(message):
    with print_lock:
        print(message, flush=True)


def simulate(directory, name, deck):
    """Run one deck in ngspice and return its waveform columns: time, then one per saved vector."""
    deck_path = os.path.join(directory, f"{name}.sp")
    result_path = os.path.join(directory, f"{name}.txt")
    log_path = os.path.join(directory, f"{name}.log")
    with open(deck_path, "w") as handle:
        handle.write(deck.replace("@RESULT@", result_path))
    if os.path.exists(result_path):
        os.remove(result_path)
    with slots:
        try:
            run = subprocess.run(["ngspice", "-b", deck_path], cwd=directory, capture_output=True, text=True,
                                 timeout=RUN_TIMEOUT)
        except FileNotFoundError:
            raise CharacterizationError("ngspice is not on PATH")
        except subprocess.TimeoutExpired:
            raise CharacterizationError(f"{name}: ngspice ran longer than {RUN_TIMEOUT} s")
    output = run.stdout + run.stderr
    with open(log_path, "w") as handle:
        handle.write(output)
    trouble = [line for line in output.splitlines()
               if re.search(r"error|too small|aborted|singular|cannot|not found", line, re.IGNORECASE)]
    if run.returncode != 0 or trouble:
        detail = trouble[0].strip() if trouble else f"exit code {run.returncode}"
        raise CharacterizationError(f"{name}: ngspice failed ({detail}), see {log_path}")
    try:
        table = np.loadtxt(result_path, ndmin=2)
    except (OSError, ValueError) as error:
        raise CharacterizationError(f"{name}: unparsed ngspice output {result_path}: {error}")
    stop = float(re.search(r"tran \S+ (\S+)", deck).group(1))
    if table.shape[0] < 100 or table.shape[1] % 2 or abs(table[-1, 0] - stop) > 1e-15:
        raise CharacterizationError(f"{name}: unparsed or cut short ngspice output {result_path}")
    os.remove(result_path)
    return table[:, 0], [table[:, k] for k in range(1, table.shape[1], 2)]


def crossings(times, values, level, direction):
    """Return the times at which values cross level upward (1) or downward (-1), linearly interpolated."""
    above = values >= level
    if direction > 0:
        index = np.nonzero(~above[:-1] & above[1:])[0]
    else:
        index = np.nonzero(above[:-1] & ~above[1:])[0]
    fraction = (level - values[index]) / (values[index + 1] - values[index])
    return times[index] + fraction * (times[index + 1] - times[index])


def first_after(moments, start, what):
    later = moments[moments > start]
    if later.size == 0:
        raise CharacterizationError(f"{what} has no crossing after {start * 1e12:g} ps")
    return later[0]


class Case:
    """One flop flavor sampling one data edge."""

    def __init__(self, flavor, edge, directory, libraries, options=OPTIONS, max_step=MAX_STEP):
        self.flavor = flavor
        self.options = options
        self.max_step = max_step
        self.flop = FLOPS[flavor]
        self.edge = edge
        self.label = f"{self.flop} {edge}"
        self.directory = directory
        self.libraries = libraries
        self.old_qn = 0.0 if edge == "fall" else flop_deck.SUPPLY
        self.offset = None
        self.pin_offset = None
        self.points = {side: [] for side in SIDES}
        self.excursion = {side: 0.0 for side in SIDES}
        self.fits = {}

    def run(self, name, offset):
        """Simulate the flop with the data edge offset before the sampling clock edge."""
        deck = flop_deck.flop_deck(self.flop, self.libraries, self.edge == "rise", CLOCK_EDGES,
                                   SAMPLE_EDGE - offset, SLOPE, WIRE, STOP, self.options, self.max_step, "@RESULT@")
        times, (clock, data, qn) = simulate(self.directory, f"{self.flavor}_{self.edge}_{name}", deck)
        where = f"{self.label} at offset {offset:.6e} s"
        data_direction = 1 if self.edge == "rise" else -1
        clock_edge = first_after(crossings(times, clock, HALF, 1), SAMPLE_EDGE, f"{where}: CLK")
        data_edge = first_after(crossings(times, data, HALF, data_direction), CLOCK_EDGES[0], f"{where}: D")

        # Check that QN held the old value before the edge and settled on a rail
        before = qn[np.searchsorted(times, clock_edge) - 1]
        if abs(before - self.old_qn) > SETTLED:
            raise CharacterizationError(f"{where}: QN is {before:.3f} V before the clock edge, not the old value")
        final = qn[-1]
        if min(final, flop_deck.SUPPLY - final) > SETTLED:
            raise CharacterizationError(f"{where}: QN is unresolved at {final:.3f} V at the end of the transient")

        # Take the last VDD/2 crossing of QN as its clock-to-output
        late = np.concatenate([crossings(times, qn, HALF, 1), crossings(times, qn, HALF, -1)])
        late = late[late > clock_edge]
        after = times > clock_edge
        return {
            "captured": abs(final - self.old_qn) > HALF,
            "clock_to_output": float(late.max() - clock_edge) if late.size else None,
            "pin_offset": clock_edge - data_edge,
            "excursion": float(np.abs(qn[after] - self.old_qn).max()),
            "clock_slew": slew(times, clock, 1, SAMPLE_EDGE, f"{where}: CLK"),
            "data_slew": slew(times, data, data_direction, CLOCK_EDGES[0], f"{where}: D"),
        }

    def bisect(self):
        """Find the offset at which the flop turns from keeping the old value to capturing the new one."""
        low, high = BRACKET
        low_run = self.run("bisect_low", low)
        high_run = self.run("bisect_high", high)
        report(f"{self.label}: offset {low * 1e12:g} ps {outcome(low_run)}, {high * 1e12:g} ps {outcome(high_run)}, "
               f"slew at the pins {high_run['clock_slew'] * 1e12:.1f} ps on CLK and "
               f"{high_run['data_slew'] * 1e12:.1f} ps on D")
        if low_run["captured"] or not high_run["captured"]:
            raise CharacterizationError(f"{self.label}: bisection does not bracket the switching point "
                                        f"between {low * 1e12:g} and {high * 1e12:g} ps")
        step = 0
        while high - low > RESOLUTION:
            step += 1
            middle = 0.5 * (low + high)
            result = self.run("bisect", middle)
            if result["captured"]:
                high = middle
            else:
                low = middle
            self.pin_offset = result["pin_offset"] + (0.5 * (low + high) - middle)
            report(f"{self.label}: bisection step {step}, offset {middle * 1e12:.9f} ps {outcome(result)}, "
                   f"bracket {high - low:.2e} s")
        self.offset = 0.5 * (low + high)

    def sweep_point(self, side, delta):
        offset = self.offset + delta if side == "capture" else self.offset - delta
        name = f"{side}_{-math.log10(delta):.2f}".replace(".", "p")
        result = self.run(name, offset)
        value = result["clock_to_output"]
        wrong = result["captured"] != (side == "capture")
        shown = f"{value * 1e12:.3f} ps" if value is not None else "no VDD/2 crossing"
        report(f"{self.label}: {side} side, delta {delta:.3g} s, clock to QN {shown}, "
               f"QN {result['excursion']:.3f} V off the old level{', on the wrong side (excluded)' if wrong else ''}")
        self.points[side].append((delta, value, wrong))
        if not wrong:
            self.excursion[side] = max(self.excursion[side], result["excursion"])


def outcome(result):
    return "captures" if result["captured"] else "keeps the old value"


def slew(times, values, direction, start, what):
    """Return the 10-90% transition time of the first edge after start."""
    middle = first_after(crossings(times, values, HALF, direction), start, what)
    low, high = 0.1 * flop_deck.SUPPLY, 0.9 * flop_deck.SUPPLY
    before = crossings(times, values, low if direction > 0 else high, direction)
    after = crossings(times, values, high if direction > 0 else low, direction)
    if not np.any(before < middle):
        raise CharacterizationError(f"{what} has no edge start before {middle * 1e12:g} ps")
    return first_after(after, middle, what) - before[before < middle][-1]


def fit_side(points, far):
    """Fit t = a - tau ln(delta) over the deepest log-linear stretch of a side's points.

    Returns a dictionary of the fit, or the reason why the side shows no metastable stretch.
    """
    usable = sorted((delta, value) for delta, value, wrong in points if value is not None and not wrong)
    if len(usable) < 3:
        return {"reason": "QN makes no late VDD/2 crossing"}
    deltas = np.array([delta for delta, _ in usable])
    values = np.array([value for _, value in usable])
    logs = np.log(deltas)

    # Take the deepest stretch of three decades that a line follows within a tenth of its tau. The local slope
    # still drifts by a few percent a decade down there, and the deepest stretch is the one that governs long
    # resolution times. The tolerance rejects the scatter of the simulator at its accuracy limit.
    best = None
    for first in range(len(usable)):
        spans = np.nonzero(np.log10(deltas / deltas[first]) >= FIT_DECADES - 1e-9)[0]
        if spans.size == 0:
            break
        last = spans[0]
        slope, intercept = np.polyfit(logs[first:last + 1], values[first:last + 1], 1)
        residual = np.abs(values[first:last + 1] - (intercept + slope * logs[first:last + 1])).max()
        if -slope >= MINIMUM_TAU and residual <= FIT_TOLERANCE * -slope:
            best = (first, last, -slope, intercept, residual)
            break
    rise = values.max() - far
    if best is None:
        return {"reason": f"no log-linear stretch of {FIT_DECADES:g} decades, clock to QN rises "
                          f"{rise * 1e12:.1f} ps above the far value"}
    first, last, tau, intercept, residual = best
    fitted_rise = values[first:last + 1].max() - far
    if fitted_rise < MINIMUM_RISE * tau:
        return {"reason": f"the fitted points rise only {fitted_rise * 1e12:.1f} ps above the far value, "
                          f"under {MINIMUM_RISE:g} tau of {tau * 1e12:.2f} ps"}

    # Events on this side fail to resolve by far + t when delta < exp((a - far - t) / tau), so the side's
    # share of the window is exp((a - far) / tau), with delta in seconds.
    return {"tau": tau, "intercept": intercept, "window": math.exp((intercept - far) / tau),
            "from": deltas[first], "to": deltas[last], "points": last - first + 1, "residual": residual}


def fo4_delay(flavor, directory, libraries):
    inverter = INVERTERS[flavor]
    deck = flop_deck.fo4_deck(inverter, libraries, SLOPE, FO4_PERIOD, FO4_STOP, OPTIONS, MAX_STEP, "@RESULT@")
    times, (node_in, node_out) = simulate(directory, f"fo4_{flavor}", deck)
    delays = []
    for direction in (1, -1):
        start = first_after(crossings(times, node_in, HALF, direction), FO4_PERIOD / 8, f"{inverter} FO4 input")
        end = first_after(crossings(times, node_out, HALF, -direction), start, f"{inverter} FO4 output")
        delays.append(end - start)
        report(f"{inverter} FO4: input {'rise' if direction > 0 else 'fall'} delay {(end - start) * 1e12:.2f} ps, "
               f"input slew {slew(times, node_in, direction, FO4_PERIOD / 8, inverter) * 1e12:.1f} ps")
    return sum(delays) / 2


def sweep_deltas(offsets_ps):
    if offsets_ps:
        return [value * 1e-12 for value in offsets_ps]
    first, last = SWEEP_DECADES
    count = (last - first) * SWEEP_PER_DECADE
    return [10.0 ** (first + k / SWEEP_PER_DECADE) for k in range(count + 1)]


def draw_picture(cases, path):
    """Write the clock-to-output curves and their fitted lines in ImageMagick's vector format."""
    width, height = 1000, 620
    left, right, top, bottom = 80, 320, 50, 70
    points = [(math.log10(delta), value * 1e12) for case in cases for side in SIDES
              for delta, value, wrong in case.points[side] if value is not None and not wrong]
    x_low = math.floor(min(x for x, _ in points))
    x_high = math.ceil(max(x for x, _ in points))
    y_step = 20 if max(y for _, y in points) - min(y for _, y in points) <= 300 else 50
    y_low = y_step * math.floor(min(y for _, y in points) / y_step)
    y_high = y_step * math.ceil(max(y for _, y in points) / y_step)

    def place(x, y):
        return (left + (x - x_low) / (x_high - x_low) * (width - left - right),
                height - bottom - (y - y_low) / (y_high - y_low) * (height - top - bottom))

    def text(x, y, words, anchor="start", size=13):
        return [f"text-anchor {anchor}", f"font-size {size}", f"text {x:.1f},{y:.1f} '{words}'"]

    drawing = [f"viewbox 0 0 {width} {height}", "fill white", "stroke none", f"rectangle 0,0 {width},{height}",
               "font DejaVu-Sans", "fill black"]
    drawing += text((width - right + left) / 2, 28, "SDFHx1 clock to QN near the metastable point, SS, 0.63 V, 100 C",
                    "middle", 16)

    # Draw the grid and the axes
    drawing += ["fill none", "stroke rgb(215,215,215)", "stroke-width 1"]
    for x in range(x_low, x_high + 1):
        px, _ = place(x, y_low)
        drawing.append(f"line {px:.1f},{top} {px:.1f},{height - bottom}")
    for y in range(int(y_low), int(y_high) + 1, y_step):
        _, py = place(x_low, y)
        drawing.append(f"line {left},{py:.1f} {width - right},{py:.1f}")
    drawing += ["stroke black", f"rectangle {left},{top} {width - right},{height - bottom}", "stroke none",
                "fill black"]
    for x in range(x_low, x_high + 1):
        px, _ = place(x, y_low)
        drawing += text(px, height - bottom + 20, str(x), "middle")
    for y in range(int(y_low), int(y_high) + 1, y_step):
        _, py = place(x_low, y)
        drawing += text(left - 8, py + 5, str(y), "end")
    drawing += text((width - right + left) / 2, height - 25,
                    "log10(delta / 1 s), distance of the data edge from the metastable point", "middle", 14)
    drawing += ["push graphic-context", f"translate 28,{(height - bottom + top) / 2:.1f}", "rotate -90"]
    drawing += text(0, 0, "clock to QN at VDD/2 (ps)", "middle", 14)
    drawing.append("pop graphic-context")

    # Draw each side's points, filled where fitted, and its fitted line
    colors = {("R", "rise"): "rgb(31,95,191)", ("R", "fall"): "rgb(0,150,160)",
              ("L", "rise"): "rgb(192,57,43)", ("L", "fall"): "rgb(230,140,20)"}
    legend = []
    for case in cases:
        color = colors[(case.flavor, case.edge)]
        for side in SIDES:
            usable = [(delta, value) for delta, value, wrong in case.points[side] if value is not None and not wrong]
            if not usable:
                legend.append((f"SDFHx1 {case.flavor}, D {case.edge}, {side} side: no VDD/2 crossing", None, case.edge))
                continue
            fit = case.fits.get(side, {})
            drawing += [f"stroke {color}", "stroke-width 1.5"]
            for delta, value in usable:
                px, py = place(math.log10(delta), value * 1e12)
                inside = "tau" in fit and fit["from"] <= delta <= fit["to"]
                drawing.append(f"fill {color if inside else 'white'}")
                if case.edge == "rise":
                    drawing.append(f"circle {px:.1f},{py:.1f} {px + 5:.1f},{py:.1f}")
                else:
                    drawing.append(f"rectangle {px - 3.5:.1f},{py - 3.5:.1f} {px + 3.5:.1f},{py + 3.5:.1f}")
            label = f"SDFHx1 {case.flavor}, D {case.edge}, {side} side"
            if "tau" in fit:
                line = [place(math.log10(delta), (fit["intercept"] - fit["tau"] * math.log(delta)) * 1e12)
                        for delta in (fit["from"], fit["to"], fit["window"])]
                drawing += ["stroke-width 2", f"line {line[0][0]:.1f},{line[0][1]:.1f} {line[1][0]:.1f},{line[1][1]:.1f}",
                            "stroke-width 1", "stroke-dasharray 5 4",
                            f"line {line[1][0]:.1f},{line[1][1]:.1f} {line[2][0]:.1f},{line[2][1]:.1f}",
                            "stroke-dasharray none"]
                label += f": tau {fit['tau'] * 1e12:.2f} ps"
            legend.append((label, color, case.edge))

    # Write the legend
    drawing += ["stroke-width 1.5"]
    for k, (label, color, edge) in enumerate(legend):
        x, y = width - right + 15, top + 12 + 22 * k
        if color is not None:
            drawing += [f"stroke {color}", f"fill {color}"]
            if edge == "rise":
                drawing.append(f"circle {x + 5},{y - 4} {x + 9},{y - 4}")
            else:
                drawing.append(f"rectangle {x + 1},{y - 8} {x + 9},{y}")
        drawing += ["stroke none", "fill black"] + text(x + 16, y, label, "start", 12)
    notes = ["filled: points of the fit, hollow: outside it", "solid line: t = a - tau ln(delta) over the fit",
             "dashed: the line down to the clock to QN far", "from the edge, met at delta = T_w of the side"]
    for k, note in enumerate(notes):
        drawing += text(width - right + 15, top + 22 * len(legend) + 30 + 18 * k, note, "start", 12)
    with open(path, "w") as handle:
        handle.write("\n".join(drawing) + "\n")


def summarize(cases, fo4, path):
    """Fit both sides of every case and write the figures, or fail where a sweep missed the metastable region."""
    lines = [f"# Generated by tests/characterize_flop.py (make resolution-update), transistor-level ngspice runs of "
             f"the kit's extracted netlists at {flop_deck.CORNER}, {flop_deck.SUPPLY} V, {flop_deck.TEMPERATURE} C",
             "# Fit t_cq = a - tau ln(delta/1 s) per side; window = sum over sides of exp((a - t_cq0)/tau); "
             "residual_ps is the largest deviation of a fitted point"]
    summaries = {}
    failures = []
    edge_lines = []
    for case in cases:
        captured = sorted((delta, value) for delta, value, wrong in case.points["capture"]
                          if value is not None and not wrong)
        if not captured:
            raise CharacterizationError(f"{case.label}: no point of the capture side switched QN")
        far = captured[-1][1]

        # Fit each side
        for side in SIDES:
            fit = fit_side(case.points[side], far)
            case.fits[side] = fit
            if "tau" in fit:
                lines.append(f"# side {case.flop} {case.edge} {side} tau_ps={fit['tau'] * 1e12:.3f} "
                             f"a_ps={fit['intercept'] * 1e12:.3f} window_ps={fit['window'] * 1e12:.4g} "
                             f"fit_from_s={fit['from']:.3g} fit_to_s={fit['to']:.3g} points={fit['points']} "
                             f"residual_ps={fit['residual'] * 1e12:.3f}")
                report(f"{case.label}: {side} side: tau {fit['tau'] * 1e12:.3f} ps over {fit['from']:.3g} "
                       f"to {fit['to']:.3g} s")
            else:
                lines.append(f"# side {case.flop} {case.edge} {side} window_ps=0: {fit['reason']}, QN moves at most "
                             f"{case.excursion[side]:.3f} V off its old level")
                report(f"{case.label}: {side} side: {fit['reason']}")

        # Combine the sides of the data edge
        found = [fit for fit in case.fits.values() if "tau" in fit]
        if not found:
            reasons = "; ".join(f"{side} side: {case.fits[side]['reason']}" for side in SIDES)
            failures.append(f"{case.label}: the sweep never reaches the metastable region ({reasons})")
            continue
        main_fit = max(found, key=lambda fit: fit["tau"])
        window = sum(fit["window"] for fit in found)
        summaries[(case.flavor, case.edge)] = (main_fit["tau"], window)
        edge_lines.append(f"edge {case.flop} {case.edge} tau_ps={main_fit['tau'] * 1e12:.2f} "
                          f"window_ps={window * 1e12:.4g} clock_to_output_ps={far * 1e12:.2f} "
                          f"metastable_offset_ps={case.pin_offset * 1e12:.3f} fit_from_s={main_fit['from']:.3g} "
                          f"fit_to_s={main_fit['to']:.3g} points={main_fit['points']} "
                          f"residual_ps={main_fit['residual'] * 1e12:.3f}")
    for failure in failures:
        report(f"FAIL: {failure}")
    if failures:
        raise CharacterizationError(f"{len(failures)} of {len(cases)} sweeps never reach the metastable region")

    # Summarize each flavor by its slower data edge, then the FO4 delays
    lines += edge_lines
    for flavor in FLAVORS:
        edge = max(EDGES, key=lambda edge: summaries[(flavor, edge)][0])
        tau, window = summaries[(flavor, edge)]
        lines.append(f"flop {FLOPS[flavor]} tau_ps={tau * 1e12:.2f} window_ps={window * 1e12:.4g} edge={edge}")
    for flavor in ("L", "R"):
        lines.append(f"fo4 {INVERTERS[flavor]} delay_ps={fo4[flavor] * 1e12:.2f}")
    for flavor in FLAVORS:
        tau = max(summaries[(flavor, edge)][0] for edge in EDGES)
        lines.append(f"# ratio {FLOPS[flavor]} tau_over_fo4_L={tau / fo4['L']:.3f} "
                     f"tau_over_fo4_R={tau / fo4['R']:.3f}")
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    report("\n".join(lines))


def picture(cases, path, directory):
    """Draw the curves and convert them to PNG.

    The drawing is in ImageMagick's own vector format, because its SVG reader here draws every stroke black
    and drops hollow markers.
    """
    drawing_path = os.path.join(directory, "resolution.mvg")
    draw_picture(cases, drawing_path)
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    try:
        subprocess.run(["magick", f"mvg:{drawing_path}", path], check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise CharacterizationError(f"cannot convert {drawing_path} to {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(PROJECT_ROOT, "build", "resolution"),
                        help="folder for the run-time decks and waveforms")
    parser.add_argument("--figures", default=os.path.join(PROJECT_ROOT, "tests", "cases", "flop_resolution.txt"))
    parser.add_argument("--picture", default=os.path.join(PROJECT_ROOT, "runs", "sampler_1200_sync",
                                                          "resolution.png"))
    parser.add_argument("--offsets-ps", type=lambda text: [float(value) for value in text.split(",")],
                        help="sweep only these distances from the metastable point, in ps")
    arguments = parser.parse_args()
    started = time.time()

    # Write the cell libraries of the run-time decks
    directory = os.path.abspath(arguments.build)
    os.makedirs(directory, exist_ok=True)
    for flavor in FLAVORS:
        flop_deck.kit_files(flavor)
    flop_deck.write_spice_init(directory)
    cell_files = {
        "R": flop_deck.write_cell_library(directory, "R", [FLOPS["R"], INVERTERS["R"], "INVxp33_ASAP7_75t_R"]),
        "L": flop_deck.write_cell_library(directory, "L", [FLOPS["L"], INVERTERS["L"]]),
    }
    libraries = {"R": [cell_files["R"]], "L": [cell_files["L"], cell_files["R"]]}
    report(f"Kit cells written to {directory}, {flop_deck.CORNER} models at {flop_deck.SUPPLY} V and "
           f"{flop_deck.TEMPERATURE} C, at most {PROCESSES} ngspice runs at once")

    # Find the metastable offset of each flavor and data edge
    cases = [Case(flavor, edge, directory, libraries[flavor]) for flavor in FLAVORS for edge in EDGES]
    with concurrent.futures.ThreadPoolExecutor(PROCESSES) as pool:
        for future in [pool.submit(case.bisect) for case in cases]:
            future.result()
    for case in cases:
        report(f"{case.label}: metastable offset {case.offset * 1e12:.6f} ps at the sources, "
               f"{case.pin_offset * 1e12:.3f} ps from D to CLK at the pins")

    # Sweep both sides of each metastable point, and the FO4 chains
    deltas = sweep_deltas(arguments.offsets_ps)
    with concurrent.futures.ThreadPoolExecutor(PROCESSES) as pool:
        fo4 = {flavor: pool.submit(fo4_delay, flavor, directory, libraries[flavor]) for flavor in ("L", "R")}
        jobs = [pool.submit(case.sweep_point, side, delta) for case in cases for side in SIDES for delta in deltas]
        for job in jobs:
            job.result()
        fo4 = {flavor: future.result() for flavor, future in fo4.items()}

    summarize(cases, fo4, arguments.figures)
    picture(cases, arguments.picture, directory)
    report(f"Figures in {arguments.figures}, picture in {arguments.picture}, "
           f"run time {time.time() - started:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except (CharacterizationError, flop_deck.DeckError) as error:
        print(f"FAIL: {error}", flush=True)
        sys.exit(1)
