#!/usr/bin/env python3
"""Find the nets of a netlist that carry the PLOAMu queue's acceptance and byte decodes, for the ECO 5 edits."""

import argparse
import os
import random
import re
import sys
import threading
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from find_cuts import OUTPUT_PINS, SUPPLY_PINS, is_sequential, read_netlist  # noqa: E402
from find_nets import read_functions  # noqa: E402

WIDTH = 4096
MASK = (1 << WIDTH) - 1
QUEUE = "u_ploam_queue"
PARSER = "u_burst_parser"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    args = parser.parse_args()

    # Read the netlist and the cells' functions
    print(f"reading {args.netlist}")
    instances, drivers = read_netlist(args.netlist)
    functions = read_functions(args.liberty)
    compiled = {}

    # Give every register output and port a random value
    rng = random.Random(1)
    values = {}
    nets = set(drivers)
    for name, (cell, pins) in instances.items():
        nets.update(pins.values())
    for net in nets:
        source = drivers.get(net)
        if source is None or is_sequential(instances[source][0]):
            values[net] = rng.getrandbits(WIDTH)

    # Evaluate every gate from its Liberty function
    def evaluate(net):
        if net in values:
            return values[net]
        name = drivers[net]
        cell, pins = instances[name]
        pin = next(p for p, n in pins.items() if n == net and p in OUTPUT_PINS)
        key = (cell, pin)
        if key not in compiled:
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f'v["{m.group(1)}"]', functions[cell][pin])
            compiled[key] = compile(expression.replace("!", "~"), cell, "eval")
        inputs = {p: evaluate(n) for p, n in pins.items() if p not in OUTPUT_PINS and p not in SUPPLY_PINS}
        values[net] = eval(compiled[key], {"v": inputs}) & MASK
        return values[net]

    # Name the queue's functions over the register values
    def bit(name):
        if name not in values:
            status.append(1)
            print(f"find_queue_nets: no register {name}")
            return 0
        return values[name]

    def nibble_is(first, value):
        result = MASK
        for offset in range(4):
            level = bit(f"{PARSER}/pm_index[{first + offset}]")
            result &= level if (value >> offset) & 1 else ~level & MASK
        return result

    def run():
        count0 = bit(f"{QUEUE}/count[0]")
        count1 = bit(f"{QUEUE}/count[1]")
        commit = bit(f"{PARSER}/pm_commit")
        valid0 = bit(f"{PARSER}/pm_valid[0]")
        valid1 = bit(f"{PARSER}/pm_valid[1]")
        if status:
            return
        not_two = ~(count1 & ~count0) & MASK
        targets = {
            "count not two": not_two,
            "accepted": commit & not_two,
            "lane 0 last byte": valid1 & nibble_is(4, 12),
            "lane 1 after an accepted last byte": valid1 & nibble_is(4, 12) & commit & not_two,
            "lane 0 first byte": valid1 & nibble_is(4, 0),
            "lane 1 first byte": valid0 & nibble_is(0, 0),
        }
        for net in list(drivers):
            evaluate(net)
        by_value = defaultdict(list)
        for net, value in values.items():
            by_value[value].append(net)
        print(f"{len(values)} nets evaluated on {WIDTH} samples")
        for name, value in targets.items():
            high = " ".join(sorted(by_value.get(value, []))) or "none"
            low = " ".join(sorted(by_value.get(~value & MASK, []))) or "none"
            print(f"{name}: high {high}; low {low}")
            if high == "none" and low == "none":
                status.append(1)

    # Evaluate on a thread with a deep stack, since the cones are deep
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    status = []
    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    if status:
        sys.exit("find_queue_nets: a function has no net")


if __name__ == "__main__":
    main()
