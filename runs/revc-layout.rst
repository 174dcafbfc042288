revc-layout: ECO 3 on the routed revision B database
====================================================

Each run applied a version of the ECO 3 edits to revision B's routed database with ``make revc`` and ran the
finishing stage of eco/finish.tcl: scan stitching of the new flip-flops, repair of the new cells, legalization with
every start cell locked, a second repair on legal places, incremental global and detailed routing, fill, and the
flow's own extraction and timing. ``make revc`` then times the routed layout on OpenRCX wires, which gives sign-off's
figures (runs/timing-correlation.rst). Runs revc-layout-1 to revc-layout-5 ran on versions of commit 289a270's
edits that were not committed, with the grant tracker RTL of each design. revc-layout-6 is the edits of commit
6c3697b, unchanged up to b610090, and is the layout that signoff-revc-1 signed off. The figures are at func
ss_100C_1v60.

The window comparison places the line word against the grant's start with a ripple-carry subtraction, which takes
9.6 ns at ss. In revision B it compares the stage-1 word with the head register, so it has a cycle to itself. Any
design that compares the word with the next grant instead must find that grant's start in the queue, behind
read_pointer and the queue's 6:1 multiplexer (3.4 ns at ss), and this decided every design below.

.. list-table::
   :header-rows: 1
   :widths: 13 45 10 16 16

   * - Run
     - Design
     - Cells added
     - Flow WNS on legal places (ns)
     - Routed WNS (ns)
   * - revc-layout-1
     - The plan's design (a): window flags, mask and relative position computed at stage 2 against the head of that
       cycle, from the word's carried line position (17 flip-flops added, 10 removed)
     - 183
     - -5.815
     - -5.679
   * - revc-layout-2
     - Look-ahead through multiplexers in front of the existing comparison's start inputs (a use_next register),
       predicting the head two words ahead
     - 187
     - -0.407
     - -0.578
   * - revc-layout-3
     - The final design: the next grant's window in its own register, a copy of the comparison and separate
       next-flag registers
     - 163
     - -0.140
     - -0.592
   * - revc-layout-4
     - As revc-layout-3, with dont_touch on the new registers
     - 127
     - stopped
     - stopped
   * - revc-layout-5
     - As revc-layout-3, with the copy anchored beside the original and its adders and majority gates at drive 2
     - 161
     - -0.275
     - -0.377
   * - revc-layout-6
     - As revc-layout-5, with the sizes of the copy and of the new flag registers kept through repair
       (eco_kept_sizes)
     - 176
     - +0.466
     - +0.187

What each run showed:

- revc-layout-1: the ripple-carry comparison and the mask fell into one cycle behind the queue multiplexer, 5.7 ns
  short. Repair added 106 buffers to the 77 cells of the edits without closing it, and no sizing could recover that
  much, so design (a) was dropped for look-ahead flags.
- revc-layout-2: the copy path, the output multiplexer and a register that repair took to a larger drive (0.68 ns of
  setup) still sat in one cycle, and the design used 187 of the 200 cells.
- revc-layout-3: with separate registers the copy had its cycle, and the flow read +0.466 ns after the first repair.
  Repair on legal places then took the copy's adders to drive 1 and next_before_stage1 to drive 4, whose setup is
  0.68 ns against 0.30 ns at drive 1, and that endpoint failed after routing.
- revc-layout-4: dont_touch was meant to keep repair off the new registers, but the router's database refuses to
  connect the scan chain to a dont_touch instance (ODB-0369), and the run stopped after the edits.
- revc-layout-5: anchoring the copy beside the comparison that it copies and taking its adders at drive 2 gave
  +0.466 ns before repair, but repair again resized them.
- revc-layout-6: finish.tcl now holds the cells that the edits list in eco_kept_sizes out of repair, as it holds the
  start cells, and the layout closed. The flow's own timing after routing reads -0.074 ns on the router's
  extraction, which runs about 0.26 ns pessimistic on this block. The routed timing on OpenRCX wires, +0.187 ns,
  equals signoff-revc-1's.

::

    cone eco3_next: 62 gates copied, 13 buffers taken as wires, from 18 sources to 10 targets
    cone eco3_events: 6 gates between sources and targets, 6 reconnected in place, 0 copied, 2 pins moved to new sources
    ECO 3: 127 cells added, 33 of them flip-flops, 229 nets touched
    timing: worst setup slack 0.466 ns after repair of the new cells, 34 buffers added
    timing: worst setup slack 0.466 ns, hold slack 0.143 ns on legal places, 15 more buffers
    placement: 176 cells added, 0 start cells moved or removed, 0 resized
    routing: 303 nets routed again
    router violations 0
    func_ss_100C_1v60 wns_ns 0.187 tns_ns 0.000 hold_ns 0.488 hold_tns_ns 0.000
    func_ff_n40C_1v95 wns_ns 1.793 tns_ns 0.000 hold_ns 0.104 hold_tns_ns 0.000

Copying the comparison
----------------------

The edits do not describe the comparison gate by gate. eco/eco3_edits.tcl adds next_window's 18 flip-flops, each fed
from the D net of its head_grant bit, which carries the queue entry at the read pointer. cone_clone in eco/cone.tcl
then walks back from the D pins of the 10 stage-1 flags (inside_stage1, before_stage1 and relative_stage1[7:0]) to the
head's start and frame bits, keeps the gates that those sources reach, and copies them in order with new output nets.
The cone's buffers become plain wires in the copy. The copy reads next_window in place of head_grant and drives the
new next-flag registers, while the original comparison and its registers are left untouched. The events' cone is
handled by cone_rewire, which reconnects in place the gates that serve only its targets, here all 6 gates ahead of
ev_grant_retired and ev_delim_missed. Every anchor is found by query: the registers by name, their D pins, and the
GATE pin of the head clock gate, whose net is the head load.

The estimate before the layout of revc-layout-3 was 33 flip-flops and about 130 cells before repair buffers. The edits
came to 127 cells, 33 of them flip-flops, and repair added 49 buffers in revc-layout-6. Each new flip-flop joins the
clock leaf with the fewest sinks among the flip-flops within 100 um of after_stage2, and they landed on seven leaves,
at most 7 on one (runs/signoff-revc-1.rst).

Sizes kept through repair
-------------------------

eco_kept_sizes names the copy's 62 gates and the 10 next-flag registers. finish.tcl locks them like the start cells,
so repair buffers around them but keeps the drive that the edits chose. ECO 1's and ECO 2's edits do not set it, and
their layouts did not change. In revc-layout-6 ``make revc`` rebuilt ECO 1 and revision B with the new finish.tcl
first, and their final DEF and netlist were equal to release 1.2's byte for byte (cmp).

Not checked
-----------

- Runs revc-layout-1, -2, -3 and -5 were made from versions of the edits that were not committed, so they cannot be
  rebuilt. Their structures are described above.
- Only the flow's timing and the routed timing were read in those runs. None of them was signed off.
- The path that sets revision C's setup after sign-off is ECO 1's delineator path, slowed by a scan-enable net that
  repair built for the new flip-flops (runs/signoff-revc-1.rst). Keeping that net away from the delineator was not
  tried.
