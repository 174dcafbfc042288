#!/usr/bin/env python3
"""Placement picture with the flip-flops coloured by unit."""
import argparse
import collections
import re
import sys

PIPELINE = [
    "u_line_input", "u_delimiter_search", "u_burst_aligner", "u_grant_tracker", "u_burst_parser",
    "u_gem_delineator", "u_reassembly", "u_reassembly/u_packer", "u_reassembly/u_write_buffer",
    "u_reassembly/u_output_queue", "u_ploam_queue", "u_dbru_queue", "u_error_counters", "u_reg_file",
    "u_reg_bridge", "u_reg_port", "u_reset_line", "u_reset_reg",
]

PALETTE = [
    0xe6194b, 0x3cb44b, 0xf58231, 0x4363d8, 0x911eb4, 0x42d4f4, 0xf032e6, 0xbfef45, 0x469990,
    0x9a6324, 0x800000, 0x000075, 0xffe119, 0xaaffc3, 0x808000, 0xdcbeff, 0xfabed4, 0x000000,
]

SEQUENTIAL = re.compile(r"^sky130_fd_sc_hd__(s?e?df|s?dl(x|r|clk))")
NOT_PLACED = re.compile(r"^sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)")
FANOUT_LIMIT = 32
SPLIT_FLOPS = 100
MARK_COLOUR = 0xff0000


