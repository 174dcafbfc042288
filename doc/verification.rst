Verification
============

The deframer is checked at its ports by one self-checking testbench,
``tb/gtc_deframer_tb.sv``, first written from the specification without
reference to the RTL. Later fixes to it, and the tests added for surviving
mutants, were derived from the specification too, but were written while
reading the RTL lines that a failure or a survivor pointed to. The testbench contains an upstream transmitter that builds bursts bit
by bit (preamble, delimiter at any bit offset, PLOu, PLOAMu, PLSu, DBRu with
CRC-8, GEM frames with scrambled headers and HEC, Ethernet packets with their
FCS cut into fragments) and a grant source that offers the matching bandwidth
map with frame numbers. Errors are injected as bit flips on the line.

A receiver model built from the same specification walks the grants over the
line image and predicts every output: frame words per context, DBRu reports,
PLOAMu messages, the per-ONU counters, the global counters, the burst status
and the context states. The scoreboard compares each transfer as it happens
and reads the registers at the end of each phase. Every payload byte is tagged
with the clk_line edge that sampled the line word holding its last bit, so
the latency of every frame word is measured from its first byte.

The register port is driven on clk_reg (20 ns) at a phase unrelated to
clk_line. Each run starts with both resets asserted together for 100 ns, waits
for the initialization sweep through the first register access, programs the
Port-ID map and the delimiter, then plays its traffic.

Runs
----

Each run is selected with ``+test=NAME`` and takes ``+period_ns`` for
clk_line. A run plays one or more phases, each with its own line image,
grants and register checks, and prints every phase's name as it goes. The
phases named P1 to P6 and M1 to M9 are the directed tests of the model
checking document (section Directed tests). The last column names the design
review rows that a phase answers.

