ECO 5 in metal on revision D
============================

Revision D1 carried ECO 4 alone and dropped the third PLOAMu message while ploam_ready was low. The first mapping of
ECO 5 onto revision D's spares (eco/eco5_metal_edits.tcl, run at commit 93b93ed) left eight nets over the 0.5 ns
slew limit at ss. Revision D1 now carries ECO 5 through a second mapping, eco/eco5_revd1_edits.tcl, laid out with
changes to the metal-only flow. All layouts below ran ``make revd1`` or the same steps on the flow's 8 threads, on
revision D's layout as rebuilt for this work, and all slews are the flow's own extraction unless sign-off is named.

Cause
-----

The queue's group (spare_ploam_queue_0) lies between the decode gates (x 2375 to 2395 um) and the count registers
(x 2500 to 2515 um), 60 to 100 um from each. Its logic cells are of drive 1, and met1 to met3 around it are nearly
full. Per 10 by 10 um bin of revision D's routing, met3 holds 125 to 145 um of wire over the group, against about
147 um of tracks, and met1 holds 90 to 160 um. A new net between two cells of the group therefore left the group to
find a free track: in the first routed layout of the second mapping, eco5_full (inverter to three pins 31 um apart)
was 191 um long and eco5_lane1_full (multiplexer to a pin 21 um away) 178 um. The first mapping also hung new
branches on weak gates of revision D (an or2_0, a nor2_1 and an inv_1 beside the decodes), which no wiring could
save.

Attempts
--------

=================== ============================================================ ===================================
Run                 Layout                                                       Nets over 0.5 ns at ss (worst)
=================== ============================================================ ===================================
eco5-revd1-1        the first mapping, rebuilt here                              9 (_04306_, or2_0, 1.118 ns)
eco5-revd1-2        second mapping: the count test, the accepted commit's        9 (eco5_full, a NOR2 for the full
                    inverter, the lane 1 decodes' inverter and slot 1's NAND     test, 0.999 ns; lane 1's mask link
                    rewired, branches only from strong nets, 30% of met1 to      0.879 ns)
                    met3 kept free in the global route
eco5-revd1-3        as 2, with every net that lies wholly around the group       10 (four scan nets of drive-1
                    routed again with the changed nets (134 nets)                flip-flops, 0.55 to 0.70 ns)
eco5-revd1-4        only nets of drive 2 or more routed again; lane 1's valid,   0, but the router's check faulted
                    low, through the next group's buffer; the full test on an    _04273_, net1496 and net9306 after
                    inverter; a spare XOR2 as gate area on the commit net        the splice, and routing them anew
                                                                                 would lose 15 shapes on via3 to met5
eco5-revd1-5        as 4, with the flow's faults mended (below)                  0 (_04273_, and2_4, 0.473 ns)
=================== ============================================================ ===================================

The flow's faults found on the way, and their fixes:

- A branch on a net whose name holds / or [ was counted as a router violation against its own kept wiring
  (u_ploam_queue/count[0]). eco/metal_route.tcl now reads the report's names whole and compares them without escapes,
  and eco/metal_def.py drops the escapes of DEF and of the database alike.
- The cut of stubs to lost pins treated two vias whose pads overlapped as joined. The router does not, so net1496's
  trunk was cut at the link between a met2-to-met3 via and a met1-to-met2 via that only overlapped, and 59 dead ends
  followed. Two vias now join only where they stack.
- eco/metal.tcl kept one segment for a branch and eco/metal_route.tcl tapped another, which left a stub of net9306
  open. eco/metal.tcl now chooses the tap, with the router's preference for segments of at least 2 um, and writes it
  to the change list, which the router takes.
- A branch to the multiplexer tapped the middle of net11519, a piece of met3 that only met4 jogs join to the driver
  and the scan input, and the multiplexer's 0.126 um2 gate faced it alone (antenna ratio 858 against 400). A segment
  that reaches no kept pin below via3 now counts 100 um more in the tap choice, and net11519's branch starts at the
  scan input's piece.
- The detailed router of the metal session did not converge at the group with full guides (one to four shorts). The
  global route now keeps 30% of met1 to met3 free and finishes over its overflow.

Result
------

``make revd1`` at the committed scripts (run eco5-revd1-5) uses 26 spares (11 for ECO 4, 15 for ECO 5) and five
cells of revision D, changes the connections of 68 nets and routes 172. ``make revd1-equivalence`` proved the netlist
equal to the patched RTL in 4 s, and sign-off's equiv group passed on the layout. The partial sign-off before the
whole run gave::

    PASS  electrical   19 of 19 items passed, 68 s
    PASS  frozen       11 of 11 items passed, 82 s
    PASS  routing      6 of 6 items passed, 149 s
    figures: ... setup_slack_ns=0.50381 hold_slack_ns=0.1274 ...

============================ ==================== ====================
Figure                       Revision D1, ECO 4   Revision D1, ECO 4
                             (signoff-revd1-3)    and ECO 5
============================ ==================== ====================
Setup at ss / hold at ff     +0.504 / +0.125 ns   +0.504 / +0.127 ns
Spare cells used             11                   26
Nets rerouted                28                   172
Cells added, moved, resized  0                    0
PLOAMu messages held         1                    2
============================ ==================== ====================

The whole sign-off, run signoff-revd1-4 with ``--record``, gave::

    PASS  bench        16 of 16 items passed, 70 s
    PASS  electrical   19 of 19 items passed, 111 s
    PASS  frozen       11 of 11 items passed, 161 s
    PASS  gatesim      24 of 24 items passed, 168 s
    PASS  mutants      2 of 2 items passed, 258 s
            note: survivor 104 (control): ... u_ploam_queue.count[1] inverted in 'lane1_moves ? count[1] : full'
    PASS  drc          3 of 3 items passed, 914 s
    SIGNOFF PASS gtc_deframer-revd1: 30 passed; not applicable: rebuilt, levels, faults, record

A second ``make revd1`` at commit cc184ae made the DEF and netlist again byte for byte. ``make revd1-equivalence-bad``,
``revd1-frozen-bad`` and ``revd1-li1-check-bad`` failed as they must, ``make revd-metal-check`` passed on the
changed flow and its bad input failed, and ``make revd1-handoff`` wrote revision D1's views again and read them back
within 10.8 ps of flat timing. Survivor 104 is answered in doc/verification.rst (Mutants).

Commit 4d2d0f2 changed eco/metal.tcl and eco/metal_route.tcl (one upper-layer test for three places; the router
takes eco/metal.tcl's tap and stops when none of the kept segments matches it, seen to stop once on a tap moved by
10 nm). ``make revd1`` at 4d2d0f2 made the DEF and netlist again byte for byte, and ``make revd-metal-check`` passed.
``make revd1-change-picture`` at 460bc26 drew doc/layout_revd1_eco5.png from that layout.

Not done
--------

- The scratch layouts eco5-revd1-2 to -4 ran from work-tree states of the scripts that were not committed.
- Sign-off's frozen layers, run again with li1 listed, still count each new mcon via's li1 pad as an li1 change
  (31 now), so li1 stays with ``make revd1-li1-check`` (26 new mcon vias, no li1 wire added).
