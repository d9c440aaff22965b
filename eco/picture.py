#!/usr/bin/env python3
"""Picture of where an ECO's cells sit: die, SRAMs, the ECO's cells and the boxes of its wiring."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

DBU = 0.001
DIE_COLOR = 0x202020
MACRO_COLOR = 0xD0D4DC
CELL_COLOR = 0x1030E0
NET_COLOR = 0xE03010


def read_def(path):
    """Die box, and the placed macros as (master, x, y, orient), in DEF units."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS")
    macros = []
    for match in re.finditer(r"- (\S+) (fakeram\w+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
                             text[start:end]):
        macros.append((match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
    return units, die, macros


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)\s*\n.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--changes", required=True, help="the ECO's list of new cells and rerouted nets")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    units, die, macros = read_def(args.def_file)
    sizes = macro_sizes(args.lef)
    scale = 1.0 / units / DBU

    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("eco")
    die_box = db.Box(*(round(value * scale) for value in die))
    top.shapes(layout.layer(1, 0)).insert(die_box)

    boxes = db.Region()
    for master, x, y, orient in macros:
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0 = round(x * scale)
        y0 = round(y * scale)
        boxes.insert(db.Box(x0, y0, x0 + round(width / DBU), y0 + round(height / DBU)))
    top.shapes(layout.layer(2, 0)).insert(boxes)

    cells = db.Region()
    nets = db.Region()
    count = 0
    with open(args.changes) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in ("cell", "net"):
                x0, y0, x1, y1 = (round(float(value) / DBU) for value in words[2:6])
                if words[0] == "cell":
                    cells.insert(db.Box(x0, y0, x1, y1))
                    count += 1
                else:
                    nets.insert(db.Box(x0, y0, x1, y1).enlarged(round(0.2 / DBU), round(0.2 / DBU)))
    if count == 0:
        sys.exit(f"no cell lines in {args.changes}")

    # Each cell is grown by a micron, or a single cell would not show
    top.shapes(layout.layer(3, 0)).insert(cells.sized(round(1.0 / DBU)).merged())
    top.shapes(layout.layer(4, 0)).insert(nets)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, fill, solid in ((2, MACRO_COLOR, True), (4, NET_COLOR, False), (3, CELL_COLOR, True),
                                (1, DIE_COLOR, False)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.frame_color = DIE_COLOR if number in (1, 2) else fill
        properties.fill_color = fill
        properties.dither_pattern = 0 if solid else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    margin = round(3.0 / DBU)
    target = die_box.enlarged(margin, margin)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.output, args.width, height, 0, 1, 0, target.to_dtype(DBU), False)
    print(f"wrote {args.output}: {count} cells, {nets.count()} wiring boxes, {len(macros)} macros")


if __name__ == "__main__":
    main()
