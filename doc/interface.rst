gtc_deframer interface
======================

The gtc_deframer takes the upstream of one GPON port as 16-bit line words, follows the bandwidth-map grants of the
downstream framer, and delivers GEM payload as 64-bit frame words, DBRu reports and PLOAMu messages. This page
specifies everything that you can see at its ports and registers. Formats follow ITU-T G.984.3, Gigabit-capable
passive optical networks (G-PON): Transmission convergence layer specification, clauses 8.2 (Upstream burst
structure), 8.3 (Mapping of GEM frames into GTC payload), 8.4 (Status reporting DBA signalling and configuration) and
9.1 (PLOAM message format). Where this page is more exact than the recommendation, this page applies.

Throughout, the first bit on the line is the most significant one, byte 0 of a field is the first byte received, and
a cycle is a clk_line cycle unless a clock is named.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Content
   * - clk_line
     - in
     - 1
     -
     - 77.76 MHz (12.86 ns)
   * - rst_line_n
     - in
     - 1
     - async
     - Reset of the clk_line domain, active low
   * - clk_reg
     - in
     - 1
     -
     - 50 MHz (20 ns), asynchronous to clk_line
   * - rst_reg_n
     - in
     - 1
     - async
     - Reset of the clk_reg domain, active low
   * - line_data
     - in
     - 16
     - clk_line
     - Line word. Bit 15 is the earliest bit, and [15:8] is the earlier byte.
   * - line_valid
     - in
     - 1
     - clk_line
     - Qualifies line_data only
   * - line_frame_start
     - in
     - 1
     - clk_line
     - Marks the word that carries upstream bytes 0 and 1
   * - line_frame_number
     - in
     - 2
     - clk_line
     - Upstream frame number modulo 4, read with line_frame_start
   * - grant_data
     - in
     - 56
     - clk_line
     - Grant (see Grants)
   * - grant_valid
     - in
     - 1
     - clk_line
     -
   * - grant_ready
     - out
     - 1
     - clk_line
     -
   * - frame_data
     - out
     - 64
     - clk_line
     - Payload bytes, byte 0 in [63:56]
   * - frame_valid, frame_sop, frame_eop, frame_error
     - out
     - 1 each
     - clk_line
     - See Frame output
   * - frame_bytes
     - out
     - 3
     - clk_line
     - Valid bytes in the word minus 1, on every word
   * - frame_context
     - out
     - 8
     - clk_line
     - Context index, on every word
   * - frame_ready
     - in
     - 1
     - clk_line
     -
   * - dbru_data
     - out
     - 48
     - clk_line
     - DBRu report (see DBRu reports)
   * - dbru_valid
     - out
     - 1
     - clk_line
     -
   * - dbru_ready
     - in
     - 1
     - clk_line
     -
   * - ploam_data
     - out
     - 32
     - clk_line
     - PLOAMu beat, four beats a message
   * - ploam_last, ploam_valid
     - out
     - 1 each
     - clk_line
     - ploam_last marks the fourth beat
   * - ploam_ready
     - in
     - 1
     - clk_line
     -
   * - reg_req, reg_write
     - in
     - 1 each
     - clk_reg
     - Register request and its direction
   * - reg_addr
     - in
     - 12
     - clk_reg
     - Word address
   * - reg_wdata
     - in
     - 32
     - clk_reg
     - Write data
   * - reg_ack
     - out
     - 1
     - clk_reg
     - One-cycle acknowledge, qualifies reg_rdata
   * - reg_rdata
     - out
     - 32
     - clk_reg
     - Read data, qualified by reg_ack, 0 for writes
   * - test_mode
     - in
     - 1
     - static
     - 0 in functional operation
   * - scan_en
     - in
     - 1
     - both
     - Scan shift enable, 0 in functional operation
   * - scan_in
     - in
     - 9
     - both
     - Chains 0 to 7 on clk_line, chain 8 on clk_reg
   * - scan_out
     - out
     - 9
     - both
     - Driven by the chains after scan insertion, tied low in the RTL

Every valid/ready pair transfers on a rising clk_line edge at which valid and ready are both 1. Once valid is raised,
the data is held and valid stays high until the transfer. The block obeys this on its outputs and expects it on
grant_valid.

Line interface
--------------

An upstream frame is 19,440 bytes, which is 9,720 line words or 125 us. The byte position P of a line word is the
position of its earlier byte, so P is even and runs from 0 to 19,438.

The word sampled with line_frame_start at 1 has P = 0, and line_frame_number becomes the current frame number. In every
other cycle P advances by 2, whatever line_valid is, and wraps from 19,438 to 0, and the frame number then increments
modulo 4. line_frame_start is obeyed whatever line_valid is. A low line_valid therefore means missing data, never a
pause. The word's data is taken as all zeros, and no delimiter can be found whose last bit lies in that word.

A line_frame_start that comes where the count does not expect it resets P to 0 and loads the frame number at once. A
burst in progress is still parsed to its end by its own byte counts.

