"""gtc_deframer reference model"""

from collections import deque

from gtc_codes import (CRC32_RESIDUE, GEM_HEADER_XOR, crc8, crc32_update,
                       gem_fields, hec_decode)

FRAME_BYTES = 19440
PLOAM_BYTES = 13
PLS_BYTES = 120
DBRU_BYTES = (0, 2, 3, 5)
GRANT_QUEUE = 8
NOT_PROVISIONED = 0xFF
ID_VALUE = 0x47544301
RESET_REGISTERS = {0x001: 0xAB5983, 0x002: 0xFFFFFF, 0x003: 3}
REGISTER_MASKS = {0x001: 0xFFFFFF, 0x002: 0xFFFFFF, 0x003: 0x1F}

# BURST_STATUS bits
DELIMITER_MISSED = 0
GRANT_RETIRED = 1
BIP_ERRORS = 2
DBRU_CRC_ERROR = 3
PLOAM_CRC_ERROR = 4
HEC_UNCORRECTABLE = 5
FRAME_DROPPED = 6
DBRU_DROPPED = 7
PLOAM_DROPPED = 8
UNPROVISIONED_PORT = 9
GEM_OVERRUN = 10
NONUSER_PTI = 11

# Clear-on-read event counters
EVENT_COUNTERS = {
    0x008: "bursts",
    0x009: "delimiter_missed",
    0x00A: "grants_retired",
    0x00B: "unprovisioned",
    0x00C: "nonuser_frames",
    0x00D: "frame_drops",
    0x00E: "dbru_drops",
    0x00F: "ploam_drops",
    0x010: "gem_overruns",
}


class Grant:
    def __init__(self, value):
        self.value = value
        self.alloc_id = value >> 44 & 0xFFF
        flags = value >> 32 & 0xFFF
        self.start = value >> 16 & 0xFFFF
        self.stop = value & 0xFFFF
        self.pls = flags >> 11 & 1
        self.ploam = flags >> 10 & 1
        self.dbru_mode = flags >> 7 & 3
        self.frame = flags & 3
        self.overhead = PLOAM_BYTES * self.ploam + PLS_BYTES * self.pls + DBRU_BYTES[self.dbru_mode]

    @property
    def length(self):
        return self.stop - self.start + 1

    @property
    def impossible(self):
        return (self.start > self.stop or self.stop >= FRAME_BYTES
                or self.length < self.overhead + 3)


class Context:
    def __init__(self):
        self.crc = 0
        self.in_packet = 0
        self.error = 0
        self.discard = 0
        self.count = 0

    def words(self):
        word1 = self.in_packet << 31 | self.error << 30 | self.discard << 29 | self.count
        return self.crc, word1


class OnuCounters:
    def __init__(self):
        self.bip_valid = 0
        self.last_bip = 0
        self.bip_errors = 0
        self.hec_corrected = 0
        self.hec_uncorrectable = 0
        self.dbru_crc_errors = 0
        self.ploam_crc_errors = 0

    def add(self, name, amount=1):
        limit = 0x7FFFFF if name == "bip_errors" else 0xFF
        setattr(self, name, min(getattr(self, name) + amount, limit))


class Allocation:
    def __init__(self, grant, first):
        self.grant = grant
        self.first = first
        self.fields = []
        if first:
            self.fields.append(("plou", 3))
        if grant.ploam:
            self.fields.append(("ploam", PLOAM_BYTES))
        if grant.pls:
            self.fields.append(("pls", PLS_BYTES))
        if grant.dbru_mode:
            self.fields.append(("dbru", DBRU_BYTES[grant.dbru_mode]))
        payload = grant.length - sum(size for _, size in self.fields)
        self.fields.append(("payload", payload))
        self.field = 0
        self.collected = bytearray()
        self.payload = bytearray()
        self.remaining = grant.length
        self._skip_empty()

    def _skip_empty(self):
        while self.field < len(self.fields) - 1 and self.fields[self.field][1] == 0:
            self.field += 1


class Burst:
    def __init__(self, first_bit):
        self.first_bit = first_bit
        self.index = 0
        self.received_bip = 0
        self.computed_bip = 0
        self.onu = 0
        self.ind = 0


# Revisions whose PLOAMu queue gives a message its slot at its first byte
FIRST_BYTE_REVISIONS = ()


