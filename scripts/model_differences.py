#!/usr/bin/env python3
"""Outcome of a model difference case on one revision against the outcome stated for it"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lockstep_revc import Trace  # noqa: E402

AS_STATED, DIFFERENT, UNCHECKED = 0, 1, 2

REGISTERS = {0x004: "BURST_STATUS", 0x005: "LAST_BURST", 0x008: "BURSTS", 0x009: "DELIM_MISSED",
             0x00A: "GRANTS_RETIRED"}
POP_WORDS = {"burst": "burst", "missed": "missed", "retired": "retired", "retire": "uncounted"}
LINE_PATTERN = re.compile(r"(grant \d+ (burst|missed|retired|uncounted)|read [A-Z_]+ [0-9a-f]{8}|frame words \d+"
                          r"|model (agrees|differs))")


def stated_outcome(path, revision):
    """The lines of the section whose revisions line names this revision."""
    sections = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            if line.startswith("revisions "):
                current = []
                for name in line.split()[1:]:
                    sections[name] = current
            elif current is None or not LINE_PATTERN.fullmatch(line):
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
            else:
                current.append(line)
    if revision not in sections:
        raise ValueError(f"{path} states no outcome for {revision}")
    return sections[revision]


def observed_outcome(trace, log):
    """Retirements and register reads in the order of their clk_line cycle, then the totals."""
    events = [(cycle, f"grant {index + 1} {POP_WORDS[kind]}") for index, (cycle, kind) in enumerate(trace.pops())]

    # A read is placed at the cycle of its request and shows the value that its acknowledge qualifies
    requested = None
    for _, cycle, _, values in trace.records:
        if values["reg_req"] == "1" and values["reg_write"] == "0" and requested is None:
            requested = (cycle, int(values["reg_addr"], 16))
        if values["reg_ack"] == "1" and requested is not None:
            if requested[1] in REGISTERS:
                events.append((requested[0], f"read {REGISTERS[requested[1]]} {values['reg_rdata']}"))
            requested = None
    events.sort(key=lambda event: event[0])

    frame_words = sum(1 for record in trace.line_records
                      if record[3]["frame_valid"] == "1" and record[3]["frame_ready"] == "1")
    with open(log, errors="replace") as handle:
        verdicts = re.findall(r"^DIRECTED (PASS|FAIL)$", handle.read(), re.MULTILINE)
    if not verdicts:
        raise ValueError(f"{log} has no verdict line")
    model = "model agrees" if verdicts[-1] == "PASS" else "model differs"
    return [text for _, text in events] + [f"frame words {frame_words}", model]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("outcome")
    parser.add_argument("revision")
    parser.add_argument("trace")
    parser.add_argument("log")
    arguments = parser.parse_args()
    case = os.path.basename(os.path.dirname(os.path.abspath(arguments.outcome)))
    name = f"model difference {case} on {arguments.revision}"

    # Read the stated outcome and the run
    try:
        stated = stated_outcome(arguments.outcome, arguments.revision)
        trace = Trace(arguments.trace)
        if not trace.ended:
            raise ValueError(f"{arguments.trace} stops without its end line")
        observed = observed_outcome(trace, arguments.log)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"{name}: FAIL, cannot check ({error})", flush=True)
        return UNCHECKED

    # Compare line by line
    if observed == stated:
        retired = ", ".join(line for line in observed if line.startswith("grant "))
        print(f"{name}: as stated ({retired}; {observed[-2]}, {observed[-1]})", flush=True)
        return AS_STATED
    first = next((index for index, (a, b) in enumerate(zip(observed, stated)) if a != b),
                 min(len(observed), len(stated)))
    seen = observed[first] if first < len(observed) else "nothing more"
    wanted = stated[first] if first < len(stated) else "nothing more"
    print(f"{name}: DIFFERENT at line {first + 1} of its outcome: observed '{seen}', stated '{wanted}'", flush=True)
    for line in observed:
        print(f"    observed: {line}", flush=True)
    return DIFFERENT


if __name__ == "__main__":
    sys.exit(main())