After a reset the block is unlocked until the first line_frame_start that arrives after the initialization sweep.
While unlocked it searches no burst, and grants are accepted into the queue, where they wait. Line words taken before
the lock never match the delimiter. INIT_STATUS bit 1 shows the lock.

Grants
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - grant_data bits
     - Field
   * - [55:44]
     - Alloc-ID
   * - [43:32]
     - Flags, see below
   * - [31:16]
     - Start, the first byte position of the allocation
   * - [15:0]
     - Stop, the last byte position of the allocation (inclusive)

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Flag bits
     - Meaning
   * - 11
     - PLSu present (120 bytes, skipped)
   * - 10
     - PLOAMu present (13 bytes)
   * - 9
     - FEC, not supported and ignored
   * - 8:7
     - DBRu mode, 00 none, 01 mode 0 (1 report byte), 10 mode 1 (2 bytes), 11 mode 2 (4 bytes)
   * - 6:2
     - Reserved, ignored
   * - 1:0
     - Frame number modulo 4 of the frame that the grant belongs to

The downstream framer checks each grant's CRC before it offers it. The block keeps up to 8 grants in a FIFO.
grant_ready is 1 when the queue has room, the clk_line domain is out of reset and the initialization sweep is done.

The grant at the head of the queue is judged by d = (flags[1:0] - current frame number) mod 4.

* d = 0 is the current frame, and the grant is served.
* d = 1 is the next frame. The grant waits at the head until the frame number advances.
* d = 2 or 3 is stale. The grant is retired.

A grant is impossible when start > stop, when stop > 19,439, or when stop - start + 1 < overhead + 3, with overhead
= 13 (PLOAMu) + 120 (PLSu) + 2, 3 or 5 (DBRu), each term counted only when its flag is set. An impossible grant is
retired at the head. A current-frame grant whose search window has already passed when it reaches the head is retired
as late. Each stale, impossible or late grant increments GRANTS_RETIRED and sets BURST_STATUS bit 1. Impossible
grants are retired also while a burst is parsed, and so are stale grants, except a stale grant of that burst's own
frame, which is kept to be judged as a continuation.

A grant is a continuation when it belongs to the current frame, its start equals stop + 1 of the allocation being
parsed, and it is at the head of the queue by the time that allocation's last byte is parsed. Any other grant opens a
new burst.

Delimiter search
----------------

