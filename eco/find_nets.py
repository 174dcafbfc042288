#!/usr/bin/env python3
"""Find the nets of a netlist that equal the zero-syndrome test of a HEC decoder lane."""

import argparse
import os
import random
import re
import sys
import threading
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from find_cuts import OUTPUT_PINS, SUPPLY_PINS, is_sequential, read_netlist  # noqa: E402

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def read_functions(liberty):
    functions = {}
    cell = None
    pin = None
    text = open(liberty).read()
    pattern = r'cell\s*\(\s*"?(\w+)"?\s*\)|pin\s*\(\s*"?(\w+)"?\s*\)|(?<![_\w])function\s*:\s*"([^"]*)"'
    for match in re.finditer(pattern, text):
        if match.group(1):
            cell, pin = match.group(1), None
        elif match.group(2):
            pin = match.group(2)
        elif cell and pin:
            functions.setdefault(cell, {})[pin] = match.group(3)
    return functions


def simulate(netlist, liberty, extra_ands=lambda net: 0):
    """Give every register output and port of a netlist WIDTH random samples and return every net's samples.
    A register or port is ANDed with extra_ands(net) more random words, which makes it mostly 0."""

    # Read the netlist and the cells' functions
    print(f"reading {netlist}")
    instances, drivers = read_netlist(netlist)
    functions = read_functions(liberty)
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
            bits = rng.getrandbits(WIDTH)
            for _ in range(extra_ands(net)):
                bits &= rng.getrandbits(WIDTH)
            values[net] = bits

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

    def run():
        for net in list(drivers):
            evaluate(net)

    # Evaluate on a thread with a deep stack, since the cones are deep
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    print(f"{len(values)} nets evaluated on {WIDTH} samples")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("decoder", help="HEC decoder instance, e.g. u_gem_delineator/u_hec_decoder1")
    args = parser.parse_args()

    # Simulate, with syndrome bits mostly 0, so that the zero test is true in about half of the samples
    values = simulate(args.netlist, args.liberty, lambda net: 3 if "/syndrome[" in net else 0)

    registers = [f"{args.decoder}/syndrome[{bit}]" for bit in range(12)]
    missing = [name for name in registers if name not in values]
    if missing:
        sys.exit(f"find_nets: no register {missing[0]}")
    zero = 0
    for bit in range(12):
        zero |= values[f"{args.decoder}/syndrome[{bit}]"]
    zero = ~zero & MASK
    by_value = defaultdict(list)
    for net, value in values.items():
        by_value[value].append(net)
    print(f"zero syndrome of {args.decoder}: {' '.join(sorted(by_value.get(zero, []))) or 'none'}")
    print(f"nonzero syndrome of {args.decoder}: {' '.join(sorted(by_value.get(~zero & MASK, []))) or 'none'}")
    if zero not in by_value and (~zero & MASK) not in by_value:
        sys.exit("find_nets: no net equals the test")


if __name__ == "__main__":
    main()