class PloamQueue:
    """Messages are counted from their CRC byte until their fourth beat is loaded into the output register.

    With four message buffers the decision is made at the CRC byte. With three slots (first_byte) a message takes
    its slot at its first byte, and one that found no free slot then is dropped at its CRC byte."""

    # The message being delivered and two whole messages
    HELD = 3

    def __init__(self, first_byte=False):
        self.first_byte = first_byte
        self.count = 0
        self.beat = 0
        self.valid = False
        self.slot_taken = False

    def cycle(self, ready, committed, started=False):
        """One cycle of the queue; returns whether a message committed in it is accepted. started tells that a
        message's first byte was parsed in the cycle."""
        if self.first_byte:
            accepted = committed and self.slot_taken
        else:
            accepted = committed and self.count < self.HELD
        load = (not self.valid or ready) and self.count > 0
        released = load and self.beat == 3

        # A slot is free while fewer than three are counted, the message committed in this cycle included
        # A release in this cycle frees the delivered message's slot from the next cycle on.
        if started:
            self.slot_taken = self.count + int(accepted) < self.HELD
        elif committed:
            self.slot_taken = False

        if load:
            self.valid = True
            if self.beat == 3:
                self.count -= 1
            self.beat = (self.beat + 1) % 4
        elif ready:
            self.valid = False
        self.count += int(accepted)
        return accepted


