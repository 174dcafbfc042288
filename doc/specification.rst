gtc_deframer specification
==========================

The gtc_deframer receives the GPON upstream of one PON port of an OLT line card and turns it into GEM frames for the
packet buffer, DBRu reports for the DBA engine and PLOAMu messages for the management processor. The chip carries four
of them. The burst-mode receiver delivers the 1.24416 Gb/s upstream as one 16-bit word per clk_line cycle. A correlator
finds the programmed delimiter at any bit alignment within an error threshold, and the burst is byte-aligned behind it.
Guided by the grants of the downstream framer, the burst parser checks BIP-8, extracts each allocation's PLOAMu and DBRu
with their CRC-8, and passes the payload to the GEM delineator. The delineator corrects up to two errors in each
header and keeps hunt, pre-sync and sync on both byte lanes. Reassembly maps each 12-bit Port-ID to a context, carries
packet fragments across bursts with a running Ethernet FCS, and passes payload cut-through to the packet buffer.

The block is hardened flat in sky130A with the sky130_fd_sc_hd cells and eight SRAM macros, with signals on met1 to met4
and power on met4 and met5. Everything that you can see at the ports and registers, with every field and rule, is in
the interface description. Port budgets and what the neighbours must honour are in the integration notes.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 24 36

   * - Clock
     - Frequency
     - Period
     - Uncertainty (setup, hold)
     - Serves
   * - clk_line
     - 77.76 MHz
     - 12.86 ns
     - 0.4 ns, 50 ps
     - All traffic logic, every SRAM, the configuration and status registers
   * - clk_reg
     - 50 MHz
     - 20.0 ns
     - 0.6 ns, 50 ps
     - The register port and its half of the register bridge

The two clocks are asynchronous. The register bridge is the only logic that both domains share. Its request and
acknowledge cross as levels through two-flop synchronizers (sync_2ff), and the address, write data and read data cross
in holding registers without reset that are read only once the handshake qualifies them. Each crossing, and each reset
pin, is bounded by one clk_line period without clock latency, with hold dropped.

Setup is timed at ss_100C_1v60, hold at ff_n40C_1v95 as well, and power at tt_025C_1v80, each with 5% on-chip
variation on cells and nets. The SRAMs have typical views only, so they carry 10%, and every figure that rests on them
is an estimate.

Resets
------

rst_line_n and rst_reg_n are active low. Each is asserted asynchronously and released through a two-flop reset
synchronizer (reset_sync) in its own domain. Each domain's synchronized reset also enters the other domain through two
flops, for assertion and release alike, and there resets that domain's half of the register bridge synchronously. No
flop is cleared asynchronously by the other domain's reset, so a reset of one domain alone cannot disturb a flop that
the other domain is using. Control flops reset asynchronously, so every pipeline and queue empties as the reset is
asserted. Data registers without reset are qualified by control flops that have one.

rst_line_n alone
   The whole clk_line domain restarts. Every queue is emptied, and the outputs drop valid. Registers return to their
   reset values, and the initialization sweep rewrites the map, contexts and counters after release. The block stays
   unlocked until the next line_frame_start after the sweep. Packets that were open are abandoned without frame_eop.
   The clk_reg half of the bridge abandons the access in flight, and if the master still holds reg_req, the access is
   made afresh once the line domain can serve it. Only an access whose acknowledge had already crossed before the
   reset reached the clk_reg domain is still acknowledged, with its result from before the reset.

rst_reg_n alone
   The clk_reg domain and the clk_line half of the bridge restart. Traffic is not disturbed. The access in flight is
   made in clk_line entirely or not at all, and reg_ack is not given for it. The master is in the clk_reg domain and is
   reset with it.

The interface description gives the outcome of each reset in each phase of a register transfer.

Minimum reset length
^^^^^^^^^^^^^^^^^^^^

The assertion clears a reset's own domain at once, and the cells need far less than a nanosecond for it. What sets the
minimum is the bridge. Hold each reset until the other domain has reset its half of the bridge, counted without credit
for the release delay of its own synchronizer. The other half is then idle when the reset domain restarts, so neither a
phantom access nor a phantom acknowledge can follow.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Step in the other domain
     - rst_line_n (into clk_reg)
     - rst_reg_n (into clk_line)
   * - Capture in the first flop, the first edge possibly metastable
     - 2 edges, 40 ns
     - 2 edges, 25.7 ns
   * - Second flop
     - 1 edge, 20 ns
     - 1 edge, 12.9 ns
   * - Synchronous reset of the bridge half
     - 1 edge, 20 ns
     - 1 edge, 12.9 ns
   * - Total
     - 80 ns
     - 51.4 ns

Both resets must therefore be held low for at least 100 ns with both clocks running, which is the longer chain rounded
up to five clk_reg cycles. The extra cycle covers the synchronizer's setup and hold window. In shift mode both clocks
run at 40 ns, and the same rule gives 200 ns.

Initialization sweep
^^^^^^^^^^^^^^^^^^^^

Once the release of rst_line_n has passed its synchronizer, the sweep writes all eight macros in parallel for 1,024
cycles (13.2 us). The map entries become 0xFF, and the contexts and counters become 0, which also clears every stored
BIP-8 valid bit. INIT_STATUS bit 0 rises when the sweep ends.

Ports in reset
^^^^^^^^^^^^^^

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Port
     - rst_line_n and the sweep
     - rst_reg_n
   * - line_*
     - Ignored until the sweep ends
     - Not affected
   * - grant_ready
     - 0 until the sweep ends
     - Not affected
   * - frame_valid, dbru_valid, ploam_valid
     - 0 from assertion, queues emptied
     - Not affected
   * - reg_ack
     - No access served until the sweep ends
     - 0 until the clk_reg domain is out of reset

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Mode
     - Controls
     - Clocks and timing
   * - func
     - test_mode 0, scan_en 0
     - clk_line 12.86 ns and clk_reg 20 ns, port budgets as in the integration notes
   * - shift
     - test_mode 1, scan_en free
     - Both clocks 40 ns (25 MHz) from their own ports and in phase, 10 ns on every port, so shift and slow capture
       are both timed, across the register bridge too

Every flip-flop is a scan flip-flop. Chains 0 to 7 hold the clk_line flops and are balanced, and chain 8 holds the
clk_reg flops, so no chain crosses a clock and no lockup latch is needed. No chain ends on the first stage of a
synchronizer. scan_out is tied low in the RTL and is driven by the chains after scan insertion. In test mode the reset
synchronizers are bypassed, so the tester drives the flop resets directly. Clock gates are sky130_fd_sc_hd__sdlclkp
cells behind the clock_gate wrapper, with their test enable on scan_en, so every gated flop shifts.

Units and pipeline
------------------

Data moves west to east, and every unit is a module of its own. The table gives each unit's planning estimate
beside the cells that synthesis gives it at DBRU_DEPTH 40 with the units kept as modules (``make unit-cells``, run
unit-cells-1). Each SRAM macro counts as one cell.

