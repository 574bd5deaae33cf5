#!/usr/bin/env python3
"""Picture of a top's hand-off abstract around the thermal monitor's keep-out.

Draws the abstract's M1 obstructions (grey), which leave the keep-out open, and its M7 obstructions (blue),
which show the block's own M7 shapes over the keep-out's width, with the keep-out outlined in red and the
sensor tracks that the integration notes give the design in green. The keep-out is placed as the keep-out
check places it. Run with a Python that has the klayout module.
"""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_keepout import read_abstract, read_site, read_stated_tracks  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--notes", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--site-lef", required=True)
    parser.add_argument("--site", required=True)
    parser.add_argument("--keepout-size", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    width, height, _ = read_abstract(args.abstract, args.macro)
    site_width, row_height = read_site(args.site_lef, args.site)
    center_x = round(width / 3 / site_width) * site_width
    center_y = round(height / 2 / row_height) * row_height
    half = args.keepout_size / 2
    keepout = db.DBox(center_x - half, center_y - half, center_x + half, center_y + half)
    tracks = read_stated_tracks(args.notes, args.design)

    layout = db.Layout()
    options = db.LoadLayoutOptions()
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = [args.tech_lef]
    config.produce_obstructions = True
    options.lefdef_config = config
    layout.read(args.abstract, options)
    top = layout.cell(args.macro)
    if top is None:
        print(f"FAIL: no cell {args.macro} in {args.abstract}")
        return 1
    marks = layout.layer(1000, 0)
    top.shapes(marks).insert(keepout)
    sensor = layout.layer(1001, 0)
    for first, last in tracks:
        top.shapes(sensor).insert(db.DBox(first - 0.016, 0, last + 0.016, height))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().cell(args.macro)
    styles = {
        (12, 3): ("#9a9a9a", 2, False),
        (24, 3): ("#2040d0", 1, False),
        (1001, 0): ("#20a020", 1, False),
        (1000, 0): ("#e02020", 0, True),
    }
    shown = view.cellview(index).layout()
    for layer_index in shown.layer_indexes():
        info = shown.get_info(layer_index)
        style = styles.get((info.layer, info.datatype))
        if style is None:
            continue
        color, pattern, outline_only = style
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 1 if outline_only else pattern
        properties.width = 2 if outline_only else 1
        view.insert_layer(view.end_layers(), properties)
    margin = 25.0
    view.zoom_box(db.DBox(keepout.left - margin, 0, keepout.right + margin, height))
    view.max_hier()
    view.save_image(args.output, 480, int(480 * height / (keepout.width() + 2 * margin)))
    print(f"Picture of {args.macro} in {args.abstract}: {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
