"""Cut and splice the wiring of a metal-only ECO in DEF text."""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\+ ROUTED|NEW) ")


def plain(name):
    """Drop the escapes that DEF and the database put into net names."""
    return name.replace("\\", "")


def read_changes(path):
    nets = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            kind, name = fields[0], plain(fields[1])
            entry = nets.setdefault(name, {"cut": set(), "new": []})
            if kind == "net":
                entry["action"] = fields[2]
                entry["shapes"] = int(fields[3])
            elif kind == "cut":
                entry["cut"] = {int(index) for index in fields[2:]}
            elif kind == "new":
                entry["new"] = fields[2:]
            if kind == "move":
                entry.setdefault("moves", []).append((int(fields[2]), plain(fields[3])))
            if kind in ("move", "pad"):
                nets.setdefault(plain(fields[3]), {"cut": set(), "new": []}).setdefault("pads", []).append(
                    tuple(int(value) for value in fields[5:11]))
    return nets


def net_entries(lines):
    """Map each net of the NETS section to the range of its lines."""
    entries = {}
    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    end = lines.index("END NETS\n", start)
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.startswith("    - "):
            sys.exit(f"unexpected line {index + 1} in NETS: {line.strip()[:80]}")
        name = plain(line.split()[1])
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[name] = (first, index + 1)
        index += 1
    return entries, start, end


def split_entry(block):
    """Split a net's lines into its head, its routing statements and the terminator."""
    head, statements = [], []
    for line in block:
        if STATEMENT.match(line):
            statements.append(line.rstrip("\n").rstrip(" ;").rstrip())
        elif statements:
            sys.exit(f"line after the routing of a net: {line.strip()[:80]}")
        else:
            head.append(line.rstrip("\n"))
    if not statements:
        head[-1] = head[-1].rstrip(" ;").rstrip()
    return head, statements


def join_entry(head, statements):
    lines = list(head)
    for index, statement in enumerate(statements):
        body = STATEMENT.sub("", statement, count=1)
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + body)
    lines[-1] += " ;"
    return [line + "\n" for line in lines]


def prune(args):
    changes = read_changes(args.changes)
    lines = open(args.edit_def).readlines()
    entries, _, _ = net_entries(lines)
    nets = {}
    for name, change in changes.items():
        if name not in entries:
            sys.exit(f"net {name} is not in {args.edit_def}")
        first, last = entries[name]
        head, statements = split_entry(lines[first:last])
        if len(statements) != change["shapes"]:
            sys.exit(f"net {name}: {len(statements)} routing statements for {change['shapes']} shapes")
        kept = [statement for index, statement in enumerate(statements) if index not in change["cut"]]
        nets[name] = (head, statements, kept)
        print(f"cut {len(statements) - len(kept)} of {len(statements)} statements of {name}")

    # Give each moved pin's via to its new net
    for name, change in changes.items():
        for index, target in change.get("moves", []):
            if index not in change["cut"] or target not in nets:
                sys.exit(f"net {name}: the via of statement {index} cannot move to {target}")
            nets[target][2].append(nets[name][1][index])
            print(f"moved statement {index} of {name} to {target}")

    replaced = {}
    for name, (head, statements, kept) in nets.items():
        first, last = entries[name]
        replaced[first] = (last, join_entry(head, kept))
    write_replaced(lines, replaced, args.out)


def via_section(lines):
    start = next((index for index, line in enumerate(lines) if line.startswith("VIAS ")), None)
    if start is None:
        return None, None, {}
    end = lines.index("END VIAS\n", start)
    vias = {}
    name = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            name = line.split()[1]
            vias[name] = []
        vias[name].append(line)
    return start, end, vias


VIA_LAYERS = {"L1M1": ("li1", "met1"), "M1M2": ("met1", "met2"), "M2M3": ("met2", "met3"),
              "M3M4": ("met3", "met4"), "M4M5": ("met4", "met5")}
SEGMENT = re.compile(r"^\s*(?:\+ ROUTED|NEW) (\S+) \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)$")
VIA = re.compile(r"^\s*(?:\+ ROUTED|NEW) (\S+) \( (\d+) (\d+) \) (\S+)$")