A grant that opens a new burst opens the delimiter search. The delimiter's last bit must lie in a line word with P
from start - 16 to start + 30 (the grant's window), and at least 97 bits after the last bit of the previous burst
(the guard time). The window never reaches back into the frame before, so for a start below 16 it begins at P 0.
Every line word inside the window of the grant at the head of the queue is searched. If the window
passes with no match, the grant is retired without a burst as soon as its window's last word has been searched,
DELIM_MISSED increments and BURST_STATUS bit 0 is set.

The search then moves to the next grant with the following line word, after a window that passed with no match as
well as after a grant retired as late. This holds also when the next window starts on the word right after the last
one, so every word inside the new head grant's window is searched. Windows of two grants can overlap. The earliest
match up to and including the earlier window's last word belongs to the earlier grant, and a match after that word
belongs to the later grant.

The delimiter's last bit is compared with DELIM_PATTERN bit 0, the bit before it with bit 1, and so on up to bit 23.
Only bits with DELIM_MASK at 1 count, and a position matches when the number of mismatches is at most
DELIM_THRESHOLD. The earliest match in time wins. Let b = 8P + i be the absolute index of the delimiter's last bit,
where i = 0 for line_data[15]. The burst's first byte starts at bit b + 1, and every later byte follows on from there
regardless of the line word boundaries. The delimiter offset floor((b + 1) / 8) - start, a signed byte count from -16
to +32, is reported in LAST_BURST, where start is that of the grant that takes the match.

Change the delimiter registers only while no grant is queued. A change in the middle of a window can apply to part of
the window.

Search after retires in a row
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The search moves to the next grant with the following line word only once in a row, and only to a current-frame
grant that is possible and has stood in the queue for the two cycles before the move. Any other grant is first judged at the head as in revision A, so a
late grant that took over the search from a missed one, and every stale or impossible grant, delays the search of the
grants behind it. Take a missed window, then j late and k stale or impossible grants, then a grant whose window opens
on the line word after the missed window's last word. The search of that last window starts no later than

* its word 3j + 2k + 3 when k > j,
* its word 2j + 3k + 1 + ((j - k) mod 2) otherwise.

A delimiter that ends in an earlier word of that window may not be found, although the reference model finds it, and
the grant is then retired as missed. The bench run searches checks the bound in its retires phase, with the delimiter in each
word up to the bound, and each sequence below was first searched at the word that the bound gives. A grant that
joins the queue too late for the move is not covered by the bound, and that case is not tested.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 30

   * - Grants between the missed window and the open one
     - j
     - k
     - First word searched
   * - late
     - 1
     - 0
     - 4
   * - late, late
     - 2
     - 0
     - 5
   * - stale
     - 0
     - 1
     - 5
   * - stale, impossible
     - 0
     - 2
     - 7
   * - stale two frames back, impossible (stop past the frame), impossible (too short)
     - 0
     - 3
     - 9
   * - late, stale, late, impossible
     - 2
     - 2
     - 11

Differences from the reference model
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The block and the reference model resolve two cases differently, and revision B differs from both in a third.
Revision D behaves as revision C in each. Reads in the table are the first reads after the case, before any later
grant is served.

Two grants whose windows end on the same line word (starts 146 and 147, for example) and that find no burst are
retired one after the other. The first is retired as missed on its window's last word. The second, whose window has
then passed, is retired as late. The model searches that last word for the second grant as well and counts two
missed delimiters.

When a window crosses the frame's end with no match, its grant is retired as missed on the frame's last word. A
second window that also crosses the frame's end is not searched there. Its grant is judged in the next frame, where
its frame number is stale, and is retired as stale. The model counts a missed delimiter for each.

A line_frame_start that repeats the current frame number while a window is open restarts the byte count at 0, so
the window lies ahead again. Nothing is retired or counted at the mark. The grant stays at the head, its window is
searched again from its first word in the restarted count, and a delimiter there is served with its offset from that
count. With no delimiter the grant is retired once, as missed, after the window's last word. This holds for a mark
on any word of the window up to its last word, as in the model. A mark on the line word right after the window's last
word comes too late for revisions C and D, which have retired the grant as missed on that last word, so a delimiter
in the window of the restarted count is not searched. Revision B decides on the word after the last one, which the
mark has moved before the window, so it keeps the grant and searches its window again in the restarted count.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Case
     - Revisions C and D
     - Reference model
   * - Two windows end on one line word, no burst
     - First grant missed, second retired. BURST_STATUS 0x3, DELIM_MISSED 1, GRANTS_RETIRED 1
     - Both missed. BURST_STATUS 0x1, DELIM_MISSED 2, GRANTS_RETIRED 0
   * - Two windows cross the frame's end, no burst
     - First grant missed on the frame's last word, second retired as stale in the next frame. BURST_STATUS 0x3,
       DELIM_MISSED 1, GRANTS_RETIRED 1
     - Both missed. BURST_STATUS 0x1, DELIM_MISSED 2, GRANTS_RETIRED 0
   * - Repeated line_frame_start inside the window, delimiter at offset 0 of the restarted count
     - Nothing retired at the mark. Burst served, LAST_BURST offset 0, BURSTS 1
     - The same
   * - Repeated line_frame_start inside the window, no delimiter
     - Nothing retired at the mark. Grant missed after the window of the restarted count. BURST_STATUS 0x1,
       DELIM_MISSED 1
     - The same
   * - Repeated line_frame_start on the word after the window's last word, delimiter at offset 0 of the restarted
       count
     - Grant missed on the last word, before the mark. BURST_STATUS 0x1, DELIM_MISSED 1. The delimiter is not
       searched, and no burst is served.
     - The same as revisions C and D

Revision B gives the outcome of revisions C and D in the first four rows, with the retires a few cycles later as
described under Configurations with revision A's search. In the last row it serves the burst (LAST_BURST offset 0,
BURSTS 1, DELIM_MISSED 0), and with no delimiter in the restarted window it retires the grant as missed only after
that window. In every row a grant queued behind these is searched and served as usual.

The directed cases in tests/cases/model_differences hold one row each and check these outcomes on revisions B, C and
D with ``make model-differences``.

Configurations with revision A's search
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Revisions C, D and D1 search as described above. Revision A, ECO 1, revision B, the compact derivative and the
low-power derivative keep revision A's search. In these configurations a grant whose window passes with no burst is
retired one word after its window's last word, and the search resumes with the fourth line word after that last
word. When the next grant's window opens with two line words or fewer between it and the missed window, a delimiter
that ends in its first one to three words is therefore not found, and that grant is retired as missed too
(DELIM_MISSED counts both).

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Line words between the windows
     - Delimiter in word 1
     - Word 2
     - Word 3
     - Word 4
   * - 0
     - lost
     - lost
     - lost
     - found
   * - 1
     - lost
     - lost
     - found
     - found
   * - 2
     - lost
     - found
     - found
     - found
   * - 3
     - found
     - found
     - found
     - found

After a burst the next grant is already at the head, and the guard time covers more words than the search needs to
start again, so no word is lost there. After a missed window and j late and k stale or impossible grants, these
configurations start the search of a window that opens on the next line word no later than its word 3j + 2k + 4.
The phases of the bench run searches, run with +revision=B on revision B's RTL, found the six sequences of the table
under Delimiter search searched from words 7, 10, 6, 8, 10 and 14. Overlapping windows have not been examined in
these configurations.

Burst layout
------------

