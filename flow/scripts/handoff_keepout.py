#!/usr/bin/env python3
"""Check a top's hand-off abstract against the thermal monitor's keep-out.

The keep-out is taken from the specification's rule and the abstract's own size: 20 x 20 um, centred at a
third of the width from the west edge and at half the height, on the placement grid of the cell site, as the
floorplan places it. The check fails where

- an obstruction on any layer up to V6 (M1 to M6, their cuts, and the cell layers below them) overlaps the
  keep-out,
- one obstruction covers M7 over the whole keep-out,
- an M7 track that the integration notes give to the sensor wiring for this design is not free of the block's
  M7 shapes, with the layer's spacing, from the south edge to the north edge, or lies outside the keep-out's
  width,
- the notes give no tracks for the design, or the abstract or a file cannot be read.

It prints the M7 tracks over the keep-out that are free across the whole height, and those free over the
keep-out alone.
"""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    return 1


def read_lef_layers(path):
    """Layer names of a technology LEF in stack order, with each routing layer's pitch, width and spacing."""
    order = []
    routing = {}
    current = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if line.startswith("LAYER ") and len(words) >= 2 and current is None:
                current = words[1]
                order.append(current)
                continue
            if current is None:
                continue
            if words[:2] == ["END", current]:
                current = None
            elif words[:2] == ["TYPE", "ROUTING"]:
                routing.setdefault(current, {})
            elif words and words[0] in ("PITCH", "WIDTH", "SPACING") and len(words) >= 2:
                value = words[1].rstrip(";")
                try:
                    routing.setdefault(current, {}).setdefault(words[0].lower(), float(value))
                except ValueError:
                    pass
    return order, routing


def read_site(path, name):
    with open(path) as file:
        text = file.read()
    found = re.search(r"\nSITE\s+" + re.escape(name) + r"\s*\n(.*?)\nEND\s+" + re.escape(name), text, re.S)
    size = found and re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", found.group(1))
    if not size:
        raise ValueError(f"no site {name} with a size in {path}")
    return float(size.group(1)), float(size.group(2))


def read_abstract(path, macro):
    with open(path) as file:
        text = file.read()
    found = re.search(r"\nMACRO\s+" + re.escape(macro) + r"\s*\n(.*?)\nEND\s+" + re.escape(macro) + r"\s*\n", text, re.S)
    if not found:
        raise ValueError(f"no macro {macro} in {path}")
    body = found.group(1)
    size = re.search(r"\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    origin = re.search(r"\n\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body)
    if not size:
        raise ValueError(f"no size of {macro} in {path}")
    if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
        raise ValueError(f"{macro} has its origin at {origin.group(1)} {origin.group(2)}, not at 0 0")
    section = re.search(r"\n  OBS\n(.*?)\n  END\n", body + "\n", re.S)
    if not section:
        raise ValueError(f"no obstruction section of {macro} in {path}")
    obstructions = {}
    layer = None
    for line in section.group(1).split("\n"):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
            layer = words[1]
            obstructions.setdefault(layer, [])
        elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer:
            obstructions[layer].append(tuple(round(float(value), 3) for value in words[1:5]))
        else:
            raise ValueError(f"unread line in the obstructions of {macro}: {line.strip()}")
    return float(size.group(1)), float(size.group(2)), obstructions


def read_tracks_file(path, layer):
    """Offset and pitch of a layer's tracks across x, from the platform's track script."""
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:2] == ["make_tracks", layer] and "-x_offset" in words and "-x_pitch" in words:
                return float(words[words.index("-x_offset") + 1]), float(words[words.index("-x_pitch") + 1])
    raise ValueError(f"no x tracks of {layer} in {path}")


