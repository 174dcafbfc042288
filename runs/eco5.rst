ECO 5: PLOAMu queue slots taken at the first byte
=================================================

Revision A, ECO 1 and revisions B, C, D and D1 carried rtl/ploam_queue.v, which holds one PLOAMu message besides the
one being delivered. The repair of the compact and the derivative needs a fourth message buffer (286 cells in unit
synthesis), which the 200-cell ECOs and the metal-only steppings cannot take. That count holds only while the drop
is decided at the CRC byte: with three slots, a message that takes its slot at its first byte needs one more
flip-flop. ECO 5 does that in ECO 1 and revisions B and C, on revision A's layout after ECO 1. Revision D1 could
not take it in metal (below), and revisions A and D keep the old queue.

Decision point
--------------

The first RTL judged a slot free also when the delivered message's slot was released in the same cycle. The
release follows ploam_ready, which arrives 7.0 ns into the cycle. On ECO 1's routed layout the path from
ploam_ready to the release ends at 12.20 ns (slack +1.50 ns at count[1], ss), and the acceptance and the lane 1
write decodes add about 3 ns before the byte clock gates, whose required time is 14.76 ns, so that path would miss
setup by about 1.2 ns. The RTL now judges the slot from the count at the start of the cycle, and a release serves
bytes from the next cycle on. The testbench's first version followed the first rule and failed its phase "slot
freed in cycle 0 of message 4" on the second RTL (message 4 dropped where it expected it kept). The rule, the bench
phases (release at -1, 0, 1 and 5 cycles from message 4's first byte) and the model were changed to match.

Revision A's netlist
--------------------

eco/eco5_edits.tcl runs in a layout session of its own on ECO 1's final database (build/eco/eco1_base). With both
ECOs in one session, the shared repair of the new cells gave ECO 1's delineator path +0.138 ns (ECO 1 alone
+0.199 ns on the same start, 8 threads).

Three rounds were made:

========================= =============================================== ======================================
Round                     Result                                          Fix
========================= =============================================== ======================================
1                         proof did not end in 10 minutes                 the drop event (and3 _29294_) took
                                                                          pm_commit & count == 2 from the count
                                                                          bits; both bits now take ~accepted
2                         sign-off: frozen placement failed on the        the old count test stays and drives
                          removed count test (_16617_); slew 0.522 ns at  nothing; eco5_lane1_full is a31o_2,
                          eco5_lane1_valid/A_N from the a31o_1            kept at that size by repair
3                         see below
========================= =============================================== ======================================

Round 3 adds the refused flip-flop, eight gates and nine repair buffers (18 cells), moves the loads of pm_valid[1]
and pm_valid[0], the acceptance gate's count input, the drop event's two count inputs and five pm_commit inputs of
the crc_ok writes, and routes 40 nets again. ``make eco1-equivalence`` proved the netlist equal to the patched RTL
in 7 s. Routed timing (OpenRCX, func):

================ =================== ====================
Configuration    ss setup / hold     ff setup / hold
================ =================== ====================
ECO 1 alone      +0.199 / +0.484 ns  +1.793 / +0.104 ns
ECO 1 and ECO 5  +0.197 / +0.484 ns  +1.793 / +0.104 ns
================ =================== ====================

Revision D1
-----------

eco/eco5_metal_edits.tcl maps ECO 5 onto spares of revision D, beside ECO 4's edits in one metal change. A first run
of the script on 4 threads, before commit 09caf0c and with the layout kept for a partial sign-off, took 14 spares,
all of spare_ploam_queue_0 but its delay cell and second flip-flop, and gave:

- router, antenna and spliced-wiring violations 0, after net11519 and net1496 were routed again on met1 and met2;
- its netlist proved equal to the patched RTL in 5 s, and sign-off's equiv group passed on the layout;
- setup +0.504 ns at ss and hold +0.127 ns at ff, cells_changed 0, 65 nets rerouted (sign-off, --only
  timing,layout,frozen,goals);
- electrical failed on 35 pins of eight nets, and frozen failed on net1496, which lost a via3 and met4 contact when it
  was routed again.

================================ ============ ==================================================
Net                              Slew at ss   Driver
================================ ============ ==================================================
_04306_ (lane 1 first byte)      1.049 ns     or2_0 of revision D, with a branch to the group
_04274_ (not accepted)           0.886 ns     inv_1 of revision D
eco5_lane0_valid                 0.882 ns     spare and2_1 to five decode inputs
_04298_ (lane1_moves)            0.843 ns     nor2_1 of revision D
eco5_accept_ok                   0.645 ns     spare nor2_1
eco5_lane1_full                  0.579 ns     spare mux2_1
eco5_full                        0.547 ns     spare inv_1, 190 um of route for a 25 um link
net11519 (count[1] tap)          0.546 ns     buf_2 of revision D
================================ ============ ==================================================

``make revd1 REVD1_EDITS="eco/eco4_edits.tcl eco/eco5_metal_edits.tcl"`` at commit 93b93ed, on the flow's 8
threads, took the same 25 spares (67 nets changed) and stopped on 9 nets over 0.5 ns in the flow's own extraction,
which reads a few percent high (worst 1.118 ns on _04306_), with setup +0.520 ns and hold +0.128 ns.