A new burst starts with the PLOu of 3 bytes (BIP, ONU-ID, Ind). A continuation allocation has no PLOu. Each allocation
then carries, in this order:

#. the PLOAMu (13 bytes) when flag 10 is set,
#. the PLSu (120 bytes, skipped) when flag 11 is set,
#. the DBRu (report bytes and one CRC-8 byte) when flags[8:7] are not 00,
#. payload up to the allocation's last byte.

An allocation is L = stop - start + 1 bytes long, counted from its first byte, which for a new burst is the BIP byte.
Its payload is L - overhead bytes, less 3 more in a new burst, and can be empty. A burst ends after its last
allocation. BURSTS increments and LAST_BURST is loaded when a burst's Ind byte is parsed.

BIP-8
^^^^^

The BIP-8 of a burst is the XOR of every byte after its BIP byte up to its last byte, ONU-ID and Ind included. The BIP
byte received in a burst covers the previous burst of the same ONU. For each ONU-ID the block keeps the BIP-8 of that
ONU's last burst and a valid bit. At the end of a burst, if the valid bit is set, bip_errored_bits of that ONU grows by
the number of 1 bits in (received BIP XOR stored BIP) and BURST_STATUS bit 2 is set when that number is not 0. The
stored value then becomes this burst's BIP-8 and the valid bit is set. With the valid bit clear the burst only stores.
Only the initialization sweep clears the valid bit.

CRC-8
^^^^^

The PLOAMu and the DBRu are each protected by a CRC-8 with polynomial x^8 + x^2 + x + 1, initial value 0x00, bits
taken most significant first and no final XOR. The CRC byte is sent most significant bit first, and crc_ok is 1 when
the computed and received values are equal. A PLOAMu carries ONU-ID, Message-ID, 10 data bytes and a CRC over the first
12 bytes. A DBRu carries its report bytes and a CRC over them. A bad CRC increments ploam_crc_errors or
dbru_crc_errors of the burst's ONU-ID and sets BURST_STATUS bit 4 or 3, also when the item is then dropped for a
full queue. The item is queued whatever its CRC.

PLOAMu messages
---------------

A message leaves as four beats on ploam_data.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Beat
     - ploam_data
   * - 0
     - Bytes 0 to 3, byte 0 in [31:24]
   * - 1
     - Bytes 4 to 7
   * - 2
     - Bytes 8 to 11
   * - 3
     - Byte 12 (the received CRC) in [31:24], [23:1] zero, crc_ok in [0], with ploam_last at 1

The queue has three slots, so it holds two whole messages besides the one being delivered. A slot frees when the
message's fourth beat is loaded into the output register. A message is queued only once its CRC byte is parsed, and
the drop decision is made then. If no slot is free, the whole message is dropped, PLOAM_DROPS increments and
BURST_STATUS bit 8 is set.

The compact and the low-power derivative keep this rule. ECO 1 and revisions B, C and D1 have three slots and also
hold two whole messages besides the one being delivered. In these configurations a message takes its slot when its
first byte is parsed. If no slot is free then, the whole message is dropped, and PLOAM_DROPS increments and
BURST_STATUS bit 8 is set when its CRC byte is parsed. Such a message is dropped even if the delivered message's
slot frees before its CRC byte, which the rule above would keep.

Revisions A and D hold only one whole message besides the one being delivered, so a message that finds one message
already waiting is dropped. The integration notes give the reason and what the chip can do about it.

DBRu reports
------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - dbru_data bits
     - Field
   * - [47:36]
     - Alloc-ID of the grant
   * - [35:34]
     - Mode, flags[8:7] of the grant
   * - [33]
     - crc_ok
   * - [32]
     - 0
   * - [31:0]
     - Report bytes left-aligned, byte 0 in [31:24], unused bytes 0

The queue holds 40 reports (DBRU_DEPTH), the output register included. A report is dropped when the queue holds 40
reports at the start of its cycle, even if one leaves in that cycle. DBRU_DROPS then increments and BURST_STATUS bit 7
is set.

GEM delineation
---------------

A GEM header is 40 bits, {PLI[11:0], Port-ID[11:0], PTI[2:0], HEC[12:0]}, sent XORed with 0xB6AB31E055 with bit 39
first. After the XOR is removed, bits 39 to 1 form a BCH code word. The 27 information bits are followed by 12 check
bits HEC[12:1], the remainder of info(x) x^12 modulo g(x) = x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1, with bit 39 the
highest power. HEC[0] makes the number of 1 bits in all 40 bits even. Error patterns of weight 2 or less over the 40
bits are corrected, and corrected_errors is their weight. Any other syndrome is uncorrectable. The extended code has
distance 6, so the correction is unique.

A header whose 40 bits are all zero after the XOR is an idle frame. Frames with PLI = 0, idle or not, carry no payload
and are discarded silently.

