#!/usr/bin/env python3
"""Transistor-level decks of the kit's cells."""

import os
import re

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT = os.path.join(PDK_ROOT, "asap7")
OSDI_MODEL = os.path.join(KIT, "models", "osdi", "bsimcmg.osdi")
MODEL_CARDS = os.path.join(KIT, "models", "ngspice", "7nm_{corner}.pm")
CELL_NETLIST = os.path.join(KIT, "netlist", "asap7sc7p5t_28_{flavor}.sp")
FIN_PITCH = 27e-9

SUPPLY = 0.63
TEMPERATURE = 100
CORNER = "SS"
POWER_UP = 20e-12


class DeckError(Exception):
    pass


def kit_files(flavor):
    """Return the kit files a deck of this flavor reads, failing on a missing one."""
    files = [OSDI_MODEL, MODEL_CARDS.format(corner=CORNER), CELL_NETLIST.format(flavor=flavor)]
    for path in files:
        if not os.path.isfile(path):
            raise DeckError(f"kit file {path} is missing")
    return files


def read_subcircuits(path, cells):
    """Return the lines of each cell and of its parasitic nets, in file order."""
    wanted = set(cells)
    prefixes = tuple(f"PM_{cell}%" for cell in cells)
    found = set()
    lines = []
    block = None
    with open(path) as handle:
        for raw in handle:
            line = raw.rstrip("\n")
            if block is None:
                if line.lower().startswith(".subckt"):
                    name = line.split()[1]
                    if name in wanted or name.startswith(prefixes):
                        block = name
                        found.add(name)
            if block is not None:
                lines.append(line)
                if line.lower().startswith(".ends"):
                    block = None
    missing = wanted - found
    if missing:
        raise DeckError(f"{path} has no subcircuit {', '.join(sorted(missing))}")
    return lines


# Rename the transistors so that ngspice binds them to the OSDI model. ngspice 45 takes only instances whose
# names start with N as OSDI devices and rejects the kit's M devices with "incorrect model type". The OSDI
# BSIM-CMG has no instance parameter W either (it rejects the line), so W is dropped after checking that it
# is the fin count times the fin pitch, which is what the model derives from nfin. Every other line, the
# extracted R and C included, is kept as it is.
def make_osdi_devices(lines):
    renamed = []
    for line in lines:
        if not re.match(r"M\S*\s", line):
            renamed.append(line)
            continue
        width = re.search(r"\sW=(\S+)", line)
        fins = re.search(r"\snfin=(\d+)", line)
        if not width or not fins:
            raise DeckError(f"unparsed transistor line: {line}")
        if abs(float(width.group(1)) - int(fins.group(1)) * FIN_PITCH) > 1e-12:
            raise DeckError(f"width differs from the fin count: {line}")
        line = "N" + line[:width.start()] + line[width.end():]
        renamed.append(line)
    return renamed


def write_cell_library(directory, flavor, cells):
    """Write the renamed subcircuits of one flavor's cells and return the file name."""
    netlist = CELL_NETLIST.format(flavor=flavor)
    lines = make_osdi_devices(read_subcircuits(netlist, cells))
    path = os.path.join(directory, f"cells_{flavor}.sp")
    with open(path, "w") as handle:
        handle.write(f"* {', '.join(cells)} from {netlist}, transistors renamed for the OSDI model\n")
        handle.write("\n".join(lines) + "\n")
    return path


def write_spice_init(directory):
    """Load the compiled BSIM-CMG in every run started in this folder, on one thread per run."""
    with open(os.path.join(directory, ".spiceinit"), "w") as handle:
        handle.write(f"set num_threads=1\nosdi {OSDI_MODEL}\n")


def ramp(name, node, level_before, edges, slope):
    """Return a PWL source that holds level_before and swaps level at each edge time."""
    points = [(0.0, level_before)]
    level = level_before
    for time in edges:
        points.append((time, level))
        level = SUPPLY - level
        points.append((time + slope, level))
    values = " ".join(f"{time:.17g} {value:g}" for time, value in points)
    return f"v{name} {node} 0 pwl {values}"


# Ramp the supply from zero and start the transient from zero volts, with no operating point. At the tight
# tolerances of these runs the DC solution of the renamed cells can end in NaN for some input levels.
def header(title, libraries):
    text = [f"* {title}", f".include {MODEL_CARDS.format(corner=CORNER)}"]
    text += [f".include {library}" for library in libraries]
    text += [f".temp {TEMPERATURE}", f"vdd vdd 0 pwl 0 0 {POWER_UP:g} {SUPPLY}"]
    return text


def transient(options, max_step, stop, result, vectors):
    return [
        f".options {options}",
        ".control",
        f"tran {max_step:g} {stop:g} 0 {max_step:g} uic",
        f"wrdata {result} {vectors}",
        ".endc",
        ".end",
    ]


def flop_deck(flop, libraries, data_rises, clock_edges, data_edge, slope, wire, stop, options, max_step, result):
    """Return a deck of one flop that samples a data edge, and writes CLK, D and QN to result.

    Both inputs come from an RVT INVx1 driven by a PWL ramp, so the sources are inverted. QN drives an
    INVxp33 input and a wire.
    """
    text = header(f"{flop} sampling a data edge", libraries)
    text.append(ramp("clock", "clock_source", SUPPLY, clock_edges, slope))
    text.append(ramp("data", "data_source", SUPPLY if data_rises else 0.0, [data_edge], slope))
    text += [
        "xclock_driver 0 vdd clock_source clk INVx1_ASAP7_75t_R",
        "xdata_driver 0 vdd data_source d INVx1_ASAP7_75t_R",
        f"cclock_wire clk 0 {wire}",
        f"cdata_wire d 0 {wire}",
        f"xflop 0 vdd clk 0 d 0 qn {flop}",
        "xload 0 vdd qn load_out INVxp33_ASAP7_75t_R",
        f"cload_wire qn 0 {wire}",
    ]
    text += transient(options, max_step, stop, result, "v(clk) v(d) v(qn)")
    return "\n".join(text) + "\n"


def fanout(node, inverter):
    """Return four inverters on node, each loaded by four more."""
    lines = []
    for k in range(4):
        lines.append(f"x{node}_fanout{k} 0 vdd {node} {node}_fanout{k} {inverter}")
        lines += [f"x{node}_fanout{k}_{m} 0 vdd {node}_fanout{k} {node}_fanout{k}_{m} {inverter}" for m in range(4)]
    return lines


def fo4_deck(inverter, libraries, slope, period, stop, options, max_step, result):
    """Return a chain of fanout-of-four stages around one inverter, written to result.

    A PWL ramp drives the first stage, and the second stage, loaded by four, gives the inverter under test
    its input slew. The inverter under test and the three others on its input each drive four inverters
    that carry four more, so that every load switches as in a chain.
    """
    text = header(f"{inverter} at a fanout of four", libraries)
    text.append(ramp("input", "stage0", 0.0, [period / 4, 3 * period / 4], slope))
    text.append(f"xstage1 0 vdd stage0 stage1 {inverter}")
    text.append(f"xstage2 0 vdd stage1 input {inverter}")
    text += [f"xstage1_load{k} 0 vdd stage1 stage1_load{k} {inverter}" for k in range(3)]
    text.append(f"xdut 0 vdd input output {inverter}")
    text += fanout("output", inverter)
    for k in range(3):
        text.append(f"xinput_load{k} 0 vdd input input_load{k} {inverter}")
        text += fanout(f"input_load{k}", inverter)
    text += transient(options, max_step, stop, result, "v(input) v(output)")
    return "\n".join(text) + "\n"