def points(statement):
    """List the layers and points where a routing statement can join another."""
    segment = SEGMENT.match(statement)
    if segment:
        layer, x1, y1, x2, y2 = segment.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        return [(layer, int(x1), int(y1)), (layer, int(x2), int(y2))]
    via = VIA.match(statement)
    if via and via.group(4)[:4] in VIA_LAYERS:
        x, y = int(via.group(2)), int(via.group(3))
        return [(layer, x, y) for layer in VIA_LAYERS[via.group(4)[:4]]]
    return []


def segment_text(layer, start, end):
    return f"      NEW {layer} ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )"


def split_segments(statements, joins):
    """Split each segment at the join points that lie inside it on its own layer.

    The pieces keep the drawn metal as it is. Returns the statements and the pieces that came from a split.
    """
    result, pieces = [], []
    for statement in statements:
        if not SEGMENT.match(statement):
            result.append(statement)
            continue
        (layer, x1, y1), (_, x2, y2) = points(statement)
        inside = sorted({(x, y) for join_layer, x, y in joins if join_layer == layer and (
            (y1 == y2 == y and min(x1, x2) < x < max(x1, x2)) or (x1 == x2 == x and min(y1, y2) < y < max(y1, y2)))},
            key=lambda point: abs(point[0] - x1) + abs(point[1] - y1))
        if not inside:
            result.append(statement)
            continue
        start = (x1, y1)
        for point in inside + [(x2, y2)]:
            piece = segment_text(layer, start, point)
            result.append(piece)
            pieces.append(piece)
            start = point
    return result, pieces


def join_branch(kept, branch, pads):
    """Join a routed branch to the kept wiring of its net where the router's wiring would join it.

    The router's wiring joins only at the ends of segments and at vias. Kept segments are split where the branch
    stops on them and the branch where it crosses kept points or the centre of a moved via; a branch segment that
    repeats a kept one is dropped; a branch that stops on a moved via's pad away from its centre gets met1 to the
    centre, inside the pad; and a split piece of kept wiring that no longer leads anywhere is cut.
    """
    centres = [("met1", x, y) for x, y, *_ in pads]
    branch, branch_pieces = split_segments(branch, [point for statement in kept for point in points(statement)] + centres)
    kept, pieces = split_segments(kept, [point for statement in branch for point in points(statement)])

    def key(statement):
        ends = points(statement)
        return (ends[0][0], tuple(sorted(point[1:] for point in ends))) if SEGMENT.match(statement) else statement

    kept_keys = {key(statement) for statement in kept}
    branch = [statement for statement in branch if key(statement) not in kept_keys]

    branch_points = {point for statement in branch for point in points(statement)}
    for x, y, x1, y1, x2, y2 in pads:
        if ("met1", x, y) in branch_points:
            continue
        # Start from the branch's met1 point nearest the centre, so the new piece cannot overlap a branch segment
        for layer, px, py in sorted(branch_points, key=lambda point: (abs(point[1] - x) + abs(point[2] - y), point)):
            if layer == "met1" and x1 <= px <= x2 and y1 <= py <= y2:
                if py != y:
                    branch.append(segment_text("met1", (px, py), (px, y)))
                if px != x:
                    branch.append(segment_text("met1", (px, y), (x, y)))
                break

    # Cut split pieces whose far end joins nothing
    pieces += branch_pieces
    while True:
        counts = {}
        for statement in kept + branch:
            for point in points(statement):
                counts[point] = counts.get(point, 0) + 1
        loose = [piece for piece in pieces if min(counts[point] for point in points(piece)) < 2]
        if not loose:
            break
        for piece in loose:
            (kept if piece in kept else branch).remove(piece)
            pieces.remove(piece)
    return kept, branch


