#!/usr/bin/env python3
"""Lock-step comparison of revision B and revision C, with grant transfers taken by order"""

import argparse
import re
import sys

EQUAL, EXPECTED, UNEXPECTED, BROKEN, DIVERGED = 0, 1, 2, 3, 4

# Inputs that the bench drives whatever the design does, by the clock that samples them
LINE_INPUTS = ("rst_line_n", "line_valid", "line_frame_start", "line_frame_number", "line_data", "frame_ready",
               "dbru_ready", "ploam_ready")
REG_INPUTS = ("rst_reg_n", "reg_req", "reg_write", "reg_addr", "reg_wdata")

# Registers that count or flag retired grants and missed delimiters, with the pops they follow
EVENT_REGISTERS = {0x004: ("retired", "missed"), 0x009: ("missed",), 0x00A: ("retired",)}
REGISTER_NAMES = {0x004: "BURST_STATUS", 0x005: "LAST_BURST", 0x008: "BURSTS", 0x009: "DELIM_MISSED",
                  0x00A: "GRANTS_RETIRED"}

# A read and the event that it shows may lie this many clk_line cycles apart, for the register port's crossing
READ_SLACK = 16

KIND_TEXT = {"burst": "taken for a burst", "missed": "a missed delimiter", "retired": "retired",
             "retire": "retired without a count"}


class Trace:
    def __init__(self, path):
        self.path = path
        self.records = []
        self.ended = False
        with open(path) as handle:
            words = handle.readline().split()
            if not words or words[0] != "ports":
                raise ValueError(f"{path}: no port list on the first line")
            self.names = [word.split(":")[0] for word in words[1:]]
            self.outputs = [word.split(":")[0] for word in words[1:] if word.count(":") == 1]
            for line in handle:
                fields = line.split()
                if fields[0] == "end":
                    self.ended = True
                    break
                if len(fields) != len(self.names) + 3:
                    raise ValueError(f"{path}: a short line after clk_line cycle {self.last_cycle()}")
                self.records.append((fields[0], int(fields[1]), int(fields[2]), dict(zip(self.names, fields[3:]))))
        self.line_records = [record for record in self.records if "L" in record[0]]

    def last_cycle(self):
        return self.records[-1][1] if self.records else 0

    def transfers(self):
        return [(cycle, values["grant_data"]) for _, cycle, _, values in self.line_records
                if values["grant_valid"] == "1" and values["grant_ready"] == "1"]

    def pops(self):
        """Each pop of the queue's head as (cycle, kind); the counter events follow one cycle later."""
        found = []
        for index, (_, cycle, _, values) in enumerate(self.line_records):
            if values["grant_pop"] != "1":
                continue
            after = self.line_records[index + 1][3] if index + 1 < len(self.line_records) else {}
            if values["grant_take"] == "1":
                kind = "burst"
            elif after.get("delimiter_missed") == "1":
                kind = "missed"
            elif after.get("grant_retired") == "1":
                kind = "retired"
            else:
                kind = "retire"
            found.append((cycle, kind))
        return found

    def reads(self):
        """Register reads as (clk_line cycle, address), from the edge at which the request is first seen."""
        found = []
        requested = False
        for _, cycle, _, values in self.records:
            if values["reg_req"] == "1" and not requested and values["reg_write"] == "0":
                found.append((cycle, int(values["reg_addr"], 16)))
            requested = values["reg_req"] == "1"
        return found


def verdict(log):
    """The run's last verdict line, with the locked bench's mismatch count where it gives one."""
    try:
        with open(log, errors="replace") as handle:
            lines = [line.strip() for line in handle]
    except OSError:
        return None
    found = [line for line in lines if re.fullmatch(r"(BENCH|DIRECTED) (PASS|FAIL)", line)]
    counts = [line.split(": ")[1] for line in lines if re.fullmatch(r"run \S+: \d+ mismatches", line)]
    if not found:
        return None
    return f"{found[-1]} with {counts[-1]}" if counts else found[-1]


def read_runs(name, trace_first, log_first, trace_second, log_second):
    """Both runs' traces and verdicts, or None after a FAIL line where one can't be compared.

    The locked bench stops without the trace's end line when it fails, so only a passing run must have it.
    """
    try:
        first = Trace(trace_first)
        second = Trace(trace_second)
        if first.names != second.names:
            raise ValueError("the traces name different ports")
    except (OSError, ValueError, IndexError) as error:
        print(f"lockstep {name}: FAIL, trace missing or unreadable ({error})", flush=True)
        return None
    verdicts = (verdict(log_first), verdict(log_second))
    if None in verdicts:
        print(f"lockstep {name}: FAIL, a run ended without its verdict line", flush=True)
        return None
    for trace, run_verdict in zip((first, second), verdicts):
        if not trace.ended and " FAIL" not in run_verdict:
            print(f"lockstep {name}: FAIL, {trace.path} stops after clk_line cycle {trace.last_cycle()} without its "
                  "end line", flush=True)
            return None
    return first, second, verdicts


