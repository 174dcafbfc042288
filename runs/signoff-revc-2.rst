signoff-revc-2: revision C after the scan-enable fix
=====================================================

Revision C was laid out again with ECO 3's flip-flops on their leaf neighbours' scan enable and the delineator
path's first buffer at drive 4 (runs/revc-layout.rst, layout revc-layout-8), and signed off with
``signoff run signoff/gtc_deframer_revc.toml --record`` on commit 4399385 (scripts) with the build of that
layout. The verdict was SIGNOFF PASS, 30 checks passed (rebuilt, levels and faults not applicable, record written),
in 1,048 s.

::

    figures: ... synth_cells=20500 ... power_mw=49.636 period_ns=12.86 setup_slack_ns=0.23625
             hold_slack_ns=0.10408 ... cells_changed=164
    SIGNOFF PASS gtc_deframer-revc: 30 passed; not applicable: rebuilt, levels, faults, record

============================ ================== ==================
Figure                       signoff-revc-1     signoff-revc-2
============================ ================== ==================
setup, func, ss_100C_1v60    +0.187 ns          +0.236 ns
hold, ff_n40C_1v95           +0.104 ns          +0.104 ns
cells changed by ECO 3       176                164 (163 added, 1 resized)
power (workload, tt)         49.64 mW           49.64 mW
wire length                  1,815,910 um       1,811,430 um
============================ ================== ==================

Setup now clears revision B's +0.199 ns by 37 ps, so the pending row for revision C's setup is removed. The
frozen, equivalence and cell-count checks passed as before. Not remade for this layout: the hand-off views of
handoff-revc-1 (they are rebuilt by ``make handoff-revc`` in the release), revc-equivalence-bad, the placement
picture doc/placement_revc.png and the lock-step, which runs on the RTL and is unchanged.

Later (commit 322b79c): doc/placement_revc.png and doc/layout_revc.png were made again from this layout
(revc-layout-8). No run record covers the hand-off views or revc-equivalence-bad on this layout.