.. list-table::
   :header-rows: 1
   :widths: 12 20 52 16

   * - Run
     - Phase
     - What it covers
     - Review rows
   * - workload
     - workload
     - A line word every cycle over 6,400 cycles, bursts of 8 ONUs back to
       back with 20 bytes between them, idle and 1-byte frames (headers 5
       bytes apart), fragments carried across bursts, a burst of 40
       back-to-back DBRu-only allocations, DBRu drained one report in four
       cycles. Prints ``FIGURE line_words_per_cycle`` and
       ``FIGURE payload_latency_cycles``.
     - DR-1
   * - hec
     - hec
     - Headers with 0 to 3 errors in HUNT, PRE-SYNC and SYNC, ending in both
       lanes. Delivered frames and the HEC counters per ONU.
     -
   * - errors
     - errors
     - BIP-8 with 0, 3 and 8 errored bits, DBRu and PLOAMu CRC errors,
       delimiters at both window edges and just outside, at every bit offset
       of a line word, with mismatches at and above the threshold, unprovisioned
       Port-IDs, non-user PTI, stale, late and impossible grants, a grant a
       frame early, overruns of a last and a middle fragment.
     - DR-2, DR-4, R2-3
   * - errors
     - delimiter
     - A programmed pattern, mask and threshold 1. Mismatches in masked bits
       are free, one mismatch is found and two are missed.
     -
   * - errors
     - delimiter threshold 0, 2 and 5
     - For each threshold, mismatches on every delimiter bit and at every
       bit offset of a line word. The delimiter is found with as many
       mismatches as the threshold and missed with one more. Threshold 5
       runs with a programmed pattern.
     -
   * - registers
     - registers
     - Reset values, unmapped and read-only addresses, field widths, a map
       word rewritten while its Port-ID is looked up, context pair reads under
       traffic on that context, counter reads between clean bursts, context
       254 and Port-ID left at 0xFF, clear-on-read.
     - DR-4, DR-5, DR-6
   * - registers
     - P4 reads during a long frame
     - Context pair reads while a frame of PLI 4,000 is received on that
       context. Each returns the state before the frame within two clk_reg
       cycles of the idle read time.
     - DR-5
   * - registers
     - P5 reads under frames 3 to 5 cycles apart
     - Context pair reads under frames of PLI 1 to 5 on that context for a
       whole allocation. Each pair is a state of the model, in order, and
       comes within two clk_reg cycles of the idle read time.
     - DR-5
   * - registers
     - P6 map writes under headers 2 to 3 cycles apart
     - A map word rewritten to move a Port-ID between two contexts while
       headers arrive every 2 to 3 cycles. Each write is acknowledged
       promptly and read back, and each frame arrives on the old or the new
       context.
     -
   * - registers
     - M3 first fragment, M3 rest on the new context
     - A Port-ID moved to another context between two fragments.
     -
   * - registers
     - M4 first fragment, M4 last fragment unprovisioned, M4 mapped again
     - A map entry set to 0xFF between two fragments and set back. The open
       context is left as it was.
     -
   * - backpressure
     - backpressure
     - frame_ready, dbru_ready and ploam_ready low for short stalls (no loss)
       and long ones (drops). The rest of a packet after a drop, whole DBRu
       and PLOAMu drops, the drop counters.
     - R2-2
   * - backpressure
     - PLOAMu queue
     - PLOAMu messages back to back in both lanes with ploam_ready low in
       three stalls. The queue holds the message being delivered and two
       whole messages, and drops the rest whole. The held messages leave in
       order, pass through all four queue slots, and every drop is counted
       in PLOAM_DROPS.
     - R2-2
   * - backpressure
     - M8 drop in mid-packet, M8 next packet
     - frame_ready low until a word in mid-packet is dropped. FRAME_DROPS
       reads exactly 1, the closed context shows discard, and the next
       packet starts with frame_sop.
     - R2-2
   * - backpressure
     - M9 drop, then the last fragment lost
     - As M8, and the packet's last fragment is lost. The next packet is
       dropped whole without being counted.
     - R2-2
   * - resets
     - rst_reg_n in traffic
     - rst_reg_n alone in traffic, which is checked in full, and an access
       right after it.
     - DR-3
   * - resets
     - rst_line_n in traffic, after rst_line_n
     - rst_line_n alone in traffic with a read in flight, an access raised in
       the first clk_reg cycle after rst_line_n, and traffic after the sweep.
       After these phases, each reset alone and both together in each
       clk_reg cycle of a read and a write, all at 100 ns. Then six reads
       raised in the first clk_reg cycle after rst_reg_n, released 3 ns
       after a rising edge, must each take at least four clk_reg cycles
       (80 ns) more than the fastest of 13 reads with the domain running.
     - DR-3, R2-4
   * - resets
     - kept context word at rst_reg_n
     - 26 context pair reads under traffic on that context, each with a read
       of word 0 abandoned by rst_reg_n between the two reads. Word 1 must be
       the one kept by the first or by the abandoned read.
     - DR-3, DR-5
   * - resets
     - after both resets
     - Traffic from scratch after both resets together.
     - DR-3
   * - resets
     - M5 first fragment, M5 rest after rst_line_n
     - rst_line_n between two fragments, the map written again after the
       sweep.
     -
   * - latency
     - latency
     - An 8-byte frame in each lane, frames of 1 to 24 bytes and long
       frames, delimiters shifted by 0, 7 and 8 bits. Every byte must leave
       within 12 cycles, as in every phase of this run.
     - DR-1
   * - latency
     - P1 fragments 4 cycles apart, P2 fragments N cycles apart (N = 5, 6, 7)
     - Fragments of PLI 3, 5, 7 and 9 on one context with the next header 4
       to 7 cycles later, in both lanes. The context read afterwards equals
       the model, closed or open.
     -
   * - latency
     - P3 fragment pairs of PLI 1 to 12
     - Packets cut into fragments of PLI 1 to 12 on one Port-ID and on two
       Port-IDs sharing a context, in both lanes.
     -
   * - model
     - (vectors)
     - Plays the reference model's vectors in ``tests/cases/model`` and
       compares outputs in order per interface. Fails if a file is missing.
     -
   * - grants
     - grants before rst_line_n, grants after rst_line_n
     - rst_line_n while grants of the current frame are still held by the
       grant source. They retire at the next frame and bursts at their old
       positions follow the new grants. Malformed and stale grants, also
       between two allocations of a burst, and a grant a frame early.
     - DR-2, R2-1
   * - gaps
     - gaps
     - line_valid low between bursts, over a frame mark and over the frame
       wrap from byte 19,438 to 0.
     - R2-5
   * - alloc
     - alloc
     - Uncorrectable last headers and overruns at an allocation end, followed
       by a continuation allocation or by another ONU's burst whose first
       frame must be delivered. Fragments across allocations and bursts.
     - R2-3
   * - alloc
     - long allocations
     - Allocations of 2,048 bytes and more with long GEM frames, and
       continuations that start in either lane.
     -
   * - alloc
     - M1 first fragment lost, M2 last fragment lost
     - A packet in two allocations whose first or last fragment has an
       uncorrectable header.
     -
   * - alloc
     - M6 shared context
     - Port-IDs of two ONUs on one context, first with interleaved
       fragments, then in one allocation.
     -
   * - alloc
     - M7 headers with no payload byte, M7 packets after them
     - Headers ending on an allocation's last byte with a PLI past it, with
       PTI 000 and 001, on open and idle contexts. GEM_OVERRUNS counts them,
       no word leaves, and the contexts read unchanged.
     - R2-3
   * - ploam_backlog
     - three messages, delimiter offset 0, -8, -3, 5 and 8
     - A burst of ONU 9 with a PLOAMu in each of three allocations (bytes
       1000 to 1018, 1019 to 1034 and 1035 to 1050), the CRC bytes 8 line
       words apart. ploam_ready is low from the end of reset in the first
       phase and from the start of the phase in the others, and rises 500
       cycles after the burst. All 12 beats must leave, in order and with
       crc_ok 1, PLOAM_DROPS reads 0 and BURST_STATUS bit 8 stays clear. The
       first beat must be offered for at least 400 cycles before it is taken.
       The delimiter moves by -8 to +8 bytes, twice at a bit offset inside a
       byte.
     -
   * - ploam_backlog
     - four messages, three messages after a drop
     - A fourth allocation in the same burst. The first three messages leave
       whole, the fourth is dropped whole, PLOAM_DROPS reads 1 and bit 8 is
       set, and both read 0 at the next read. Three more messages then pass
       as above. Over the seven phases the messages pass through all four
       message buffers of rtl/repair/ploam_queue.v.
     -
   * - ploam_backlog
     - slot freed in cycle -1, 0, 1 and 5 of message 4
     - Four messages with ploam_ready low, raised so that message 1's fourth
       beat is loaded 1 cycle before, in the cycle of, or 1 or 5 cycles after
       the one in which message 4's first byte is parsed, which comes 6 cycles
       before its CRC byte. The bench checks that cycle and the time the first
       beat was held from the port edges. With the default
       ``+ploam_decision=crc_byte`` all 16 beats must leave. With
       ``+ploam_decision=first_byte``, which eco/eco5_tb.patch gives the ECO 5
       configurations, message 4 is dropped whole in the last three phases (12
       beats, PLOAM_DROPS 1, bit 8 set) and kept in the first.
     -

