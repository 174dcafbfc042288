ECO 4 layout: revision D1 in metal
==================================

ECO 4 is made by ``make revd1`` on revision D's signed-off database (signoff-revd-1): eco/eco4_edits.tcl finds its
anchors by query and takes the nearest free spare of each kind, eco/metal.tcl applies the edits, and the changed
nets are routed on met1 to met3 in a session that holds every other net as special wiring (eco/metal_route.tcl),
then spliced into the DEF (eco/metal_def.py) and checked (eco/metal_finish.tcl). No cell is added, removed, moved or
resized, fill included.

Spares used
-----------

=========================================== ==================================== ==================================
Role                                        Spare                                Distance
=========================================== ==================================== ==================================
burst_status[13] (name map in names.map)    spare_reg_file_2_flop_b              37.5 um from burst_status[12]
NAND of lb_offset[6:5], of lb_offset[4:3]   spare_reg_file_2_nand_b, _nand_a     6.4 and 11.4 um from the flip-flop
AND of lb_valid and lb_offset[7]            spare_reg_file_2_and                 4.1 um
early delimiter, low / high                 spare_reg_file_2_oai, _inv_b         9.3 and 7.8 um
next state, low / high                      spare_reg_file_2_aoi, _inv_a         8.9 and 12.8 um
buffer of bit 13 to the read multiplexer    spare_reg_file_2_buf                 3.9 um
read multiplexer of bit 13                  spare_reg_file_1_mux                 45.5 um from the decode's gate
copy of the BURST_STATUS decode             spare_reg_file_1_and                 8.3 um from the multiplexer
ID bit 0 to LO, bit 1 to HI                 u_reg_file/u_metal_id/u_bit0, u_bit1
=========================================== ==================================== ==================================

Eleven spares and the two ID cells are used, and 30 nets change their connections (the net lines of
changes.tsv): 12 taps that keep their wiring and gain a branch (five lb_offset copies, lb_valid, the clear, the
reset, the decode's two inputs, the flip-flop's scan output and the old read value), ten new nets, two spare tie nets
and the flip-flop's two tie nets that give up pins, and four nets of the ID bits. Sign-off's frozen group reports 28
nets rerouted, the nets whose wiring differs between revision D's and revision D1's final DEF. A comparison of the
two DEFs gives the same split: 20 existing nets change their connections, 18 of them also their wiring, and 10 nets
are new. The two left out are _08378_ and _08415_, the ID tie nets that give up their only pin (u_bit0/LO and
u_bit1/HI) and had no wiring to change. The lb_offset taps (net1387 to net1391) carry met4 in revision D; their
met4 and via3 stay as they were (0 shapes cut on via3 to met5). The reset buffer net net8656, tapped for the
flip-flop's RESET_B, faulted after the first splice and was routed anew without its kept wiring, on met1 to met3; it
had no wiring on via3 to met5.

Runs
----

The first rounds on revision D's layout failed and each was fixed in the scripts:

* the finishing session stopped in extraction on the open faulty nets before the faults round could route them
  again; it now leaves the timing to that round;
