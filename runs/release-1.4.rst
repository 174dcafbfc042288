release-1.4: eight configurations from a clean clone, under the release bars
============================================================================

Release 1.4 is commit 7537fc8, named by its commit only. It adds revision D, revision C's function laid out anew
on revision A's floorplan with 23 spare-cell groups and the stepping number in eight tie cells, and revision D1,
ECO 4 made in metal alone on revision D's routed database (BURST_STATUS bit 13 and ID 0x47544302). It also gives
revision C its new layout (the scan-enable fix of signoff-revc-2, 164 cells changed instead of 176), Liberty views
of func and shift at ss, tt and ff for every configuration with a hand-off, each read back, the directed cases of the model
differences, and the stop that names PDK_ROOT or FLOW_HOME when either is unset.

A fresh clone of commit 7537fc8, beside the locked limits, ran ``make signoff`` from an empty build folder with an
empty home folder and only PATH, PDK_ROOT, PDK, FLOW_HOME and PYTHON_EXE set. It built and checked revision A,
ECO 1, revision B, revision C, the compact and the derivative as release 1.3 did, with the shift views added. It
then laid out revision D, proved it equal to its RTL, ran its floorplan, scan, reset X and spare checks with their
bad inputs, wrote and read back its views, and compared its abstract and clock insertion with revision C's. It ran
the bench of ECO 4 with its two bad inputs, the model-difference cases on revisions B, C and D, the lock-step of
revisions C and D, and the metal-change check on a copy of revision D. It made revision D1 in metal, proved it
equal with its name map, ran its equivalence, frozen and li1 bad inputs, wrote its views and ran the lock-step of
revisions D and D1. It ended with ``make release-signoff``. The command ended with exit status 0 after
12,752 s, and the checkout stayed clean.

::

    equivalence: PASS, proved equal in 4 s                               (revision D)
    spare check passed; 368 spare cells in 23 groups of 16, as planned   (3 bad inputs failed as expected)
    abstract equal to revision C's in 2950 lines; 771 pin antenna figures differ
    clock paths ss_100C_1v60: largest difference 0.517 ns, over 0.1 ns  (revision D against C, as stated)
    revd1_bad_base: the bench failed as expected; revd1_bad_edge: the bench failed as expected
    model-differences: every case gives its stated outcome
    lockstep-revd: revisions C and D equal in every run
    metal check: equivalence PASS with ID 0x47544300 in 13 s; frozen 11 of 11; li1 1 new mcon via, 0 li1 wires
    edits: 11 spares used, 30 nets changed, 0 cut shapes on via3 to met5             (revision D1)
    func_ss_100C_1v60 wns_ns 0.504, func_ff_n40C_1v95 hold_ns 0.125                  (revision D1, routed)
    frozen failed as expected on spare_moved; frozen failed as expected on met4_moved
    lockstep-revd1: every difference is a read that ECO 4 changes
    SIGNOFF PASS gtc_deframer: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gtc_deframer-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS gtc_deframer-revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS gtc_deframer_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gtc_deframer_lp: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS gtc_deframer-revc: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS gtc_deframer-revd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gtc_deframer-revd1: 31 passed; not applicable: rebuilt, levels, faults

Verdicts
--------

=================== ======= ============= ================================== =========
Run                 Commit  Configuration Verdict                            Wall time
=================== ======= ============= ================================== =========
release-1.4-a       7537fc8 revision A    SIGNOFF PASS, 30 checks, --release 902 s
release-1.4-eco1    7537fc8 ECO 1         SIGNOFF PASS, 31 checks, --release 1,005 s
release-1.4-revb    7537fc8 revision B    SIGNOFF PASS, 31 checks, --release 903 s
release-1.4-compact 7537fc8 compact       SIGNOFF PASS, 30 checks, --release 633 s
release-1.4-lp      7537fc8 derivative    SIGNOFF PASS, 31 checks, --release 811 s
release-1.4-revc    7537fc8 revision C    SIGNOFF PASS, 31 checks, --release 787 s
release-1.4-revd    7537fc8 revision D    SIGNOFF PASS, 30 checks, --release 742 s
release-1.4-revd1   7537fc8 revision D1   SIGNOFF PASS, 31 checks, --release 727 s
=================== ======= ============= ================================== =========

The wall times are the gaps between the report files' times, one after the other, from the start of
``make release-signoff`` at 06:18:12. The builds and the project's own checks took 6,242 s of the total. For the
first 3,800 s or so the run was held to 8 of the 15 cores, because a probe of the same checks and CI (ci-14) ran
on the other seven. From then on it had all 15 cores, and nothing else of weight ran. Sign-off's record check
passed in every run, so every configuration's figures lay within its record.

Main figures
------------

