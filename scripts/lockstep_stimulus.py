#!/usr/bin/env python3
"""Stimulus of a lock-step trace for the replay bench"""

import argparse
import os
import sys

LINE_FIELDS = [("line_valid", 1), ("line_frame_start", 1), ("line_frame_number", 2), ("line_data", 16),
               ("frame_ready", 1), ("dbru_ready", 1), ("ploam_ready", 1), (None, 4), ("grant_data", 56)]
REG_FIELDS = [("reg_req", 1), ("reg_write", 1), ("reg_addr", 12), ("reg_wdata", 32)]


def pack(values, fields):
    word = 0
    for name, width in fields:
        word = word << width | (int(values[name], 16) if name else 0)
    return word


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace")
    parser.add_argument("folder")
    arguments = parser.parse_args()

    # Read the port list and every edge
    with open(arguments.trace) as handle:
        words = handle.readline().split()
        if not words or words[0] != "ports":
            sys.exit(f"lockstep stimulus: {arguments.trace} has no port list")
        names = [word.split(":")[0] for word in words[1:]]
        records = []
        for line in handle:
            fields = line.split()
            if fields[0] == "end":
                break
            records.append((fields[0], int(fields[1]), int(fields[2]), dict(zip(names, fields[3:]))))

    line_words = []
    reg_words = []
    reset_words = []
    offers = []
    taken = True
    for kind, line_cycle, reg_cycle, values in records:
        reset_words.append(("L" in kind) << 42 | int(values["rst_line_n"]) << 41 | int(values["rst_reg_n"]) << 40
                           | line_cycle << 20 | reg_cycle)
        if "R" in kind:
            reg_words.append(pack(values, REG_FIELDS))
        if "L" not in kind:
            continue
        line_words.append(pack(values, LINE_FIELDS))

        # A grant is offered where grant_valid rises, or stays high after a transfer
        valid = values["grant_valid"] == "1"
        if valid and taken:
            offers.append(line_cycle << 56 | int(values["grant_data"], 16))
        taken = not valid or values["grant_ready"] == "1"

    # Write one file per memory of the replay bench
    os.makedirs(arguments.folder, exist_ok=True)
    for name, entries, digits in (("line.mem", line_words, 21), ("reg.mem", reg_words, 12),
                                  ("resets.mem", reset_words, 11), ("offers.mem", offers, 20)):
        with open(os.path.join(arguments.folder, name), "w") as handle:
            handle.writelines(f"{entry:0{digits}x}\n" for entry in entries)
    print(f"lockstep stimulus: {len(line_words)} clk_line and {len(reg_words)} clk_reg edges, {len(offers)} grants "
          f"offered, in {arguments.folder}")


if __name__ == "__main__":
    main()