def fail(message):
    sys.exit(f"unit_picture: {message}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def statements(lines, first):
    # Join each DEF statement of a section until its closing semicolon
    text = []
    for number, line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            if text:
                fail(f"line {number}: statement not closed before {stripped}")
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield number, " ".join(text)
            text = []
    fail(f"section from line {first} has no END")


def point(tokens, keys):
    for index, token in enumerate(tokens):
        if token in keys and tokens[index + 1] == "(":
            return int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
    return None


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": [], "blockages": [], "die": None,
              "supply_pins": 0}
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    declared = {}
    with stream:
        lines = enumerate(stream, 1)
        for number, line in lines:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "UNITS":
                design["dbu"] = int(tokens[3])
            elif tokens[0] == "DIEAREA":
                design["die"] = [int(tokens[i]) for i in (2, 3, 6, 7)]
            elif tokens[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES") and len(tokens) == 3:
                section = tokens[0]
                declared[section] = int(tokens[1])
                for where, statement in statements(lines, number):
                    parts = statement.replace("(", " ( ").replace(")", " ) ").split()
                    if parts[0] != "-":
                        fail(f"{path} line {where}: unexpected {section} statement")
                    if section == "COMPONENTS":
                        design["components"][parts[1]] = (parts[2], point(parts, ("PLACED", "FIXED")))
                    elif section == "PINS":
                        if "USE POWER" in statement or "USE GROUND" in statement:
                            design["supply_pins"] += 1
                        else:
                            design["pins"][parts[1]] = point(parts, ("PLACED", "FIXED"))
                    elif section == "NETS":
                        connections = []
                        index = 2
                        while index < len(parts) and parts[index] == "(":
                            connections.append((parts[index + 1], parts[index + 2]))
                            index += 4
                        design["nets"].append((parts[1], "USE CLOCK" in statement, connections))
                    else:
                        design["blockages"].append(statement)
    if design["die"] is None or "dbu" not in design:
        fail(f"{path}: no DIEAREA or UNITS")
    for section, key in (("COMPONENTS", "components"), ("PINS", "pins"), ("NETS", "nets")):
        if section not in declared:
            fail(f"{path}: no {section} section")
        read = len(design[key]) + (design["supply_pins"] if section == "PINS" else 0)
        if read != declared[section]:
            fail(f"{path}: {section} declares {declared[section]} entries, {read} read")
    return design


def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            stream = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        macro = pin = None
        with stream:
            for line in stream:
                tokens = line.split()
                if not tokens:
                    continue
                if tokens[0] == "MACRO":
                    macro = {"size": None, "pins": {}}
                    macros[tokens[1]] = macro
                elif macro is not None and tokens[0] == "SIZE":
                    macro["size"] = (float(tokens[1]), float(tokens[3]))
                elif macro is not None and tokens[0] == "PIN":
                    pin = tokens[1]
                elif macro is not None and tokens[0] == "RECT" and pin and pin not in macro["pins"]:
                    x1, y1, x2, y2 = (float(value) for value in tokens[1:5])
                    macro["pins"][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif tokens[0] == "END" and len(tokens) > 1 and tokens[1] == pin:
                    pin = None
    return macros


def find_marked(design, macros, patterns):
    # Every pattern must match a placed standard cell, so a renamed or missing edit stops the picture
    names = {name: unescape(name) for name, (master, place) in design["components"].items()
             if master not in macros and not NOT_PLACED.match(master) and place is not None}
    marked = set()
    for pattern in patterns:
        try:
            expression = re.compile(pattern)
        except re.error as error:
            fail(f"--mark '{pattern}': {error}")
        found = {name for name, path in names.items() if expression.search(path)}
        if not found:
            fail(f"--mark '{pattern}' matches no placed standard cell")
        flops = sum(1 for name in found if SEQUENTIAL.match(design["components"][name][0]))
        print(f"marked by '{pattern}': {len(found)} cells, {flops} of them flip-flops")
        marked |= found
    return marked


def orient(x, y, width, height, orientation):
    # Place a macro-local point by the DEF orientation
    if orientation == "N":
        return x, y
    if orientation == "FN":
        return width - x, y
    if orientation == "FS":
        return x, height - y
    if orientation == "S":
        return width - x, height - y
    fail(f"macro orientation {orientation} not handled")


def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def interface(pin):
    return pin.split("_")[0].split("[")[0]


def analyse(design, macros, strip):
    scale = 1.0 / design["dbu"]
    cells, flops, placed_macros = {}, {}, {}
    for name, (master, place) in design["components"].items():
        if master in macros:
            if place is None:
                fail(f"macro {name} is not placed")
            placed_macros[name] = (master, place)
        elif not NOT_PLACED.match(master) and place is not None:
            cells[name] = (place[0] * scale, place[1] * scale)
            if SEQUENTIAL.match(master):
                flops[name] = unescape(name)
    if not cells:
        fail("no placed standard cells")

    # Split a unit into its sub-modules that hold many flip-flops
    children = collections.Counter()
    for name in flops.values():
        parts = name.split("/")
        if len(parts) > 2:
            children["/".join(parts[:2])] += 1
    big = {child for child, count in children.items() if count >= SPLIT_FLOPS}

    def group(name):
        parts = name.split("/")
        if len(parts) == 1:
            return "top"
        child = "/".join(parts[:2])
        return child if len(parts) > 2 and child in big else parts[0]

    label = {name: group(path) for name, path in flops.items()}
    for name in placed_macros:
        label[name] = group(unescape(name))

    # Locate every pin and macro pin that a net can reach
    anchors = {}
    for name, (master, (x, y, orientation)) in placed_macros.items():
        width, height = macros[master]["size"]
        for pin, (px, py) in macros[master]["pins"].items():
            ox, oy = orient(px, py, width, height, orientation)
            anchors[(name, pin)] = (x * scale + ox, y * scale + oy)
    pins = {name: (place[0] * scale, place[1] * scale) for name, place in design["pins"].items() if place}

    # Spread the units over their logic through nets of low fanout
    neighbours = collections.defaultdict(list)
    nets = []
    for net, clock, connections in design["nets"]:
        members = [instance for instance, _ in connections if instance in cells or instance in placed_macros]
        if clock or len(members) > FANOUT_LIMIT:
            continue
        nets.append(connections)
        for instance in members:
            neighbours[instance].extend(other for other in members if other != instance)
    for _ in range(200):
        updates = {}
        for name in cells:
            if name in label or name not in neighbours:
                continue
            votes = collections.Counter(label[other] for other in neighbours[name] if other in label)
            if votes:
                updates[name] = min(votes, key=lambda unit: (-votes[unit], unit))
        if not updates:
            break
        label.update(updates)

    # Sum the pull of pins, macros and other units on each unit
    pull_all = collections.defaultdict(lambda: [0.0, 0.0, 0])
    pull_fixed = collections.defaultdict(lambda: [0.0, 0.0, 0])
    partners = collections.defaultdict(collections.Counter)
    for connections in nets:
        units = {label[instance] for instance, _ in connections if instance in cells and instance in label}
        for unit in units:
            fixed, movable = [], []
            for instance, pin in connections:
                if instance == "PIN":
                    if pin in pins:
                        fixed.append(pins[pin])
                        partners[unit]["pins " + interface(pin)] += 1
                elif instance in placed_macros:
                    fixed.append(anchors[(instance, pin)])
                    partners[unit][unescape(instance).split("/")[-2]] += 1
                elif instance in cells and label.get(instance, unit) != unit:
                    movable.append(cells[instance])
                    partners[unit][label[instance]] += 1
            for points, total in ((fixed, pull_fixed[unit]), (fixed + movable, pull_all[unit])):
                if points:
                    total[0] += sum(x for x, _ in points) / len(points)
                    total[1] += sum(y for _, y in points) / len(points)
                    total[2] += 1

    units = sorted({label[name] for name in flops}, key=lambda unit: (
        PIPELINE.index(unit) if unit in PIPELINE else len(PIPELINE), unit))
    table = []
    for unit in units:
        points = [cells[name] for name in flops if label[name] == unit]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        logic = [cells[name] for name in cells if label.get(name) == unit]
        row = {
            "unit": unit, "flops": len(points), "cells": len(logic),
            "x": (percentile(xs, 0.05), percentile(xs, 0.95)),
            "y": (percentile(ys, 0.05), percentile(ys, 0.95)),
            "centroid": (sum(xs) / len(xs), sum(ys) / len(ys)),
            "flops_strip": sum(1 for x in xs if x < strip),
            "cells_strip": sum(1 for x, _ in logic if x < strip),
            "partners": partners[unit].most_common(4),
        }
        for key, total in (("pull_fixed", pull_fixed[unit]), ("pull_all", pull_all[unit])):
            row[key] = (total[0] / total[2], total[1] / total[2], total[2]) if total[2] else None
        table.append(row)
    summary = {
        "cells": len(cells),
        "flops": len(flops),
        "cells_strip": sum(1 for x, _ in cells.values() if x < strip),
        "flops_strip": sum(1 for name in flops if cells[name][0] < strip),
        "unassigned": sum(1 for name in cells if name not in label),
    }
    return cells, flops, label, placed_macros, pins, table, summary


def edge_of(x, y, die):
    x1, y1, x2, y2 = die
    return "W" if x <= x1 + 1 else "E" if x >= x2 - 1 else "S" if y <= y1 + 1 else "N"


def report_pins(pins, die):
    groups = collections.defaultdict(list)
    for name, (x, y) in pins.items():
        groups[(interface(name), edge_of(x, y, die))].append((x, y))
    print(f"{'pins':10} {'edge':>4} {'count':>5} {'x min':>7} {'x max':>7} {'y min':>7} {'y max':>7}")
    for (name, edge), places in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0])):
        xs = [x for x, _ in places]
        ys = [y for _, y in places]
        print(f"{name:10} {edge:>4} {len(places):5d} {min(xs):7.0f} {max(xs):7.0f} {min(ys):7.0f} {max(ys):7.0f}")
    print()