def stimulus_divergence(trace_b, trace_c):
    """First clk_line cycle in which the bench drives the two designs differently, apart from the grant port."""
    for record_b, record_c in zip(trace_b.records, trace_c.records):
        names = (LINE_INPUTS if "L" in record_b[0] else ()) + (REG_INPUTS if "R" in record_b[0] else ())
        differing = [name for name in names if record_b[3][name] != record_c[3][name]]
        if differing:
            return record_b[1], differing
    return None, []


class Comparison:
    def __init__(self, trace_b, trace_c, verdicts, stop=None):
        self.trace_b = trace_b
        self.trace_c = trace_c
        self.verdicts = verdicts
        self.whole = stop is None
        self.stop = stop if stop is not None else min(trace_b.last_cycle(), trace_c.last_cycle()) + 1
        self.differences = []
        self.lost = None

    def add(self, cycle, text, cause, expected):
        self.differences.append((cycle, text, cause, expected))

    def run(self):
        self.transfers_b = [event for event in self.trace_b.transfers() if event[0] < self.stop]
        self.transfers_c = [event for event in self.trace_c.transfers() if event[0] < self.stop]
        self.pops_b = [event for event in self.trace_b.pops() if event[0] < self.stop]
        self.pops_c = [event for event in self.trace_c.pops() if event[0] < self.stop]
        self.reads = self.trace_b.reads()

        # Revision B may miss a burst only where revision C's run agrees with its reference and B's does not
        self.confirmed = " PASS" in self.verdicts[1] and " FAIL" in self.verdicts[0]
        self.check_pops()
        self.check_transfers()

        # Every other output in every cycle: each span in which an output differs, by the cycle at which it starts
        open_spans = {}
        for record_b, record_c in zip(self.trace_b.records, self.trace_c.records):
            kind, cycle, reg_cycle, values_b = record_b
            values_c = record_c[3]
            if cycle >= self.stop:
                break
            if record_b[:3] != record_c[:3]:
                raise ValueError(f"the traces lose step after clk_line cycle {cycle}")
            starting = []
            for port in self.trace_b.outputs:
                pair = (values_b[port], values_c[port])
                if pair[0] == pair[1]:
                    open_spans.pop(port, None)
                elif open_spans.get(port) != pair:
                    # A new read value starts a new span, other outputs keep theirs until they agree again
                    if port not in open_spans or port == "reg_rdata":
                        starting.append((port,) + pair)
                    open_spans[port] = pair

            # A sample between clk_line edges already shows the last edge's pops and transfers
            settled = cycle + 1 if kind == "R" else cycle
            self.classify(starting, cycle, reg_cycle, settled)

        # The runs end together
        if self.whole and self.trace_b.last_cycle() != self.trace_c.last_cycle():
            text = f"revision B's run ends after cycle {self.trace_b.last_cycle()}, revision C's after " \
                   f"{self.trace_c.last_cycle()}"
            if self.lost is not None:
                self.add(self.stop, text, self.lost_cause(), self.confirmed)
            else:
                self.add(self.stop, text, "unexplained", False)
        self.differences.sort(key=lambda difference: difference[0])
        return self.differences

    def check_transfers(self):
        """Grant transfers by order: the same grant_data, and revision C no later."""
        for index, ((cycle_b, data_b), (cycle_c, data_c)) in enumerate(zip(self.transfers_b, self.transfers_c)):
            if data_b != data_c:
                self.add(min(cycle_b, cycle_c), f"grant transfer {index} carries {data_b} in revision B and {data_c} "
                         "in revision C", "unexplained", False)
                return
            if cycle_c > cycle_b:
                self.add(cycle_b, f"grant transfer {index} at cycle {cycle_b} in revision B, {cycle_c} in revision C",
                         "unexplained, revision C takes a grant later", False)
        if self.whole and len(self.transfers_b) != len(self.transfers_c):
            cause, expected = (self.lost_cause(), self.confirmed) if self.lost is not None else ("unexplained", False)
            self.add(self.stop, f"{len(self.transfers_b)} grant transfers in revision B, {len(self.transfers_c)} in "
                     "revision C", cause, expected)

    def check_pops(self):
        """Pops by order: the same outcome, and revision C no later, unless revision B misses a burst there."""
        for index, ((cycle_b, kind_b), (cycle_c, kind_c)) in enumerate(zip(self.pops_b, self.pops_c)):
            if self.lost is not None:
                break
            if kind_b == "missed" and kind_c == "burst":
                self.lost = (index, cycle_b, cycle_c)
            elif kind_b != kind_c:
                self.add(min(cycle_b, cycle_c), f"pop {index} {KIND_TEXT[kind_b]} in revision B, "
                         f"{KIND_TEXT[kind_c]} in revision C", "unexplained", False)
            elif cycle_c > cycle_b:
                self.add(cycle_b, f"pop {index} ({KIND_TEXT[kind_b]}) at cycle {cycle_b} in revision B, {cycle_c} in "
                         "revision C", "unexplained, revision C pops a grant later", False)
        if self.whole and self.lost is None and len(self.pops_b) != len(self.pops_c):
            self.add(self.stop, f"{len(self.pops_b)} pops in revision B, {len(self.pops_c)} in revision C",
                     "unexplained", False)

    def lost_cause(self):
        index, cycle_b, cycle_c = self.lost
        cause = f"revision B misses a burst that revision C serves (pop {index} a missed delimiter at cycle " \
                f"{cycle_b} in revision B, taken for a burst at cycle {cycle_c} in revision C)"
        if not self.confirmed:
            cause += f", not confirmed by the runs, which report {self.verdicts[0]} and {self.verdicts[1]}"
        return cause

    def classify(self, starting, cycle, reg_cycle, settled):
        """List the outputs that start to differ in one sample, one line for each cause."""
        by_cause = {}
        for port, value_b, value_c in starting:
            text = f"{port} {value_b}/{value_c}"
            cause, expected = self.cause(port, settled)
            if port == "reg_rdata":
                text += f" (read of {self.read_name(settled)})"
            by_cause.setdefault((cause, expected), []).append(text)
        for (cause, expected), texts in by_cause.items():
            self.add(cycle, f"cycle {cycle} (clk_reg {reg_cycle}), revision B/C: {', '.join(texts)}", cause, expected)

    def cause(self, port, settled):
        # Everything after a burst that revision B misses follows from it
        if self.lost is not None and settled > min(self.lost[1:]):
            return self.lost_cause(), self.confirmed

        # grant_ready follows the queue's occupancy, so revision C may lead after an earlier pop or transfer
        if port == "grant_ready":
            pops = [sum(1 for event in events if event[0] < settled) for events in (self.pops_b, self.pops_c)]
            transfers = [sum(1 for event in events if event[0] < settled)
                         for events in (self.transfers_b, self.transfers_c)]
            if pops[1] > pops[0] and transfers[1] >= transfers[0]:
                return self.pop_cause(pops[0]), True
            if pops[1] == pops[0] and transfers[1] > transfers[0]:
                index = transfers[0]
                return (f"transfer lead: grant transfer {index} at cycle {self.transfers_c[index][0]} in revision C, "
                        f"{self.transfers_b[index][0]} in revision B, after an earlier pop"), True
            return (f"unexplained, {pops[0]} and {pops[1]} pops and {transfers[0]} and {transfers[1]} grant transfers "
                    "before it"), False

        # A read of a retire or miss count, or of their status bits, may catch a pop that revision C makes first
        if port == "reg_rdata":
            reads = [read for read in self.reads if read[0] < settled]
            if reads:
                read_cycle, address = reads[-1]
                earlier = [read[0] for read in reads[:-1] if read[1] == address]
                since = earlier[-1] if earlier else 0
                leads = self.pop_leads(EVENT_REGISTERS.get(address, ()), since - READ_SLACK, read_cycle + READ_SLACK)
                if leads:
                    return f"read lead: {leads[0]}", True
        return "unexplained", False

    def read_name(self, settled):
        reads = [read for read in self.reads if read[0] < settled]
        if not reads:
            return "no register"
        return REGISTER_NAMES.get(reads[-1][1], f"register {reads[-1][1]:03x}")

    def pop_cause(self, index):
        cycle_b, kind = self.pops_b[index]
        cycle_c = self.pops_c[index][0]
        if kind == "burst":
            reason = "after an earlier pop"
        elif cycle_b - cycle_c == 1:
            reason = "the search ends on the window's last word"
        else:
            reason = "back-to-back retires"
        return f"pop lead: pop {index} ({KIND_TEXT[kind]}) at cycle {cycle_c} in revision C, {cycle_b} in " \
               f"revision B, {reason}"

    def pop_leads(self, kinds, first, last):
        found = []
        for kind in kinds:
            cycles_b = [pop[0] for pop in self.pops_b if pop[1] == kind]
            cycles_c = [pop[0] for pop in self.pops_c if pop[1] == kind]
            for index, (cycle_b, cycle_c) in enumerate(zip(cycles_b, cycles_c)):
                if cycle_c < cycle_b and cycle_b >= first and cycle_c <= last:
                    found.append(f"{KIND_TEXT[kind]} at cycle {cycle_c} in revision C, {cycle_b} in revision B")
        return found

    def summary(self):
        leads = sum(1 for (cycle_b, kind_b), (cycle_c, kind_c) in zip(self.pops_b, self.pops_c)
                    if cycle_c < cycle_b and kind_b == kind_c)
        return f"{len(self.transfers_b)} grant transfers in order, {len(self.pops_b)} pops, {leads} of them earlier " \
               "in revision C"


