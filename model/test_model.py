#!/usr/bin/env python3
"""Reference model self-test"""

import itertools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gtc_codes import (bip8, crc8, crc32_update, ethernet_fcs, gem_header,  # noqa: E402
                       hec_decode, hec_encode)
from gtc_deframer_model import Deframer, OnuCounters, PloamQueue  # noqa: E402

PACKET = b"\x01\x02\x03\x04\x05\x06"


def test_idle_header_is_a_code_word():
    assert hec_encode(0) == 0
    assert hec_decode(0) == (0, 0)
    assert gem_header(0, 0, 0) == bytes.fromhex("b6ab31e055")


def test_hec_of_the_lowest_information_bit():
    # x^12 modulo g(x) is g(x) + x^12, so the check bits are 0x539; seven ones make the parity bit 1
    assert hec_encode(1) == (0x1539 << 1) | 1


def test_hec_corrects_one_and_two_errors():
    word = hec_encode(0x5A5A5A5)
    for first in range(40):
        assert hec_decode(word ^ 1 << first) == (word, 1)
        for second in range(first):
            assert hec_decode(word ^ 1 << first ^ 1 << second) == (word, 2)


def test_hec_never_corrects_three_errors():
    for bits in itertools.combinations(range(40), 3):
        received = sum(1 << bit for bit in bits)
        assert hec_decode(received) == (None, None)


def test_crc8():
    assert crc8(b"\x01") == 0x07
    assert crc8(b"123456789") == 0xF4


def test_crc32_check_value_and_residue():
    assert crc32_update(0xFFFFFFFF, b"123456789") ^ 0xFFFFFFFF == 0xCBF43926
    assert crc32_update(0xFFFFFFFF, b"123456789" + ethernet_fcs(b"123456789")) == 0xDEBB20E3


def test_bip8():
    assert bip8(b"\x0F\xF0\x3C") == 0xC3


def test_hunt_after_an_uncorrectable_header():
    model = Deframer()
    counters = OnuCounters()
    bad = bytearray(gem_header(2, 0x010, 1))
    bad[0] ^= 0xE0
    payload = bytes(bad) + b"\xAA\xBB" + gem_header(1, 0x011, 1) + b"\xCC" + gem_header(3, 0x012, 1) + b"\xDD" * 3
    frames = model._delineate(payload, counters)
    assert frames == [(0x012, 1, 3, b"\xDD" * 3, False)]
    assert counters.hec_uncorrectable == 1


def test_no_header_in_the_last_four_bytes():
    counters = OnuCounters()
    payload = gem_header(1, 0x010, 1) + b"\x55" + bytes(4)
    assert Deframer()._delineate(payload, counters) == [(0x010, 1, 1, b"\x55", False)]
    assert counters.hec_uncorrectable == 0