.. list-table::
   :header-rows: 1
   :widths: 20 56 12 12

   * - Unit
     - Function
     - Estimate
     - Synthesized
   * - line_input
     - Port registers, zeroing of invalid words, byte position and frame number from line_frame_start
     - 300
     - 109
   * - delimiter_search
     - Masked 24-bit compare at all 16 bit offsets of each word, mismatch count against the threshold, first offset
       that passes
     - 2,500
     - 1,627
   * - burst_aligner
     - Shifts the stream by the found offset into byte-aligned words
     - 400
     - 130
   * - grant_tracker
     - 8-entry grant queue bound to frames by frame number, burst and allocation timing, search windows, retirement
     - 2,500
     - 1,164
   * - burst_parser
     - PLOu and BIP-8, PLOAMu, PLSu, DBRu with CRC-8, payload bytes to the delineator
     - 2,500
     - 1,215
   * - ploam_queue
     - Four message buffers (three slots in the other configurations, see PLOAMu queues), 32-bit beats out
     - 1,000
     - 920
   * - dbru_queue
     - DBRU_DEPTH reports of 48 bits, the output register included
     - 5,500
     - 3,385
   * - gem_delineator
     - Hunt, pre-sync and sync on both lanes, two hec_decoder instances, next-header position
     - 6,000
     - 4,143
   * - reassembly
     - Port-ID map lookup, context read and forwarding, write buffer, running CRC-32, frame packer, output queue
     - 6,500
     - 4,991
   * - error_counters
     - Per-ONU counter sequencer, one read-modify-write at a time
     - 1,200
     - 873
   * - reg_file, reg_bridge
     - clk_line registers, memory access for the register port, initialization sweep
     - 3,000
     - 1,598
   * - reg_port
     - clk_reg side of the register port and its synchronizers
     - 600
     - 92
   * - top level
     - Reset synchronizers, clock gates and the wiring between units
     -
     - 43
   * - Total
     -
     - 32,000
     - 20,290

The statement of work sized the block at about 34,000 cells, and the unit estimates above add up to 32,000. Trial
synthesis at the largest DBRu queue depth gave about 20,200 cells, with every unit under its estimate, so the planned
size is corrected to 20,200 cells. The size limit of the specification is twice that figure (40,400 cells). Nothing
was added or removed to move the count.