def report(table, summary, strip):
    def pair(values):
        return f"{values[0]:7.0f} {values[1]:7.0f}"

    print(f"{'unit':30} {'flops':>5} {'x p5':>7} {'x p95':>7} {'y p5':>7} {'y p95':>7} {'cx':>7} {'cy':>7} "
          f"{'strip':>5} {'cells':>6} {'strip':>5} {'pull x':>7} {'pull y':>7} {'fixed x':>7} {'fixed y':>7} {'nets':>5}")
    for row in table:
        fixed = row["pull_fixed"]
        fixed_text = f"{fixed[0]:7.0f} {fixed[1]:7.0f} {fixed[2]:5d}" if fixed else f"{'-':>7} {'-':>7} {0:5d}"
        pull = row["pull_all"] or (float("nan"), float("nan"), 0)
        print(f"{row['unit']:30} {row['flops']:5d} {pair(row['x'])} {pair(row['y'])} {pair(row['centroid'])} "
              f"{row['flops_strip']:5d} {row['cells']:6d} {row['cells_strip']:5d} {pull[0]:7.0f} {pull[1]:7.0f} "
              f"{fixed_text}")
    print()
    print("strongest links (nets):")
    for row in table:
        links = ", ".join(f"{name} {count}" for name, count in row["partners"])
        print(f"  {row['unit']:30} {links}")
    print()
    share = 100.0 * summary["cells_strip"] / summary["cells"]
    print(f"placed standard cells: {summary['cells']}, in x < {strip:g} um: {summary['cells_strip']} ({share:.1f}%)")
    print(f"flip-flops and clock gates: {summary['flops']}, in x < {strip:g} um: {summary['flops_strip']}")
    print(f"cells reached by no unit through nets of fanout up to {FANOUT_LIMIT}: {summary['unassigned']}")


