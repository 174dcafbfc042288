#!/usr/bin/env python3
"""Directed cases where the block and the reference model differ"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lockstep_cases import (DELIMITER, LEAD_CYCLES, PREAMBLE_BYTES, SEED, frame, put_bits,  # noqa: E402
                            register_config, run_model, write_mem)

FRAME_WORDS = 9720
BURST_LENGTH = 100
READS = [0x004, 0x005, 0x008, 0x009, 0x00A]
READ_NAMES = {0x004: "BURST_STATUS", 0x005: "LAST_BURST", 0x008: "BURSTS", 0x009: "DELIM_MISSED",
              0x00A: "GRANTS_RETIRED"}


def grant(alloc_id, frame_number, start, stop):
    return alloc_id << 44 | frame_number << 32 | start << 16 | stop


def payload(rng):
    data = frame(rng, 40, 0x100) + frame(rng, 47, 0x101)
    return data + bytes(BURST_LENGTH - 3 - len(data))


def place_burst(bits, onu, frame_number, data, first_bit):
    """Preamble, delimiter and burst, the burst's first bit at first_bit of the line image."""
    burst = bytes([0x5A, onu, 0x40 | frame_number]) + data
    preamble = int.from_bytes(bytes([0xAA] * PREAMBLE_BYTES), "big")
    put_bits(bits, first_bit - 24 - 8 * PREAMBLE_BYTES, preamble, 8 * PREAMBLE_BYTES)
    put_bits(bits, first_bit - 24, DELIMITER, 24)
    put_bits(bits, first_bit, int.from_bytes(burst, "big"), 8 * len(burst))