Each allocation's payload is delineated on its own, at every byte position and in both lanes. Every allocation starts
in SYNC with a header expected at its first payload byte. When fewer than 5 payload bytes remain at an expected header
position, no header is looked for.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - Header at the expected position (revision A; revision B changes two rules, see Revision B)
   * - SYNC
     - A correctable header is accepted, its frame is delivered and the next header is expected 5 + PLI bytes on. An
       uncorrectable header is counted, and HUNT starts one byte after that header's first byte.
   * - HUNT
     - Every byte position is tried. A header without any error moves to PRE-SYNC. Its frame is not delivered,
       and the next header is expected from its PLI.
   * - PRE-SYNC
     - A correctable header moves to SYNC, and its frame is delivered. An uncorrectable header moves to HUNT, which
       starts one byte after that header's first byte.

A frame overruns when its 5 + PLI bytes run past the allocation's last payload byte. Every delivered frame that
overruns, in SYNC (revision A only) or confirming PRE-SYNC, is delivered up to the allocation's end and closed as truncated, and its
packet is marked in error. GEM_OVERRUNS increments once for each such header, when the header is decided, and
BURST_STATUS bit 10 is set. When the header itself ends on the allocation's last payload byte, no byte is left to
deliver, so the frame is counted in the same way and then discarded. Its context and any open packet are left as they
were, and the FCS of that packet catches the lost fragment. A frame never takes bytes from the next allocation.

Per burst, hec_corrected counts the headers accepted or found in any state with 1 or 2 corrected errors, and
hec_uncorrectable counts the uncorrectable headers in SYNC and PRE-SYNC, and in revision B also the headers rejected
for an overrun in SYNC. Positions that fail in HUNT are not counted.
Both are added to the counters of the burst's ONU-ID. Each uncorrectable header also sets BURST_STATUS bit 5.

Frame output
------------

Port-ID map and PTI
^^^^^^^^^^^^^^^^^^^

Each delivered frame with PLI of 1 or more is handled by its Port-ID and its PTI. The Port-ID map gives the context.
The value 0xFF means not provisioned, so the frame is discarded, UNPROVISIONED increments and BURST_STATUS bit 9 is
set, whatever the PTI. A frame on a provisioned Port-ID with a PTI other than 000 (user data, not the last fragment)
and 001 (user data, last fragment) is discarded, NONUSER_FRAMES increments and BURST_STATUS bit 11 is set. Contexts 0
to 254 are usable.

You can map several Port-IDs to one context only when they are carried in one allocation. Fragments of packets from
different allocations would interleave in the context, and only the FCS would catch the mixed packet.

Packets and words
^^^^^^^^^^^^^^^^^

A frame's payload is appended to the packet of its context. If the context has no open packet, the frame opens one, and
the first word of that frame carries frame_sop. The payload bytes of a frame are packed into words with byte 0 in
[63:56]. A word leaves when it is full or at the frame's last payload byte, and a word never holds bytes of two frames.
frame_bytes gives the number of valid bytes minus 1, and bytes beyond that count are undefined. frame_context is the
context on every word. Frame words leave in the order of their payload bytes on the line, whatever their contexts.

A frame with PTI 001 that completes ends the packet. The word with its last byte carries frame_eop, and frame_error on
that word is 1 when the packet's error flag is set or the FCS check fails. frame_error is 0 on every word without
frame_eop. The FCS is the Ethernet one of IEEE 802.3, clause 3.2.9 (Frame check sequence field). It is computed
reflected with polynomial 0xEDB88320, initial value 0xFFFFFFFF, each byte least significant bit first, over every byte
of the packet including its 4 FCS bytes, and the packet is good when the register then equals 0xDEBB20E3. The FCS bytes
are delivered as payload.

A frame truncated at its allocation's end sets its packet's error flag. If the frame had PTI 001, its last delivered
word carries frame_eop with frame_error at 1 and the packet ends. If it had PTI 000, the packet stays open and ends
later with frame_error at 1.

Output queue
^^^^^^^^^^^^

The output register, its skid register and the queue hold 8 words. With frame_ready high they add no cycle. The line
cannot be stalled, so a word that finds no room is dropped, which happens when 8 words are held at the start of its
cycle. FRAME_DROPS increments and BURST_STATUS bit 6 is set for that word. The drop also sets the discard flag of its
context, and every later word of that packet is dropped too, up to and including its end, without being counted. The
next packet on that context starts normally with frame_sop.

A packet whose end word was dropped is never closed on the port. The packet buffer must therefore take a frame_sop on a
context whose packet is still open as the loss of the open packet's end.

Latency and throughput
^^^^^^^^^^^^^^^^^^^^^^

The block takes a line word in every cycle and loses none. With frame_ready high and no words queued, the edge that
transfers a frame word follows the edge that sampled the line word that holds the last bit of any of its payload
bytes by at most 12 cycles.
When a full word and the frame's tail word are completed in the same cycle, the tail word leaves one cycle after the
full word, still within the 12 cycles.

Register port
-------------

