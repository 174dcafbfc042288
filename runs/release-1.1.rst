release-1.1: four configurations from a clean clone, under the release bars
===========================================================================

Release 1.1 is commit 61168f9, named by its commit only. It adds gtc_deframer_compact and closes release 1.0's
hand-off findings: an L-shaped abstract with its read-back, the read-back of the Liberty views, a bad-input
equivalence step that passes only on a counterexample (in CI, and for ECO 1 in make signoff), routed-timing
reports keyed on content, and CI under 20 minutes.

A fresh clone of commit 61168f9, beside the locked limits, ran ``make signoff`` from an empty build folder. It
synthesized and laid out revision A, wrote and read back its hand-off views (netlist, SPEF and SDC against the
project's constraints, the timing models against flat timing, the abstract against the final DEF), ran the scan
shift, reset X, floorplan, hand-off bad-input and mutant-proof scripts, built ECO 1 and revision B and proved both
equal to their patched RTL, ran the ECO bad-input proof and revision B's checks and hand-off views, laid out the
compact with its checks and hand-off views, and then ran ``make release-signoff``: the whole sign-off of each
configuration under the release bars, one at a time. The command ended with exit status 0 after 4,810 s, and the
checkout stayed clean.

::

    floorplan check: passed                                (revision A)
    abstract read-back failed as expected                  (full-die abstract, moved pin)
    model read-back failed as expected                     (altered arc)
    read-back failed as expected                           (unmatched port, project constraints)
    equivalence failed as expected, with a counterexample  (ECO 1 with its line reset held, frame 12)
    floorplan check failed compact_wide_die as expected
    floorplan check failed compact_pocket as expected
    floorplan check failed compact_pin_order as expected
    scan shift: pass, 9 chains, 5628 flip-flops            (compact)
    pins match the layout: 348 pins, 439 shapes, by name, direction, use, layer, shape and place  (compact)
    SIGNOFF PASS gtc_deframer: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gtc_deframer-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS gtc_deframer-revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS gtc_deframer_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Verdicts
--------

========================== ========= ============== ==================================== ==========
Run                        Commit    Configuration  Verdict                              Wall time
========================== ========= ============== ==================================== ==========
release-1.1-a              61168f9   revision A     SIGNOFF PASS, 30 checks, --release   about 830 s
release-1.1-eco1           61168f9   ECO 1          SIGNOFF PASS, 31 checks, --release   874 s
release-1.1-revb           61168f9   revision B     SIGNOFF PASS, 31 checks, --release   871 s
release-1.1-compact        61168f9   compact        SIGNOFF PASS, 30 checks, --release   648 s
========================== ========= ============== ==================================== ==========

The builds and the project's own checks took about 1,590 s of the 4,810 s, and the four sign-offs the rest. The
release bars compare the record, and every configuration's figures lay within it: the compact's rows were written
by the ``--record`` run signoff-compact-1 on the same layout.

Main figures
------------

============================== =============== =============== =============== ===============
Figure                         revision A      ECO 1           revision B      compact
============================== =============== =============== =============== ===============
die area, um2                  4,319,883       4,319,883       4,319,883       3,299,975
synthesized cells              20,045          20,242          20,478          20,045
cells added / changed by ECO                   140 / 140       11 / 11
setup, func, ss_100C_1v60      +0.547 ns       +0.199 ns       +0.199 ns       +0.301 ns
hold, ff_n40C_1v95             +0.104 ns       +0.104 ns       +0.104 ns       +0.109 ns
static IR drop, worst rail     0.022%          0.022%          0.022%          0.022%
power (workload, tt)           49.32 mW        49.43 mW        49.44 mW        49.40 mW
mutants caught                 29 of 30        29 of 30        29 of 30        29 of 30
line / branch coverage         99.8% / 98.9%   99.8% / 99.0%   99.8% / 99.0%   99.8% / 98.9%
============================== =============== =============== =============== ===============

Rebuilt byte for byte
---------------------

Every final DEF, GDS and netlist of the clean clone equals the development build's byte for byte, the compact's
included. The final DEFs and netlists of revision A, ECO 1 and revision B also equal those that the scripts of
commit ec75167 (release 1.0's scripts) give in a build of their own. Their GDS files equal release 1.0's in
content, compared cell by cell in KLayout, but not in bytes, since release 1.0's GDS writer stamped each file and
cell with the time of writing; the GDS is now written without time stamps.

CI
--

CI ran on a clean clone of commit 61168f9 as CI runs it (empty environment, ``CI=true``, ``.ci/run``), while a
sign-off of the first release candidate ran beside it: 14 steps passed, 0 failed, in 110 s (113 s with the
package install), against the aim of 1,200 s. The equivalence bad-input step took 51 s. On commit de094f6, the
first release candidate, CI passed in 91 s.

After the release
-----------------

Commit 46b4b41 moved two readers that had been written twice into shared procedures: a reference DEF's pins
(floorplan and floorplan check) and the check that a read-back reading gives no message (three hand-off scripts).
In the development build, revision A's and the compact's floorplan and final DEF, GDS and netlist then came out
equal to this release's byte for byte; make check-floorplan, make compact-checks, make handoff, make
handoff-check-bad and make compact-handoff gave the same verdicts, every bad input failing as before. No whole
sign-off was rerun on it. CI on a clean clone of commit 03c6d53, which holds it, passed 14 of 14 steps in 98 s
(run ci-4).

Not run
-------

- A normal (non-release) whole run of revision A, ECO 1 and revision B on this build. The compact had its
  ``--record`` run, signoff-compact-1.
- A first release run on commit de094f6 was stopped during ECO 1's sign-off, after revision A had passed, once the
  ECO bad-input proof was changed to require a counterexample and added to make signoff. Its layouts equal this
  release's byte for byte.
- The tt corner and shift mode of the hand-off views are not read back; the hand-off bad inputs run on revision A
  only.