The monitors run in every run. They check that no output changes before it is
taken, that grant_ready and every output valid stay low from a line reset to
the end of the sweep, and that reg_ack never comes without an access, in reset
or for longer than one cycle.

Running
-------

You run every run in the open simulator with ``make bench`` and in
the project's simulator with ``make bench-4state``, from the
project root. Logs go to ``build/tb``. A run passes when its last line is
``BENCH PASS``. Mismatches are printed with the context, flags and data of
both words, and the run ends with ``BENCH FAIL`` and one error. The
simulator's own command line is in ``tools/``.

With the directed tests P1 to M9 added on top of commit 55b12c6, all eleven
runs pass in both simulators. Together they take about 4.9 seconds in the open
simulator after a 20 second build, and about 6 seconds in the four-state
simulator. The workload run prints ``line_words_per_cycle`` 1.000 and
``payload_latency_cycles`` 12, in both. Each run is stopped after
``TB_TIMEOUT`` seconds and its log cut at ``TB_LOG_BYTES``.

The twelfth run, ploam_backlog, fails on rtl/ploam_queue.v, so ``make bench``
reports it failed on revision A's RTL, as sign-off does on revisions A and D
(signoff/pending). It passes on the compact's and the derivative's RTL, which
carry rtl/repair/ploam_queue.v, and on ECO 1 and revisions B, C and D1, which
carry ECO 5 (runs/eco5.rst, runs/eco5-revd1.rst). The figures of this section and of the
revision B sections below come from the eleven runs before it was added.

``make signoff`` runs the bench of revision D (``make revd-bench``) among its
steps, and signoff/misses.toml lists that step as a miss: it must fail on run
ploam_backlog alone, and the closing table prints the run's errors as its
figures. A listed step that passes, or fails on another run, fails ``make
signoff`` (README, Building and signing off).

Not covered
-----------

- Scan shift and the test mode are not exercised here. Test mode stays 0.
- The runs in ``tb/`` expect revision A. Revision B (ECO 1 and ECO 2) is
  checked with the testbench patches described in Revision B.
- Some cases that the specification now settles are not generated: a header
  confirming PRE-SYNC whose frame overruns the allocation, a frame on an
  unprovisioned Port-ID with a non-user PTI, and the guard time at exactly 97
  bits. The receiver model predicts the first as the specification states.