def read_stated_tracks(path, design):
    """Sensor tracks that the integration notes give for a design: a row '* - ``design``' followed by
    '- x = A to B um' in the table of sensor tracks."""
    with open(path) as file:
        text = file.read()
    found = re.search(r"\n   \* - ``" + re.escape(design) + r"``\n((?:     - .*\n)+)", text)
    if not found:
        raise ValueError(f"the integration notes give no sensor tracks for {design}")
    spans = re.findall(r"x = ([0-9.]+) to ([0-9.]+) um", found.group(1))
    if not spans:
        raise ValueError(f"the sensor track row of {design} gives no span 'x = A to B um'")
    return [(float(first), float(last)) for first, last in spans]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def spans(positions, pitch):
    """Runs of evenly spaced positions, as (first, last, count)."""
    runs = []
    for position in positions:
        if runs and abs(position - runs[-1][1] - pitch) < 1e-6:
            runs[-1] = (runs[-1][0], position, runs[-1][2] + 1)
        else:
            runs.append((position, position, 1))
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--design", required=True, help="design name in the notes' table of sensor tracks")
    parser.add_argument("--notes", required=True, help="integration notes that give the sensor tracks")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--site-lef", required=True)
    parser.add_argument("--site", required=True)
    parser.add_argument("--tracks", required=True, help="the platform's track script")
    parser.add_argument("--keepout-size", type=float, required=True)
    args = parser.parse_args()

    try:
        order, routing = read_lef_layers(args.tech_lef)
        site_width, row_height = read_site(args.site_lef, args.site)
        width, height, obstructions = read_abstract(args.abstract, args.macro)
        offset, pitch = read_tracks_file(args.tracks, "M7")
    except (OSError, ValueError) as error:
        return fail(str(error))
    failures = 0
    try:
        stated = read_stated_tracks(args.notes, args.design)
    except (OSError, ValueError) as error:
        stated = []
        failures += fail(str(error))
    for layer in ("M1", "M6", "V6", "M7"):
        if layer not in order:
            return fail(f"{layer} is not in {args.tech_lef}")
    m7 = routing.get("M7", {})
    if not all(key in m7 for key in ("width", "spacing")):
        return fail(f"no width and spacing of M7 in {args.tech_lef}")

    # Round to whole nanometres, the database unit, so that abutting boxes do not overlap by rounding errors
    center_x = round(width / 3 / site_width) * site_width
    center_y = round(height / 2 / row_height) * row_height
    half = args.keepout_size / 2
    keepout = tuple(round(value, 3) for value in (center_x - half, center_y - half, center_x + half, center_y + half))
    print(f"{args.macro} of {args.design}: {width:.3f} x {height:.3f} um, keep-out "
          f"{keepout[0]:.3f} {keepout[1]:.3f} {keepout[2]:.3f} {keepout[3]:.3f}")

    top_index = order.index("V6")
    for layer, boxes in obstructions.items():
        if layer not in order:
            failures += fail(f"obstruction layer {layer} is not in the technology")
            continue
        if order.index(layer) > top_index:
            continue
        covering = [box for box in boxes if overlap(box, keepout)]
        for box in covering[:5]:
            failures += fail(f"obstruction on {layer} at {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} "
                             f"overlaps the keep-out")
        if len(covering) > 5:
            failures += fail(f"{len(covering) - 5} more obstructions on {layer} overlap the keep-out")
    m7_boxes = obstructions.get("M7", [])
    for box in m7_boxes:
        if box[0] <= keepout[0] and box[1] <= keepout[1] and box[2] >= keepout[2] and box[3] >= keepout[3]:
            failures += fail(f"one M7 obstruction, {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}, covers "
                             f"the whole keep-out")

    # M7 tracks over the keep-out, free with the layer's spacing over the keep-out and over the whole height
    reach = m7["width"] / 2 + m7["spacing"]
    tracks = []
    index = int((keepout[0] - offset) // pitch)
    while offset + index * pitch <= keepout[2]:
        x = round(offset + index * pitch, 4)
        if x - m7["width"] / 2 >= keepout[0] - 1e-9 and x + m7["width"] / 2 <= keepout[2] + 1e-9:
            tracks.append(x)
        index += 1
    free_over = []
    free_across = []
    for x in tracks:
        lane = (x - reach, 0.0, x + reach, height)
        hits = [box for box in m7_boxes if overlap(box, lane)]
        if not any(overlap(box, (lane[0], keepout[1], lane[2], keepout[3])) for box in hits):
            free_over.append(x)
        if not hits:
            free_across.append(x)
    for label, found in (("across the whole height", free_across), ("over the keep-out", free_over)):
        runs = spans(found, pitch)
        text = ", ".join(f"{a:.3f} to {b:.3f} ({n})" for a, b, n in runs) or "none"
        print(f"M7 tracks free {label}: {len(found)} of {len(tracks)}: x = {text}")

    for first_x, last_x in stated:
        inside = [x for x in tracks if first_x - 1e-6 <= x <= last_x + 1e-6]
        expected = round((last_x - first_x) / pitch) + 1
        if abs((last_x - first_x) / pitch - round((last_x - first_x) / pitch)) > 1e-6 or \
                abs((first_x - offset) / pitch - round((first_x - offset) / pitch)) > 1e-6:
            failures += fail(f"the stated span {first_x:.3f} to {last_x:.3f} um is not on the M7 tracks")
            continue
        if len(inside) != expected:
            failures += fail(f"the stated span {first_x:.3f} to {last_x:.3f} um leaves the keep-out's width")
        blocked = [x for x in inside if x not in free_across]
        for x in blocked[:5]:
            failures += fail(f"stated sensor track x = {x:.3f} um is not free across the block on M7")
        if len(blocked) > 5:
            failures += fail(f"{len(blocked) - 5} more stated sensor tracks are not free")
        print(f"Stated sensor tracks x = {first_x:.3f} to {last_x:.3f} um: {len(inside) - len(blocked)} of "
              f"{expected} free across the block")

    if failures:
        print(f"Keep-out of {args.macro} in {args.abstract}: FAIL ({failures})")
        return 1
    print(f"Keep-out of {args.macro} in {args.abstract}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
