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

Scan enable off the delineator path
-----------------------------------

signoff-revc-1 put revision C's setup 12 ps under revision B's +0.199 ns on ECO 1's delineator path, from a
scan-enable net of ECO 3's flip-flops. The net comes from the scan stitching in eco/finish.tcl. Each new flip-flop
joins one of the shortest clk_line chains, so that the chains stay within one flip-flop of each other, and it took its
scan enable from the chain link that it goes in front of. Chains 2 to 7 have no link near the grant tracker (detours
of 736 to 1,390 um in revc-layout-6), so four flip-flops took the enable of net335, which feeds DBRu queue entries and
two withdraw_length registers of the delineator between x 1,349 and 1,615 um. Repair buffered the stretched net with a
clkbuf_16 (wire16642), and its new net net15767 ran from x 901 to 1,615 um through the delineator. On the routed
OpenRCX wires at ss, the path's net _03421_ gained 0.41 fF and _05108_ 0.46 fF against revision B.

Two layouts were run, each from revision B's final database with the command line of ``make revc`` and in a folder of
its own. Their setup and hold come from flow/routed_timing.tcl, and the sign-off figures from ``signoff run --only
slack,frozen`` on a copy of signoff/gtc_deframer_revc.toml pointed at the folder.

revc-layout-7 (build/try/revc-a1-1) keeps each new flip-flop on the scan enable that eco_add_flop gives it, the one
of its neighbour on the same clock leaf. ECO 3's edits ask for this with eco_leaf_scan_enable, and finish.tcl then
keeps that net in place of the chain link's. ECO 1 and ECO 2 do not set it. The 33 flip-flops now sit on four enable
nets between x 807 and 1,193 um. Repair still split one of them near its driver (net15772, within x 807 to 845 um)
and added 36 buffers in all instead of 49. _03421_ came back to within 0.08 fF of revision B and the path gained
10 ps, but it stayed 2.8 ps short at +0.1965 ns. The rest comes from the scan data links of chains 6 and 7, which
the balance rule still takes to withdraw_length[11] (x 1,600 um) and accumulator[47] (x 2,160 um). They cross the
delineator on met3, so the launch clock net clknet_7_16_0_clk_line gained 0.23 fF of small couplings (1.2 ps) and
the data path 1.7 ps.

A route kept off the delineator's nets was not run. After revc-layout-7 no scan-enable net of ECO 3 reaches the
delineator, and the remaining links must still cross the column between x 1,520 and 1,560 um, where the path's nets
and its launch clock run from y 711 to 1,000 um.

revc-layout-8 (build/try/revc-a1-2) adds to revc-layout-7 the syndrome buffer load_slew11493 at drive 4 (buf_2
before). It starts all four delineator paths from syndrome[6] (gp_valid[0], remaining[11], withdraw_state and
remaining[10]), keeps its origin, takes the fill_2 on its right and is routed again. The four endpoints gained 40 ps
and the layout closed. The flow's own count of start cells leaves this cell out, because it reads the database after
the edits, and sign-off's frozen check counts it as resized.

::

    ECO 3: load_slew11493 resized from sky130_fd_sc_hd__buf_2 to sky130_fd_sc_hd__buf_4
    timing: worst setup slack 0.466 ns after repair of the new cells, 29 buffers added
    timing: worst setup slack 0.466 ns, hold slack 0.143 ns on legal places, 7 more buffers
    placement: 163 cells added, 0 start cells moved or removed, 0 resized
    router violations 0
    antenna violations 0
    func_ss_100C_1v60 wns_ns 0.236 tns_ns 0.000 hold_ns 0.488 hold_tns_ns 0.000
    func_ff_n40C_1v95 wns_ns 1.794 tns_ns 0.000 hold_ns 0.104 hold_tns_ns 0.000
    pass  setup/func/ss_100C_1v60: 0.23625 ns (at least 0), u_gem_delineator/u_hec_decoder0/syndrome[6]$_DFF_P_/Q to u_gem_delineator/gp_valid[0]$_DFF_PP0_/D
    pass  hold/func/ff_n40C_1v95: 0.10408 ns (at least 0), u_dbru_queue/g_entry[3].value[40]$_DFF_P_/Q to u_dbru_queue/g_entry[4].value[40]$_DFF_P_/SCD

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Revision B
     - revc-layout-6
     - revc-layout-7
     - revc-layout-8
   * - Setup, func ss_100C_1v60, routed (ns)
     - +0.1993
     - +0.1868
     - +0.1965
     - +0.2362
   * - Setup, sign-off's slack check (ns)
     - +0.19934
     - +0.18677
     - +0.19648
     - +0.23625
   * - remaining[11], routed (ns)
     - +0.2160
     - +0.1968
     - +0.1996
     - +0.2394
   * - Hold, func ff_n40C_1v95 (ns)
     - +0.104
     - +0.104
     - +0.104
     - +0.104
   * - _03421_ and _05108_, routed ss (fF)
     - 12.95 and 11.42
     - 13.36 and 11.88
     - 13.03 and 11.45
     - 13.03 and 11.45
   * - Buffers added by repair
     - 0
     - 49
     - 36
     - 36
   * - Cells changed (at most 200)
     - 11
     - 176
     - 163
     - 164
   * - Router and antenna violations
     - 0
     - 0
     - 0
     - 0

The revision B figures are from its routed timing and signoff-revb-2 (buffers and cells of ECO 2), and the
revc-layout-6 figures from its routed timing and signoff-revc-1.

revc-layout-8 is now revision C. With the edits of eco/eco3_edits.tcl and the new finish.tcl, ``make revc`` rebuilt
ECO 1 and revision B first. Their final DEF and netlist were equal to the earlier ones (cmp), so their GDS was not
merged again and also compared equal. Revision A's final database was held as built (``make -o`` on its DEF and
database), because the repair and global-route scripts had changed after it was built and make would have run those
stages again. Revision C's final DEF and netlist were equal to those of revc-layout-8. ``make revc-equivalence``
proved the final netlist equal to the netlist synthesized from the patched RTL in 5 s, after synthesis of the patched
RTL ran again on changed inputs. ``make revc-checks`` passed: scan shift through all 9 chains (5,679 flip-flops,
longest 700), no control output unknown in 2,465 samples over 1,500 line cycles, and the floorplan check at 47.1%
utilization.

What was not run:

- The whole sign-off of revision C was not run on revc-layout-8, so signoff/pending still lists its setup.
- ``make revc-equivalence-bad``, the hand-off views of handoff-revc-1, the placement picture and the power estimate
  were not made again, and they still follow revc-layout-6.
- The buffer at drive 4 alone, without the leaf's scan enable, was not laid out.
- The chain links of chains 6 and 7 still cross the delineator. A stitching that keeps them out would have to leave
  those chains shorter than the others.