def splice(args):
    changes = read_changes(args.changes)
    lines = open(args.pruned_def).readlines()
    routed = open(args.routed_def).readlines()
    entries, _, _ = net_entries(lines)
    routed_entries, _, _ = net_entries(routed)
    replaced = {}
    used_vias = set()
    only = {plain(name) for name in open(args.only).read().split()} if args.only else None
    for name, change in changes.items():
        if change["action"] not in ("branch", "reroute") or (only is not None and name not in only):
            continue
        if name not in routed_entries:
            sys.exit(f"net {name} is not in {args.routed_def}")
        first, last = routed_entries[name]
        _, branch = split_entry(routed[first:last])
        if not branch:
            sys.exit(f"net {name} has no routing in {args.routed_def}")
        for statement in branch:
            words = statement.split()
            if words[-1] != ")" and not words[-1].lstrip("-").isdigit():
                used_vias.add(words[-1])
        first, last = entries[name]
        head, statements = split_entry(lines[first:last])
        statements, branch = join_branch(statements, branch, change.get("pads", []))
        replaced[first] = (last, join_entry(head, statements + branch))
        print(f"spliced {len(branch)} statements into {name}, beside {len(statements)} kept")

    # Copy the definitions of vias that the router made for the changed nets
    start, end, vias = via_section(lines)
    _, _, routed_vias = via_section(routed)
    missing = sorted(name for name in used_vias if name in routed_vias and name not in vias)
    if missing:
        if start is None:
            sys.exit(f"{args.pruned_def} has no VIAS section for {' '.join(missing)}")
        added = [line for name in missing for line in routed_vias[name]]
        count = len(vias) + len(missing)
        replaced[start] = (end, [f"VIAS {count} ;\n"] + [line for via in vias.values() for line in via] + added)
        print(f"copied via definitions {' '.join(missing)}")
    write_replaced(lines, replaced, args.out)


def reset(args):
    """Give some nets back the wiring that they had before their branches were spliced."""
    names = [plain(name) for name in open(args.nets).read().split()]
    lines = open(args.spliced_def).readlines()
    pruned = open(args.pruned_def).readlines()
    entries, _, _ = net_entries(lines)
    pruned_entries, _, _ = net_entries(pruned)
    replaced = {}
    changes = read_changes(args.changes) if args.changes else {}
    for name in names:
        first, last = pruned_entries[name]
        block = pruned[first:last]
        if args.bare:
            head, statements = split_entry(block)
            centres = {(x, y) for x, y, *_ in changes.get(name, {}).get("pads", [])}
            kept = [statement for statement in statements
                    if VIA.match(statement) and (int(VIA.match(statement).group(2)), int(VIA.match(statement).group(3))) in centres]
            upper = [statement for statement in statements if statement not in kept
                     and (re.search(r" met4 | met5 ", statement) or re.search(r" (M3M4|M4M5)", statement))]
            block = join_entry(head, kept)
            print(f"took all wiring off {name} but its {len(kept)} moved vias, {len(upper)} shapes on via3 to met5")
        else:
            print(f"took the branches off {name}")
        replaced[entries[name][0]] = (entries[name][1], block)
    write_replaced(lines, replaced, args.out)


def rename(args):
    """Name cells of a netlist after the registers that they stand for."""
    text = open(args.netlist).read()
    pairs = [line.rstrip("\n").split("\t") for line in open(args.names) if line.strip()]
    for old, new in pairs:
        pattern = re.compile(r"(\s)" + re.escape(old) + r"(\s*\()")
        text, count = pattern.subn(lambda match: match.group(1) + "\\" + new + " " + match.group(2), text)
        if count != 1:
            sys.exit(f"{count} cells named {old} in {args.netlist}")
        print(f"{old} is named {new}")
    open(args.out, "w").write(text)


def write_replaced(lines, replaced, path):
    with open(path, "w") as stream:
        index = 0
        while index < len(lines):
            if index in replaced:
                last, new_lines = replaced[index]
                stream.writelines(new_lines)
                index = last
            else:
                stream.write(lines[index])
                index += 1
    print(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prune", help="drop the cut statements of each changed net")
    command.add_argument("edit_def")
    command.add_argument("changes")
    command.add_argument("out")
    command.set_defaults(run=prune)
    command = commands.add_parser("splice", help="add the routed branches to the pruned DEF")
    command.add_argument("pruned_def")
    command.add_argument("routed_def")
    command.add_argument("changes")
    command.add_argument("out")
    command.add_argument("--only", help="file that lists the nets to splice, one a line")
    command.set_defaults(run=splice)
    command = commands.add_parser("reset", help="take the branches of some nets off a spliced DEF")
    command.add_argument("spliced_def")
    command.add_argument("pruned_def")
    command.add_argument("nets")
    command.add_argument("out")
    command.add_argument("--bare", action="store_true", help="take the kept wiring off as well, all but moved vias")
    command.add_argument("--changes", help="the change list, which names the moved vias")
    command.set_defaults(run=reset)
    command = commands.add_parser("rename", help="name cells of a netlist after their registers")
    command.add_argument("netlist")
    command.add_argument("names")
    command.add_argument("out")
    command.set_defaults(run=rename)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