class Deframer:
    def __init__(self, revision="A"):
        self.revision = revision
        self.registers = dict(RESET_REGISTERS)
        self.port_map = [NOT_PROVISIONED] * 4096
        self.contexts = [Context() for _ in range(256)]
        self.onus = [OnuCounters() for _ in range(256)]
        self.events = {name: 0 for name in EVENT_COUNTERS.values()}
        self.status = 0
        self.last_burst = 0
        self.burst_log = []
        self.kept_word = None

        self.frame_words = []
        self.dbru_reports = []
        self.ploam_beats = []
        self.ploam_queue = PloamQueue(first_byte=revision in FIRST_BYTE_REVISIONS)
        self.ploam_message = None
        self.ploam_started = False

        self.locked = False
        self.position = 0
        self.frame_number = 0
        self.line_words = []
        self.queue = deque()
        self.head_searching = False
        self.burst = None
        self.burst_offset = 0
        self.allocation = None
        self.guard_end = -1

    # Events and status

    def _event(self, name, bit=None):
        self.events[name] = min(self.events[name] + 1, 0xFFFF)
        if bit is not None:
            self.status |= 1 << bit

    # Register port

    def write_register(self, address, data):
        if address in REGISTER_MASKS:
            self.registers[address] = data & REGISTER_MASKS[address]
        elif 0x400 <= address <= 0x7FF:
            for k in range(4):
                self.port_map[4 * (address - 0x400) + k] = data >> 8 * k & 0xFF

    def read_register(self, address):
        if 0x800 <= address <= 0x9FF:
            return self._read_context(address)
        if address == 0x000:
            return ID_VALUE
        if address in self.registers:
            return self.registers[address]
        if address == 0x004:
            value, self.status = self.status, 0
            return value
        if address == 0x005:
            return self.last_burst
        if address == 0x006:
            return 1 | int(self.locked) << 1
        if address in EVENT_COUNTERS:
            name = EVENT_COUNTERS[address]
            value, self.events[name] = self.events[name], 0
            return value
        if 0x400 <= address <= 0x7FF:
            base = 4 * (address - 0x400)
            return sum(self.port_map[base + k] << 8 * k for k in range(4))
        if 0xA00 <= address <= 0xBFF:
            return self._read_counters(address)
        return 0

    def _read_context(self, address):
        index, half = divmod(address - 0x800, 2)
        word0, word1 = self.contexts[index].words()
        if half == 0:
            self.kept_word = (index, word1)
            return word0
        kept, self.kept_word = self.kept_word, None
        if kept is not None and kept[0] == index:
            return kept[1]
        return word1

    def _read_counters(self, address):
        onu, half = divmod(address - 0xA00, 2)
        counters = self.onus[onu]
        if half == 0:
            value = counters.bip_valid << 31 | counters.last_bip << 23 | counters.bip_errors
            counters.bip_errors = 0
        else:
            value = (counters.hec_corrected << 24 | counters.hec_uncorrectable << 16
                     | counters.dbru_crc_errors << 8 | counters.ploam_crc_errors)
            counters.hec_corrected = 0
            counters.hec_uncorrectable = 0
            counters.dbru_crc_errors = 0
            counters.ploam_crc_errors = 0
        return value

    # Line and grants

    def run(self, line, grants, ploam_ready=None):
        """line: (valid, frame_start, frame_number, data) per cycle; grants: (cycle, value); ploam_ready: 0 or 1
        per cycle, 1 when omitted. A PLOAMu message reaches the queue in the cycle of its CRC byte's line word, and
        its first byte in the cycle of that byte's line word."""
        offered = deque(grants)
        for cycle, word in enumerate(line):
            if offered and offered[0][0] <= cycle and len(self.queue) < GRANT_QUEUE:
                self.queue.append(Grant(offered.popleft()[1]))
            self._line_word(*word)
            self._ploam_cycle(1 if ploam_ready is None else ploam_ready[cycle])
        return offered

    def _ploam_cycle(self, ready):
        message, self.ploam_message = self.ploam_message, None
        started, self.ploam_started = self.ploam_started, False
        if self.ploam_queue.cycle(ready, message is not None, started):
            self.ploam_beats.extend(message)
        elif message is not None:
            self._event("ploam_drops", PLOAM_DROPPED)

    def _line_word(self, valid, frame_start, frame_number, data):
        if frame_start:
            self.locked = True
            self.position = 0
            self.frame_number = frame_number
        elif self.locked:
            self.position += 2
            if self.position == FRAME_BYTES:
                self.position = 0
                self.frame_number = (self.frame_number + 1) % 4
        self.line_words.append((data if valid else 0, valid))
        if not self.locked:
            return
        self._schedule()
        if self.burst is not None:
            self._parse_available()

    def _bits(self, first, count):
        value = 0
        for bit in range(first, first + count):
            word = self.line_words[bit >> 4][0]
            value = value << 1 | (word >> (15 - (bit & 15)) & 1)
        return value

    def _retire_head(self, counted=True):
        self.queue.popleft()
        self.head_searching = False
        if counted:
            self._event("grants_retired", GRANT_RETIRED)

    def _schedule(self):
        while self.burst is None and self.queue:
            grant = self.queue[0]
            distance = (grant.frame - self.frame_number) % 4
            if distance >= 2 or grant.impossible:
                self._retire_head()
                continue
            if distance == 1:
                return
            if not self.head_searching and self.position > grant.start + 30:
                self._retire_head()
                continue
            if self.position < grant.start - 16:
                return
            self.head_searching = True
            if self._search(grant):
                return

            # End a window that crosses the frame's end on the frame's last word, so that it counts as missed
            # there and is not retired as stale after the wrap
            if self.position + 2 > min(grant.start + 30, FRAME_BYTES - 2):
                self._retire_head(counted=False)
                self._event("delimiter_missed", DELIMITER_MISSED)
                continue
            return

    def _search(self, grant):
        word_index = len(self.line_words) - 1
        if not self.line_words[word_index][1] or word_index < 2:
            return False
        pattern = self.registers[0x001]
        mask = self.registers[0x002]
        threshold = self.registers[0x003]
        recent = (self.line_words[word_index - 2][0] << 32
                  | self.line_words[word_index - 1][0] << 16
                  | self.line_words[word_index][0])
        for k in range(16):
            last_bit = 16 * word_index + k
            if last_bit // 8 <= self.guard_end + 12:
                continue
            received = recent >> (15 - k) & 0xFFFFFF
            if bin((received ^ pattern) & mask).count("1") <= threshold:
                self._start_burst(grant, last_bit, (8 * self.position + k + 1) // 8)
                return True
        return False

    # Burst parsing

    def _start_burst(self, grant, last_bit, first_byte):
        self.queue.popleft()
        self.head_searching = False
        self.burst = Burst(last_bit + 1)
        self.burst_offset = first_byte - grant.start
        self.allocation = Allocation(grant, first=True)

    def _parse_available(self):
        available = 16 * len(self.line_words)
        while self.burst is not None and self.burst.first_bit + 8 * (self.burst.index + 1) <= available:
            byte = self._bits(self.burst.first_bit + 8 * self.burst.index, 8)
            self._burst_byte(byte)

    def _burst_byte(self, byte):
        burst = self.burst
        if burst.index == 0:
            burst.received_bip = byte
        else:
            burst.computed_bip ^= byte
        burst.index += 1

        allocation = self.allocation
        name, size = allocation.fields[allocation.field]
        if name == "payload":
            allocation.payload.append(byte)
        else:
            allocation.collected.append(byte)
            if name == "ploam" and len(allocation.collected) == 1:
                self.ploam_started = True
            if len(allocation.collected) == size:
                self._field_done(name, bytes(allocation.collected))
                allocation.collected = bytearray()
                allocation.field += 1
                allocation._skip_empty()
        allocation.remaining -= 1
        if allocation.remaining == 0:
            self._allocation_done()

    def _field_done(self, name, data):
        counters = self.onus[self.burst.onu]
        if name == "plou":
            self.burst.onu = data[1]
            self.burst.ind = data[2]
            self.last_burst = data[2] << 24 | data[1] << 16 | self.burst_offset & 0xFF
            self.burst_log.append((data[1], self.burst_offset))
            self._event("bursts")
        elif name == "ploam":
            crc_ok = int(crc8(data[:12]) == data[12])
            if not crc_ok:
                counters.add("ploam_crc_errors")
                self.status |= 1 << PLOAM_CRC_ERROR
            beats = [(0, int.from_bytes(data[4 * beat:4 * beat + 4], "big")) for beat in range(3)]
            self.ploam_message = beats + [(1, data[12] << 24 | crc_ok)]
        elif name == "dbru":
            report = data[:-1]
            crc_ok = int(crc8(report) == data[-1])
            if not crc_ok:
                counters.add("dbru_crc_errors")
                self.status |= 1 << DBRU_CRC_ERROR
            grant = self.allocation.grant
            value = int.from_bytes(report.ljust(4, b"\0"), "big")
            self.dbru_reports.append(grant.alloc_id << 36 | grant.dbru_mode << 34 | crc_ok << 33 | value)

    def _allocation_done(self):
        grant = self.allocation.grant
        counters = self.onus[self.burst.onu]
        for frame in self._delineate(bytes(self.allocation.payload), counters):
            self._reassemble(*frame)

        # Stale and impossible grants retire during a burst too, but a grant of the burst's own frame stays
        while self.queue and (self.queue[0].impossible
                              or ((self.queue[0].frame - self.frame_number) % 4 >= 2
                                  and self.queue[0].frame != grant.frame)):
            self._retire_head()

        # Continue the burst with the next grant, or close it
        if self.queue:
            head = self.queue[0]
            if (not head.impossible and (head.frame - self.frame_number) % 4 == 0
                    and head.start == grant.stop + 1):
                self.queue.popleft()
                self.allocation = Allocation(head, first=False)
                return
        self._end_burst()

    def _end_burst(self):
        burst = self.burst
        counters = self.onus[burst.onu]
        if counters.bip_valid:
            errors = bin(burst.received_bip ^ counters.last_bip).count("1")
            if errors:
                counters.add("bip_errors", errors)
                self.status |= 1 << BIP_ERRORS
        counters.last_bip = burst.computed_bip
        counters.bip_valid = 1
        self.guard_end = (burst.first_bit + 8 * burst.index - 1) // 8
        self.burst = None
        self.allocation = None

    # GEM delineation

    def _delineate(self, payload, counters):
        """GEM frames of one allocation's payload: (Port-ID, PTI, PLI, bytes, truncated)."""
        frames = []
        state = "sync"
        position = 0
        while True:
            if state == "hunt":
                while position + 5 <= len(payload):
                    header, errors = self._header(payload, position)
                    if errors == 0:
                        break
                    position += 1
                else:
                    return frames
                state = "presync"
                position += 5 + gem_fields(header)[0]
                continue
            if len(payload) - position < 5:
                return frames
            header, errors = self._header(payload, position)
            if header is None:
                counters.add("hec_uncorrectable")
                self.status |= 1 << HEC_UNCORRECTABLE
                state = "hunt"
                position += 1
                continue
            pli, port_id, pti = gem_fields(header)
            end = position + 5 + pli
            if end > len(payload) and self.revision == "B":
                counters.add("hec_uncorrectable")
                self.status |= 1 << HEC_UNCORRECTABLE
                state = "hunt"
                position += 1
                continue
            if errors:
                counters.add("hec_corrected")
            if state == "presync" and errors == 2 and self.revision == "B":
                position = end
                continue
            state = "sync"
            if end > len(payload):
                self._event("gem_overruns", GEM_OVERRUN)
                frames.append((port_id, pti, pli, payload[position + 5:], True))
                return frames
            frames.append((port_id, pti, pli, payload[position + 5:end], False))
            position = end

    @staticmethod
    def _header(payload, position):
        received = int.from_bytes(payload[position:position + 5], "big") ^ GEM_HEADER_XOR
        return hec_decode(received)

    # Reassembly

    def _reassemble(self, port_id, pti, pli, data, truncated):
        if pli == 0:
            return
        index = self.port_map[port_id]
        if index == NOT_PROVISIONED:
            self._event("unprovisioned", UNPROVISIONED_PORT)
            return
        if pti > 1:
            self._event("nonuser_frames", NONUSER_PTI)
            return
        context = self.contexts[index]
        last = pti == 1

        # A truncated frame without a payload byte has no word to carry the end
        if not data:
            if context.in_packet:
                if last:
                    context.in_packet = 0
                else:
                    context.error = 1
            return

        opened = not context.in_packet
        if opened:
            context.crc = 0xFFFFFFFF
            context.in_packet = 1
            context.error = 0
            context.discard = 0
            context.count = 0
        context.crc = crc32_update(context.crc, data)
        context.count = min(context.count + len(data), 0xFFFF)
        if truncated:
            context.error = 1

        for first in range(0, len(data), 8):
            chunk = data[first:first + 8]
            sop = int(opened and first == 0)
            eop = int(last and first + 8 >= len(data))
            error = int(eop and (context.error or context.crc != CRC32_RESIDUE))
            self.frame_words.append((sop, eop, error, len(chunk) - 1, index,
                                     int.from_bytes(chunk.ljust(8, b"\0"), "big")))
        if last:
            context.in_packet = 0
            context.error = 0