def draw(design, macros, analysis, strip, target, title, marked, mark_label):
    try:
        import klayout.db as db
        import klayout.lay as lay
    except ImportError:
        fail("the klayout Python module is needed for the picture")
    cells, flops, label, placed_macros, pins, table, _ = analysis
    scale = 1.0 / design["dbu"]
    x1, y1, x2, y2 = (value * scale for value in design["die"])
    legend_x = x2 + 60

    view = lay.LayoutView()
    index = view.create_layout(False)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    view.cellview(index).cell = top
    layers = {}

    def shapes(key, colour, frame=None, dither=0, width=1):
        if key not in layers:
            layers[key] = (layout.layer(len(layers) + 1, 0), colour, frame if frame is not None else colour,
                           dither, width)
        return top.shapes(layers[key][0])

    def box(target_shapes, left, bottom, right, top_edge):
        target_shapes.insert(db.DBox(left, bottom, right, top_edge))

    def text(target_shapes, value, x, y):
        target_shapes.insert(db.DText(value, db.DTrans(db.DVector(x, y))))

    # Fix the stacking order, later layers on top
    colours = {row["unit"]: PALETTE[number % len(PALETTE)] for number, row in enumerate(table)}
    shapes("die", 0xffffff, 0x000000, dither=1)
    shapes("keep-out", 0xb0b0b0, 0x606060, dither=5)
    shapes("macros", 0xeef2ff, 0x203080, width=2)
    shapes("other", 0xcfcfcf)
    for row in table:
        shapes(row["unit"], colours[row["unit"]])
    for row in table:
        shapes("centroid " + row["unit"], colours[row["unit"]], 0x000000, width=2)
    shapes("marked", MARK_COLOUR)
    shapes("pins", 0x000000)
    shapes("strip", 0x000000, dither=1)
    shapes("labels", 0x000000)

    # Draw the die, the keep-out and the strip edge
    box(shapes("die", 0), x1, y1, x2, y2)
    for statement in design["blockages"]:
        if "LAYER met1" in statement:
            values = [int(value) * scale for value in re.findall(r"-?\d+", statement.split("RECT")[1])]
            box(shapes("keep-out", 0), *values)
            text(shapes("labels", 0), "keep-out", values[0] + 20, (values[1] + values[3]) / 2)
    shapes("strip", 0).insert(db.DPath([db.DPoint(strip, y1), db.DPoint(strip, y2)], 2.0))
    text(shapes("labels", 0), f"x = {strip:g} um", strip + 8, y2 - 30)

    # Draw cells, other logic first
    other = shapes("other", 0)
    for name, (x, y) in cells.items():
        if name not in flops:
            box(other, x, y, x + 2.7, y + 2.7)
    for name in flops:
        x, y = cells[name]
        box(shapes(label[name], 0), x, y, x + 4.6, y + 4.6)
    for name in marked:
        x, y = cells[name]
        box(shapes("marked", 0), x - 2, y - 2, x + 6, y + 6)

    # Draw macros with their instance names
    for name, (master, (x, y, orientation)) in placed_macros.items():
        width, height = macros[master]["size"]
        left, bottom = x * scale, y * scale
        box(shapes("macros", 0), left, bottom, left + width, bottom + height)
        instance = unescape(name).rsplit("/", 1)[0]
        text(shapes("labels", 0), instance, left + 10, bottom + height / 2)

    # Draw pins and name each group of two or more on an edge
    groups = collections.defaultdict(list)
    for name, (x, y) in pins.items():
        box(shapes("pins", 0), x - 3, y - 3, x + 3, y + 3)
        edge = edge_of(x, y, (x1, y1, x2, y2))
        groups[(interface(name), edge)].append((x, y))
    placed_names = []
    for (name, edge), places in sorted(groups.items(), key=lambda item: -len(item[1])):
        if len(places) < 2:
            continue
        x = sorted(place[0] for place in places)[len(places) // 2]
        y = sorted(place[1] for place in places)[len(places) // 2]
        x = {"W": x1 + 12, "E": x2 - 12}.get(edge, x)
        y = {"S": y1 + 14, "N": y2 - 24}.get(edge, y)
        along = y if edge in "WE" else x
        near = [entry for entry in placed_names if entry[0] == edge and abs(entry[1] - along) < 150]
        if near:
            near[0][3].append(name)
        else:
            placed_names.append([edge, along, (x, y), [name]])
    for edge, _, (x, y), names in placed_names:
        value = ", ".join(names)
        x = x - 8.5 * len(value) if edge == "E" else x
        text(shapes("labels", 0), value, x, y)

    # Draw centroids and the legend
    extra = 1 if marked else 0
    step = (y2 - y1) / (len(table) + 3 + extra)
    text(shapes("labels", 0), title, legend_x, y2 - step / 2)
    for number, row in enumerate(table):
        cx, cy = row["centroid"]
        box(shapes("centroid " + row["unit"], 0), cx - 10, cy - 10, cx + 10, cy + 10)
        y = y2 - (number + 2) * step
        box(shapes(row["unit"], 0), legend_x, y - 15, legend_x + 30, y + 15)
        text(shapes("labels", 0), f"{row['unit']} ({row['flops']})", legend_x + 45, y)
    y = y2 - (len(table) + 2) * step
    box(shapes("other", 0), legend_x, y - 15, legend_x + 30, y + 15)
    text(shapes("labels", 0), "other cells", legend_x + 45, y)
    if marked:
        y = y2 - (len(table) + 3) * step
        box(shapes("marked", 0), legend_x, y - 15, legend_x + 30, y + 15)
        text(shapes("labels", 0), f"{mark_label} ({len(marked)})", legend_x + 45, y)
    y = y2 - (len(table) + 2.8 + extra) * step
    box(shapes("centroid " + table[0]["unit"], 0), legend_x + 5, y - 10, legend_x + 25, y + 10)
    text(shapes("labels", 0), "centroid of a unit's flip-flops", legend_x + 45, y)

    # Set colours and save
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.add_missing_layers()
    by_layer = {value[0]: value for value in layers.values()}
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        index_layer = layout.find_layer(node.source_layer, node.source_datatype)
        _, colour, frame, dither, width = by_layer[index_layer]
        properties = lay.LayerProperties()
        properties.source = node.source
        properties.fill_color = colour
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.max_hier()
    right = legend_x + 560
    pixels_per_um = 0.62
    view.save_image_with_options(target, int((right - x1 + 40) * pixels_per_um), int((y2 - y1 + 40) * pixels_per_um),
                                 0, 0, 0, db.DBox(x1 - 20, y1 - 20, right + 20, y2 + 20), False)
    print(f"wrote {target}")


def main():
    parser = argparse.ArgumentParser(description="Placement picture and unit table of a final DEF")
    parser.add_argument("def_file")
    parser.add_argument("picture")
    parser.add_argument("--lef", action="append", default=[], required=True, help="macro LEF, once per master")
    parser.add_argument("--strip", type=float, default=640.0, help="west strip edge in um")
    parser.add_argument("--title", default="")
    parser.add_argument("--mark", action="append", default=[], metavar="REGEX",
                        help="draw the standard cells whose instance path matches on top, once per pattern")
    parser.add_argument("--mark-label", default="marked cells", help="legend entry of the marked cells")
    arguments = parser.parse_args()

    print(f"reading {arguments.def_file}")
    design = read_def(arguments.def_file)
    macros = read_lef(arguments.lef)
    marked = find_marked(design, macros, arguments.mark)
    if marked:
        print(f"marked cells: {len(marked)}")
    analysis = analyse(design, macros, arguments.strip)
    report_pins(analysis[4], [value / design["dbu"] for value in design["die"]])
    report(analysis[5], analysis[6], arguments.strip)
    draw(design, macros, analysis, arguments.strip, arguments.picture, arguments.title or arguments.def_file,
         marked, arguments.mark_label)


if __name__ == "__main__":
    main()