- The fields of a closed context's word 1 are checked only in the directed
  phases. The other phases check the in_packet flag of a closed context.
  After a drop, only in_packet and discard are checked, because the
  specification leaves open whether the CRC and byte count take the dropped
  bytes.
- FRAME_DROPS is checked exactly in the M8 and M9 phases. Elsewhere it is
  only held between the number of packets cut and the number of words lost.
- Bytes that straddle two line words are timed from the word holding their
  last bit.

RTL freeze
----------

The RTL is frozen at commit 39cee23, on which the bench, coverage (99.8% of lines, 98.9% of branches) and mutants
(28 of 30, 20 of 20 in control logic) pass and the whole sign-off of run signoff-2 passed. From then on an RTL change
needs a reason from a report, a review or a failing test, written in its commit. The revision B changes are made as
patches applied to a copy, so the frozen RTL still rebuilds its own layout.

Revision B
----------

Revision B is checked by the same testbench, changed by two patches in
``eco/``. You apply them with ``patch -p1`` to a copy of the project after
the RTL patches: ``eco1_tb.patch`` for the delineation rules of ECO 1, then
``eco2_tb.patch`` for bit 12 of BURST_STATUS. In that copy every run expects
revision B, and ``make bench`` and ``make bench-4state`` run as above.

``eco1_tb.patch`` changes the receiver model. A header with 2 corrected
errors in PRE-SYNC counts in hec_corrected and restarts PRE-SYNC. A
correctable header in SYNC whose frame overruns the allocation counts in
hec_uncorrectable and GEM_OVERRUNS, is not delivered, and HUNT starts at the
next byte. The reference model gets the same rules (its earlier revision B
branch also hunted after an overrun that confirms PRE-SYNC and did not count
GEM_OVERRUNS), and ``model/test_model.py`` checks them. ``make vectors`` now
writes revision B vectors (``--revision A`` writes the old ones) and adds a
2-error header in pre-sync and a fragment that overruns in sync, so the model
run meets both rules. The patch also adds five directed phases in
``tb/gtc_revision_b.svh`` and prints the first 40 mismatches of every phase
rather than of the whole run. ``eco2_tb.patch`` adds bit 12 to both models,
so every status check compares 13 bits, adds six phases to the registers
run and regenerates the vectors.

The lane of a byte is taken from the aligned word, which holds the two
bytes whose last bits lie in one line word. In a burst at a nonzero bit
offset the lane is therefore counted from the last bit of the byte. The
phases at bit offsets count the lane of every header they aim at and fail
when a rule has not met both lanes.