def report(name, differences):
    for _, text, cause, expected in differences:
        mark = "" if expected else "UNEXPECTED, "
        print(f"lockstep {name}: {mark}{text}; {cause}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name")
    parser.add_argument("trace_b")
    parser.add_argument("log_b")
    parser.add_argument("trace_c")
    parser.add_argument("log_c")
    parser.add_argument("--replay", nargs=2, metavar=("TRACE_B", "TRACE_C"),
                        help="both designs' traces on revision B's recorded inputs")
    arguments = parser.parse_args()
    name = arguments.name

    # Read both runs, each finished with its verdict
    runs = read_runs(name, arguments.trace_b, arguments.log_b, arguments.trace_c, arguments.log_c)
    if runs is None:
        return BROKEN
    trace_b, trace_c, verdicts = runs

    # Compare up to the cycle in which the bench, reacting to a difference, starts to drive other inputs
    diverged, inputs = stimulus_divergence(trace_b, trace_c)
    comparison = Comparison(trace_b, trace_c, verdicts, stop=diverged)
    try:
        differences = comparison.run()
    except ValueError as error:
        print(f"lockstep {name}: FAIL, {error}", flush=True)
        return BROKEN
    unexpected = sum(1 for difference in differences if not difference[3])

    # A replay is asked for only where everything up to that cycle is expected, and lists these differences again
    if diverged is not None and arguments.replay is None and not unexpected:
        print(f"lockstep {name}: the bench drives {', '.join(inputs)} differently from clk_line cycle {diverged}, "
              "so revision B's inputs are replayed", flush=True)
        return DIVERGED
    report(name, differences)
    compared = f"{len(trace_b.line_records)} clk_line cycles" if diverged is None \
        else f"clk_line cycles 1 to {diverged - 1} on the bench"
    line = f"lockstep {name}: {compared}, {comparison.summary()}"

    # Replay: revision B's replay must equal its bench run, then revision C's is compared over the whole run
    # Differences before the bench lost step were listed from the bench runs, so only unexpected ones are repeated.
    if diverged is not None and arguments.replay is not None:
        try:
            replay_b = Trace(arguments.replay[0])
            replay_c = Trace(arguments.replay[1])
        except (OSError, ValueError, IndexError) as error:
            print(f"lockstep {name}: FAIL, replay trace missing or unreadable ({error})", flush=True)
            return BROKEN
        if not replay_b.ended or not replay_c.ended:
            print(f"lockstep {name}: FAIL, a replay stopped before its end line", flush=True)
            return BROKEN
        if replay_b.records != trace_b.records:
            print(f"lockstep {name}: FAIL, revision B's replay differs from its bench run", flush=True)
            return BROKEN
        replay = Comparison(trace_b, replay_c, verdicts)
        try:
            replay_differences = replay.run()
        except ValueError as error:
            print(f"lockstep {name}: FAIL, replay {error}", flush=True)
            return BROKEN
        replay_differences = [difference for difference in replay_differences
                              if difference[0] >= diverged or not difference[3]]
        report(f"{name} replay", replay_differences)
        differences += replay_differences
        line += (f"; replayed on revision B's inputs, equal to its bench run, and compared to clk_line cycle "
                 f"{len(trace_b.line_records)}, {replay.summary()}")

    # Verdict
    # Equal traces must give equal verdicts, since the locked bench fails some runs on both revisions.
    unexpected = sum(1 for difference in differences if not difference[3])
    if not differences and verdicts[0] != verdicts[1]:
        print(f"{line}, equal, but the runs report {verdicts[0]} and {verdicts[1]}", flush=True)
        return BROKEN
    if not differences:
        print(f"{line}, equal ({verdicts[0]} on both)", flush=True)
        return EQUAL
    if unexpected:
        print(f"{line}; DIFFERENT, {len(differences)} differences, {unexpected} unexpected", flush=True)
        return UNEXPECTED
    print(f"{line}; {len(differences)} differences, each of an expected class ({verdicts[0]} and {verdicts[1]})",
          flush=True)
    return EXPECTED


if __name__ == "__main__":
    sys.exit(main())
