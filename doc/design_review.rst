gtc_deframer design review
==========================

The plan was reviewed twice before design work, each time from the requirements and the plan alone. The reviews
worked concrete cases through the plan step by step, recomputed its budgets from the kit's LEF and Liberty views, and
reported only faults that they could show with a failing case. Nothing was run. The first review gave DR-1 to DR-9 and
the second R2-1 to R2-5. Every fix below is part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The 12-cycle latency was counted for the byte that completes a frame word. The first byte of a word waits up to
       four more line words, and a CRC that starts from the context stays behind, so bytes left after 13 to 15 cycles.
     - high
     - Words are packed while the lookup runs, and the FCS runs over each packed word seeded from the context. The
       recounted budget is 12 cycles for a frame's first word and for later words.
     - Bench runs workload (payload latency figure) and latency
   * - DR-2
     - Grants carried no frame reference. After rst_line_n alone in mid-frame, a held grant was applied a frame late
       over another ONU's burst, and a grant with start after stop blocked the queue for good.
     - high
     - Grants carry their frame number, the line port gives the current one, and stale, late and impossible grants
       are retired and counted.
     - Bench runs grants and errors
   * - DR-3
     - Each half of the register handshake was reset alone. A request caught in the synchronizer at rst_reg_n ran an
       access at address 0, and rst_line_n after the acknowledge let reg_ack leave with data of a register in reset.
     - medium
     - Either reset resets both halves of the handshake, the crossing data sit in holding registers used only when
       qualified, and the minimum reset lengths are derived.
     - Bench run resets
   * - DR-4
     - The stored BIP-8 had no valid bit and was cleared with the counts, so the next clean burst after the sweep or a
       counter read counted about four errored bits.
     - medium
     - A valid bit beside the stored BIP-8, cleared only by the sweep. Counter reads clear counts only.
     - Bench runs errors and registers
   * - DR-5
     - A 64-bit context was read as two register words cycles apart, so a writeback between them returned halves of
       two frames, and a read could overtake a pending writeback.
     - medium
     - Both halves are read in one access and the second is kept. A context read waits only for pending writebacks of
       that context and returns the state that its last writeback left.
     - Bench run registers, pipeline model in make model
   * - DR-6
     - 0xFF marks an unprovisioned Port-ID, so context 255 can never be used, while 256 contexts were promised.
     - medium
     - Contexts 0 to 254 are usable.
     - Bench run registers
   * - DR-7
     - Macro pins do not all face where the plan said, so a row flush with the top edge or a macro flush with a side
       edge left pins unreachable.
     - medium
     - No macro face that carries a used or tied pin touches the core edge (14 um at least), channels on both sides,
       the north row placed from the east, single-port contexts kept as the alternative.
     - Floorplan check in CI, runs/flow-rtl-1.rst and runs/flow-rtl-4.rst (legal macros at placement), global route
       without overflow at the channel mouths and LVS on every macro pin (runs/route-6.rst, runs/signoff-2.rst)
   * - DR-8
     - The SRAM views charge 9.59 pJ on every clock edge, about 1.5 mW for each port clocked every cycle, and sign-off
       adds 2.5 mW on top, so a context macro needs about 5.5 mW, not 2.5.
     - medium
     - The grid is sized for the sign-off figure, and unused ports are deselected with their clocks tied low.
     - Sign-off power and IR drop on the routed layout, with macro power per instance (runs/signoff-2.rst)
   * - DR-9
     - The north row of four map macros with 60 um channels had little room east of the keep-out, and a die smaller
       than estimated would have been taken out of the row.
     - medium
     - The row is placed from the east side, and the floorplan script computes positions from the measured die and
       the macro sizes, so the grant pocket takes up the difference.
     - Floorplan check in CI, runs/flow-rtl-1.rst (the floorplan stopped on a row too close to the keep-out) and
       runs/flow-rtl-4.rst (grant pocket 88.4 um)
   * - R2-1
     - One parity bit cannot tell a late grant from an early one. After rst_line_n near a frame's end, a grant of the
       passed frame is taken as two frames ahead, and every later grant stays two frames behind.
     - high
     - A two-bit frame number replaces the parity bit. Differences 0 and 1 are current and next, and every other
       grant is retired and counted.
     - Bench run grants
   * - R2-2
     - The line cannot be stalled, yet nothing said what happens when the packet buffer holds frame_ready low. Words
       lost silently leave a short packet with a good FCS, or join two packets.
     - high
     - A word that finds no room is dropped and counted, and the rest of its packet is discarded to its end without
       being counted. The packet buffer takes a sop on an open context as the loss of that packet's end. A full DBRu
       or PLOAMu queue drops the whole new item and counts it.
     - Bench run backpressure, message model in make model
   * - R2-3
     - The delineator state at an allocation's start was not defined, so a fragment at the start of an allocation could
       be lost every time, and an overrunning frame could take the next allocation's bytes.
     - high
     - Every allocation starts in SYNC with a header expected at its first payload byte. An overrunning frame is
       truncated at the allocation's end and its packet marked in error. A header with no payload byte left is counted
       and discarded.
     - Bench runs alloc and errors, message model in make model
   * - R2-4
     - A reset of one domain cleared bridge flops of the other domain asynchronously, so a running map write could see
       its request change inside the setup window and corrupt a live entry.
     - medium
     - Each reset crosses into the other domain through two flops for assertion and release and acts there as a
       synchronous reset. The minimum reset length includes that delay.
     - Bench run resets. The crossing bounds are timed at sign-off on the routed layout (runs/signoff-2.rst)
   * - R2-5
     - Nothing said whether the byte counter advances while line_valid is low. A counter that steps only on valid
       words falls behind in each gap, and the next delimiters are missed.
     - high
     - The byte counter advances every cycle, and line_frame_start is obeyed whatever line_valid is. line_valid
       qualifies the data only.
     - Bench run gaps

