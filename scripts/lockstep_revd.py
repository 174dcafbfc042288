#!/usr/bin/env python3
"""Lock-step comparison of revision D with revision C, or of revision D1 with revision C"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lockstep_revc import Trace, read_runs  # noqa: E402

EQUAL, EXPECTED, UNEXPECTED, BROKEN, DIVERGED = 0, 1, 2, 3, 4

ADDRESS_ID = 0x000
ADDRESS_BURST_STATUS = 0x004
EARLY_BIT = 1 << 13
ID_D = 0x47544301
ID_D1 = 0x47544302
INSIDE = ("grant_pop", "grant_take", "grant_retired", "delimiter_missed")


class Acknowledges:
    """Which register access qualifies the reg_rdata values of each sample.

    reg_rdata can change an edge ahead of reg_ack and holds until the next access, so the values belong to the next
    acknowledge if it still shows them, and otherwise to the last one before. An access is named by the first
    sample of its acknowledge, which spans a clk_reg cycle.
    """

    def __init__(self, first, second):
        self.first = first
        self.second = second
        count = len(first.records)
        acknowledged = [record[3]["reg_ack"] == "1" for record in first.records]
        self.next = [None] * count
        self.previous = [None] * count
        upcoming = None
        for position in range(count - 1, -1, -1):
            if acknowledged[position]:
                upcoming = position
            self.next[position] = upcoming
        latest = None
        for position in range(count):
            self.previous[position] = latest
            if acknowledged[position]:
                latest = position
        self.starts = {}
        for position in range(count):
            if acknowledged[position]:
                self.starts[position] = self.starts.get(position - 1, position)

    def access(self, index):
        pair = (self.first.records[index][3]["reg_rdata"], self.second.records[index][3]["reg_rdata"])
        found = self.next[index]
        if found is None or (self.first.records[found][3]["reg_rdata"],
                             self.second.records[found][3]["reg_rdata"]) != pair:
            found = self.previous[index]
        if found is None:
            return None
        found = self.starts[found]
        record = self.first.records[found]
        return record[1], record[2], record[3]["reg_write"] == "1", int(record[3]["reg_addr"], 16)


def input_divergence(first, second):
    """First clk_line cycle in which the bench drives the two designs differently, with those inputs."""
    inputs = [name for name in first.names if name not in first.outputs and name not in INSIDE]
    for record_first, record_second in zip(first.records, second.records):
        differing = [name for name in inputs if record_first[3][name] != record_second[3][name]]
        if differing:
            return record_first[1], differing
    return None, []


def classify(port, value_first, value_second, read, eco4):
    """Whether ECO 4 explains a difference, with its description."""
    if not eco4 or port != "reg_rdata" or read is None or read[2]:
        return False, ""
    first, second = int(value_first, 16), int(value_second, 16)
    if read[3] == ADDRESS_ID and (first, second) == (ID_D, ID_D1):
        return True, "read of ID"
    if read[3] == ADDRESS_BURST_STATUS and second == first | EARLY_BIT and first != second:
        return True, "read of BURST_STATUS, bit 13 alone"
    return False, ""


def compare(first, second, names, eco4, stop=None, replayed=False):
    """Every column in every sample up to stop, each span in which a column differs listed once with its class."""
    acknowledges = Acknowledges(first, second)
    differences = []
    open_spans = {}
    columns = first.outputs + [name for name in first.names if name not in first.outputs]
    for index, (record_first, record_second) in enumerate(zip(first.records, second.records)):
        kind, cycle, reg_cycle, values_first = record_first
        if stop is not None and cycle >= stop:
            return differences
        if record_first[:3] != record_second[:3]:
            raise ValueError(f"the traces lose step after clk_line cycle {cycle}")
        values_second = record_second[3]
        read = None
        if values_first["reg_rdata"] != values_second["reg_rdata"]:
            read = acknowledges.access(index)
        for port in columns:
            pair = (values_first[port], values_second[port])
            if pair[0] == pair[1]:
                open_spans.pop(port, None)
                continue

            # A span lasts while the pair of values holds, and for reg_rdata only within one read
            span = (pair, read) if port == "reg_rdata" else pair
            if open_spans.get(port) == span:
                continue
            open_spans[port] = span
            expected, cause = classify(port, pair[0], pair[1], read, eco4)
            if port in INSIDE:
                cause = "a grant tracker signal of the trace differs"
            elif port not in first.outputs:
                cause = "the bench drives this input differently"
            elif not cause:
                cause = "no expected class" if eco4 else "revisions must be equal"
            text = f"cycle {cycle} (clk_reg {reg_cycle}, {kind} edge): {port} {pair[0]} in {names[0]}, " \
                   f"{pair[1]} in {names[1]}"
            if port == "reg_rdata" and read is not None:
                text += f" ({'write' if read[2] else 'read'} of {read[3]:03x})"
            differences.append((cycle, text, cause, expected))
    if stop is not None:
        return differences

    # The runs end together, and a replay always writes its end line
    cycle = first.last_cycle()
    if cycle != second.last_cycle():
        differences.append((cycle, f"{names[0]}'s run ends after clk_line cycle {cycle}, {names[1]}'s after "
                            f"{second.last_cycle()}", "runs of different length", False))
    elif first.ended != second.ended and not replayed:
        # A testbench run that fails stops without the end line, and under ECO 4 a read can fail it
        stopped = names[1] if first.ended else names[0]
        explained = eco4 and all(difference[3] for difference in differences)
        differences.append((cycle, f"{stopped}'s run stops after clk_line cycle {cycle} without its end line",
                            "its testbench failed on the reads above" if explained
                            else "one testbench run failed and the other did not", explained))
    return differences


def report(name, differences):
    for _, text, cause, expected in differences:
        mark = "expected, " if expected else "UNEXPECTED, "
        print(f"lockstep {name}: {mark}{text}; {cause}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eco4", action="store_true",
                        help="revision C against D1: reads of ID and of BURST_STATUS bit 13 may differ")
    parser.add_argument("name")
    parser.add_argument("trace_first")
    parser.add_argument("log_first")
    parser.add_argument("trace_second")
    parser.add_argument("log_second")
    parser.add_argument("--replay", nargs=2, metavar=("TRACE_FIRST", "TRACE_SECOND"),
                        help="both designs' traces on the first design's recorded inputs")
    arguments = parser.parse_args()
    name = arguments.name
    names = ("revision C", "revision D1") if arguments.eco4 else ("revision C", "revision D")

    # Read both runs, each finished with its verdict
    runs = read_runs(name, arguments.trace_first, arguments.log_first, arguments.trace_second, arguments.log_second)
    if runs is None:
        return BROKEN
    first, second, verdicts = runs

    # Compare, under ECO 4 only up to the cycle in which the bench, reacting to a read, drives other inputs
    diverged, inputs = input_divergence(first, second) if arguments.eco4 else (None, [])
    try:
        differences = compare(first, second, names, arguments.eco4, stop=diverged)
    except ValueError as error:
        print(f"lockstep {name}: FAIL, {error}", flush=True)
        return BROKEN
    unexpected = sum(1 for difference in differences if not difference[3])
    if diverged is not None and arguments.replay is None and not unexpected:
        print(f"lockstep {name}: the bench drives {', '.join(inputs)} differently from clk_line cycle {diverged}, "
              f"so {names[0]}'s inputs are replayed", flush=True)
        return DIVERGED
    line = f"lockstep {name}: {len(first.line_records)} clk_line cycles" if diverged is None \
        else f"lockstep {name}: clk_line cycles 1 to {diverged - 1} on the bench"

    # Replay: the first design's replay must equal its bench run, then the second's is compared over the whole run
    if diverged is not None and arguments.replay is not None and not unexpected:
        try:
            replay_first = Trace(arguments.replay[0])
            replay_second = Trace(arguments.replay[1])
        except (OSError, ValueError, IndexError) as error:
            print(f"lockstep {name}: FAIL, replay trace missing or unreadable ({error})", flush=True)
            return BROKEN
        if not replay_first.ended or not replay_second.ended:
            print(f"lockstep {name}: FAIL, a replay stopped before its end line", flush=True)
            return BROKEN
        if replay_first.records != first.records:
            print(f"lockstep {name}: FAIL, {names[0]}'s replay differs from its bench run", flush=True)
            return BROKEN
        try:
            differences = compare(first, replay_second, names, arguments.eco4, replayed=True)
        except ValueError as error:
            print(f"lockstep {name}: FAIL, replay {error}", flush=True)
            return BROKEN
        line += f"; replayed on {names[0]}'s inputs, equal to its bench run, and compared to clk_line cycle " \
                f"{len(first.line_records)}"
    report(name, differences)

    # Verdict
    # Equal traces must give equal verdicts. A run that fails on both must fail the same way.
    unexpected = sum(1 for difference in differences if not difference[3])
    if not differences:
        if verdicts[0] != verdicts[1]:
            print(f"{line}, equal, but the runs report {verdicts[0]} and {verdicts[1]}", flush=True)
            return BROKEN
        print(f"{line}, equal ({verdicts[0]} on both)", flush=True)
        return EQUAL
    if unexpected:
        print(f"{line}; DIFFERENT, {len(differences)} differences, {unexpected} unexpected", flush=True)
        return UNEXPECTED
    print(f"{line}; {len(differences)} differences, each a read that ECO 4 changes ({verdicts[0]} and "
          f"{verdicts[1]})", flush=True)
    return EXPECTED


if __name__ == "__main__":
    sys.exit(main())