.. list-table::
   :header-rows: 1
   :widths: 56 12 32

   * - Rule checked
     - Run
     - Phase
   * - A header with 2 corrected errors in PRE-SYNC restarts PRE-SYNC, is not
       delivered and counts in hec_corrected, and the next header is expected
       5 + PLI bytes on. With 1 corrected error it confirms SYNC. The header
       is placed in both lanes, twice in a row, and before an uncorrectable
       header.
     - hec
     - two corrected errors in PRE-SYNC
   * - A correctable header in SYNC whose frame overruns counts in
       hec_uncorrectable and not in hec_corrected, sets bits 5 and 10, counts
       in GEM_OVERRUNS and is not delivered. HUNT finds a valid header that
       starts at its second byte, in the same line word and in the next one,
       with 0, 1 and 2 errors in the overrunning header.
     - alloc
     - overrun in SYNC
   * - A header that confirms PRE-SYNC and overruns is still delivered
       truncated, with PTI 001 and 000. With 2 errors it restarts PRE-SYNC
       and still counts in GEM_OVERRUNS.
     - alloc
     - overrun in PRE-SYNC
   * - The PRE-SYNC rules of the first row in two bursts at bit offsets 3
       and 5 (delimiter offsets 0 and +1), each between random bursts of
       four other ONUs at random bit offsets with header errors. Six
       restarting headers meet each lane, and two confirming ones with one
       error meet each lane. The model must predict 24 corrected and 12
       uncorrectable headers for ONU 41.
     - hec
     - PRE-SYNC rules at bit offsets
   * - 24 bursts of ONU 46, each a random burst of another ONU at a random
       bit offset first, then one allocation of error-free frames that ends
       in a header overrunning in SYNC. The bit offsets run from 1 to 15
       without 8, 12 headers start in each lane, with 0, 1 and 2 errors and
       PTI 000 and 001, and the allocation ends 0, 1, 2, 3, 4 or 7 bytes
       after the header. Each counts in hec_uncorrectable and GEM_OVERRUNS
       and never in hec_corrected, and no word of it leaves.
     - alloc
     - SYNC overruns at bit offsets
   * - The same rules in random traffic with header errors, in the overruns
       of the errors and alloc runs and M7, and in the model's vectors
     - hec, errors, alloc, model
     - all
   * - Bit 12 stays clear for delimiter offsets of +8, 0, -1 and -16
     - registers
     - delimiter offsets up to +8
   * - Bit 12 is set for an offset of +9, stays set over later bursts and
       clears on read
     - registers
     - delimiter offset +9, then lower ones
   * - A bit 12 event in the cycle of a clearing read is kept for the next
       read. Each of 80 late delimiters among 160 bursts must show in exactly
       one of the back-to-back reads, and their delays (18 values) must cover
       the read period of 17.1 cycles.
     - registers
     - delimiter offsets under back-to-back reads
   * - A single delimiter exactly 8 bytes after its grant's start leaves bit
       12 clear, and one exactly 9 bytes after sets it, which the next read
       clears
     - registers
     - delimiter exactly +8 bytes, delimiter exactly +9 bytes
   * - 72 bursts with a +9 delimiter, 101 line words apart. Each gets one
       BURST_STATUS read raised at a chosen distance D from the line word
       of its Ind byte, and a second read 40 cycles after that word. Each
       event must show in exactly one of the two reads, and every read
       with D above a single threshold must return it. Because the bursts
       are 101 line words apart, each moves 1.14 ns against clk_reg, so
       the first 18 reads step D from -240 ns to +100 ns and find the
       threshold, and the other 54 fill the 60 ns around it with gaps under
       1.3 ns. The reads must reach the cycle before the event, the
       event's own cycle and the cycle after it.
     - registers
     - clearing reads around a late delimiter
   * - Bit 12 in every status check, with the +32 delimiters of the errors run
     - all
     -

Sign-off's own runs of revision B (run signoff-revb-1) passed the eleven
runs on the patched RTL, all 22 gate-level runs on the synthesized and
final netlists, coverage (99.8% of lines, 99.0% of branches) and mutants (27
of 30, 20 of 20 in control logic). All eleven runs were run in both
simulators on the RTL with its patches applied. The workload run still prints ``line_words_per_cycle`` 1.000 and
``payload_latency_cycles`` 12. The eleven runs took about 11 seconds in the
open simulator and 13 seconds in the four-state simulator.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - RTL
     - Testbench patches
     - Open simulator
     - Four-state simulator
   * - revision A with ECO 1
     - eco1_tb
     - 11 of 11 pass
     - 11 of 11 pass
   * - revision B (ECO 1 and ECO 2)
     - eco1_tb, eco2_tb
     - 11 of 11 pass
     - 11 of 11 pass
   * - revision A
     - eco1_tb
     - hec, errors, model and alloc fail
     - not run
   * - revision A with ECO 1
     - eco1_tb, eco2_tb
     - errors, registers and model fail
     - not run

The last two rows show the patches failing on the RTL that they do not
belong to. On revision A the directed phases fail, for example::

  run hec: unexpected frame word: ctx 138 sop 1 eop 1 err 0 bytes 8 data ded9abcb1361d224
  run alloc: unexpected frame word: ctx 147 sop 1 eop 0 err 0 bytes 8 data 85d658a6bfb62393
  run alloc: register ONU 42 counters word 1 (a55) reads 05000000, expected 00070000
  run alloc: unexpected frame word: ctx 156 sop 1 eop 1 err 1 bytes 6 data 189c10a407130000

Without ECO 2 the bit 12 checks fail::

  run registers: register BURST_STATUS (004) reads 00000000, expected 00001000
  run registers: BURST_STATUS bit 12 read set 0 times for 80 late delimiters
  run errors: register BURST_STATUS (004) reads 00000e3f, expected 00001e3f

The phase of timed reads sees the port only, so it places a read relative
to an event through the threshold that it finds. Reads with D in the line
period below the threshold are made in the event's own cycle, and the
interface description (Where requests meet) gives their outcome: the read
returns bit 12 clear and the register holds the event for the next read.
Reads in the period above the threshold are made in the cycle after the
event and return it, and reads in the period below the event's own cycle
are made in the cycle before it. The run prints how many reads fell in each
of these cycles: 13 in the cycle before, 12 in the event's cycle and 12 in
the cycle after, in both simulators. A design whose read in the event's
cycle returned the event and cleared it would look at the ports like one
whose event came a cycle earlier, so the check shows what the ports can
show: no event is lost or reported twice in any of these cycles.