The first review also checked these and found them sound: the two-cycle next-header loop, context forwarding between
headers on one context, port 0 sharing on the map and counter macros, HEC with three errors, the SRAM falling-edge read
at ss, the port budgets, the macro areas and the die from 45% utilization, the pin counts per edge, scan chains per
clock, the clock-gate test enable and the reset bypass, the 8-entry grant queue and the DBRu queue depth.

Revision B review
-----------------

The revision B changes were reviewed the same way, from the statement of work, the interface description and the
patches, by working cases through the patched RTL cycle by cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 26 16

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RB-1
     - An overrun in SYNC steered the delineator's state, its frame outputs and the HEC counters in the cycle of the
       overrun decision, the end of the delineator's longest path. The routed ECO missed setup by 1.08 ns.
     - high
     - The header is accepted first and withdrawn in the next cycle; gp_valid[0] alone takes the decision in the same
       cycle, from a copy of its last gates; the counts and the burst record move one cycle later.
     - runs/eco1-layout.rst, sign-off slack of runs/signoff-eco.rst
   * - RB-2
     - After the counter's input moved to the new flip-flop, two revision A gates of the corrected count drove
       nothing.
     - low
     - The corrected count now feeds the new corrected_event flip-flop, so every cell has a load.
     - Sign-off structure check
   * - RB-3
     - The interface description said only that the HEC counts arrive a cycle later, and left revision A rules in
       the state table and the overrun text unmarked.
     - low
     - The whole record and BURST_STATUS bit 2 are said to move a cycle; the revision A rules are marked.
     - Interface description, Revision B

The review found the restart in PRE-SYNC, the hunt one byte after an overrunning header in either lane, the split
word at an allocation's end, headers with PLI 0 and 1, the record's coverage of the burst's last header, and every
case of BURST_STATUS bit 12 sound.

Compact derivative review
-------------------------

The plan's section on the compact derivative was read once against the requirements, the locked limits, the
specification's floorplan and the macros' LEF sizes, before any compact layout, hunting faults at its budgets and
limits. No flow was run for it. Each finding below is now covered by a run.

