"""Draw a metal change's new nets over the cells of an area of its routed DEF."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTHS = {"met1": 0.14, "met2": 0.14, "met3": 0.30}
COLOURS = {"cells": 0xE8E8E8, "spares": 0xE0C000, "met1": 0x4080FF, "met2": 0xFF4040, "met3": 0x40D040}


def macro_sizes(lef):
    sizes = {}
    name = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = (float(words[1]), float(words[3]))
    return sizes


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
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = macro_sizes(args.lef)
    used = set(re.findall(r" is (\S+) \(", open(args.spares).read()))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("change")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLOURS)}

    # Place each cell of the area as its outline
    components = text.split("\nCOMPONENTS ")[1].split("\nEND COMPONENTS")[0]
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        if left + width < x1 or left > x2 or bottom + height < y1 or bottom > y2 or not width:
            continue
        layer = layers["spares" if name.replace("\\", "") in used else "cells"]
        top.shapes(layer).insert(db.DBox(left, bottom, left + width, bottom + height))

    # Draw the wiring of the new nets
    nets = text.split("\nNETS ")[1].split("\nEND NETS")[0]
    drawn = 0
    for block in re.split(r";\s*\n", nets):
        match = re.search(r"-\s+(\S+)", block)
        if not match or not match.group(1).startswith(args.prefix):
            continue
        drawn += 1
        for line in block.split("\n"):
            segment = re.match(r"\s*\+?\s*(?:ROUTED|NEW)\s+(met[123])\s+(.*)", line)
            if not segment:
                continue
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", segment.group(2).split("RECT")[0])
            previous = None
            for px, py in points:
                point = (previous[0] if px == "*" else int(px) / units, previous[1] if py == "*" else int(py) / units)
                if previous and point != previous:
                    path = db.DPath([db.DPoint(*previous), db.DPoint(*point)], WIDTHS[segment.group(1)] * 4)
                    top.shapes(layers[segment.group(1)]).insert(path)
                previous = point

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
    if not drawn or not used:
        sys.exit(f"change_picture: {drawn} nets named {args.prefix}* and {len(used)} used spares; nothing to draw")
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    view.save_image(args.picture, 1100, int(1100 * (y2 - y1) / (x2 - x1)))
    print(f"wrote {args.picture}: {drawn} nets named {args.prefix}*, {len(used)} spares marked")


if __name__ == "__main__":
    main()
