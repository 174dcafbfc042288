#!/usr/bin/env python3
"""Find the nets of a netlist that carry the PLOAMu queue's acceptance and byte decodes, for the ECO 5 edits."""

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from find_nets import MASK, simulate  # noqa: E402

QUEUE = "u_ploam_queue"
PARSER = "u_burst_parser"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    args = parser.parse_args()
    values = simulate(args.netlist, args.liberty)

    # Name the queue's functions over the register values
    def bit(name):
        if name not in values:
            sys.exit(f"find_queue_nets: no register {name}")
        return values[name]

    def nibble_is(first, value):
        result = MASK
        for offset in range(4):
            level = bit(f"{PARSER}/pm_index[{first + offset}]")
            result &= level if (value >> offset) & 1 else ~level & MASK
        return result

    count0 = bit(f"{QUEUE}/count[0]")
    count1 = bit(f"{QUEUE}/count[1]")
    commit = bit(f"{PARSER}/pm_commit")
    valid0 = bit(f"{PARSER}/pm_valid[0]")
    valid1 = bit(f"{PARSER}/pm_valid[1]")
    not_two = ~(count1 & ~count0) & MASK
    targets = {
        "count not two": not_two,
        "accepted": commit & not_two,
        "lane 0 last byte": valid1 & nibble_is(4, 12),
        "lane 1 after an accepted last byte": valid1 & nibble_is(4, 12) & commit & not_two,
        "lane 0 first byte": valid1 & nibble_is(4, 0),
        "lane 1 first byte": valid0 & nibble_is(0, 0),
    }

    # Print the nets equal to each function or to its complement
    by_value = defaultdict(list)
    for net, value in values.items():
        by_value[value].append(net)
    found = True
    for name, value in targets.items():
        high = " ".join(sorted(by_value.get(value, []))) or "none"
        low = " ".join(sorted(by_value.get(~value & MASK, []))) or "none"
        print(f"{name}: high {high}; low {low}")
        found = found and (high != "none" or low != "none")
    if not found:
        sys.exit("find_queue_nets: a function has no net")


if __name__ == "__main__":
    main()