.. list-table::
   :header-rows: 1
   :widths: 8 38 10 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - At 2:1 the band between the macro rows shrinks from about 706 um to about 300 um, so a cut through both rows
       offers about 618 met3 tracks against 1,221 for the same netlist, and revision A already ran met3 above
       capacity over u_context0 at its first routes.
     - high
     - Revision A's crossing demand is counted at cuts through both rows before the first compact placement, and
       the floorplan is chosen among three by placement and global route.
     - runs/compact-floorplan.rst (make compact-crossings; three candidates, congestion maps, no overflow on the
       chosen one)
   * - CR-2
     - The plan allowed 3:2 to 2:1, but at 3:2 only three map macros fit east of the keep-out and the south row
       does not fit. The grant pocket minimum of 55 um left out the two 5 um corner clearances.
     - high
     - A width window of about 2,516 to 2,565 um for two rows, and a pocket of at least 65 um.
     - make compact-check-floorplan on the final DEF, and its bad inputs (wide die, narrow pocket)
   * - CR-3
     - The front end keeps about 350 um of height under the keep-out above the counters instead of about 760 um,
       so it spills into the band and lengthens the header loop and the correlator.
     - medium
     - The front end's region is stated with its area and density, and its paths are timed against revision A's.
     - Specification, compact derivative floorplan; runs/compact-floorplan.rst (make compact-front-end)
   * - CR-4
     - A 2:1 die of about 2,569 um by 1,285 um rounds up to 3,305,300 um2, over the limit.
     - medium
     - The outline is sized down from the limit: 5,532 sites by 465 rows.
     - Sign-off goals of run signoff-compact-1 (3,299,975 um2)
   * - CR-5
     - The plan fixed the keep-out at 425.68 um, while the requirements give a sixth of the die width.
     - medium
     - The keep-out is a sixth of the width and never less than 425.68 um (428.40 um in the compact).
     - make compact-check-floorplan and the hand-off abstract read-back (make compact-handoff)

The layouts showed one thing that the reading did not: the placer leaves the region under the keep-out empty in
revision A and in the compact alike, and puts the front end in the column between u_counters1 and u_context0.

Release 1.1 layouts against the plan
------------------------------------

Release 1.1's final layouts of revision A and the compact were read against the floorplan that the plan gave.

.. list-table::
   :header-rows: 1
   :widths: 8 38 10 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The plan put the front end (delimiter search, burst aligner, burst parser and delineator) on the west edge,
       with the full height below the keep-out. In both layouts it lies in the column between u_counters1 and
       u_context0 beside the register file, and the strip x < 640 um holds 588 of revision A's 31,329 cells and no
       front-end flip-flop.
     - low
     - The specification's floorplan says where each unit sits and why: the register pins hold the register file
       at the middle of the south edge, and the delimiter search follows its 640 nets of configuration. The front
       end is not fenced, since revision A signed off as placed. The low-power derivative keeps revision A's pins,
       and its front end sits in the same place, also unfenced.
     - runs/unit-placement.rst; specification, Floorplan; runs/lp-layout.rst for the derivative
       (make lp-unit-picture)

Low-power derivative review
---------------------------

The plan's section on the low-power derivative was read once against the requirements, the released RTL and
constraints, the macros' and cells' views and revision A's measured power and activity, hunting faults in ordinary
operation, at limits and mode changes, and against the budgets. No flow was run for it, and the ECO 1 patch was
only tried without being applied.