============= ================= ============= ========= ========= ============= ==================== ====================== ======================
Configuration Synthesized cells Cells changed Setup, ss Hold, ff  IR drop, VGND Power (workload, tt) Mutants, all / control Line / branch coverage
============= ================= ============= ========= ========= ============= ==================== ====================== ======================
revision A    20,045            \-            +0.547 ns +0.104 ns 0.022%        49.32 mW             29/30, 20/20           99.8 / 98.9%
ECO 1         20,242            140           +0.199 ns +0.104 ns 0.022%        49.43 mW             29/30, 20/20           99.8 / 99.0%
revision B    20,478            11            +0.199 ns +0.104 ns 0.022%        49.44 mW             29/30, 20/20           99.8 / 99.0%
compact       20,045            \-            +0.301 ns +0.109 ns 0.022%        49.40 mW             29/30, 20/20           99.8 / 98.9%
derivative    20,044            \-            +0.444 ns +0.125 ns 0.021%        33.58 mW             29/30, 19/20           99.8 / 98.7%
revision C    20,500            164           +0.236 ns +0.104 ns 0.022%        49.64 mW             29/30, 20/20           99.8 / 99.0%
revision D    20,376            \-            +0.505 ns +0.125 ns 0.022%        51.02 mW             29/30, 20/20           99.8 / 99.0%
revision D1   20,301            0             +0.504 ns +0.125 ns 0.022%        51.03 mW             29/30, 20/20           99.8 / 99.0%
============= ================= ============= ========= ========= ============= ==================== ====================== ======================

Setup is at ss_100C_1v60 in func, hold at ff_n40C_1v95. Revision C's setup is now 37 ps above revision B's, and
revision D1's is 0.1 ps under revision D's. Revision D1's synthesized cells are those of its own synthesis of the
ECO 4 RTL, against which sign-off proves the layout's netlist; its layout keeps revision D's cells. Power figures
are estimates on the SRAMs' typical-only views.

Rebuilt byte for byte
---------------------

The final DEF, GDS and netlist of revision A, ECO 1, revision B, the compact and the derivative equal release
1.3's (the clean clone of commit 08432e3) byte for byte, compared with ``cmp``. Revision C's three files differ
from release 1.3's, as signoff-revc-2 leaves them, and equal the development build from which signoff-revc-2 was
made. Revision D's three files, and revision D1's and the metal check's DEF and netlist, equal the development build
from which signoff-revd-1, signoff-revd1-1 and the metal check's record were made. Revision D1's GDS equals the
copy that its hand-off views took in the development build. The metal check's GDS was not compared, because the
development build no longer holds it.

::

    equal     flow/final/gtc_deframer.def vs release 1.3 (67174091 bytes)
    equal     eco/revb/layout/final/gtc_deframer.gds vs release 1.3 (84398652 bytes)
    equal     lp/final/gtc_deframer.v vs release 1.3 (4468583 bytes)
    DIFFERENT eco/revc/layout/final/gtc_deframer.def vs release 1.3
    equal     eco/revc/layout/final/gtc_deframer.def vs development build (67751446 bytes)
    equal     revd/final/gtc_deframer.gds vs development build (85301114 bytes)
    equal     eco/revd1/layout/final/gtc_deframer.def vs development build (68405682 bytes)

Hand-off views
--------------

The hand-off of every configuration but ECO 1, which is a step towards revision B and has none, now holds Liberty
views of func and shift at ss, tt and ff, each written in a session of its own, with the SPEF of each corner, the
netlist, the GDS and the abstract. Each of the 42 views was read back against flat timing, and every port lay within
0.020 ns. On revision C's new layout the worst difference
was 9.2 ps, and its abstract equals revision B's in 2,950 lines with no pin antenna figure different.

First attempt
-------------

A first clean clone, of commit 0a5be04, stopped after 3,834 s at revision D's final stage with "revision D's
layout is missing: make revd-layout first". The stop for a missing revision D layout in eco/revd1.mk, meant for
revision D1's targets, was also read by revision D's own flow and overrode its final-stage rule, so a build that
had no revision D layout yet could never make one. Development builds had made revision D's layout before the stop
was written. Commit 7537fc8 defines the stop only outside revision D's flow. To find any further fault of the same
kind early, the remaining revision D and D1 steps of ``make signoff`` were run once in the first clone after the
fix (2,260 s, all passed), beside the clean run of 7537fc8 that this record gives.

CI
--

CI ran on a clean clone of commit 7537fc8 as CI runs it, held to 7 of the 15 cores beside the release build:
29 steps passed, 0 failed, in 1,090 s (1,095 s with the package install), against the aim of 1,200 s (run ci-14).
The steps for revisions D and D1 were their lock, design and bench checks (50 s and 53 s), ``make lockstep-revd``
(154 s) and its bad input (95 s), and ``make lockstep-revd1`` (240 s) and its bad input (2 s).
CI on commit 3e50f02, which adds this record and changes documents only, passed 29 of 29 steps in 667 s with
all 15 cores and nothing else running (run ci-15).

After the release
-----------------

Commits after 7537fc8 change documents and run records only: this record, the README, the integration notes'
figures for revision C's views from this build, and the corrections of the revision C, D and D1 documents against
their runs. No RTL, constraint, script or configuration changed.

Not run
-------

- Normal (non-release) whole runs of the eight configurations on this build. The ``--record`` runs signoff-revc-2,
  signoff-revd-1 and signoff-revd1-1 were made on the development build, whose layouts this build equals.
- The Liberty and constraint bad inputs of the hand-off ran on revision A's views only. The abstract bad inputs ran
  on revisions C and D and the derivative. The other views were read back but given no bad input.
- The lock-step comparisons ran on RTL only; revision D's and D1's netlists ran only sign-off's own netlist
  simulations.
- Sign-off's frozen layers do not hold li1 on revision D1 (signoff/pending, row revd1_frozen_li1); ``make
  revd1-li1-check`` stands in and passed.