The master raises reg_req together with reg_write, reg_addr and reg_wdata, and holds all four until reg_ack, which is
high for one clk_reg cycle. reg_rdata is valid with reg_ack and is 0 for writes. It is unknown until the first read
after a reset, so use it only with reg_ack. The master may raise reg_req for a new access from the cycle after
reg_ack. Every access, the registers at 0x000 to 0x010 included, waits until the initialization sweep is done. Memory
accesses then wait for free cycles, and context reads for pending writebacks of their context (see Where requests
meet), so the access time has no fixed bound.

Inside, the request crosses to clk_line through a four-phase level handshake with two-flop synchronizers in each
direction. The address, write data and read data cross in holding registers.

Registers
---------

Registers are 32 bits wide and live in the clk_line domain. Addresses are word addresses. Other addresses read 0, and
writes to read-only, clear-on-read and unused addresses are ignored. Bits not listed read 0. RC means clear on read.
The memory windows show the state left by the initialization sweep until software or traffic changes it.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 16 44

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - See below
     - Block identity and stepping number
   * - 0x001
     - DELIM_PATTERN
     - RW
     - 0x00AB5983
     - [23:0] delimiter pattern
   * - 0x002
     - DELIM_MASK
     - RW
     - 0x00FFFFFF
     - [23:0] bits that count
   * - 0x003
     - DELIM_THRESHOLD
     - RW
     - 0x00000003
     - [4:0] mismatches allowed
   * - 0x004
     - BURST_STATUS
     - RC
     - 0
     - Sticky event bits, see below
   * - 0x005
     - LAST_BURST
     - RO
     - 0
     - See below
   * - 0x006
     - INIT_STATUS
     - RO
     - 0
     - [0] sweep done, [1] locked to the line frame
   * - 0x008
     - BURSTS
     - RC
     - 0
     - [15:0] bursts parsed
   * - 0x009
     - DELIM_MISSED
     - RC
     - 0
     - [15:0] search windows that passed with no delimiter
   * - 0x00A
     - GRANTS_RETIRED
     - RC
     - 0
     - [15:0] stale, late and impossible grants
   * - 0x00B
     - UNPROVISIONED
     - RC
     - 0
     - [15:0] frames whose Port-ID maps to 0xFF
   * - 0x00C
     - NONUSER_FRAMES
     - RC
     - 0
     - [15:0] frames with a PTI other than 000 and 001
   * - 0x00D
     - FRAME_DROPS
     - RC
     - 0
     - [15:0] frame words that found no room in the output queue
   * - 0x00E
     - DBRU_DROPS
     - RC
     - 0
     - [15:0] DBRu reports dropped
   * - 0x00F
     - PLOAM_DROPS
     - RC
     - 0
     - [15:0] PLOAMu messages dropped
   * - 0x010
     - GEM_OVERRUNS
     - RC
     - 0
     - [15:0] correctable headers in SYNC or PRE-SYNC whose frame overruns its allocation
   * - 0x400 to 0x7FF
     - MAP
     - RW
     - 0xFFFFFFFF
     - Port-ID map, four entries a word
   * - 0x800 to 0x9FF
     - CONTEXT
     - RO
     - 0
     - Context state, two words a context
   * - 0xA00 to 0xBFF
     - COUNTERS
     - RC
     - 0
     - Per-ONU counters, two words an ONU

The counters at 0x008 to 0x010 are 16 bits wide and saturate at 0xFFFF. The reset column of the three windows gives the
value that the sweep writes.

ID
^^

ID holds 0x475443 in bits [31:8] and the stepping number in bits [7:0]. It is a constant of each configuration, so
neither reset changes it.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Configuration
     - ID
   * - Revision A, ECO 1, revisions B, C and D, the compact and the low-power derivative
     - 0x47544301
   * - Revision D1
     - 0x47544302

BURST_STATUS
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Set when
   * - 0
     - A search window passed with no delimiter
   * - 1
     - A grant was retired
   * - 2
     - A burst added BIP errored bits
   * - 3
     - A DBRu had a bad CRC
   * - 4
     - A PLOAMu had a bad CRC
   * - 5
     - A header was uncorrectable in SYNC or PRE-SYNC, or in revision B overran its allocation in SYNC
   * - 6
     - A frame word found no room in the output queue
   * - 7
     - A DBRu report was dropped
   * - 8
     - A PLOAMu message was dropped
   * - 9
     - A frame's Port-ID was not provisioned
   * - 10
     - A correctable header's frame in SYNC or PRE-SYNC overran its allocation
   * - 11
     - A frame with a non-user PTI was discarded
   * - 12
     - A burst's delimiter offset was greater than +8, in revisions B, C, D and D1 only (always 0 in revision A)
   * - 13
     - A burst's delimiter offset was less than -8, in revision D1 only (always 0 in every other configuration)

LAST_BURST
^^^^^^^^^^

