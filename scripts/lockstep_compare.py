#!/usr/bin/env python3
"""Lock-step comparison of two output traces"""

import argparse
import re
import sys

EQUAL, DIFFERENT, BROKEN = 0, 1, 2


def read_header(handle, path):
    words = handle.readline().split()
    if not words or words[0] != "ports":
        raise ValueError(f"{path}: no port list on the first line")
    return [word.split(":")[0] for word in words[1:] if word.count(":") == 1]


def verdict(log, pattern):
    try:
        with open(log, errors="replace") as handle:
            found = [line.strip() for line in handle if re.fullmatch(pattern, line.strip())]
    except OSError:
        return None
    return found[-1] if found else None


def compare(trace_a, trace_b):
    with open(trace_a) as file_a, open(trace_b) as file_b:
        ports = read_header(file_a, trace_a)
        if read_header(file_b, trace_b) != ports:
            return BROKEN, "the traces name different ports"
        line_cycle = reg_cycle = 0
        for line_a, line_b in zip(file_a, file_b):
            fields_a = line_a.split()
            fields_b = line_b.split()
            if fields_a[0] == "end" or fields_b[0] == "end":
                if fields_a == fields_b:
                    return EQUAL, f"{line_cycle} clk_line and {reg_cycle} clk_reg cycles compared, equal"
                ended = "revision A's" if fields_a[0] == "end" else "the derivative's"
                return DIFFERENT, f"{ended} run ends after clk_line cycle {line_cycle}, the other goes on"
            if fields_a[:3] != fields_b[:3]:
                return BROKEN, f"the traces lose step at '{line_a.strip()}' and '{line_b.strip()}'"
            line_cycle, reg_cycle = int(fields_a[1]), int(fields_a[2])

            # Inputs and inside signals follow the outputs on each line, and zip stops at the last output
            for port, value_a, value_b in zip(ports, fields_a[3:], fields_b[3:]):
                if value_a != value_b:
                    return DIFFERENT, (f"first difference at clk_line cycle {line_cycle}, clk_reg cycle "
                                       f"{reg_cycle} ({fields_a[0]} edge): {port} is {value_a} in revision A "
                                       f"and {value_b} in the derivative")
        return BROKEN, f"a trace stops after clk_line cycle {line_cycle} without its end line (run did not finish)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name")
    parser.add_argument("trace_a")
    parser.add_argument("log_a")
    parser.add_argument("trace_b")
    parser.add_argument("log_b")
    parser.add_argument("--verdict", default=r"(BENCH|DIRECTED) (PASS|FAIL)")
    arguments = parser.parse_args()

    # Compare the traces
    try:
        status, text = compare(arguments.trace_a, arguments.trace_b)
    except (OSError, ValueError, IndexError) as error:
        status, text = BROKEN, f"trace missing or unreadable ({error})"

    # Each run must have finished with its own verdict
    if status != BROKEN:
        verdicts = (verdict(arguments.log_a, arguments.verdict), verdict(arguments.log_b, arguments.verdict))
        if None in verdicts:
            status, text = BROKEN, f"{text}, but a run ended without its verdict line"
        elif status == EQUAL and not all(v.endswith("PASS") for v in verdicts):
            status, text = BROKEN, f"{text}, but the runs report {verdicts[0]} and {verdicts[1]}"

    word = {EQUAL: "", DIFFERENT: "DIFFERENT, ", BROKEN: "FAIL, "}[status]
    print(f"lockstep {arguments.name}: {word}{text}", flush=True)
    sys.exit(status)


if __name__ == "__main__":
    main()