DBRU_DEPTH is the sizing parameter. It may be set from 16 to 40. Each entry costs about 50 cells, and the RTL sets
40, the largest depth allowed, which comes nearest the plan. Trial synthesis of the first complete RTL gave 20,173
cells at that depth (runs/dbru-depth.rst), and the frozen RTL gives 20,045 (sign-off's count, run signoff-2). Kept as
modules, the units give 20,290, because synthesis then cannot optimize across their borders.

The smallest allocation that carries a DBRu is 5 bytes, so back-to-back allocations can deliver a report every 2.5
cycles while the DBA engine drains one every four cycles. The queue then grows by about 0.375 entries a report, and
the 40 entries absorb a run of 103 such reports at any phase of the drain (39 at DBRU_DEPTH 16).

Latency budget
^^^^^^^^^^^^^^

The packet buffer's cut-through admission assumes that a payload byte reaches the frame output within 12 cycles.
Count the edges from E0, the edge that samples the line word, to the edge that transfers the frame word holding the
byte, with frame_ready high. The budget binds the first byte of a frame word, which waits for the other seven. Frame
words are therefore packed while the lookup runs, and the running FCS is computed over each packed 64-bit word and
seeded from the context, so it catches up once the context arrives. A frame's first word leaves as soon as its context
state is known, and every later word as soon as it is full. When a full word and the frame's tail word are completed
in the same cycle, the tail word leaves one cycle later, which the budget below still covers.

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Stage
     - First word of a frame
     - Later word
   * - Zeroing and position tag (line_input)
     - 1
     - 1
   * - Shift by the delimiter offset (burst_aligner)
     - 2
     - 2
   * - Field walk and payload out (burst_parser)
     - 1
     - 1
   * - HEC syndrome, then correction, PLI and Port-ID (gem_delineator, payload two cycles behind)
     - 2
     - 2
   * - Wait for the eighth byte, four line words after the first when the first is in the odd lane
     -
     - 4
   * - Port-ID map read (reassembly)
     - 2
     -
   * - Context read (reassembly)
     - 2
     -
   * - Newest state, FCS and output register (reassembly)
     - 1
     - 1
   * - Transfer with frame_ready high
     - 1
     - 1
   * - Total
     - 12
     - 12

The first column is the worst case, a payload byte in the same line word as the header's last byte. A first word that
also waits for its eighth byte lands on the same 12 cycles. Both paths use the whole budget, so the skid register and
the output queue must add no cycle while frame_ready is high, and no stage can be added on either path.

Two loops set the clock. In sync, a header's corrected PLI must place the next header within two cycles, because
headers can start 5 bytes apart. The syndrome is formed in the first cycle, and the correction, PLI and next position in
the second, with the position for the uncorrected PLI computed in parallel. The second loop is the context, described
next.

Reassembly pipeline
^^^^^^^^^^^^^^^^^^^

Cycle c0 is the cycle in which a delivered frame's header is registered at the reassembly input. Headers are at least
2 cycles apart, so up to three frames overlap, one finishing its last words and two in lookup.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Action
   * - c0
     - Map lookup on port 0 of map macro Port-ID[1:0] at address Port-ID[11:2]
   * - c1
     - Map data after the falling edge, registered at the end of the cycle
   * - c2
     - Context index known (0xFF discards the frame). Lookup on port 1 of both context macros. The index is compared
       with the frames ahead and with the write-buffer entries not yet written, including the one being written in
       this cycle.
   * - c3
     - Context data registered
   * - c4
     - The newest state is chosen from a frame ahead on the same context, else the newest write-buffer entry, else the
       macro data. The first word's FCS is seeded and the output register loaded.

The comparison uses context indices, not Port-IDs, so two Port-IDs mapped to one context are covered. An entry written
in an earlier cycle is already in the macro data that the lookup reads. The entry being written in the lookup's own
cycle is compared because the port 1 read of that address returns undefined data, and a matched entry keeps its state
until the lookup has taken it at c4. At a frame's end its final state enters the write buffer (4 entries), which
drains into port 0 of both context macros, one entry a cycle. Writebacks go first. A register context read waits only
until no writeback of its context is waiting or being written, then reads both halves on port 0 in one cycle and
returns the state of that context's last writeback. Frames still in the pipeline come after it. The buffer cannot
overflow, because each frame adds one entry, frames are at least 2 cycles apart and the buffer drains in every cycle
that it needs. Register map writes use port 0 of the map macros in cycles without a lookup.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - Instances
     - Macro (width by height)
     - Contents
     - Ports used
   * - u_portid_map0 to 3
     - sky130_sram_1kbyte_1rw1r_8x1024_8 (455.30 um by 446.46 um)
     - Context index of each Port-ID, Port-ID p in macro p[1:0] at address p[11:2]
     - Port 0 for lookups first, register accesses and the sweep in free cycles
   * - u_context0, 1
     - sky130_sram_1kbyte_1rw1r_32x256_8 (479.78 um by 397.50 um)
     - 256 contexts of 64 bits
     - Port 1 for lookups, port 0 for writebacks, register reads and the sweep
   * - u_counters0, 1
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - Per ONU, the last BIP-8 with its valid bit and the saturating counts
     - Port 0 only, by the counter sequencer

Each macro sits behind a wrapper (sram_1024x8, sram_256x32). The macros register their inputs on the rising edge and
give data after the falling edge, so a read takes one cycle, and the data is registered at the next rising edge with
about 4.9 ns of logic before it at ss (an estimate). An unused port is deselected with its inputs tied and its clock
held low.

Floorplan
---------

The die is 3:2, and its area follows from 45% starting utilization. Utilization counts the standard cells that enter
placement (after scan replacement, before taps, clock tree and repair) plus the macros, over the core area less the
keep-out. The core is inset 10.12 um (22 met2 tracks) from the die at the sides and 10.88 um (4 rows) at the top and
bottom.

The macros take 4 x 455.30 x 446.46 = 813,093 um2 and 4 x 479.78 x 397.50 = 762,850 um2, together 1.576 mm2. For a
die width W, the height is 2W/3, the keep-out side is W/6, and W solves

   0.45 ((W - 20.24) (2W/3 - 21.76) - (W/6 - 10.12) (W/6 - 10.88)) = A_cells + 1.576 mm2

In run route-6 (runs/route-6.rst, the signed-off layout, DBRU_DEPTH 40) the cells entering placement take
A_cells = 0.250 mm2 (249,871 um2) after scan replacement. The core is rounded up to whole sites and rows, so the die
is 2,545.18 um by 1,697.28 um at 45.0%, with a keep-out of 425.68 um. Each 0.04 mm2 of cells moves the width by about
28 um. Clock trees and repair bring the same measure to 47.0% on the final layout.

The keep-out is a square at the northwest corner, one sixth of the die width on a side, with placement, routing and
power blockages on every layer. The port's SerDes PLL goes there.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - North row, at least 14 um below the core's top edge, placed from the east side
     - The four map macros, R0, with 60 um channels. Port 0 faces the spine, and the clearance above carries port 1's
       tie-offs.
   * - Pocket between the keep-out and the north row
     - Grant pins, x from 431 um to 515 um
   * - West edge, below the keep-out
     - Line pins, clk_line, rst_line_n. line_data, line_valid and rst_line_n lie at its south end, y from 33 um to
       125 um. No unit is placed above the south row here.
   * - West end of the spine, under u_portid_map0 and 1
     - grant_tracker, and the word index and frame number of line_input
   * - Column between u_counters1 and u_context0, from the south edge into the spine
     - reg_port, reg_bridge, reg_file, then delimiter_search, burst_aligner, burst_parser and dbru_queue above them
   * - Spine, middle and east
     - gem_delineator, reassembly with its write buffer and packer, ploam_queue, and the output queue of
       reassembly beside the frame pins
   * - South row, over a strip of 100 um
     - u_counters0 and 1 at the west end, u_context0 and 1 at the east end, R0, with 60 um channels between the
       macros and to the core's side edges. dout1 faces the spine, and din0, dout0 and addr1[7:4] face the strip.
   * - Strip under the south row
     - error_counters under their macros, and the data register of line_input
   * - South edge
     - Register pins, x from 1,180 um to 1,272 um, and test pins
   * - East edge, between the rows
     - Frame, DBRu and PLOAMu pins

The flow does not fence the units. Global placement sets them by their connections at a target density of 0.60,
and the table gives where they went in revision A's final layout. The figures below are from run unit-placement
(runs/unit-placement.rst, release 1.1's layout of run release-1.1-a), and doc/placement.png shows every unit's
flip-flops (``make unit-picture``).

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Unit
     - Flip-flops
     - Centroid (x, y), um
     - x span, um (5% to 95%)
   * - line_input
     - 34
     - 784, 443
     - 641 to 959
   * - delimiter_search
     - 177
     - 1,155, 376
     - 1,092 to 1,230
   * - burst_aligner
     - 26
     - 1,169, 521
     - 1,128 to 1,196
   * - burst_parser
     - 244
     - 1,164, 639
     - 823 to 1,453
   * - gem_delineator
     - 262
     - 1,512, 644
     - 839 to 1,992
   * - grant_tracker
     - 513
     - 814, 892
     - 573 to 1,090
   * - reassembly, without the three below
     - 201
     - 1,658, 354
     - 1,396 to 2,119
   * - reassembly write buffer
     - 248
     - 1,920, 579
     - 1,713 to 2,167
   * - reassembly packer
     - 217
     - 2,091, 691
     - 2,008 to 2,155
   * - reassembly output queue
     - 643
     - 2,306, 634
     - 2,214 to 2,398
   * - ploam_queue
     - 398
     - 1,893, 762
     - 1,822 to 1,973
   * - dbru_queue
     - 1,940
     - 1,343, 686
     - 1,242 to 1,447
   * - error_counters
     - 343
     - 928, 83
     - 748 to 1,148
   * - reg_file
     - 267
     - 1,264, 248
     - 1,193 to 1,331
   * - reg_bridge
     - 144
     - 1,306, 117
     - 1,188 to 1,519
   * - reg_port
     - 86
     - 1,251, 39
     - 1,180 to 1,320

The front end sits in the column between u_counters1 and u_context0, not on the west edge. The register pins draw
reg_port and reg_file to the middle of the south edge, and reg_file holds the delimiter's pattern, mask and
threshold. Each pattern and mask bit feeds the comparators of all 16 offsets, so the delimiter search shares 640
nets with the register file, four times as many as with any other unit, and it settles just above it. The burst
aligner, burst parser and DBRu queue follow the search into the spine. The line data pins lie at the south end of
the west edge, so the data register of line_input lies in the strip under u_counters1, on the way from the pins to
the search, while its word index stays beside the grant tracker that times the grants from it.

Nothing fixed draws logic into the west below the keep-out, since its edge carries only the 22 line, clock and
reset pins and most of them at its south end. The strip x < 640 um, a quarter of the die, holds 588 of the 31,329
placed standard cells (1.9%), 320 of them the grant tracker's, and no flip-flop of the front end. The region
between the south row and the keep-out there (0.48 mm2) holds 210 cells and stays free. The compact places its
units in the same order (run unit-placement; doc/placement_compact.png shows the layout of signoff-compact-2). The
low-power derivative keeps revision A's pins and macros, and its units sit as revision A's: the delimiter search's
flip-flops at x 1,103 um to 1,268 um beside the register file, and 562 of its 32,270 placed standard cells (1.7%)
in the strip (the layout of signoff-lp-2, doc/placement_lp.png).

Each macro port has pins on two faces (port 0 on the south and west faces, port 1 on the north
and east faces, and the 256x32 also has addr1[7:4] on its south face). No macro may therefore touch the core edge with
a face that carries a used or tied pin. Such faces keep at least 14 um to the core edge, so that the rows there get
taps, and every macro keeps a channel on both sides. Each macro's top edge is placed 0.8 um above a multiple of
6.9 um, because other offsets overflow global routing at the SRAM pins, so a row can sit a few micrometres further in
than its clearance. The channels get soft placement blockages, also at their mouths.

In flow-rtl-4 (DBRU_DEPTH 32) the rows were placed as follows. The signed-off layout of route-6 differs from it by a few
micrometres, since its die is 8.7 um wider.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - North row length, 4 x 455.30 + 3 x 60
     - 2,001 um
   * - North row span, 14 um from the east core edge
     - x from 511 um to 2,512 um, y from 1,217 um to 1,664 um
   * - Grant pocket, keep-out to north row
     - 88.4 um wide (the 58 grant pins need 55 um)
   * - South row, counter macros from 60 um east of the west core edge
     - x from 70 um to 1,090 um
   * - South row, context macros to 60 um west of the east core edge
     - x from 1,447 um to 2,466 um
   * - South row height, above the 100 um strip
     - y from 114 um to 511 um
   * - Spine height between the rows
     - 706 um
   * - West edge below the keep-out
     - 1,258 um of core height

The north row is placed from the east side, so a smaller die shrinks the grant pocket by five sixths of the width
change and never the row. If the context macros' lookup addresses and writebacks crowd the channels and the strip, the
alternative is to run the contexts on port 0 alone, mirrored so that the data faces the spine, with lookups first and
writebacks drained from the write buffer. The first global route decides it from the congestion map.

.. list-table::
   :header-rows: 1
   :widths: 22 10 48 20

   * - Edge
     - Pins
     - Signals
     - Layer
   * - West, below the keep-out
     - 22
     - line_* (20), clk_line, rst_line_n
     - met3
   * - North, in the grant pocket
     - 58
     - grant_data (56), grant_valid, grant_ready
     - met2
   * - East, between the rows
     - 165
     - frame_* (80), dbru_* (50), ploam_* (35)
     - met3
   * - South
     - 101
     - reg_* (79), clk_reg, rst_reg_n, test_mode, scan_en, scan_in (9), scan_out (9)
     - met2
   * - Total
     - 346
     -
     -

The east edge is the tightest, with 165 pins on the 706 um between the rows, a pitch of 4.3 um against the 0.68 um
met3 track.

Power grid and IR drop
----------------------

The grid uses met1 rails under the cell rows, vertical met4 straps and horizontal met5 straps. The met5 straps cross
the macros and join their met4 rings, and no strap enters the keep-out. The supply nets are VPWR and VGND, which the
macros' vccd1 and vssd1 join. Tap cells are placed every 14 um.

Static IR drop is held within 3% per rail, which is 54 mV on VPWR and 54 mV on VGND at 1.80 V. In a hierarchy the limit
is split between the levels, because their drops add. While the block is hardened alone, its share is all of it. The
chip team must give it a share at integration.

Sign-off adds the 2.5 mW that the requirements give each SRAM to its Liberty power. The Liberty views charge 9.59 pJ
on every clock edge whether or not the port is selected, which is about 1.5 mW for each port clocked every cycle. The
grid is therefore sized for about 5.5 mW at a context macro (two ports) and 4 mW at each of the other six, 35 mW or
19 mA at 1.80 V for the macros together. These figures rest on typical-only SRAM views and are estimates. The cells'
share comes from the workload run's activity at the first routed layout.

The clk_line tree is rooted at the west edge and balances the SRAM clock pins with the flip-flops. The clk_reg tree
serves only the southwest corner.

Compact derivative floorplan
----------------------------

gtc_deframer_compact is revision A's constraints and function with the repaired PLOAMu queue, synthesized from its
own design JSON (design_compact.json), in a smaller outline for the next chip's slot, at most 3,300,000 um2 of die. Its parameters are in flow/compact.tcl, and the flow's own floorplan, grid,
pin and check scripts take them. The outline is fixed at 5,532 sites by 465 rows, the largest 2:1 outline under the
limit after rounding to whole sites and rows.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Quantity
     - Compact
     - Revision A
   * - Die
     - 2,564.96 x 1,286.56 um, 3,299,975 um2
     - 2,545.18 x 1,697.28 um
   * - Starting utilization, by the measure above
     - 60.0%
     - 45.0%
   * - Keep-out side, W/6 and never less than 425.68 um, grown to mid-row
     - 428.40 um
     - 425.68 um
   * - North row, y
     - 810 to 1,257 um
     - 1,224 to 1,671 um
   * - South row and strip, y
     - 114 to 511 um, over the 100 um strip
     - the same
   * - Band between the rows
     - 299 um
     - 713 um
   * - Grant pocket
     - 111.2 um (65 um needed: 55 um of pins and two 5 um clearances)
     - 94.2 um
   * - East pin region
     - 516 to 805 um, a pitch of 1.75 um
     - 516 to 1,219 um

The macro rows are revision A's. For them the die width must lie in a window of about 2,516 um to 2,565 um (1.92:1
to 2:1 at the area limit); a narrower die leaves the north row less than the 65 um grant pocket. With the height
cut to 1,287 um, horizontal routing across the die passes only in the band, the 100 um strip under the south row
and the clearance above the north row, since the macros block met1 to met4. At cuts through both rows the compact
offers 650 met3 and 1,302 met1 tracks, against 1,254 and 2,509 in revision A. Revision A's global route crossed
its busiest cut with 449 met3 and 591 met1 wires, 69% and 45% of the compact's tracks there, so the rows and the
strip were kept. Mirroring the counters onto the south edge, or moving them east beside the contexts, each
overflowed global routing, and the rows of revision A did not (runs/compact-floorplan.rst).

The front end is not fenced. In the compact's layout before the PLOAMu queue repair (run compact-floorplan), it
settled in the column between u_counters1 and u_context0, x from 1,090 um to
1,475 um, from the core's south edge to the north row: 0.31 mm2, in which the cells of the final layout fill 52% of
the area and 519 of the front end's 743 registers lie. In revision A the same column is 0.44 mm2 at 31%. The region
below the keep-out holds no front-end register in either layout. The header loop's placed slack is +0.82 ns in the
compact against +1.04 ns in revision A.

Every pin keeps its edge and its place in revision A's order. The west and east pins are shrunk into their shorter
regions, the north pins keep their spacing in the pocket, and the south pins keep revision A's places, which the
scan pins took from revision A's chain ends. The compact's chains are stitched on its own placement and end wherever
their flip-flops lie, so a scan pin can be up to a few hundred micrometres from its chain's end, within the shift
budgets. The power grid, tap pitch and layers are revision A's.

Low-power derivative
--------------------

gtc_deframer_lp is revision A with the repaired PLOAMu queue and with the clocks of its macro ports and of its
long-held registers gated. It has the compact's function, cycle for cycle at every port, and revision A's ports and footprint, so the chip can take
either block in the same slot. Its sign-off configuration is signoff/gtc_deframer_lp.toml. It takes every limit of
revision A and adds two goals at the same workload: at most 37.0 mW in all, and at most 13.7 mW for the cells
(power_mw less macro_power_mw). The power figures rest on the macros' typical-only views, which charge the same
energy on every clock edge of a port, so they are estimates. The final layout takes 33.58 mW, 11.84 mW of it in
the cells (run signoff-lp-1, runs/power-lp.rst).

You select the derivative with its design JSON, design_lp.json. It lists revision A's RTL files with eight of them
replaced by their versions in rtl/lp/ and the PLOAMu queue by rtl/repair/ploam_queue.v, under the same module and
instance names. No parameter or define selects it,
because sign-off's design JSON cannot set parameters and the ECO 1 patch holds gtc_deframer.v's instance lines as
context. Every file that revision A and the ECO patches read therefore stays as it is, and the ECOs apply to
revision A alone.

Macro port gates
^^^^^^^^^^^^^^^^

Each used macro port takes its clock through its own clock_gate in the SRAM wrapper, enabled by that port's select.
A tied-off port stays tied low.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Wrapper
     - Instances, port
     - Gate enable
   * - sram_1024x8
     - u_portid_map0 to 3, port 0
     - the port's select (enable)
   * - sram_256x32
     - u_context0, 1 and u_counters0, 1, port 0
     - the port's select (enable)
   * - sram_256x32
     - u_context0, 1, port 1
     - the read select (read_enable)

The enable and the select are one signal and csb keeps its revision A logic, so a selected cycle never loses its
clock edge and no access moves. The gate samples its enable while the clock is low, so the enable must arrive about
0.4 ns to 0.7 ns before csb had to. Every select starts at a flip-flop a few gates back, and the longest is context
port 1's, which compares the lookup's context index with the write buffer across the spine. The test enable is
scan_en, as for every other gate, and the initialization sweep writes through the selects, so its writes open the
gates like any other access.

Register gates
^^^^^^^^^^^^^^

Registers that hold for many cycles move behind 25 more gates, each enabled by the registers' own load condition,
with scan_en as test enable. The hold multiplexers of the counters, the delimiter configuration and last_burst are
dropped.

.. list-table::
   :header-rows: 1
   :widths: 18 34 10 8 30

   * - Unit
     - Registers
     - Flip-flops
     - Gates
     - Enable
   * - reg_file
     - the nine event counters
     - 144
     - 9
     - the counter's event below saturation, or a read that clears it
   * - reg_file
     - delimiter pattern, mask and threshold
     - 53
     - 3
     - a write of that register
   * - reg_file
     - last_burst
     - 24
     - 1
     - a burst summary from the parser (lb_valid)
   * - reg_file
     - burst_status
     - 12
     - 1
     - a status read or any status event
   * - burst_parser
     - report
     - 32
     - 1
     - a DBRu byte other than its field's last
   * - burst_parser
     - crc
     - 8
     - 1
     - a byte under the CRC in either lane
   * - burst_parser
     - alloc_id
     - 12
     - 1
     - a delimiter found or the next allocation taken
   * - burst_parser
     - burst summary and PLOu fields (bs_*, lb_*)
     - 56
     - 3
     - a delimiter found, an active lane, a DBRu or PLOAMu error, or a PLOu byte
   * - burst_parser
     - field state
     - 29
     - 1
     - a delimiter found or a step of the field
   * - reassembly_packer
     - accumulator with its count and first flag
     - 68
     - 1
     - a frame word in either lane or a frame's last word
   * - reassembly
     - frame state
     - 60
     - 1
     - s3_valid or a frame word
   * - grant_tracker
     - mask_stage2
     - 16
     - 1
     - an allocation window in stage 1 or 2
   * - grant_tracker
     - allocation kept for the continuation check
     - 18
     - 1
     - an allocation taken
   * - Total
     -
     - 532
     - 25
     -

A gate whose registers have a reset value also opens while rst_n is low. In simulation a reset held low from
power-up has no falling edge, so an asynchronously reset flop takes its reset value only on a clock edge, and a
closed gate would leave it unreset.

The HEC decoders and the delimiter search keep revision A's RTL. Holding the decoders between headers would leave
stale syndromes that hunt reads right after an uncorrectable header ending in lane 0, and holding the correlator's
match bits would let them count in the next window's first word and give a false delimiter. Neither is gated, so
neither hazard can arise. The lock-step comparison runs a directed case for each (make lockstep).

Footprint and clock tree
^^^^^^^^^^^^^^^^^^^^^^^^

The derivative has its own synthesis, scan chains, placement, clock tree and routing, on revision A's outline,
keep-out, macro places, power grid and pins. The floorplan copies every pin's place and shape from revision A's
final DEF (flow/lp.tcl), and the hand-off abstract equals revision A's in every statement but the pins' antenna figures, which follow
each layout's own wiring. The chip's antenna check must therefore read the derivative's own LEF.

A clock gate whose loads are all macro clock pins is moved to its macro's clock pin before the tree is built and
is a leaf of the tree, so its macro is balanced like a register. Balanced as branches, the ten macro port gates
deepened the whole clk_line tree. Left where the placer put them, one of them sat 540 um from its clock pin and
broke the 0.5 ns slew limit at ss (run lp-layout-1). clk_line and clk_reg must keep their insertion delays within
0.1 ns of revision A's at ss and ff where the tree allows. The derivative's tree leaves out clkbuf_4, aims at
0.8 times the libraries' slew and gives clk_reg one clkbuf_8 at its root (flow/lp.tcl), because
revision A's settings put its registers 0.45 ns later on this placement (runs/ploam-queue-repair.rst). In the final
layout (signoff-lp-2) the registers' mean lies within 0.08 ns of revision A's at ss and ff for both clocks, but
the timing models' clock tree paths reach 0.180 ns later than revision A's on the rising edge at ss and 0.127 ns
at tt (0.085 ns at ff), so the chip's tree must be rebalanced for the swap. The integration notes give the
figures, and signoff/pending lists the miss.

Revision B changes
------------------

Revision A ships without the two changes after netlist freeze, and revision B adds both. Their visible rules are in the
interface description. The ID register is the same in both revisions.

#. In pre-sync, a header with two corrected errors restarts pre-sync instead of confirming sync. In sync, a
   correctable header that overruns the current allocation counts as uncorrectable. This change waits for a carrier's
   interoperability approval.
#. BURST_STATUS bit 12 is a sticky, clear-on-read bit, set when a burst's delimiter offset is greater than +8 bytes.
   This change is for the next stepping.

Macros, pins, power grid and clock tree stay frozen. Each change adds or moves at most 200 cells, and new flops join
existing clock leaves and scan chains. Each change is a script on the routed database, proved equivalent to the changed
RTL and signed off again with the same limits. The frozen RTL and scripts stay as they are, so that make rebuilds the
revision A database, and any RTL or test change is a patch that make applies to a copy. Revision A's routed database
is the start for the first change, and the first change's database for the second, which is revision B.

Revision A's layout leaves room for both. The delineator already computes each header's corrected_errors and whether
it overruns the allocation, because revision A counts both. The burst parser already keeps the delimiter offset for
LAST_BURST. Whitespace stays near the delineator and the register file, and every clock leaf buffer keeps spare fanout,
so that each change can add its few cells and flops without moving the tree.

How the changes are made
^^^^^^^^^^^^^^^^^^^^^^^^

The RTL changes are eco/eco1_rtl.patch and eco/eco2_rtl.patch, and the testbench follows them with eco/eco1_tb.patch
and eco/eco2_tb.patch. The netlist edits are eco/eco1_edits.tcl and eco/eco2_edits.tcl. They are built from nets whose
function the frozen RTL fixes: register outputs, the D pins of ev_hec_uncorrectable (expected and uncorrectable) and
ev_gem_overrun (expected, correctable and overrunning), and the enable of the header clock gate (expected). A changed
register gets its new next state as a correction of its old D net, and a register whose readers must see a corrected
value gets a gate behind its output. The revision A logic therefore stays in place and no cell is removed.

The overrun decision is the last signal of the delineator's longest path. In revision A it only reaches the
ev_gem_overrun flop beside it, with about 1 ns of slack at the slow corner. A version of ECO 1 that let it steer the
delineator's state, its frame outputs and the burst record's HEC counters in the same cycle missed setup by 0.9 to
1.3 ns after routing. ECO 1 therefore handles a header that overruns in SYNC as an accepted one in the cycle it is
judged, registers the overrun (ev_overrun_reject), and withdraws the header in the next cycle:

* The frame outputs gh_valid, gp_last and gp_truncated are masked by ev_overrun_reject on their way to reassembly,
  so no word of the frame leaves the delineator. gp_valid[0] starts reassembly's longest path and lies about 480 um
  east of the delineator, so its register takes the overrun in the cycle of the header instead, from a copy of the
  decision's last gates and an inverter a third of the way.
* The delineator reads its state as HUNT, or as PRE-SYNC when an error-free header ended in lane 1 right behind the
  withdrawn one (withdraw_found), and delivering as 0. The length of that header is kept (withdraw_length), and the
  count to the next header starts from it.
* The HEC counts of every header reach the burst record's counters a cycle after the header is judged
  (corrected_event, and ev_hec_uncorrectable or ev_overrun_reject), and the record leaves a cycle later
  (summary_delayed), so it still covers the burst's last header.

No header is expected in the cycle after an overrun, because the accepted frame would run past the allocation's end,
so the block behaves at its ports as the interface description's revision B rules state.

The syndrome flip-flops start the delineator's longest path, and an extra load on them cost 0.25 ns after routing.
The patch therefore reads none of them. A double correction is a corrected header with even parity, taken from the
revision A net of the corrected count, and the lane 1 error-free test reads the revision A net that tells a nonzero
lane 1 syndrome. eco/find_cuts.py found the single nets through which the counters take their increments, and
eco/find_nets.py the syndrome test, both on the revision A netlist. Each new flip-flop joins the clock leaf with the
fewest sinks within 100 um and stays beside it, so that no leaf passes its slew limit.

After routing, ECO 1 still misses setup at the slow corner by 0.063 ns, at gp_valid[0] and remaining[11]. The
record of the ECO 1 layout runs in runs/ lists each structure tried and its figures.

ECO 2 adds the burst_status[12] flop in the register file, the offset comparison on the burst parser's lb_offset and
ev_burst, and an OR into bit 12 of the read data register, which reads 0 at this address in revision A.

Revision C changes
------------------

Revision C is revision B with a third change after netlist freeze (ECO 3), for the next stepping. Revision A loses a
delimiter in the first words of a window that opens within two line words of a window with no burst, because the grant
tracker takes three cycles from retiring one grant to searching the next. Revision C searches every line word inside
the head grant's window after a window that passed with no match and after a grant retired as late, with no word
between the windows included. Where windows overlap, the earliest match belongs to the earlier grant, as in revision A
and the reference model, and a match after the earlier window's last word belongs to the later grant. A burst found in
the first words searched after the switch reports its offset in LAST_BURST from its own grant's start. After back-to-
back retires of late, stale or impossible grants, the next grant's search may start later, by the bound that the
interface description gives. Revision A, ECO 1, revision B, the compact and the low-power derivative keep revision A's
search, and the interface description names them.

Against revision B, revision C is equal at every port in every cycle except in three cases. It finds the delimiters
that revision B loses. It retires a grant whose window passed with no match on the window's last word, one cycle
earlier, and the pop and grant_ready follow. After back-to-back retires its pops, grant_ready and retire and miss
counters may lead revision B's. The lock-step comparison of the two takes grant transfers by order and every other
output by cycle, and lists each difference that it finds with its cause.

The reference model already serves these windows. A window that crosses the frame's end and passes with no burst is a
missed delimiter, as the interface description gives it, while the model retired that grant as stale at the wrap.
The model was therefore corrected first, in its own commit with its own test (test_window_across_the_frame_end), and
the bench's vectors regenerate from it byte for byte.

Grant tracker
^^^^^^^^^^^^^

The change lies in the grant tracker alone. Next to the head grant's window flags, the tracker keeps a second set for
the next grant in the queue, so that the next grant can take over the search on the word after the head's last one.

next_window takes the frame number and start of the queue entry at the read pointer in every cycle, so it holds the
next grant's window one cycle late. A copy of the window comparison places each line word against next_window and
loads a second set of stage-1 flags (next_inside_stage1, next_before_stage1 and next_relative_stage1). The head's own
stage-1 registers are unchanged. next_valid is set when the queue holds an entry and the head was not loaded, and
stage1_next when that still held a cycle later, so the second set then describes the grant that a switch would load.
next_valid needs a queue that is not empty, so nothing is read from an entry that was never written.

after_stage2 now marks the window's last word as well as a word past the window. The last word lies 29 or 30 bytes
after the grant's start, or is the frame's last word, which is told by a different frame number on the next line word
(frame_stage1 keeps the stage-1 word's). search_ends therefore fires on the window's last word when it has no match,
and the word after the window is already compared with the next grant, so a match there can never go to the old one.

The next grant takes over the search (switch_search) when the head's window passes in STATE_SEARCH, the queue holds
another grant, stage1_next is set, and the next grant is possible and belongs to the line's current frame. The state
then stays STATE_SEARCH without the settle cycles. Stage 2 takes the second set of flags in the cycle of the switch
and in the cycle after it (switched), because both words then in stage 1 were compared with the next grant, and the
head's flags otherwise, as in revision B. The relative position for LAST_BURST comes from the flags taken, so a burst
found right after a switch gets its offset from its own grant. In any other case the grant takes revision A's path
through STATE_IDLE. A switch never follows a switch. The switch loads the head, which clears stage1_next for the next
two cycles, so a grant retired right after a switch (a late grant behind a missed one) takes the settle path. This sets
the bound on the search after retires in a row that the interface description gives.

window_seen is cleared when the window passes, and the retire and miss events count the word in stage 2 as seen
(window_seen or inside_stage2), so a late grant behind a missed one counts as retired, not as missed. The guard mask
after a burst is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Flip-flops added
     - Count
     - Content
   * - next_window[17:0]
     - 18
     - Frame number and start of the queue entry at the read pointer, a cycle late
   * - next_inside_stage1, next_before_stage1
     - 2
     - Window flags of the stage-1 word against next_window
   * - next_relative_stage1[7:0]
     - 8
     - Position of the stage-1 word relative to next_window's start
   * - frame_stage1[1:0]
     - 2
     - Frame number of the stage-1 word
   * - next_valid, stage1_next
     - 2
     - The queue entry stayed in place since next_window took it, one and two cycles back
   * - switched
     - 1
     - The next grant took over the search in the last cycle

ECO 3 adds these 33 flip-flops and removes none. The plan's first design computed the window flags at stage 2 against
the head of that cycle, from the word's carried line position, with 17 flip-flops added and 10 removed. It was laid
out and rejected, because the ripple-carry comparison (9.6 ns at ss) and the mask then fell into one cycle behind the
queue multiplexer (3.4 ns from read_pointer). The record of the ECO 3 layouts gives it and the other designs tried.

How the change is made
^^^^^^^^^^^^^^^^^^^^^^

ECO 3 follows the rules of the first two changes. The RTL change is eco/eco3_rtl.patch, and the testbench change is
eco/eco3_tb.patch, both applied after ECO 2's patches. The netlist edit, eco/eco3_edits.tcl, runs on revision B's
routed database and finds its anchors by query: the grant tracker's registers by name, their D pins, and the GATE pin
of the head clock gate, whose net is the head load. It copies the gates of the window comparison between the head's
start and frame bits and the stage-1 flags (62 gates, 13 buffers taken as wires, 18 sources and 10 targets) and feeds
the copy from next_window. The copy's carry chain ends the ECO's longest path, so its adders and majority gates are
taken at drive 2, and repair keeps those sizes and those of the new flag registers. The 6 gates of the retire and miss
events are reconnected in place. The edited netlist is proved equal to the patched RTL (make revc-equivalence).

The change may add, move, resize and remove at most 200 cells in all. Macros, pins, outline, power grid and clock tree
stay as in revision B's final DEF. The grant tracker lies in the west of the core, where the free rows are, so new
cells are placed there without moving any existing cell. New flip-flops join existing clk_line leaf nets near the
grant tracker and the existing scan chains, spread over the leaves, because twelve new flip-flops on one leaf took
its slew to 0.78 ns against the 0.5 ns limit in ECO 1 (run eco1-8).

Before the layout, the design was estimated at 33 flip-flops and about 130 cells before repair buffers. The layout
(revc-layout-8) adds 127 cells from the edits, 33 of them flip-flops, and 36 buffers from repair, 163 cells in all,
and resizes one existing cell, the buffer after syndrome[6] in the delineator (load_slew11493, buf_2 to buf_4). It
moves or removes none, so 164 cells change against the limit of 200. The 33 flip-flops lie on seven clock leaves, at
most 7 on one.

Each new flip-flop takes the scan enable of its neighbour on the same clock leaf (eco_leaf_scan_enable), not that of
the chain link that it joins. In the first signed-off layout (revc-layout-6, run signoff-revc-1, +0.187 ns) four
of them had taken a scan-enable net that repair then stretched through the delineator, and its coupling slowed
ECO 1's delineator path (syndrome[6] to gp_valid[0]), which ECO 3 does not touch, to 12 ps under revision B. With
the neighbours' enables no scan-enable net of ECO 3 reaches the delineator, and the larger buffer gives the four
paths from syndrome[6] 40 ps.

Setup at ss was to stay at revision B's or above, or the shortfall was to be stated with its cause. Revision C is
signed off as configuration gtc_deframer-revc, with the block's limits. With ECO 5 below it, run signoff-revc-4
(commit 09caf0c) gives +0.235 ns, 38 ps above revision B's +0.197 ns (signoff-revb-4), and hold at ff +0.104 ns
(runs/revc-layout.rst, runs/eco5.rst).

Revision D
----------

Revision D is a new base for the next stepping, on which later fixes can be made in metal alone. It has the function of
revision C before ECO 5, every register included, and the lock-step of the two must find every output equal in every
cycle. Its configuration is gtc_deframer-revd. The flow lays it out in full from the patched RTL, on revision A's
outline, keep-out, pins, macros and power grid, so that it takes revision C's slot. Setup repair aims at +0.45 ns at ss
instead of 0, because a change in metal can neither resize a cell nor add a buffer. A trim stage after routing steps
down hold cells on the scan inputs that cost that margin (runs/revd-layout.rst). Run signoff-revd-1 signed it off
with +0.505 ns.

The stepping number in ID[7:0] comes from eight tie cells instead of a constant, so that a later stepping can change
it in metal. The wrapper metal_id holds one sky130_fd_sc_hd__conb_1 cell for each bit (u_bit0 to u_bit7). A bit wired
to its cell's HI pin reads 1, and a bit wired to the LO pin reads 0. Revision D wires bit 0 to HI and the others to
LO, so it reads 0x47544301 like revisions A to C. A stepping changes a bit by moving its wire to the other pin of the
same cell, so the cells must come through synthesis and the flow's tie repair as the wrapper places them. Simulation
uses a plain model of the cell (rtl/cells/sky130_fd_sc_hd__conb_1.v), because the kit's model drives its outputs
through pull-ups.

The RTL change is eco/revd_rtl.patch, which make applies to a copy of revision C's sources
(build/eco/revd/design.json).

Spare cells
^^^^^^^^^^^

The base layers carry groups of spare cells, which a later change connects in metal. Every group has the same mix
of 16 cells, so that a change can find each kind near the logic that it mends.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Cells in a group
     - Kind
     - Inputs
   * - 2
     - scan flip-flop with reset (sdfrtp_1), on the group's clock
     - D low, RESET_B high, scan in the chain
   * - 2 each
     - NAND2, NOR2, inverter
     - low
   * - 1 each
     - AND2, OR2, XOR2, MUX2, AOI21, OAI21, buffer of drive 4, delay cell (dlygate4sd3_1, for hold)
     - low

Logic inputs are tied low through tie cells, as the flow's tie repair leaves them, and outputs are left open. The
logic cells are dont_touch, so that repair neither sizes nor removes them; a change lifts the flag before it
connects one. The flip-flops are not dont_touch, so that the tree builder makes them clock sinks. They take the
ungated clk_line (or clk_reg) from the port, D tied low and RESET_B tied high, and scan stitching places them in
the chains, which stay balanced. Each flip-flop's scan enable joins the enable net of its nearest flip-flop on the
same clock, so that repair builds no scan-enable net for them.

The groups are placed after global placement by flow/spares.tcl, which reads each unit's flip-flop centroid and
puts the group compactly on free sites near it. Groups are not allocated in proportion to flip-flops, which would
put a third of them in the DBRu queue's regular storage. Every unit of more than 150 flip-flops has at least one
group, each queue of regular storage has one, and the units where ECO 1 to ECO 3 landed have more:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Unit
     - Groups
     - Clock
   * - grant tracker, GEM delineator, burst parser, register file
     - 3 each
     - clk_line
   * - reassembly (outside its queues)
     - 2
     - clk_line
   * - reassembly write buffer, packer, output queue; DBRu queue; PLOAMu queue; delimiter search; error counters
     - 1 each
     - clk_line
   * - register port
     - 2
     - clk_reg

That gives 23 groups and 368 cells, 1.8% of the 20,376 standard cells of revision D's synthesis, inside the 1.5 to 2%
that the plan asks for. Synthesis reports 20,384 cells because it counts the eight SRAM macros as well, and sign-off's
synth_cells (20,376) leaves them out. No group may lie in the keep-out or within 14 um of a macro (the macro
clearance), and every cell of a group must lie within 100 um of its unit's cells on the final DEF, after legalization
and repair.
``make revd-spares-check`` checks that rule, the count and the mix on the final DEF, and fails on three bad inputs
in tests/cases/spares (a spare moved far from its unit, one in the keep-out, one in a macro's clearance).

ECO 4 (revision D1)
-------------------

ECO 4 is the first change on revision D, made in metal alone. It gives revision D1, configuration gtc_deframer-revd1,
with two changes whose visible rules are in the interface description:

#. BURST_STATUS bit 13 is a sticky, clear-on-read bit for a delimiter that arrives more than eight bytes before its
   grant's start. It is the early side of ECO 2's bit 12 and shows an ONU whose ranging has drifted.
#. ID reads 0x47544302.

Revision D1 also carries ECO 5 (below). Against revision C, which carries ECO 5 as well, every output is equal in
every cycle except in reads of BURST_STATUS bit 13 and of ID.

Register change
^^^^^^^^^^^^^^^

The RTL change is eco/eco4_rtl.patch and the testbench change eco/eco4_tb.patch, both applied to a copy of revision
D's sources (build/eco/revd1/design.json). In the register file, STATUS_BITS becomes 14, and the new bit takes
early_delimiter, which is lb_valid with lb_offset below -8 as a signed byte, beside ECO 2's late_delimiter. It enters
burst_status through the same clear-on-read logic as the other bits. In metal_id, u_bit0 drives bit 0 from its LO pin
and u_bit1 drives bit 1 from its HI pin.

Synthesis of the patched RTL gives the new register the name u_reg_file/burst_status[13] (instance
u_reg_file/burst_status[13]$_DFF_PP0_), as it named ECO 2's bit 12. In the metal change the register is a spare
clk_line scan flip-flop, which keeps its own instance name because a rename would break the frozen placement. The
equivalence check therefore pairs the two by a name map.

How the change is made
^^^^^^^^^^^^^^^^^^^^^^

The change uses only spare cells and the ID tie cells. No cell is added, removed, moved or resized, fill cells
included. The clock tree and scan chains stay as they are, because a spare flip-flop is already a clock sink and in
its chain. The layers li1, via3, met4, via4 and met5 stay as in revision D, so the change lies in mcon to met3.
Sign-off's frozen layers hold via3, met4, via4 and met5. They would count each new mcon via's li1 pad as an li1
change, so li1 is held by ``make revd1-li1-check`` instead. That check fails on any added li1 wire, and for each new
mcon via it samples nine points of the via's 0.17 um pad (corners, edge midpoints and centre) against the li1
rectangles of one pin of a cell under it. It does not look at vias that the change removes.

A net that gains a spare's pin keeps its existing wiring, and only the branch to the new pin is routed, on met1 to
met3. The exception is a net whose spliced wiring the router's check faults. Such a net loses its kept wiring and is
routed anew on met1 to met3, and the log counts the shapes on via3 to met5 that it loses, which would then fail
sign-off's frozen layers. In ECO 4 this happened to net8656, the reset buffer net tapped for the spare flip-flop's
RESET_B. It faulted after the first splice and had no wiring on via3 to met5, so routing it anew left the frozen
layers unchanged (runs/eco4-layout.rst).
Setup at ss must stay at 0 or above and no more than 50 ps under revision D's, and hold at ff at 0 or above. The
layout, with ECO 5, is made by make revd1 and was signed off in run signoff-revd1-4 (runs/eco5-revd1.rst).

PLOAMu queues
-------------

The interface description asks the PLOAMu queue to hold two whole messages besides the one being delivered. A slot
frees only when its message's fourth beat is loaded into the output register, and each message's bytes are written
into a slot as they arrive. rtl/ploam_queue.v, which revisions A and D carry, has three slots and accepts a
message at its CRC byte only while fewer than two are counted, so it holds one message besides the one being
delivered. The configurations carry three queues, and the first two meet the interface description:

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Configurations
     - Source
     - Queue
   * - Compact, low-power derivative
     - rtl/repair/ploam_queue.v
     - Four message buffers. A message is accepted at its CRC byte while fewer than three are counted.
   * - ECO 1, revisions B, C and D1
     - eco/eco5_rtl.patch (ECO 5)
     - Three slots. A message takes its slot at its first byte, while fewer than three are counted.
   * - Revisions A and D
     - rtl/ploam_queue.v
     - Three slots, one message held besides the one being delivered (integration notes, PLOAMu queue).

The unit synthesis gives the four-buffer queue 1,206 cells against 920 (``make unit-cells`` and
``make compact-unit-cells``), with 105 more flip-flops and 13 more clock gates. The compact (design_compact.json) and
the low-power derivative (design_lp.json) read it and were laid out from their own synthesis. The bench run
ploam_backlog fails on revisions A and D, which are listed in signoff/pending.

ECO 5 (PLOAMu queue slots)
--------------------------

ECO 5 gives the queue of rtl/ploam_queue.v the interface's two held messages without a fourth buffer. A message
takes its slot when its first byte is parsed, and all its bytes then go to that slot. The rule is in the interface
description. It is made on revision A's layout after ECO 1, in the same configuration gtc_deframer-eco1, so
revisions B and C carry it, and in metal on revision D beside ECO 4, so revision D1 carries it (see below). Revision
A and revision D's base layers stay as they are.

RTL change
^^^^^^^^^^

The RTL change is eco/eco5_rtl.patch and the testbench change eco/eco5_tb.patch. The queue is full while three
messages are counted, and the write slot is then the delivered one. Each lane's valid bit is masked before the
per-byte write decodes while the slot that it would write is held: lane 0's by full, and lane 1's by full or, behind
a message accepted in lane 0, by count[1], because lane 1 then starts the next message in the following slot. A new
register, refused, records a masked byte of the message being assembled, and the next message's first byte clears
it. A message is accepted at its CRC byte when refused is clear and the queue is not full, which replaces the test
of a count below two. slot_crc_ok is written only for an accepted message, because the write slot can be the
delivered one.

A slot that frees in a cycle serves bytes from the next cycle on. The release follows ploam_ready, which arrives
7.0 ns into the cycle, and a same-cycle path through the acceptance to the 39 byte clock gates would miss setup at
ss by about 1.2 ns (runs/eco5.rst).

How the change is made
^^^^^^^^^^^^^^^^^^^^^^

On revision A's netlist the change is eco/eco5_edits.tcl, in a layout session of its own after ECO 1's, so that
ECO 1's repair is the one released before. It adds the refused flip-flop and eight gates, moves the loads of
pm_valid[1] and pm_valid[0] onto the masked nets, gives the acceptance gate the new test and the drop event the
acceptance's complement, and moves the five pm_commit inputs of the crc_ok writes onto the accepted net. The old
count test stays in place and drives nothing, because the frozen placement keeps every cell. The anchors are
revision A nets found by function with eco/find_queue_nets.py. The finishing stage adds nine buffers, so ECO 5 adds
18 cells, and the ECO 1 configuration changes 158 cells against revision A (signoff-eco1-4).

Revision D1
^^^^^^^^^^^

On revision D, ECO 5 is made in metal beside ECO 4 by eco/eco5_revd1_edits.tcl, which reads the queue's nets
through eco/eco5_metal_anchors.tcl. The queue's spare group (spare_ploam_queue_0) lies 60 to 100 um from the decode
gates and the count registers, in logic whose met1 to met3 are nearly full, and its gates are of drive 1, so
every long new net has a strong driver or a short branch:

* The count test becomes the full test, and the inverter of count[0] beside it inverts the refusal into the accept
  gate's enable, so the accept gate and the drop gate take their inputs beside the count.
* The group's buffer drives the six lane 1 decodes. Their old inverter then drives the four loads of the accepted
  commit's inverter, and that inverter, beside the lane 1 first-byte OR2, inverts the first byte for the refused
  flag, because the OR2 is too weak for a branch to the group.
* A NAND2 and an inverter of the group mask lane 0's valid and drive its five decodes.
* Lane 1's valid, low, comes some 400 um and reaches the group through the buffer of the next group west
  (spare_reassembly_output_queue_0).
* Slot 1's AND-OR takes the accepted commit and revision D's own hold of slot 1, and slot 1's NAND, then free, makes
  slot 0's hold beside it. Slot 0's commit inputs stay on the wire that carries pm_commit to the accept gate. The
  drop gate's third input and both inputs of a spare XOR2 keep gate area on the commit net of slots 1 and 2 against
  antennas.

The change uses 15 spare cells (14 of the queue's group and one buffer of the next) and rewires five cells of
revision D. It adds, moves, resizes or removes none. The nets of drive 2 or more that lie wholly around the group,
the gates that it taps and the count (134 of them) are laid out again with the changed nets, because met1 to met3
there are nearly full. With ECO 4, 68 nets change their connections and 172 are rerouted, and via3 to met5 are
unchanged. The netlist is proved equal to the patched RTL, and sign-off run signoff-revd1-4 gives every net under
the 0.5 ns slew limit (runs/eco5-revd1.rst).
