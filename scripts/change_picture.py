"""Draw a metal change's new nets over the cells of an area of its routed DEF."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "eco"))

from metal_def import STATEMENT, net_entries, split_entry  # noqa: E402
from unit_picture import read_def, read_lef, unescape  # noqa: E402

WIDTHS = {"met1": 0.56, "met2": 0.56, "met3": 1.2}
COLOURS = {"cells": 0xE8E8E8, "spares": 0xE0C000, "met1": 0x4080FF, "met2": 0xFF4040, "met3": 0x40D040}


def fail(message):
    sys.exit(f"change_picture: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("lef")
    parser.add_argument("spares", help="the change's spare report")
    parser.add_argument("prefix", help="name prefix of the change's new nets")
    parser.add_argument("picture")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    args = parser.parse_args()
    x1, y1, x2, y2 = args.area
    design = read_def(args.def_file)
    units = design["dbu"]
    macros = read_lef([args.lef])
    used = set(re.findall(r" is (\S+) \(", open(args.spares).read()))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("change")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLOURS)}

    # Place each standard cell of the area as its outline
    for name, (master, place) in design["components"].items():
        if master not in macros or place is None or macros[master]["size"] is None:
            continue
        width, height = macros[master]["size"]
        left, bottom = place[0] / units, place[1] / units
        if left + width < x1 or left > x2 or bottom + height < y1 or bottom > y2:
            continue
        layer = layers["spares" if unescape(name) in used else "cells"]
        top.shapes(layer).insert(db.DBox(left, bottom, left + width, bottom + height))

    # Draw the wiring of the new nets on met1 to met3
    lines = open(args.def_file).readlines()
    entries, _, _ = net_entries(lines)
    drawn = 0
    for name, (first, last) in entries.items():
        if not name.startswith(args.prefix):
            continue
        drawn += 1
        for statement in split_entry(lines[first:last])[1]:
            body = STATEMENT.sub("", statement, count=1).split()
            if body[0] not in WIDTHS:
                continue
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", " ".join(body[1:]).split("RECT")[0])
            previous = None
            for px, py in points:
                point = (previous[0] if px == "*" else int(px) / units, previous[1] if py == "*" else int(py) / units)
                if previous and point != previous:
                    path = db.DPath([db.DPoint(*previous), db.DPoint(*point)], WIDTHS[body[0]])
                    top.shapes(layers[body[0]]).insert(path)
                previous = point
    if not drawn or not used:
        fail(f"{drawn} nets named {args.prefix}* and {len(used)} used spares; nothing to draw")

    # Render the area
    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell_by_name("change"), index)
    view.max_hier()
    view.clear_layers()
    for name, colour in COLOURS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(COLOURS).index(name) + 1}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = 0xB0B0B0 if name == "cells" else colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    view.save_image(args.picture, 1100, int(1100 * (y2 - y1) / (x2 - x1)))
    print(f"wrote {args.picture}: {drawn} nets named {args.prefix}*, {len(used)} used spares")


if __name__ == "__main__":
    main()