.. list-table::
   :header-rows: 1
   :widths: 8 38 10 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LP-1
     - The plan selected the derivative by a parameter of the top module. Passing it to the wrappers changes the
       line of gtc_deframer.v that instantiates reassembly, which the ECO 1 RTL patch holds as context, so the
       patch fails and ECO 1 and revision B no longer build. Sign-off's design JSON cannot set parameters either,
       so the derivative's bench, coverage and mutants would run revision A's ungated RTL.
     - high
     - The derivative is selected by design_lp.json, which names its own versions of the touched files in rtl/lp/
       under the same module names. Every file that revision A and the ECO patches read stays as it is.
     - The sign-off fault of signoff/gtc_deframer_lp.toml (the 256x32 wrapper's port 0 gate enabled a cycle late)
       must fail the derivative's bench, and did in release-1.2-lp. make signoff rebuilt revision A, ECO 1,
       revision B and the compact byte for byte as released, and signed off all five configurations (release 1.2).
   * - LP-2
     - The macro port gates alone take the block from 49.32 mW to about 36.2 mW, under the 37.0 mW goal, so the
       logic changes were measured against nothing. The whole gain rests on the macros' typical-only Liberty,
       which charges the same energy on every edge whether the port is selected or not.
     - high
     - The power figures are stated as estimates on those views, and a second goal holds the cells' power
       (power_mw less macro_power_mw) to 13.7 mW, 5% below revision A's 14.45 mW.
     - The derivative's whole sign-off with both goals, run signoff-lp-1: 33.58 mW in all and 11.84 mW in the
       cells. runs/power-lp.rst gives the power by group and each gated port's selected fraction and clock rate
       against revision A's.
   * - LP-3
     - The fallback of one map lookup for each header would select the map in cycles where revision A lets a
       pending register access through (uncorrectable headers, idle frames), so the access and reg_ack would move
       by a cycle or more. The plan also named the wrong enable as the longest and compared placed slack with
       sign-off's routed figure.
     - medium
     - The fallback is dropped and every select keeps its revision A logic. Context port 1's select, the
       write-buffer compare across the spine, is named as the longest enable, and slacks are compared at the same
       flow stage.
     - make lp-select-paths: every gate enable at ss, placed and after global route, against revision A's csb at
       the same stage, 5.833 ns or more in the final layout (runs/lp-layout.rst). make lockstep: every output compared at each clock
       edge in every bench run.
   * - LP-4
     - Holding the HEC decoders between headers leaves stale syndromes that hunt reads right after an uncorrectable
       header ending in lane 0, giving a false pre-sync or a missed header. Holding the correlator's match bits
       lets them count in the next window's first word and give a false delimiter.
     - medium
     - Data is held only where a proof or the lock-step run shows the result unused. The derivative holds no HEC
       decoder or correlator register, so neither hazard can arise.
     - Two directed cases in tests/cases/lockstep/ run by make lockstep: an uncorrectable lane 0 header followed
       by a clean lane 1 header (hec_lane0), and a delimiter in a window's first word (delimiter_first_word).
   * - LP-5
     - The drop-in claim rested on the LEF alone. The chip balances its tree to the block's insertion delay, and
       the derivative builds its own tree, which nothing bounded. The compact's own tree moved it from 3.40 ns to
       4.12 ns at ss.
     - medium
     - Insertion delays within 0.1 ns of revision A's at ss and ff where the tree allows, and any larger
       difference stated in the integration notes with the chip's tree to be balanced again. A gate that clocks
       macros alone is moved to its macro's clock pin before the tree is built and made a leaf of the tree.
     - make lp-clock-paths on the hand-off timing models of the final layout (run lp-layout-2): every rising-edge
       path of clk_line and clk_reg within 0.1 ns of revision A's at every corner, so the chip's tree needs no
       rebalance. The falling-edge max path of clk_line is 0.211 ns earlier at ss and 0.107 ns at tt, stated in
       the integration notes (runs/lp-layout.rst).

make lockstep on commit b00f890 found every output equal at each clock edge in the 11 bench runs and both directed
cases. With the context and counter port 0 gate enabled a cycle late (make lockstep-bad), all 13 differed.

Revision C review
-----------------

The plan's section on revision C, the delimiter search after a retired grant, was read once against the requirements,
the released grant tracker, delimiter search and burst parser RTL, the reference model, the interface description,
the record of run delimiter-window-gap and the earlier ECOs' scripts and configuration. It hunted faults in ordinary
operation, at limits and mode changes, and against the budgets. No flow or simulation was run for it. The revision C
bench cases named below are in eco/eco3_tb.patch and run with make revc-bench.

.. list-table::
   :header-rows: 1
   :widths: 8 38 10 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RC-1
     - Gap 0, delimiter in word 1 of the second window. search_ends fires when the word after the missed window is in
       stage 2, with the old head's mask (0) on it, and the next grant's flags start with the following word, so
       word 1 is never searched (DELIM_MISSED 2, no frame words). Using a look-ahead mask in the retire cycle
       instead would give the find to the old grant.
     - high
     - The search ends on the window's last word: a stage-2 flag marks that word, and search_ends fires on it with
       no find. The retire of a head already past its window stays.
     - Bench run searches (make revc-bench), window gap phases: at gap 0 with the delimiter in word 1 served, as in all
       16 cases of gaps 0 to 3 and words 1 to 4. The same run passed on both netlists in signoff-revc-1.
   * - RC-2
     - Look-ahead flags kept for the entry at read_pointer hold the previous entry's flags for two cycles after
       read_pointer moves. A missed grant, a late grant, then a grant with an open window gives the third grant the
       second's "after" flags, so it retires as late and its burst is lost. A grant pushed into an empty queue just
       before a retire loads an unwritten entry's unknown contents.
     - high
     - Look-ahead flags for the entry at the read pointer, used only when stage1_next shows that the entry has not
       changed in the two cycles since the flags were made, with revision A's settle path otherwise. The switch
       needs a queue that is not empty, so no unwritten entry is read.
     - Bench run searches: the missed-then-late phase (searched from word 4, as the bound gives) and the retires
       phase (six runs of late, stale and impossible grants, each searched from its bound). make
       revc-reset-x-check passes, 2,465 samples over 1,500 line cycles.
   * - RC-3
     - window_seen is cleared only in STATE_IDLE. Going from STATE_SEARCH to STATE_SEARCH keeps the missed head's 1,
       so a late grant after a missed one counts as missed (DELIM_MISSED 2, GRANTS_RETIRED 0, BURST_STATUS bit 0
       where the model gives 1, 1 and bit 1).
     - medium
     - window_seen is cleared when the window passes, and the retire and miss events count the word in stage 2 as
       seen.
     - Bench run searches, missed-then-late phase: the counters and BURST_STATUS compared with the model's, one
       missed delimiter and one retired grant where the burst is served.
   * - RC-4
     - The relative position lags two words like the window flags, so a burst found in the first two words searched
       after the switch gets its LAST_BURST offset from the retired grant's start, about 50 bytes off in the gap 2
       case.
     - medium
     - The relative position is taken from the same flags as the window, so it belongs to the grant that takes the
       find.
     - Bench run searches: LAST_BURST's offset from the second grant in all 16 window gap cases, and the DBRu owner
       in the overlapping windows phase.
   * - RC-5
     - Equal to revision B cycle for cycle cannot hold. Retiring one grant a cycle changes the pops and grant_ready
       after back-to-back retires of stale, impossible or late grants (bench run grants retires four in a row with
       the queue kept full), so the lock-step on the existing runs would report a difference with no lost word,
       and its bad input would no longer single out the window-gap case.
     - medium
     - Revision C equals revision B at every port in every cycle except where revision B loses words, the earlier
       retire of a missed grant, and the pops, grant_ready and retire and miss counters after back-to-back
       retires. The lock-step takes grant transfers by order and every other output by cycle, and lists each
       difference with its cause.
     - make lockstep-revc (run lockstep-revc, and part of make signoff): 12 of 13 runs equal in every cycle. The
       errors run differs only in grant_ready, one cycle earlier after a missed window that revision C retires on
       its last word, at 63 edges. make lockstep-revc-bad on gap2_first_word reports 16 differences, each revision
       B missing a burst that revision C serves.

Also taken into the plan: the model retires a grant whose window crosses the frame's end with no burst as stale at
the wrap, while the interface description and the RTL count a missed delimiter, so the model is corrected first with
its own test. New flip-flops on one clock leaf broke its slew limit in ECO 1, so revision C's are spread over the
leaves near the grant tracker and kept few. The reserved whitespace lies by the delineator and the register file,
while the grant tracker sits in the west of the core, so new cells go into free rows there and move no existing cell.

Revision D and ECO 4 review
---------------------------

The plan for revision D (revision C's function on a new base with spare cells and a stepping byte from tie cells)
and ECO 4 (BURST_STATUS bit 13 and the new ID, in metal alone) was read once against the requirements, the interface
description, the register file and burst parser RTL, the flow and ECO scripts and the sign-off documentation. It
hunted faults in ordinary operation, at limits and mode changes, and against the budgets. No flow or simulation was
run for it. Two faults of high severity were found, and the plan was fixed before any design work. The table names
the runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 8 38 10 24 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RD-1
     - Bit 13 is set in the cycle that LAST_BURST is loaded, so the spares must tap the burst parser's lb_offset and
       lb_valid registers. These nets run about 400 um to the register file and use met4, and the reset of the
       spare flip-flop joins a reset buffer's net. An incremental routing round rips up every net whose pins
       changed, so the met4 shapes of the tapped nets are rewritten and the check of the frozen layers fails. A
       tapped net that is rerouted on met1 to met3 behind its old driver can also exceed the 0.5 ns slew limit.
     - high
     - Each tapped net keeps its existing wiring as fixed shapes, and only the branch to the new pin is routed, on
       met1 to met3. The via3 and met4 shapes of every tapped net are compared before routing, and the slew of each
       tapped net is recorded. The exception is a net whose spliced wiring the router's check faults, which loses
       its kept wiring and is routed anew on met1 to met3, with its shapes on via3 to met5 counted. In ECO 4 that was
       the reset buffer net net8656, which faulted after the first splice and had no wiring on via3 to met5.
     - Run signoff-revd1-1 with frozen layers via3, met4, via4 and met5 (li1 is held by make revd1-li1-check,
       because sign-off counts a new mcon pad as an li1 change); make revd1-frozen-bad with a met4 wire of net1387
       moved; the slews of the changed nets in runs/eco4-layout.rst (worst tap 0.424 ns).
   * - RD-2
     - Nothing in revision D shows that its base can be changed in metal. Synthesis can fold the tie cells' constants
       into the read multiplexer (the Liberty view gives HI the function 1), the flow's tie repair replaces a tie
       cell that is not dont_touch with one cell per load, and a dont_touch cell refuses new connections, as in
       revision C's layouts. Revision D's lock-step and equivalence still pass, because its function is unchanged,
       and the fault would show only when ECO 4 is built on a committed base.
     - high
     - Before ECO 4 is designed, a copy of revision D's final database is changed in metal. ID bit 0 is moved to
       its cell's LO pin and the copy is proved equal to the RTL with ID 0x47544300. On the same copy, the inputs
       of one spare NAND2 are tapped to two existing nets, the branches are routed, and the frozen group of
       sign-off is run against revision D.
     - make revd-metal-check (proof with ID 0x47544300, equiv and frozen groups, li1 step), run in make signoff.
       Its bad input, the ID bit moved without the RTL change, fails sign-off's equiv group; the proof from reset
       gave no verdict on it in 3,594 s. Revision D itself in run signoff-revd-1.

Lesser points, also taken into the plan:

* The flow repairs setup to 0 and its own extraction reads 0.26 to 0.30 ns pessimistic, so revision D's repair
  targets the +0.45 ns margin that a change without resizing or buffers needs.
* The frozen table also holds ports and pin_order, and li1 was to join the frozen layers, so that a change confined
  to mcon to met3 is checked as such. Sign-off counts each new mcon via's li1 pad as an li1 change, so li1 is held
  by make revd1-li1-check instead (signoff/pending, row revd1_frozen_li1). That check fails on an added li1 wire and
  samples nine points of each new via's pad against the li1 rectangles of a cell pin under it. Removed vias are not
  checked. The check of the frozen layers gets a bad input of its own.
* The spare cells' logic inputs are tied low through tie cells as the flow's tie repair places them, and the
  record gives their number.
* The rule that each spare group lies within 100 um of its unit's cells is checked on the final DEF.
* Spare groups are not shared out in proportion to flip-flops, which would put a third of them in the DBRu queue's
  storage.
* The spare flip-flop that ECO 4 uses keeps its instance name, because renaming it would break the frozen
  placement, so the equivalence check pairs it with its RTL register by a name map.
* Revision D takes revision C's slot, so its abstract must equal revision C's, and each clock pin's insertion delay
  must stay within 0.1 ns of revision C's or the difference is stated in the integration notes.
* ECO 4's bench covers every offset that LAST_BURST reports, -16 to +32.
* The ID wrapper gets a plain simulation model, because the kit's model of the tie cell drives through pull-ups.

Not taken into the plan: the hold of the read path through the register file's read-data clock gate. Sign-off's
timing of revision D at ff_n40C_1v95 in func (run signoff-revd-1) gives it. The gate's enable
(u_reg_file/u_rdata_gate, from u_reg_bridge/rf_req) has +0.373 ns of hold, and the 32 rf_rdata flip-flops on the
gated clock have at least +0.256 ns at their D pins (rf_rdata[31], from last_burst[23]), with rf_rdata[13] at
+0.354 ns. ECO 4 used no delay cell, and in run signoff-revd1-1 rf_rdata[13], now fed from the spare flip-flop, has
+0.365 ns.