* a met1 piece added from the branch to a moved via's centre overlapped the branch's own segment (a self-overlap
  that the router's check counts); the piece now starts at the branch point nearest the centre;
* the read multiplexer near rf_rdata[13] put a 1.26 ns slew on the decode net, then 0.589 ns with the multiplexer
  near the decode's and2_0 gate; the decode is now copied by a spare AND2 beside the multiplexer, from the gate's
  two inputs.

Slew of the changed nets (eco/metal_finish.tcl, the flow's extraction, which reads a few percent high), limit
0.5 ns:

========================== ======== ================================================ ========
Net                        Slew     Net                                              Slew
========================== ======== ================================================ ========
net1387 (lb_offset tap)    0.323 ns net1348 (lb_valid tap)                           0.306 ns
net1388 (lb_offset tap)    0.323 ns net13652 (clear tap)                             0.280 ns
net1389 (lb_offset tap)    0.342 ns net8656 (reset tap)                              0.258 ns
net1390 (lb_offset tap)    0.311 ns _08297_ (decode input)                           0.424 ns
net1391 (lb_offset tap)    0.280 ns _08335_ (decode input)                           0.260 ns
eco4_read13                0.353 ns net12126 (old read value)                        0.106 ns
\                                   spare_reg_file_2_flop_b_scan_q (scan output tap)  0.202 ns
========================== ======== ================================================ ========

The scan output tap's slew is the finishing session's line for that net (worst pin spare_reg_file_2_flop_a/SCD, 4
pins). It was left out of this table when the record was first written.

The old read value of bit 13 (net12126) gave up rf_rdata[13]'s D pin to the multiplexer. Its stub to that pin was
cut (13 of its 17 shapes, none on via3 to met5) and its branch to the multiplexer's A0 starts on a kept met2 segment,
so the insertion costs nothing on met4. On the stand-in layout used before revision D existed, the same net ran on
met4 and came back with an antenna on the multiplexer's input. Routed again on met1 and met2 it left a notch beside
a via3, and routed anew it lost two via3 cuts and a met4 segment; revision D's layout does not hit that case.

Routed timing of the flow (``flow/routed_timing.tcl``, the extraction that sign-off uses):

================================ =========== ===========
Figure                           revision D  revision D1
================================ =========== ===========
setup, func, ss_100C_1v60        +0.505 ns   +0.504 ns
setup, shift, ss_100C_1v60       +9.000 ns   +9.000 ns
hold, func, ff_n40C_1v95         +0.125 ns   +0.125 ns
hold, shift, ff_n40C_1v95        +0.125 ns   +0.125 ns
================================ =========== ===========

Metal change check
------------------

``make revd-metal-check`` makes the same kind of change on a copy of revision D (eco/metal_check.tcl): ID bit 0 moves
to u_bit0's LO pin and spare_reg_file_2_nand_a, 38 um from burst_status[12], takes lb_offset[7] (net1391) and
lb_valid (net1348) by taps. Both taps keep their wiring, and the NAND2's inputs keep the mcon vias that the spare
tie net had on them. The copy proved equal to the RTL with ID 0x47544300 in 15 s, and sign-off's frozen group passed
against revision D's final DEF (build/eco/revd1/metal_check/frozen). The li1 check found one new mcon via, on
u_bit0/LO, inside the pin.

Checks and bad inputs
---------------------

=========================== ================================================= ==================================
Target                      Input                                             Result
=========================== ================================================= ==================================
revd-metal-check            the copy, RTL with ID 0x47544300                  equal in 15 s; frozen passes
revd-metal-check-bad        the copy, revision D's RTL (ID 0x47544301)        no verdict in 300 s (miss);
                                                                              later the equiv group fails
revd1-equivalence           revision D1, spare flop named by names.map        equal in 5 s
revd1-equivalence-bad       NAND of lb_offset[4:3] on lb_offset[2]            no verdict in 300 s (miss);
                                                                              later the equiv group fails
revd1-frozen-bad            spare_reg_file_1_and moved by one site            base_layers and placement fail
revd1-frozen-bad            a met4 wire of net1387 moved by one track         layer/met4 fails
revd1-li1-check             revision D1                                       12 new mcon vias, all inside pins
revd1-li1-check-bad         an mcon via of eco4_early moved off its pin       fails on that via
=========================== ================================================= ==================================

The two bad proofs reach the planted fault but no trace. On the wrong offset bit the prover named
spare_reg_file_2_nand_a as the cell to mend ("may have to be fed by u_burst_parser/lb_offset[3] in place of
u_burst_parser/lb_offset[2]") and ended INCONCLUSIVE after 257 s with "no run was found that reaches a case in which
the designs part". The moved ID bit ended the same way after 291 s with u_bit0 named ("should be 1"), and again after
3,594 s on eight threads with the hour's budget of the equivalence proofs. Both differences show only through a
register read across the register bridge, which no search reached. The two targets stay in as failing checks, on
the five-minute budget of the other bad proofs.

Later (same run, commit 75c563f): the two bad-input targets were changed to run their bad inputs through sign-off's
equiv group instead of the proof from reset, and both fail there as required (Equivalence and bad inputs, below).
They no longer stand as failing checks.

Masks
-----

Sign-off's frozen group against revision D's final DEF passes with base_layers, placement, clock_tree, ports, pins,
pin_order and outline kept and via3, met4, via4 and met5 unchanged. With li1 in the layers it fails: each new mcon
via's li1 pad counts as an li1 change (14 changes on the first run), although the pad is the cut's own 0.17 um square
and lies inside the cell's li1 pin. li1 is therefore left out of the configuration's layers, the item is listed in
signoff/pending, and ``make revd1-li1-check`` (eco/li1_check.tcl) holds it: 12 new mcon vias, each pad inside a cell pin, no li1 wire
added. The masks that change are mcon, met1, via, met2, via2 and met3.

The 14 are two more than the 12 new vias. Comparing the mcon vias (L1M1_PR) of the two final DEFs gives 12 new ones,
one in each of the ten new nets and in _08377_ and _08416_ (ID bits 0 and 1), and 4 removed: the old vias of
_08377_ and _08416_ on the tie pins that the two bits left, and the vias on the tie-cell outputs of net12200 and
net12331, the spare flip-flop's D and RESET_B tie nets, which lost their only load and all their wiring. So 14 nets
gain or lose an mcon via, and the two beyond the 12 are net12200 and net12331. On the metal check sign-off counted
1, where the DEF has one via moved on _08377_, which fits a count by net. Sign-off's line names only five of the 14
(all nets with a new via), so the other nine are taken from the DEF comparison, not from sign-off. The li1 check
compares via places only, so it checks the 12 new pads and not the 4 removed ones.

Not run or weak
---------------

The bad inputs of revd-metal-check and revd1 give no proof of difference (above), so neither equivalence check has
been seen to fail on its own bad input, and a fault of the same depth could pass them unseen. Sign-off's whole run of
gtc_deframer_revd1.toml is recorded apart (runs/signoff-revd1-1.rst).

Later (same run, commit 75c563f): sign-off's equiv group fails on both bad inputs (below), so the equiv group has
been seen to fail on each. The proof from reset of ``make revd1-equivalence`` and of the metal check still has not.

The li1 check samples nine points of each pad against the pin's rectangles; a gap narrower than the pad between two
rectangles of one pin would pass it. The decode copy is a rule for an AND2 driver only; another gate stops the
script. The timing in the finishing session is multi-corner and only the routed timing and sign-off are quoted.

Equivalence and bad inputs
--------------------------

``make revd1-equivalence`` proved the netlist, with spare_reg_file_2_flop_b renamed after burst_status[13] by
names.map, equal to revision D1's RTL in 4 to 5 s, and sign-off's equiv group passed on the layout (22 s).
``make revd-metal-check`` proved the copy with ID bit 0 on LO equal to the RTL with ID 0x47544300 in 15 s, its equiv
group passed against that RTL's synthesis, its frozen group passed against revision D and its li1 step found one new
mcon pad inside u_bit0's LO pin.

The proof from reset found no trace for either bad input: the metal check's moved ID bit against revision D's own
RTL ended without a verdict after 291 s and again after 3,594 s with the hour's budget, and the NAND of
lb_offset[4:3] on bit 2 after 257 s. Both changes show only in a register read, which reaches the register file
through the register bridge's handshake after the memories' initialization sweep, deeper than the search went. So
the bad inputs run through sign-off's equiv group, which compares each register's next state:

::

    revd-metal-check-bad:  fail registers: 1 of 5679 registers' next states differ from the synthesised netlist:
                           u_reg_file.rf_rdata[0]
    revd1-equivalence-bad: fail registers: 1 of 5679 registers' next states differ from the synthesised netlist:
                           u_reg_file.rf_rdata[13]

The second moves the NAND's bit-3 pin to a copy of lb_offset[6] in the final DEF
(tests/cases/eco4_layout/wrong_net_def.awk). The proof from reset is therefore not seen to fail on a bad input of
this kind. ``make revd1-frozen-bad`` failed as required on a used spare moved by one site (base_layers and
placement) and on a met4 wire of net1387 moved by one track (layer met4).

Hand-off views
--------------

``make revd1-handoff`` wrote and read back revision D1's views: every mode and corner within the 20 ps model
tolerance (worst +9.3 ps at ss, at grant_data[0]), setup +0.5046 ns and hold +0.489 ns at ss through the hand-off
netlist, SPEF and constraints. The read-back prints the setup as 0.505. Sign-off gives 0.50448 ns and the flow's
routed timing +0.504 ns (above), so the three agree within 0.2 ps. Its abstract holds the same lines as revision
D's, the pin antenna figures included, but lists the supply pins first; it reads back against revision D's layout
(348 pins, 470 shapes, the keep-out free).
