release-1.3: six configurations from a clean clone, under the release bars
==========================================================================

Release 1.3 is commit 08432e3, named by its commit only. It adds revision C, ECO 3 on revision B's routed
database, in which the delimiter search serves every word of a grant's window after a retired grant, with its
bench runs, lock-step comparison against revision B, equivalence proof, checks, hand-off views and abstract
comparison. It also corrects the reference model for a window that crosses the frame's end (commit 477b513) and
rebuilds the derivative's mutant 107 proof from committed files (``make lp-mutant-proof`` and its bad input).

A fresh clone of commit 08432e3, beside the locked limits, ran ``make signoff`` from an empty build folder with an
empty home folder. It built and checked revision A, ECO 1 and revision B as release 1.2 did, then laid out
revision C on revision B's routed database, proved it equal to its patched RTL and its bad input different, ran its
scan shift, reset X and floorplan checks, wrote and read back its hand-off views and compared its abstract with
revision B's, then built and checked the compact and the derivative, ran both lock-step comparisons with their bad
inputs, and ended with ``make release-signoff``. The command ended with exit status 0 after 8,621 s, and the
checkout stayed clean.

::

    equivalence: PASS, proved equal in 4 s                              (revision C)
    equivalence: DIFFERENT, proved in 136 s: the designs differ at grant_ready in frame 2076;
        suspect cell eco3_switch_search (sky130_fd_sc_hd__or4_2)        (revision C's bad input)
    scan shift: pass, 9 chains, 5679 flip-flops                         (revision C)
    abstract equal to revision B's in 2950 lines; 0 pin antenna figures differ
    comparison failed as expected                                       (revision C's abstract, moved pin)
    lockstep-revc: every difference is of an expected class
    lockstep-revc bad input: difference reported as expected
    SIGNOFF PASS gtc_deframer: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gtc_deframer-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS gtc_deframer-revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS gtc_deframer_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gtc_deframer_lp: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS gtc_deframer-revc: 31 passed; not applicable: rebuilt, levels, faults

Verdicts
--------

========================== ========= ============== ==================================== ==========
Run                        Commit    Configuration  Verdict                              Wall time
========================== ========= ============== ==================================== ==========
release-1.3-a              08432e3   revision A     SIGNOFF PASS, 30 checks, --release   about 1,000 s
release-1.3-eco1           08432e3   ECO 1          SIGNOFF PASS, 31 checks, --release   966 s
release-1.3-revb           08432e3   revision B     SIGNOFF PASS, 31 checks, --release   1,018 s
release-1.3-compact        08432e3   compact        SIGNOFF PASS, 30 checks, --release   799 s
release-1.3-lp             08432e3   derivative     SIGNOFF PASS, 31 checks, --release   1,010 s
release-1.3-revc           08432e3   revision C     SIGNOFF PASS, 31 checks, --release   970 s
========================== ========= ============== ==================================== ==========

The wall times come from the report files' times, one after the other; revision A's start is not stamped, so its
time is approximate. The builds and the project's own checks took about 2,850 s of the 8,621 s. A CI run on
another clone of the same commit (ci-9) ran during the builds, and nothing else of weight ran during the
sign-offs. Every configuration's figures lay within the record: revision C's rows were written by the ``--record``
run signoff-revc-1 on the same layout.

Main figures
------------

============================== ============ ============ ============ ============ ============ ============
Figure                         revision A   ECO 1        revision B   revision C   compact      derivative
============================== ============ ============ ============ ============ ============ ============
synthesized cells              20,045       20,242       20,478       20,500       20,045       20,044
cells changed by the ECO       \-           140          11           176          \-           \-
setup, func, ss_100C_1v60      +0.547 ns    +0.199 ns    +0.199 ns    +0.187 ns    +0.301 ns    +0.444 ns
hold, ff_n40C_1v95             +0.104 ns    +0.104 ns    +0.104 ns    +0.104 ns    +0.109 ns    +0.125 ns
static IR drop, VGND           0.022%       0.022%       0.022%       0.022%       0.022%       0.021%
power (workload, tt)           49.32 mW     49.43 mW     49.44 mW     49.64 mW     49.40 mW     33.58 mW
mutants, all / control         29/30, 20/20 29/30, 20/20 29/30, 20/20 29/30, 20/20 29/30, 20/20 29/30, 19/20
line / branch coverage         99.8 / 98.9% 99.8 / 99.0% 99.8 / 99.0% 99.8 / 99.0% 99.8 / 98.9% 99.8 / 98.7%
============================== ============ ============ ============ ============ ============ ============

Revision C's setup slack is 12 ps under revision B's +0.199 ns on ECO 1's delineator path, which ECO 3 does not
touch (runs/signoff-revc-1.rst). It stays listed in signoff/pending and in the README. Power figures are
estimates on the SRAMs' typical-only views.

Rebuilt byte for byte
---------------------

The final DEF, GDS and netlist of revision A, ECO 1, revision B, the compact and the derivative equal release 1.2's
(the clean clone of commit a08eca0) byte for byte, compared with ``cmp``. Revision C's equal the development build
from which signoff-revc-1 was made. ECO 1 and revision B were rebuilt through the changed ECO finishing script
(it now keeps the sizes that an ECO's edits list, which ECO 1 and ECO 2 do not).

CI
--

CI ran on a clean clone of commit 08432e3 as CI runs it: 21 steps passed, 0 failed, in 397 s (402 s with the
package install), against the aim of 1,200 s (run ci-9). Revision C's lock, design and bench checks took 46 s and
the lock-step against revision B with its bad input about 3 minutes, most of it building the six simulators. CI on
commit b610090, which held every script of revision C but the abstract comparison and the placement picture,
passed 21 of 21 in 438 s (run ci-8).

After the release
-----------------

Commits after 08432e3 change documents and run records (the interface, specification, design review and
integration notes for revision C, the layout and sign-off records of revision C, this record, the README) and add
the signoff/pending row for revision C's setup. No RTL or constraint changed.

Two later commits remove repeated script code. The three ECOs share one layout script (eco/layout.tcl) in place
of three copies, and the cone procedures of ECO 3 share their fan-in walk and gate copying (commit f65859b): in the
development build ECO 1, revision B and revision C rebuilt with them, and their final DEF, GDS and netlist equal
this release's byte for byte. The equivalence and mutant proofs run the prover through shared procedures in tools/
(commit 55ca5a3): ``make equivalence-bad``, ``eco1-equivalence``, ``revc-equivalence``, ``revc-equivalence-bad``,
``mutant-proofs``, ``lp-mutant-proof`` and ``lp-mutant-proof-bad`` gave their earlier verdicts. No whole sign-off
or ``make signoff`` was rerun after these commits.

Not run
-------

- Normal (non-release) whole runs of revision A, ECO 1, revision B, the compact and the derivative on this build.
- The tt corner of the hand-off views is not read back, and the hand-off bad inputs were not run on revision C's
  timing model.
- Revision B's bound on the search after back-to-back retires (3j + 2k + 4) comes from runs of the revision C
  bench with +revision=B by hand; no make target runs them.
- The model differences that revision C keeps (two windows ending on the same line word, a second window that also
  crosses the frame's end, a frame start pulse that repeats the frame number) have no test.
