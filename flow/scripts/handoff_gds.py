# Hand-off GDS in a fresh session

import os
import re

import pya


def check_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise RuntimeError(f"{path} is missing or empty")


def load(path):
    check_file(path)
    layout = pya.Layout()
    layout.read(path)
    return layout


def contents(layout, name):
    # Instances and shapes on each layer of one cell
    cell = layout.cell(layout.cell_by_name(name))
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            shapes[str(layout.get_info(index))] = count
    return cell.child_instances(), shapes


def main():
    level = os.environ["READ_LEVEL"]
    print(f"Reading the GDS of {level}")
    layout = load(os.environ["READ_GDS"])

    # One top cell, named for the level
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise RuntimeError(f"top cells {' '.join(tops)}, not {level} alone")

    # Extent against the size of the abstract
    check_file(os.environ["READ_LEF"])
    with open(os.environ["READ_LEF"]) as file:
        abstract = file.read()
    size = re.search(rf"\nMACRO {level}\s.*?\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", abstract, re.DOTALL)
    if not size:
        raise RuntimeError(f"no size of the macro {level} in {os.environ['READ_LEF']}")
    box = layout.top_cell().dbbox()
    width, height = float(size[1]), float(size[2])
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - width) > 0.001 \
            or abs(box.height() - height) > 0.001:
        raise RuntimeError(f"extent {box}, the abstract is {width} x {height} um")

    # Each partition's cell as in the partition's own GDS
    merged = []
    for entry in os.environ.get("READ_PARTITIONS", "").split():
        name, path = entry.split("=", 1)
        if not layout.has_cell(name):
            raise RuntimeError(f"no cell {name} in {os.environ['READ_GDS']}")
        own = contents(load(path), name)
        found = contents(layout, name)
        if found != own:
            raise RuntimeError(f"cell {name} has {found[0]} instances and {sum(found[1].values())} shapes, "
                               f"{os.path.basename(path)} {own[0]} and {sum(own[1].values())}")
        merged.append(f"{name} as in {os.path.basename(path)} ({own[0]} instances)")
    print(f"GDS {level}: {width:.2f} x {height:.2f} um as the abstract, {layout.cells()} cells"
          + "".join(f", {text}" for text in merged))


try:
    main()
except RuntimeError as error:
    print(f"FAIL: {error}")