def line_words(bits, frame_starts):
    """Line words after the lead, with line_frame_start at the image words given as {word: frame number}."""
    line = [(1, 0, 0, 0)] * LEAD_CYCLES
    for word in range(len(bits) // 16):
        value = int("".join(str(bit) for bit in bits[16 * word:16 * word + 16]), 2)
        number = frame_starts.get(word)
        line.append((1, int(number is not None), number or 0, value))
    return line


def same_window_end(rng):
    """Two grants whose windows end on the same line word, neither with a burst, then a grant with a burst."""
    bits = bytearray(16 * 700)

    # Starts 146 and 147 give windows that both end on the line word at byte 176
    grants = [grant(0x041, 1, 146, 185), grant(0x071, 1, 147, 186)]
    start = 600
    place_burst(bits, 5, 1, payload(rng), 8 * start + 3)
    grants.append(grant(0x051, 1, start, start + BURST_LENGTH - 1))
    notes = ["ONU 4, Alloc-ID 0x041 at byte 146: no burst, window from the line word at byte 130 to the one at "
             "byte 176",
             "ONU 7, Alloc-ID 0x071 at byte 147: no burst, window from the line word at byte 132 to the one at "
             "byte 176",
             f"ONU 5, Alloc-ID 0x051 at byte {start}: delimiter ends at bit 2 of the line word at byte {start}, "
             "offset 0"]
    return bits, {0: 1}, grants, [LEAD_CYCLES + 120], notes


def frame_end_second_window(rng):
    """Two windows that cross the frame's end with no burst, then a grant of the next frame with a burst."""
    bits = bytearray(16 * (FRAME_WORDS + 320))

    # Both windows would end after byte 19,438, the frame's last line word
    grants = [grant(0x041, 1, 19420, 19438), grant(0x071, 1, 19426, 19439)]
    start = 400
    place_burst(bits, 5, 2, payload(rng), 8 * (2 * FRAME_WORDS + start) + 3)
    grants.append(grant(0x051, 2, start, start + BURST_LENGTH - 1))
    notes = ["ONU 4, Alloc-ID 0x041 at byte 19,420 of frame 1: no burst, window from the line word at byte 19,404 "
             "to the frame's last word",
             "ONU 7, Alloc-ID 0x071 at byte 19,426 of frame 1: no burst, window from the line word at byte 19,410 "
             "to the frame's last word",
             f"ONU 5, Alloc-ID 0x051 at byte {start} of frame 2: delimiter ends at bit 2 of the line word at byte "
             f"{start}, offset 0",
             "line_frame_start at the first word of frames 1 and 2"]
    return bits, {0: 1, FRAME_WORDS: 2}, grants, [LEAD_CYCLES + FRAME_WORDS + 40], notes


def repeated_frame_start(rng, repeat_word, first_burst):
    """Grants at bytes 300 and 900 with line_frame_start repeating frame number 1 on the given image word."""
    bits = bytearray(16 * 800)
    base = 2 * repeat_word
    grants = []
    for onu, alloc_id, start in ((5, 0x051, 300), (6, 0x061, 900)):
        if onu == 6 or first_burst:
            place_burst(bits, onu, 1, payload(rng), 8 * (base + start) + 3)
        grants.append(grant(alloc_id, 1, start, start + BURST_LENGTH - 1))
    notes = ["ONU 5, Alloc-ID 0x051 at byte 300: window from the line word at byte 284 to the one at byte 330",
             f"line_frame_start with the current frame number 1 on the line word at byte {base}, which restarts "
             "the byte count at 0",
             "delimiter for ONU 5 at offset 0 from byte 300 of the restarted count" if first_burst
             else "no delimiter for ONU 5",
             "ONU 6, Alloc-ID 0x061 at byte 900 of the restarted count: delimiter at offset 0"]
    reads = [LEAD_CYCLES + repeat_word + 40, LEAD_CYCLES + repeat_word + 260]
    return bits, {0: 1, repeat_word: 1}, grants, reads, notes


def frame_start_repeat(rng):
    """A line_frame_start that repeats the current frame number in the middle of a window, with a burst in the
    window of the restarted count."""
    return repeated_frame_start(rng, 155, True)


def frame_start_repeat_missed(rng):
    """A line_frame_start that repeats the current frame number in the middle of a window that has no burst."""
    return repeated_frame_start(rng, 155, False)


def frame_start_after_window(rng):
    """A line_frame_start that repeats the current frame number on the line word after a window's last word, with
    a burst in that window of the restarted count."""
    return repeated_frame_start(rng, 166, True)


# The model's outcome of each case, which the generator asserts, and the ONUs whose counters are read at the end
CASES = {
    "same_window_end": (same_window_end, [4, 5, 7],
                        {"bursts": [(5, 0)], "delimiter_missed": 2, "grants_retired": 0}),
    "frame_end_second_window": (frame_end_second_window, [4, 5, 7],
                                {"bursts": [(5, 0)], "delimiter_missed": 2, "grants_retired": 0}),
    "frame_start_repeat": (frame_start_repeat, [5, 6],
                           {"bursts": [(5, 0), (6, 0)], "delimiter_missed": 0, "grants_retired": 0}),
    "frame_start_repeat_missed": (frame_start_repeat_missed, [5, 6],
                                  {"bursts": [(6, 0)], "delimiter_missed": 1, "grants_retired": 0}),
    "frame_start_after_window": (frame_start_after_window, [5, 6],
                                 {"bursts": [(6, 0)], "delimiter_missed": 1, "grants_retired": 0}),
}


def model_events(model, reads):
    """Totals over the case, since the reads clear the counters."""
    totals = {"delimiter_missed": 0, "grants_retired": 0}
    for _, address, value in reads:
        if address == 0x009:
            totals["delimiter_missed"] += value
        if address == 0x00A:
            totals["grants_retired"] += value
    return totals


def write_case(folder, name, doc, line, config, grants, model, reads, notes):
    doc = " ".join(doc.split())
    os.makedirs(folder, exist_ok=True)
    write_mem(os.path.join(folder, "config.mem"), 11, [a << 32 | d for a, d in config])
    write_mem(os.path.join(folder, "line.mem"), 5, [v << 19 | s << 18 | n << 16 | d for v, s, n, d in line])
    write_mem(os.path.join(folder, "grants.mem"), 20, [(LEAD_CYCLES + 10) << 56 | g for g in grants])
    write_mem(os.path.join(folder, "frames.mem"), 20,
              [s << 77 | e << 76 | r << 75 | b << 72 | c << 64 | d for s, e, r, b, c, d in model.frame_words])
    write_mem(os.path.join(folder, "reads.mem"), 15, [c << 44 | a << 32 | v for c, a, v in reads])
    write_mem(os.path.join(folder, "lane_events.mem"), 2, [0])
    model_reads = "".join(f"* line cycle {c}: {READ_NAMES.get(a, f'register {a:03x}')} {v:08x}\n"
                          for c, a, v in reads if a in READ_NAMES)
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write(f"{name}\n{'=' * len(name)}\n\nGenerated by ``scripts/model_difference_cases.py``; do not edit "
                     f"the .mem files or this page by hand. {doc} The .mem files hold the reference model's "
                     "outputs, so the directed bench reports where the block differs from it. The block's own "
                     "outcome for each revision is in ``outcome.txt``, kept by hand from doc/interface.rst.\n\n"
                     + "".join(f"* {note}\n" for note in notes)
                     + f"\nThe model's register reads:\n\n{model_reads}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default="tests/cases/model_differences")
    arguments = parser.parse_args()

    for name, (build, onus, expected) in CASES.items():
        rng = random.Random(SEED)
        bits, frame_starts, grants, read_points, notes = build(rng)
        line = line_words(bits, frame_starts)
        config = register_config()
        model, reads = run_model(config, line, grants, read_points, onus)

        # Check the model's own outcome before writing the case
        totals = model_events(model, reads)
        assert model.burst_log == expected["bursts"], model.burst_log
        assert totals["delimiter_missed"] == expected["delimiter_missed"], totals
        assert totals["grants_retired"] == expected["grants_retired"], totals
        print(f"model difference cases: {name}: {len(line)} line words, {len(grants)} grants, "
              f"{len(model.frame_words)} frame words, bursts {model.burst_log}, {totals['delimiter_missed']} missed, "
              f"{totals['grants_retired']} retired")
        write_case(os.path.join(arguments.output, name), name, build.__doc__, line, config, grants, model, reads,
                   notes)


if __name__ == "__main__":
    main()