LAST_BURST describes the last burst whose PLOu was parsed. Bits [31:24] hold its Ind byte, [23:16] its ONU-ID, [15:8]
read 0, and [7:0] hold the delimiter offset as an 8-bit two's complement number.

MAP
^^^

Word 0x400 + a holds the contexts of Port-IDs 4a to 4a + 3, with Port-ID 4a + k in bits [8k+7:8k]. A write writes all
four entries, and a read returns all four.

CONTEXT
^^^^^^^

Word 0x800 + 2c is word 0 of context c, the running CRC-32 register, which also runs over dropped and discarded
words. Word 0x801 + 2c is word 1 of context c.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Word 1 bits
     - Field
   * - [31]
     - in_packet, a packet is open
   * - [30]
     - error, the open packet was truncated at an allocation's end (a bad FCS alone leaves it 0)
   * - [29]
     - discard, the rest of the open packet is being dropped
   * - [28:16]
     - 0
   * - [15:0]
     - byte_count of the packet, FCS bytes and dropped and discarded words included, saturating at 0xFFFF

When a packet ends, in_packet returns to 0, and the FCS register, byte_count, error and discard keep their last values
until the next packet on the context resets them.

A read of 0x800 + 2c reads both words in one memory access, returns word 0 and keeps word 1. If the next context read
is of 0x801 + 2c, it returns the kept word. Every other context read, and the read that uses the kept word, clears it,
and so does rst_line_n. Accesses outside the CONTEXT window leave it. A read of 0x801 + 2c without a kept word reads
the memory afresh.

COUNTERS
^^^^^^^^

Word 0xA00 + 2n and word 0xA01 + 2n belong to ONU-ID n. All counts saturate.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Word
     - Bits
     - Field
   * - 0xA00 + 2n
     - [31]
     - bip_valid, the stored BIP-8 is valid
   * -
     - [30:23]
     - last_bip, the BIP-8 computed over the ONU's last burst
   * -
     - [22:0]
     - bip_errored_bits
   * - 0xA01 + 2n
     - [31:24]
     - hec_corrected
   * -
     - [23:16]
     - hec_uncorrectable
   * -
     - [15:8]
     - dbru_crc_errors
   * -
     - [7:0]
     - ploam_crc_errors

A read clears the counts in the same read-modify-write. On word 0 only bits [22:0] are cleared, and bip_valid and
last_bip keep their values.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Map lookup and a register write of the same entry
     - Lookups go first, and the write is applied in a later free cycle. A lookup sees either the old or the new
       entry (order free), never a mix of the two. Every frame whose header reaches the lookup after reg_ack of the
       write uses the new entry.
   * - Map lookup and a register read of the map
     - The read waits for a cycle with no lookup.
   * - Context lookup, writeback and register read of one context
     - Lookups always get the newest state, including a writeback to the same address in the same cycle. Writebacks
       go before register reads. A register read waits only until no writeback of that context is waiting to be
       written or being written, which takes at most about two cycles, then reads both words at once. It returns the
       state left by that context's last writeback, so the pair is always one state. Frames still in the pipeline on
       that context come after it (order free).
   * - A burst's counter update and a clear-on-read of that ONU
     - Both go through one sequencer. A register read goes ahead of burst updates that are still queued, and a read and
       an update of the same ONU are applied in the order that they were launched, so the order seen at the port is
       free. The update is never lost. It shows either in the value read or in the counts left after the clear.
   * - A clear-on-read of BURST_STATUS or a counter and an event in the same cycle
     - The read returns the value before the event, and the register then holds the event (the bit set, or a count
       of 1).
   * - Any register access during the initialization sweep
     - The access waits until the sweep ends. A read of INIT_STATUS therefore always returns bit 0 at 1.
   * - Grant queue full
     - grant_ready is 0 and nothing is lost.
   * - Grants and rst_line_n
     - grant_ready falls when the reset is asserted and stays 0 until the sweep ends. The queue is emptied, and every
       grant transferred before the reset is lost. Grants offered afterwards wait in the queue until the lock, when
       grants of frames that have passed are retired as stale or late.
   * - Grants and rst_reg_n
     - No effect.
   * - Output queue full
     - Words are dropped and their packets discarded to their end (see Output queue). No word is ever delivered
       after a dropped word of the same packet.
   * - DBRu or PLOAMu queue full
     - The new report or whole message is dropped and counted. Items already queued are kept.
   * - line_frame_start while line_valid is 0
     - The mark is obeyed.