The group lies 60 to 100 um from the decode gates and count registers that ECO 5 taps. Each of these nets needs a
buffer beside its driver; the group's buf_4 is taken, and the nearest free spares are its delay cell, 65 um away,
and spare_reassembly_output_queue_0, 190 um away. Revision D1 therefore stays ECO 4 alone, and its rebuilt layout
has the same changes, names and routed timing as before (+0.504 / +0.125 ns). The same run showed that a branch on
a net whose name holds / or [ (u_ploam_queue/count[0]) makes eco/metal_route.tcl count the branch's faults against
its own kept wiring as violations; ECO 4 has no such net, and the script was not changed.

Bench and checks
----------------

On the patched sources of ECO 1 (``make eco1-bench``) all twelve runs pass, and run ploam_backlog prints for its new
phases::

    run ploam_backlog: PLOAMu queue decision at first_byte
    run ploam_backlog: phase slot freed in cycle -1 of message 4, 4 PLOAMu messages taken, message 4 kept
    run ploam_backlog: phase slot freed in cycle 0 of message 4, 3 PLOAMu messages taken, message 4 dropped

Sign-off's bench passed on the compact and the derivative with the new phases (``--only lock,design,bench``), and
failed run ploam_backlog only on revision A, as listed. Told the wrong rule, the phases fail: ECO 1's bench with
``+ploam_decision=crc_byte`` ends with 12 mismatches (message 4 dropped where it expects it kept), and the compact's
RTL (the lock-step build of ``make lockstep``) with ``first_byte`` keeps message 4 in all four phases and fails. ``make model-test`` passes in
the main tree (21 tests) and in the patched copies. Also run on this work: ``make revb-equivalence``,
``revc-equivalence``, ``eco-equivalence-bad``, ``revc-equivalence-bad``, ``revb-checks``, ``revc-checks``,
``handoff-revb``, ``handoff-revc`` (read back within 9.2 ps), ``revc-abstract-check``, ``revc-abstract-bad``,
``lockstep-revc``, ``lockstep-revc-bad``, ``model-differences``, ``model-differences-bad``, ``lockstep-revd`` (revision
C before ECO 5 against revision D), ``lockstep-revd-bad``, ``lockstep-revd1``, ``lockstep-revd1-bad`` and
``revd1-bench-bad``, all passing; ``revd-bench`` and ``revd1-bench`` fail run ploam_backlog alone, as listed.

The first lockstep-revd1 found PLOAMu differences: revision D1's source copy still held ECO 5's RTL after its patch
was taken out of the list, because a copy followed its patches' dates alone. Copies now also follow a key of their
patch list and checksums (commit 93b93ed), and the comparison then passed.

Sign-off
--------

========================= ============ ============================ ============== ==================================
Run                       Commit       Setup ss / hold ff           Cells changed  Verdict
========================= ============ ============================ ============== ==================================
signoff-eco1-4            b0f91e7      +0.197 / +0.104 ns           158            PASS, 30 checks
signoff-revb-4            09caf0c      +0.197 / +0.104 ns           11             PASS, 30 checks
signoff-revc-4            09caf0c      +0.235 / +0.104 ns           163            PASS, 30 checks
signoff-revd1-3           93b93ed      +0.504 / +0.125 ns           0              OPEN: ploam_backlog, as listed
signoff-4 (revision A)    93b93ed      +0.547 / +0.104 ns                          OPEN: ploam_backlog, as listed
signoff-revd-4            93b93ed      +0.505 / +0.125 ns                          OPEN: ploam_backlog, as listed
signoff-compact-3         bdb456d      +0.273 / +0.124 ns                          PASS, 29 checks
signoff-lp-3              bdb456d      +0.431 / +0.126 ns                          PASS, 30 checks, 34.49 mW
========================= ============ ============================ ============== ==================================

Lines from the reports. The failed sign-off of round 2::

    FAIL  electrical   17 of 19 items passed, 139 s
            fail slew/func/ss_100C_1v60: 3 pins over; worst eco5_lane1_valid/A_N 0.5218 ns (at most 0.5), ...
    FAIL  frozen       6 of 7 items passed, 208 s
            fail placement: 1 changes: _16617_ (removed)

The sign-offs above::

    SIGNOFF PASS gtc_deframer-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS gtc_deframer-revb: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS gtc_deframer-revc: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN gtc_deframer-revd1 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; ...

CI runs ci-19 and ci-20 passed 30 of 30 steps on clean clones of 09caf0c (1,362 s) and 93b93ed (1,330 s).

Not run or open
---------------

- The model is not run in lock-step with the RTL for the first-byte rule; its model tests and the bench phases are
  the checks, and the model still commits a message about 6 cycles before the RTL.
- A release in the cycle of message 4's CRC byte, and a message that starts in the cycle in which another commits,
  are not bench cases; the second needs grants that the bench cannot make, and a model test covers it.
- Revision D1 keeps the old queue (above).