Seen to fail
^^^^^^^^^^^^

Each new check was run once on a design that breaks its rule. The changed
designs are scratch copies of the patched RTL and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Phase
     - Design
     - Result
   * - PRE-SYNC rules at bit offsets
     - revision A RTL under both patches
     - 14 mismatches in the phase, the frames of the restarting headers
       delivered (``unexpected frame word: ctx 138 sop 1 eop 1``)
   * - SYNC overruns at bit offsets
     - revision A RTL under both patches
     - 180 mismatches in the phase (open simulator)
   * - SYNC overruns at bit offsets
     - revision B with gp_last no longer masked in the cycle of a withdrawn
       overrun (mutant 22 of revision B)
     - 47 mismatches in both simulators, for example ``frame word ctx 15
       sop 1 eop 0 err 0 bytes 8 data 0000000000000000, expected ... data
       dcb111ec949b89c8``
   * - delimiter exactly +9 bytes
     - revision A RTL under both patches
     - ``BURST_STATUS (004) reads 00000000, expected 00001000``
   * - clearing reads around a late delimiter
     - revision B whose clearing read of BURST_STATUS drops a bit 12 event of
       the same cycle
     - In both simulators, the 11 reads from -9.62 ns to +1.78 ns, which
       fall in the event's own cycle, give ``bit 12 as 0, then 0``
   * - clearing reads around a late delimiter
     - revision A RTL under both patches
     - ``BURST_STATUS reads around a late delimiter never both missed and
       returned bit 12``
   * - resets, reads after rst_reg_n
     - revision A with the first flop of the clk_reg reset synchronizer stuck
       at 1 (mutant 18)
     - ``a read raised right after rst_reg_n took 209.95 ns, at least 229.95
       ns expected``, in each of six reads and in both simulators

The revision A RTL under both patches was run in the open simulator only.
Each changed design was a scratch copy made for that run: revision A with
mutant 18 built as a second reset synchronizer module for ``u_reset_reg``,
and revision B with ``gp_last_kept`` taken straight from ``gp_last``, or with
the clearing read of BURST_STATUS loading the events of its cycle without
bit 12.

Bench results
^^^^^^^^^^^^^

With these tests all eleven runs pass on revision A with ``make bench`` and
``make bench-4state``, and on ECO 1 and on revision B with their patches,
with ``make eco-bench`` and with ``bench-4state`` in a copy of each patched
source folder. In the open simulator the eleven runs take 10.8 s of CPU
time on revision A, 13.2 s on ECO 1 and 17.8 s on revision B, where the
registers run is the longest at 3.8 s.

Not checked for revision B:

- The patches were not run on the revision B netlists, and coverage was not
  measured for them.
- Of sign-off, only the mutants check was run with these tests, once for
  each revision. The gate-level runs and coverage were not repeated.

Revision D1
-----------

Revision D has revision C's function before ECO 5, so the bench of revision C
before ECO 5 runs on it as it is, with the plain tie-cell model compiled in
(``make revd-bench``). For revision D1, ``eco/eco4_tb.patch`` follows ``eco/eco4_rtl.patch`` and the
bench keeps its twelve runs, because the new phases join run registers after
those of ECO 2. ``eco/eco5_rtl.patch`` and ``eco/eco5_tb.patch`` follow them,
so run ploam_backlog takes ECO 5's first-byte decision as on revision C. Both models set bit 13 for a delimiter offset under -8, so
every status check compares 14 bits and every ID check expects 0x47544302. The
reference model gains revision D1, and ``make vectors`` in the copy writes its
vectors, whose BURST_STATUS read now holds bit 13. ECO 2's back-to-back and
timed reads take either bit, and ECO 2's back-to-back phase also checks bit 13
for its offsets of -16. You run the bench with ``make revd1-bench``.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Rule checked in run registers
     - Phase
   * - Offsets of -8 at bits 0 and 7 of their byte, -1, 0 and +8 set neither
       bit 12 nor bit 13
     - delimiter offsets -8 to +8
   * - A single -9 sets bit 13 and leaves bit 12 clear, and the next read
       returns 0
     - delimiter exactly -9 bytes
   * - Bit 13 stays set over later bursts at -8, 0 and +8 until a read clears
       it
     - delimiter offset -9, then higher ones
   * - 160 bursts hold every offset from -16 to +32 at bit 0 and again at bit
       7, then 62 early offsets at random bits. Under back-to-back reads each
       of the 78 early and 48 late delimiters shows in exactly one read, and
       the bit 13 delays (18 values) cover the read period of 17.1 cycles.
     - delimiter offsets -16 to +32 under back-to-back reads
   * - 72 bursts at -9 get timed reads as for bit 12. Each event shows in
       exactly one of its two reads, with 10 reads in the cycle before the
       event, 13 in its cycle and 12 in the cycle after it.
     - clearing reads around an early delimiter
   * - After a -12 delimiter has shown in LAST_BURST, rst_reg_n alone keeps
       bit 13 and the ID, and rst_line_n alone clears the bit
     - rst_reg_n after a -12 delimiter, rst_line_n after a -12 delimiter