Resets and register transfers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A register transfer passes through these phases: the request is raised and crosses to clk_line, the access is made in
clk_line, the acknowledge crosses back, reg_ack is given, and the handshake returns to idle. The specification derives
the minimum reset length.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Reset asserted while
     - rst_reg_n alone
     - rst_line_n alone
   * - The request crosses to clk_line
     - The access is made in clk_line entirely or not at all. No reg_ack.
     - Not made before the reset. The access is made afresh once the line domain is out of reset and the sweep has
       ended, and it is acknowledged normally.
   * - The access is made
     - The access is made entirely or not at all. No reg_ack.
     - Abandoned. It is made afresh as above.
   * - The acknowledge crosses back
     - The access has been made. No reg_ack.
     - If the acknowledge crossed before the reset reached the clk_reg domain (about two clk_reg cycles), reg_ack is
       given with the result of the access made before the reset, and a write is then cleared by the reset.
       Otherwise the access is made afresh as above. Exactly one reg_ack is given.
   * - The reg_ack cycle
     - reg_ack falls at once, so the access is made but not acknowledged.
     - reg_ack is given.
   * - Return to idle
     - No effect on the completed access.
     - No effect on the completed access. The next access waits for the end of the sweep.

An access made afresh after rst_line_n acts on registers and memories that the reset has already cleared, and a
clear-on-read may then run twice. Do not rely on counts across a line reset, which clears them anyway. The master is
in the clk_reg domain and must be reset by rst_reg_n, so no request is raised through that reset. An access that starts
in the first clk_reg cycle after either reset ends completes normally.

Revision B
----------

Revision B changes three visible rules and nothing else. The ID register is the same in both revisions.

* In PRE-SYNC, a header with 2 corrected errors restarts PRE-SYNC from that header. Its frame is not delivered, and
  the next header is expected 5 + PLI bytes on, as after a header found in HUNT. The header still counts in
  hec_corrected.
* In SYNC, a correctable header whose frame overruns the allocation counts as uncorrectable. The frame is not
  delivered, hec_uncorrectable and BURST_STATUS bit 5 are updated, and HUNT starts one byte after that header's first
  byte. The header does not count in hec_corrected. A header that confirms PRE-SYNC is still truncated as in revision A.
* BURST_STATUS bit 12 is set for each burst whose delimiter offset, as LAST_BURST reports it, is greater than +8
  (signed). It is set in the cycle that LAST_BURST is loaded, and it is cleared on read like the other bits.

GEM_OVERRUNS and BURST_STATUS bit 10 count every correctable header in SYNC or PRE-SYNC whose frame overruns the
allocation, in both revisions. In revision B this includes the headers above that are not delivered. A header found in
HUNT is not counted.

In revision B a burst's record, with its BIP-8, CRC and HEC results, reaches the per-ONU counters one clk_line cycle
later than in revision A, and BURST_STATUS bit 2 is set one cycle later. The order of a burst's update and a register
read of that ONU stays free, as described under Where requests meet. For a header rejected for an overrun in SYNC,
the context and any open packet are left as they were, as for a header that is uncorrectable.

Revision C
----------

Revision C is revision B with the delimiter search described under Delimiter search, and it keeps every other rule of
revision B, the ID register included. Against revision B you can see these differences only:

* A delimiter in the first words of a window that follows a missed window closely is found where revision B loses it
  (see Configurations with revision A's search).
* A grant whose window passes with no match is retired on its window's last word rather than on the word after it.
  Its pop and its DELIM_MISSED or GRANTS_RETIRED update come one cycle earlier, and with a full queue grant_ready
  rises one cycle earlier too. The lock-step of the two revisions on every existing bench run (run lockstep-revc)
  found this and nothing else: 63 grant_ready edges one cycle earlier in the errors run, with every frame, DBRu,
  PLOAMu and register read equal.
* After a missed window and the retires behind it, revision C starts the next search earlier than revision B, by the
  two bounds under Delimiter search, so its pops, grant_ready and retire and miss counts can lead revision B's by
  more than one cycle.

Revision D
----------

Revision D keeps every rule of revision C before ECO 5, the ID register included, so its PLOAMu queue holds one
message besides the one being delivered (PLOAMu messages). Nothing else that you can see at its ports and registers
tells the two apart.

Revision D1
-----------

Revision D1 is revision D with ECO 4 and ECO 5. It keeps every rule of revision C, PLOAMu queue included, but these
two, both in register reads:

* BURST_STATUS bit 13 is set for each burst whose delimiter offset, as LAST_BURST reports it in bits [7:0], is less
  than -8 as a signed byte count. Of the offsets that LAST_BURST can report, -16 to -9 set the bit, and -8 to +32 do
  not. Bit 12 keeps its rule, so a burst sets at most one of the two bits, and an offset from -8 to +8 sets neither.
* ID reads 0x47544302.

Bit 13 is set at the clk_line edge that loads LAST_BURST with the burst, when the burst's Ind byte is parsed. A
BURST_STATUS read whose access comes after a LAST_BURST read that returned the burst therefore finds the bit set,
unless a BURST_STATUS read in between has cleared it. The bit then stays set, whatever the offsets of later bursts,
until a read of BURST_STATUS returns it and clears it. A burst that sets the bit in the cycle of a BURST_STATUS
read's access follows the rule under Where requests meet, as for bit 12. That read returns bit 13 as it was before
the burst, and the next read returns it set. rst_line_n clears the bit to 0, and rst_reg_n alone leaves it as it
is.
