#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys

# Cells on a chain: kind, input pin, output pin and whether the cell inverts
CELL_PINS = {
    "SDFH": ("flop", "SI", "QN", 0),
    "SDFL": ("flop", "SI", "QN", 0),
    "BUF": ("repeater", "A", "Y", 0),
    "HB": ("repeater", "A", "Y", 0),
    "CKBUF": ("repeater", "A", "Y", 0),
    "INV": ("repeater", "A", "Y", 1),
    "CKINV": ("repeater", "A", "Y", 1),
}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.instances = []


def read_expression(tokens, position):
    """Return the bits of one connection, most significant first, and the next position."""
    if tokens[position] == ")":
        return [], position
    if tokens[position] == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            more, position = read_expression(tokens, position)
            bits.extend(more)
        return bits, position + 1
    name = tokens[position].lstrip("\\")
    position += 1
    if tokens[position] == "[":
        name = f"{name}[{tokens[position + 1]}]"
        position += 3
    return [name], position


def parse_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//.*|/\*.*?\*/", "", handle.read(), flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        module = None
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                module = Module(tokens[position + 1])
                modules[module.name] = module
                position = tokens.index(";", position) + 1
            elif token == "endmodule":
                module = None
                position += 1
            elif module is None:
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                declaration = tokens[position + 1:end]
                width = 1
                if declaration and declaration[0] == "[":
                    width = abs(int(declaration[1]) - int(declaration[3])) + 1
                    declaration = declaration[5:]
                if token != "wire":
                    for name in declaration:
                        if name != ",":
                            module.widths[name.lstrip("\\")] = width
                position = end + 1
            elif token == "assign":
                end = tokens.index(";", position)
                raise SystemExit(f"{path}: assign statements are not handled ({' '.join(tokens[position:end])})")
            else:
                master = token
                name = tokens[position + 1].lstrip("\\")
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = tokens[position + 1]
                    bits, position = read_expression(tokens, position + 3)
                    pins[pin] = bits
                    position += 1
                position += 2
                module.instances.append((master, name, pins))
    return modules


def cell_kind(master):
    match = re.match(r"(SDFH|SDFL|CKBUF|CKINV|BUF|HB|INV)(x|\d)", master)
    return CELL_PINS[match.group(1)] if match else None


def trace_module(modules, name, cache):
    """Return {chain: (flops, inversions)} for every scan_in bit of a module."""
    if name in cache:
        return cache[name]
    module = modules[name]
    loads = {}
    for master, instance, pins in module.instances:
        kind = cell_kind(master)
        if kind is not None:
            kind_name, input_pin, output_pin, inverting = kind
            if pins.get(input_pin) and pins.get(output_pin):
                step = (1, 0) if kind_name == "flop" else (0, inverting)
                loads.setdefault(pins[input_pin][0], []).append((kind_name, instance, step, pins[output_pin][0]))
        elif master in modules and "scan_in" in pins and "scan_out" in pins:
            inner = trace_module(modules, master, cache)
            width = len(pins["scan_in"])
            for bit in range(width):
                flops, inversions = inner[bit]
                source = pins["scan_in"][width - 1 - bit]
                sink = pins["scan_out"][width - 1 - bit]
                loads.setdefault(source, []).append(("partition", f"{instance}/scan_in[{bit}]", (flops, inversions), sink))

    # Follow buffers and inverters from a net to the next flop, partition or scan output
    def next_stage(net, chain):
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, parity = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out["):
                found.append((current, (0, parity), None))
            for kind_name, instance, step, output in loads.get(current, []):
                if kind_name == "repeater":
                    queue.append((output, parity + step[1]))
                else:
                    found.append((instance, (step[0], parity + step[1]), output))
        if len(found) != 1:
            raise SystemExit(f"{name}: chain {chain} reaches {len(found)} scan stages from net {net}")
        return found[0]

    chains = {}
    for chain in range(module.widths.get("scan_in", 0)):
        net = f"scan_in[{chain}]"
        flops = 0
        inversions = 0
        while True:
            stage, (stage_flops, stage_inversions), output = next_stage(net, chain)
            flops += stage_flops
            inversions += stage_inversions
            if output is None:
                break
            if flops > 100000:
                raise SystemExit(f"{name}: chain {chain} loops")
            net = output
        if stage != f"scan_out[{chain}]":
            raise SystemExit(f"{name}: chain {chain} ends at {stage}")
        chains[chain] = (flops, inversions)
    cache[name] = chains
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = parse_netlist(arguments.netlists)
    if arguments.top not in modules:
        raise SystemExit(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
    chains = trace_module(modules, arguments.top, {})
    if not chains:
        raise SystemExit(f"{arguments.top} has no scan_in port")

    # Write one line per chain: index, flops, and 1 where the chain inverts overall
    with open(arguments.output, "w") as handle:
        for chain, (flops, inversions) in sorted(chains.items()):
            polarity = (flops + inversions) % 2
            handle.write(f"{chain} {flops} {polarity}\n")
            print(f"Chain {chain}: {flops} flops, {inversions} inverters, {'inverting' if polarity else 'true'}")
    print(f"Scan chains of {arguments.top}: {len(chains)}, {sum(f for f, _ in chains.values())} flops")


if __name__ == "__main__":
    sys.exit(main())