def single_burst(packet, frame_number=2):
    """One burst of ONU 5 at byte 1000: PLOu, DBRu mode 0 and one GEM frame on Port-ID 0x010."""
    burst = bytes([0x00, 5, 0x21, 0x12, crc8(b"\x12")]) + gem_header(len(packet), 0x010, 1) + packet
    bits = bytearray(19440 * 8)
    first_bit = 8 * 998 + 5
    stream = int.from_bytes(bytes([0xAB, 0x59, 0x83]) + burst, "big")
    count = 24 + 8 * len(burst)
    for index in range(count):
        bits[first_bit - 24 + index] = stream >> (count - 1 - index) & 1
    line = []
    for word in range(19440 // 2):
        value = int("".join(map(str, bits[16 * word:16 * word + 16])), 2)
        line.append((1, int(word == 0), frame_number if word == 0 else 0, value))
    grant = 0x123 << 44 | (1 << 7 | frame_number) << 32 | 1000 << 16 | (1000 + len(burst) - 1)
    return line, [(0, grant)]


def run_single_burst(packet):
    model = Deframer()
    model.write_register(0x404, 0xFFFFFF07)
    line, grants = single_burst(packet)
    model.run(line, grants)
    return model


def test_single_burst():
    packet = PACKET + ethernet_fcs(PACKET)
    model = run_single_burst(packet)
    assert model.frame_words == [
        (1, 0, 0, 7, 7, int.from_bytes(packet[:8], "big")),
        (0, 1, 0, 1, 7, int.from_bytes(packet[8:10], "big") << 48),
    ]
    assert model.dbru_reports == [0x123 << 36 | 1 << 34 | 1 << 33 | 0x12000000]
    assert model.read_register(0x005) == 0x210500FE
    assert model.read_register(0x008) == 1
    assert model.read_register(0x008) == 0
    assert model.read_register(0x006) == 3


def test_fcs_error_is_flagged():
    packet = PACKET + ethernet_fcs(PACKET)
    model = run_single_burst(packet[:-1] + bytes([packet[-1] ^ 1]))
    assert model.frame_words[-1][1:3] == (1, 1)


def test_stale_grant_retires_during_a_burst():
    # A stale grant queued between a burst's grant and its continuation must not end the burst
    packet = PACKET + ethernet_fcs(PACKET)
    model = Deframer()
    model.write_register(0x404, 0xFFFFFF07)
    line, grants = single_burst(packet)
    stop = grants[0][1] & 0xFFFF
    stale = 0x124 << 44 | 5000 << 16 | 5100
    continuation = 0x125 << 44 | 2 << 32 | (stop + 1) << 16 | (stop + 3)
    model.run(line, grants + [(0, stale), (0, continuation)])
    assert model.read_register(0x008) == 1
    assert model.read_register(0x00A) == 1
    assert model.read_register(0x009) == 0


def frame_end_window(first_bit=None, offer=0):
    """A grant of frame 2 at bytes 19420 to 19422, whose window crosses the frame's end, and a PLOu-only burst."""
    bits = bytearray((19440 + 32) * 8)
    if first_bit is not None:
        stream = int.from_bytes(bytes([0xAB, 0x59, 0x83, 0x00, 5, 0x21]), "big")
        for index in range(48):
            bits[first_bit - 24 + index] = stream >> (47 - index) & 1
    line = []
    for word in range(len(bits) // 16):
        value = int("".join(map(str, bits[16 * word:16 * word + 16])), 2)
        line.append((1, int(word == 0), 2 if word == 0 else 0, value))
    grant = 0x123 << 44 | 2 << 32 | 19420 << 16 | 19422
    return line, [(offer, grant)]


def test_window_across_the_frame_end():
    # Without a burst the window passes on the frame's last word, so the grant is missed, not stale
    model = Deframer()
    model.run(*frame_end_window())
    counts = (model.read_register(0x009), model.read_register(0x00A))
    assert counts == (1, 0), f"missed and retired {counts}"
    assert model.read_register(0x004) == 1 << 0

    # A delimiter that ends in the last words of the frame is found
    for first_bit, offset in ((8 * 19437, 17), (8 * 19439 + 3, 19), (8 * 19440, 20)):
        model = Deframer()
        model.run(*frame_end_window(first_bit))
        assert model.read_register(0x008) == 1, offset
        assert model.read_register(0x005) == 0x21050000 | offset
        assert (model.read_register(0x009), model.read_register(0x00A)) == (0, 0)

    # A grant offered after the wrap was never searched, so it is stale
    model = Deframer()
    model.run(*frame_end_window(offer=19440 // 2))
    assert (model.read_register(0x009), model.read_register(0x00A)) == (0, 1)


def ploam_burst(messages, first_bit=8 * 1000):
    """One burst of ONU 9 for grants at byte 1000, with a PLOAMu and 3 payload bytes in each allocation."""
    burst = bytearray([0x00, 9, 0x00])
    grants = []
    start = 1000
    for index in range(messages):
        message = bytes([9, index + 1]) + bytes(range(10 * index, 10 * index + 10))
        burst += message + bytes([crc8(message)]) + bytes(3)
        stop = 1000 + len(burst) - 1
        grants.append((0, (0x200 + index) << 44 | (1 << 10 | 2) << 32 | start << 16 | stop))
        start = stop + 1
    bits = bytearray(19440 * 8)
    stream = int.from_bytes(bytes([0xAB, 0x59, 0x83]) + burst, "big")
    count = 24 + 8 * len(burst)
    for index in range(count):
        bits[first_bit - 24 + index] = stream >> (count - 1 - index) & 1
    line = []
    for word in range(19440 // 2):
        value = int("".join(map(str, bits[16 * word:16 * word + 16])), 2)
        line.append((1, int(word == 0), 2 if word == 0 else 0, value))
    expected = []
    for index in range(messages):
        data = burst[3 + 16 * index:16 + 16 * index]
        expected += [(0, int.from_bytes(data[4 * beat:4 * beat + 4], "big")) for beat in range(3)]
        expected.append((1, data[12] << 24 | 1))
    return line, grants, expected


def run_ploam_burst(messages, ready, first_bit=8 * 1000):
    model = Deframer()
    line, grants, expected = ploam_burst(messages, first_bit)
    model.run(line, grants, [ready(cycle) for cycle in range(len(line))])
    return model, expected


def test_ploam_queue_holds_two_messages_besides_the_one_delivered():
    # ploam_ready low from the start: three messages are queued, a fourth is dropped whole
    for offset, shift in ((0, 0), (-8, 0), (-3, 5), (5, 2), (8, 0)):
        model, expected = run_ploam_burst(3, lambda cycle: 0, 8 * (1000 + offset) + shift)
        assert model.ploam_beats == expected, (offset, shift)
        assert (model.read_register(0x00F), model.read_register(0x004)) == (0, 0), (offset, shift)
    model, expected = run_ploam_burst(4, lambda cycle: 0)
    assert model.ploam_beats == expected[:12]
    assert (model.read_register(0x00F), model.read_register(0x004)) == (1, 1 << 8)
    assert (model.read_register(0x00F), model.read_register(0x004)) == (0, 0)


def test_ploam_slot_frees_with_the_fourth_beat_loaded():
    # The fourth message's CRC byte ends line word 531. Three ready cycles load message 1's fourth beat before it.
    for ready_cycles, drops in ((2, 1), (3, 0)):
        window = range(525, 525 + ready_cycles)
        model, expected = run_ploam_burst(4, lambda cycle: int(cycle in window))
        assert model.read_register(0x00F) == drops, ready_cycles
        assert model.ploam_beats == expected[:16 - 4 * drops], ready_cycles


def test_ploam_messages_with_ploam_ready_high():
    model, expected = run_ploam_burst(6, lambda cycle: 1)
    assert model.ploam_beats == expected
    assert model.read_register(0x00F) == 0


def byte_word(first_bit, index):
    """Line word that holds the last bit of a burst's byte"""
    return (first_bit + 8 * index + 7) // 16


def run_ploam_release(model, first_bit, release, words=None):
    """Four messages with ploam_ready high only in the three cycles that load message 1's fourth beat in cycle
    release; message 4 spans bytes 51 to 63 of the burst."""
    line, grants, expected = ploam_burst(4, first_bit)
    ready = [int(release - 2 <= cycle <= release) for cycle in range(len(line))]
    model.run(line[:words], grants, ready)
    return expected


def test_ploam_first_byte_takes_the_slot():
    # Message 4 begins with three messages held. With three slots it keeps its slot only if message 1's fourth beat
    # loads before the cycle of its first byte; with four buffers any release before its CRC byte will do.
    for offset, shift in ((0, 0), (-3, 5), (8, 0), (5, 10)):
        first_bit = 8 * (1000 + offset) + shift
        first = byte_word(first_bit, 51)
        assert byte_word(first_bit, 47) == first - 2 and byte_word(first_bit, 63) == first + 6
        for release in range(first - 2, first + 6):
            for first_byte in (False, True):
                model = Deframer()
                model.ploam_queue = PloamQueue(first_byte)
                expected = run_ploam_release(model, first_bit, release)
                drops = int(first_byte and release >= first)
                case = (offset, shift, release - first, first_byte)
                assert model.ploam_beats == expected[:16 - 4 * drops], case
                assert (model.read_register(0x00F), model.read_register(0x004)) == (drops, drops << 8), case


def test_ploam_first_byte_drop_counts_at_the_crc_byte():
    first = byte_word(8 * 1000, 51)
    for words, drops in ((first + 6, 0), (first + 7, 1)):
        model = Deframer()
        model.ploam_queue = PloamQueue(first_byte=True)
        run_ploam_release(model, 8 * 1000, first + 1, words)
        assert (model.read_register(0x00F), model.read_register(0x004)) == (drops, drops << 8), words


def test_ploam_first_byte_after_a_commit_in_the_same_cycle():
    # A message committed in the cycle of the next one's first byte already counts
    # Message 1's fourth beat loads before that cycle or not at all.
    for release_first, taken in ((False, False), (True, True)):
        queue = PloamQueue(first_byte=True)
        queue.cycle(0, False, started=True)
        assert queue.cycle(0, True)
        queue.cycle(0, False, started=True)
        assert queue.cycle(0, True)
        queue.cycle(0, False, started=True)
        if release_first:
            for _ in range(3):
                queue.cycle(1, False)
        assert queue.cycle(0, True, started=True)
        assert queue.cycle(0, True) == taken, release_first


def test_ploam_first_byte_with_ploam_ready_low_or_high():
    # Three messages are held and a fourth is dropped as with four buffers; with ploam_ready high none is dropped
    for messages, ready, drops in ((3, 0, 0), (4, 0, 1), (6, 1, 0)):
        model = Deframer()
        model.ploam_queue = PloamQueue(first_byte=True)
        line, grants, expected = ploam_burst(messages)
        model.run(line, grants, [ready] * len(line))
        assert model.ploam_beats == expected[:len(expected) - 4 * drops], messages
        assert model.read_register(0x00F) == drops, messages


def test_registers():
    model = Deframer()
    assert model.read_register(0x000) == 0x47544301
    assert model.read_register(0x001) == 0xAB5983
    model.write_register(0x003, 0xFFFFFFFF)
    assert model.read_register(0x003) == 0x1F
    model.write_register(0x7FF, 0x01020304)
    assert model.read_register(0x7FF) == 0x01020304
    assert model.port_map[4095] == 0x01
    assert model.read_register(0x802) == 0
    model.write_register(0x000, 1)
    assert model.read_register(0x000) == 0x47544301


def main():
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
        except AssertionError as fault:
            failed += 1
            print(f"FAIL {name} {fault}")
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