``make revd1-bench-bad`` builds two bad copies and passes only when run
registers ends in ``BENCH FAIL`` with the named mismatches. A copy that does
not build gives no verdict and fails the target. Two more faults were tried
once in scratch copies of revision D1, which are not kept.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Design
     - Open simulator, twelve runs
     - Four-state simulator
   * - revision D, revision C's bench
     - 12 of 12 pass
     - 12 of 12 pass
   * - revision D1 with ECO 4 alone
     - 12 of 12 pass
     - 12 of 12 pass
   * - revision D1 with ECO 4 and ECO 5
     - 12 of 12 pass
     - not run
   * - revision D under the D1 bench
     - errors, registers, resets, model and searches fail, with ``ID (000)
       reads 47544301`` and ``bit 13 read set 0 times for 78 early
       delimiters``
     - registers fails
   * - revision D1 with bit 13 set at -8
       (``tests/cases/eco4/edge_off_by_one.patch``)
     - registers and searches fail, first with ``BURST_STATUS (004) reads
       00002000, expected 00000000`` at -8
     - registers fails
   * - revision D1 with bit 13 kept over rst_line_n
     - registers fails, ``BURST_STATUS after rst_line_n (004) reads
       00002000``
     - not run
   * - revision D1 whose clearing read drops a bit 13 event of its cycle
     - registers fails, 13 timed reads give ``bit 13 as 0, then 0``
     - not run

The registers run now ends at 904 us of simulated time instead of 587 us, and
the twelve runs take 19.0 s in the open simulator against 15.2 s on revision
D. With ECO 4's patches alone, the whole sign-off of revision D1 (run
signoff-revd1-1) passed the twelve runs on the synthesized and the final
netlist, coverage (99.8% of lines, 99.0% of branches) and mutants (29 of 30,
20 of 20 in control logic). With ECO 5's patches as well, ``make revd1-bench``
passes the twelve runs, ploam_backlog with the first-byte decision, and run
signoff-revd1-4 passed them on the RTL and both netlists, coverage (99.8% of
lines, 99.0% of branches) and mutants (29 of 30, 19 of 20 in control logic). ``make lockstep-revd1`` was first run with the patches as
they stood in the work tree (run lockstep-revd-1). CI has run it and its bad
input on the committed patches since commit 5edc29b, and runs ci-12 and ci-13
passed all 29 steps.

Revision D lock-step and model differences
------------------------------------------

``make lockstep-revd`` runs revisions C and D side by side on the twelve runs of revision C's testbench and on every
directed case, and fails on any difference at any output in any cycle. ``make lockstep-revd1`` does the same for
revisions C and D1 under revision D1's testbench, where only reads of ID and of BURST_STATUS bit 13 may differ, since
both carry ECO 5 and revision D does not. Their bad inputs are a revision D with ID bit 2 tied high (``make lockstep-revd-bad``) and a burst at offset -16
(``make lockstep-revd1-bad``), each of which must be reported. ``make model-differences`` runs the five cases in
tests/cases/model_differences on revisions B, C and D and checks each against the outcome that its folder states,
which doc/interface.rst gives under Differences from the reference model. ``make model-differences-bad`` must fail on
one of those outcomes altered. The runs and their figures are in runs/lockstep-revd.rst and
runs/model-differences.rst.

Mutants
-------

Sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic, for revision A from ``signoff/gtc_deframer.toml`` and for
revision B from ``signoff/gtc_deframer_revb.toml``. Each survivor now has an
answer. Two are caught by new tests, and the third is proved to change
nothing at the ports of its module.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mutant
     - Change
     - Answer
   * - A 18, B 18
     - ``u_reset_reg.stage1`` stuck at 1
     - The clk_reg domain leaves reset one clk_reg cycle early, so the
       first read after rst_reg_n takes 209.95 ns instead of 229.95 ns.
       The resets run now requires at least the fastest read with the
       domain running (149.95 ns) plus four clk_reg cycles, two for the
       domain's own reset synchronizer and two for the clk_line reset
       state that the same reset cleared. Caught by run resets.
   * - B 22
     - ``~ev_overrun_reject`` stuck at 1 in ``gp_last_kept``
     - A header withdrawn for an overrun in SYNC still passes its last-byte
       flag to the packer in the cycle after it is judged, which matters when
       the allocation ends right behind the header. The packer then closes a
       stray word, and the next frames come out wrong (``frame word ctx 15
       sop 1 eop 0 err 0 bytes 8 data 0000000000000000``). The earlier
       overrun phases, whose allocations run on for several bytes, did not
       show it. Caught by run alloc, phase SYNC overruns at bit offsets,
       whose allocations end 0 to 7 bytes after the header.
   * - A 22, B 23
     - ``u_reg_bridge.u_reg_reset_sync.stage2`` never reset
     - The flop copies its first stage, which the clk_line reset clears, so
       it is 0 from the first clk_line edge of any reset on. Until that
       edge every flop that reads it is held by the same reset, and no
       output reads it through logic alone. ``make mutant-proofs`` proves
       the mutated ``reg_bridge`` equal to the unchanged one at its ports
       (``tests/cases/mutants/reg_reset_sync_stage2_unreset.patch``, proof in
       ``build/mutants/reg_reset_sync_stage2_unreset``), from four clk_line
       cycles of reset after which the reset input is free, with
       ``scan_en`` low. The same target finds ``reg_running_stuck.patch``,
       which keeps the bridge out of every clk_reg reset, different, as it
       must. ``reg_bridge.v``, ``sync_2ff.v`` and ``clock_gate.v`` are the
       same in both revisions, so the proof holds for both.

Sign-off's own proof leaves the last mutant undecided, and a proof over the
whole design had no answer after 15 minutes, so sign-off still counts it as
a survivor. The bars allow it.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Revision
     - Before (run)
     - After (run)
     - Survivors after
   * - A
     - 28 of 30, 20 of 20 (signoff-2)
     - 29 of 30, 20 of 20 (release-1.0-a)
     - 22, proved as above
   * - B
     - 27 of 30, 20 of 20 (signoff-revb-2)
     - 29 of 30, 20 of 20 (release-1.0-revb-release)
     - 23, proved as above

Each count includes one mutant that hangs a run, which sign-off counts as
caught. Mutant 105 in control logic is set aside by sign-off's own rule,
without proof, and redrawn in both revisions.

In the low-power derivative (run signoff-lp-1) control mutant 107 survives. It
inverts the read of the burst parser's PLOAM flag. The flag register is
clocked by the parser's state gate, which gives it one edge between its load
at the delimiter and its read at the end of the PLOu, so the toggle and the
inverted read cancel. ``make lp-mutant-proof`` applies
``tests/cases/mutants/lp/ploam_read_inverted.patch`` to a copy of the parser
and proves it equal to ``rtl/lp/burst_parser.v`` at the parser's ports, from
four clk_line cycles of reset with ``scan_en`` low. ``make
lp-mutant-proof-bad`` holds the state gate open on both sides
(``state_gate_open.patch``) and must find the mutant different, which it does
at pm_index[0]. A proof without a verdict fails both. ``make signoff`` runs
them after ``make mutant-proofs``, and sign-off still counts the mutant as a
survivor (19 of 20 in control logic), which the bars allow.

In revision D1 (run signoff-revd1-4) control mutant 104 survives. It inverts
count[1] in ECO 5's ``lane1_moves ? count[1] : full``, the test of the
following slot when a message ends in lane 0. That branch reaches a write or
the refused flag only when lane 1 of the same line word holds the next
message's first byte, which needs an allocation of the PLOAMu message alone,
13 bytes. The block retires such a grant as impossible, since an allocation
must hold its overhead and 3 bytes more (interface description, Grants). A
bench phase with 13-byte allocations, tried once in a scratch copy and not
kept, saw its grants retired. This was reasoned and not proved, and sign-off
counts the mutant as a survivor (19 of 20 in control logic), which the bars
allow.
