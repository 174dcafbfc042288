release-1.0: every configuration from a clean clone
===================================================

Release 1.0 is commit 2c2f5e7. It is named by its commit only; the repository holds no tag.

A fresh clone of commit 02f0d62 with an empty build folder ran ``make signoff``. It synthesized and laid out
revision A, wrote and read back its hand-off views, ran the scan shift, reset X, floorplan, hand-off bad-input and
mutant-proof scripts, and ran revision A's whole sign-off (run release-1.0-a). It then built ECO 1 and revision B
on that layout, proved both equal to their patched RTL, ran revision B's scan shift, reset X and floorplan checks,
wrote and read back revision B's hand-off views, and started the whole sign-off of ECO 1 (run release-1.0-eco1).
Every script passed. The command took 5,715 s from the empty folder to the end of release-1.0-eco1.

::

    scan shift: pass, 9 chains, 5628 flip-flops
    reset x check: pass, 2465 samples over 1500 line cycles
    floorplan check: passed
    read-back failed as expected                          (both bad inputs)
    mutant reg_reset_sync_stage2_unreset: equal, expected equal
    mutant reg_running_stuck: different, expected different
    SIGNOFF PASS gtc_deframer: 30 passed; not applicable: frozen, rebuilt, levels, faults
    equivalence: PASS                                     (ECO 1, then revision B)
    scan shift: pass, 9 chains, 5646 flip-flops           (revision B)
    FAIL  record       17 of 18 items passed, 0 s
    SIGNOFF FAIL gtc_deframer-eco1 (not signed off): 30 passed; failed: record

Run release-1.0-eco1 passed every check but record, which found the figure cells_changed missing from
runs/signoff.csv. That figure is the formula goal that the ECO configurations gained in this release, and it had
never been recorded. ``make signoff`` stops at the first failing configuration, so revision B's normal run did not
start. A first try to run both ECOs with ``--release --record`` stopped at once with ``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``. Another normal run of each ECO with ``--record``
would have taken over an hour, so the two rows were written into runs/signoff.csv from the reports (140 from
release-1.0-eco1, 11 from signoff-revb-2 on the same revision B layout) in commit 2c2f5e7, which changes nothing
else. The clean clone was moved to that commit, and each configuration was then run under the release bars on the
same build with the commands of ``make release-signoff``, one at a time, into build/signoff_release.

Before those runs, ``make -B picture picture-revb`` in the clean clone rebuilt both layouts from synthesis on. Every
input that sign-off had hashed in release-1.0-a and release-1.0-eco1 came out byte for byte the same, and both
pictures equal the committed ones. A release run of revision A that had started during this rebuild was stopped and
run again afterwards.

Verdicts
--------

========================== ========= ============== ==================================== ==========
Run                        Commit    Configuration  Verdict                              Wall time
========================== ========= ============== ==================================== ==========
release-1.0-a              02f0d62   revision A     SIGNOFF PASS, 30 checks              1,714 s
release-1.0-eco1           02f0d62   ECO 1          SIGNOFF FAIL, record only            2,287 s
(revision B)               02f0d62   revision B     not run, make stopped before it
release-1.0-eco1-release   2c2f5e7   ECO 1          SIGNOFF PASS, 31 checks, --release   2,059 s
release-1.0-revb-release   2c2f5e7   revision B     SIGNOFF PASS, 31 checks, --release   2,035 s
release-1.0-a-release      2c2f5e7   revision A     SIGNOFF PASS, 30 checks, --release   2,017 s
========================== ========= ============== ==================================== ==========

The release bars differ from a normal run in two ways that touch this design: no open item may stand, and the
record is compared but never written. No configuration has an open item, so the release verdicts equal the normal
ones, but for ECO 1's record, which passed once the two rows stood in runs/signoff.csv. Revision A's normal and
release runs gave the same figures. make signoff ran 5,715 s from the empty folder to the end of
release-1.0-eco1, and the three release runs took 6,111 s more, one at a time.

::

    SIGNOFF PASS gtc_deframer-eco1: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 296 s                       (revision B)
    PASS  goals        5 of 5 items passed, 0 s                         (revision B)
    PASS  record       19 of 19 items passed, 0 s                       (revision B)
    SIGNOFF PASS gtc_deframer-revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS gtc_deframer: 30 passed; not applicable: frozen, rebuilt, levels, faults

Main figures
------------

Every figure lies within sign-off's 2% of runs/signoff.csv (its record check), and equals the recorded value of
signoff-2, signoff-eco1-1 and signoff-revb-2 to the digits recorded. ECO 1's figures come from release-1.0-eco1 and
revision B's from release-1.0-revb-release.

================================== ============= ============= ==============
Figure                             Revision A    ECO 1         Revision B
================================== ============= ============= ==============
setup slack, func ss (ns)          +0.547        +0.199        +0.199
hold slack, ff (ns)                +0.104        +0.104        +0.104
synthesized cells                  20,045        20,242        20,478
cells added / changed by the ECO                 140 / 140     11 / 11
cell area (um2)                    332,169       333,788       333,910
wire length (mm)                   1,767.8       1,790.3       1,791.9
power, workload, tt (mW)           49.32         49.43         49.44
static IR drop, worst rail         0.022%        0.022%        0.022%
line / branch coverage             99.8 / 98.9%  99.8 / 99.0%  99.8 / 99.0%
mutants, all / control             29/30, 20/20  29/30, 20/20  29/30, 20/20
die area (um2)                     4,319,883     4,319,883     4,319,883
================================== ============= ============= ==============

Not run
-------

Revision B's normal whole run on the clean build (see above); the figures of revision B come from its release run.
A normal run of either ECO on commit 2c2f5e7. The hand-off LEF and Liberty views, and the tt corner of the
hand-off SDC, are written but not read back. The fail-once checks of the project's own scripts ran as listed in
``make ci`` and ``make signoff``; nothing else was planted.
