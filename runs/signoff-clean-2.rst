signoff-clean-2: make signoff from a clean clone, every step to its end
=======================================================================

A fresh clone of commit eac551b, beside the locked limits, ran ``make signoff`` from an empty build folder with an
empty home folder and only PATH, PDK_ROOT, PDK, FLOW_HOME and PYTHON_EXE set. ``make signoff`` ran the 78 steps of
scripts/signoff_steps.toml in order through scripts/run_signoff.py: the step runner's own check and its bad inputs,
every configuration's layout, hand-off views and the project's own checks with their bad inputs, and then the
sign-off of each configuration under the release bars, one at a time. The run started at 01:38 UTC; for its first
1,130 s or so, CI run ci-24 ran beside it, held to cores 11 to 14. Nothing else of weight ran.

Result
------

``make signoff`` ended after 17,078 s with make's exit status 2, because the runner exited 1 on one step; the
checkout stayed clean. The closing table (build/signoff_steps/summary.txt), with the steps that passed left out:

::

    step                         result seconds
    revd-clock-paths             FAIL         2  listed as a miss but passed: remove its row
    revd-bench                   miss        82
    release-gtc_deframer         miss      1228
    release-gtc_deframer_revd    miss      1425
    ...
    revd-bench: revision D's PLOAMu queue (rtl/ploam_queue.v) holds one message besides the one being delivered ...
        bench revd +test=ploam_backlog: FAIL, see build/eco/revd/bench/test=ploam_backlog.log
        build/eco/revd/bench/test=ploam_backlog.log: ERROR 60958.00 ns run ploam_backlog: phase three messages,
            delimiter offset 0: 2 PLOAMu messages and 0 beats taken, expected 3 messages
    ...
    release-gtc_deframer: revision A keeps rtl/ploam_queue.v, which holds one PLOAMu message besides the one ...
        FAIL  bench        15 of 16 items passed, 72 s
        ERROR coverage     1 of 2 items passed, 73 s
        ERROR mutants      0 of 1 items passed, 82 s
        FAIL  gatesim      22 of 24 items passed, 162 s
        SIGNOFF FAIL gtc_deframer (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not
            applicable: frozen, rebuilt, levels, faults
    release-gtc_deframer_revd: revision D keeps rtl/ploam_queue.v, as revision A, with the same failures ...
        FAIL  bench        15 of 16 items passed, 129 s
        ERROR coverage     1 of 2 items passed, 141 s
        ERROR mutants      0 of 1 items passed, 142 s
        FAIL  gatesim      22 of 24 items passed, 245 s
        SIGNOFF FAIL gtc_deframer-revd (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not
            applicable: frozen, rebuilt, levels, faults

    74 passed, 3 missed as listed, 1 failed, in 17076 s
    failed steps: revd-clock-paths

Of the three misses, revd-bench's run ploam_backlog logged 47 ERROR lines (dropped messages, BURST_STATUS and
PLOAM_DROPS reads), and the other 11 bench runs of revision D passed. The two failed sign-offs failed on run ploam_backlog on
the RTL and on both netlists from every start state, with coverage and mutants stopped by it, as the open items of
signoff/pending say; every other check of theirs passed.

The 70 steps before the sign-offs took 7,074 s. Revision A's layout took 163 s, ECO 1 207 s, revision B 186 s,
revision C 189 s, the compact 185 s, the derivative 208 s, revision D 253 s and revision D1 (ECO 4 and ECO 5 in
metal) 211 s. Revision D1's metal edits reported 26 spares used and 0 cut shapes on via3 to met5, and its routed
timing 0.504 ns of setup at func ss and 0.127 ns of hold at func ff.

Release sign-offs
-----------------

============================= ============= ================================ ========= ========= ======= =========
Step                          Configuration Verdict, --release               Setup, ss Hold, ff  Changed Wall time
============================= ============= ================================ ========= ========= ======= =========
release-gtc_deframer          revision A    SIGNOFF FAIL, 26 passed (miss)   +0.547 ns +0.104 ns \-      1,228 s
release-gtc_deframer_eco1     ECO 1         SIGNOFF PASS, 31 checks          +0.197 ns +0.104 ns 158     1,301 s
release-gtc_deframer_revb     revision B    SIGNOFF PASS, 31 checks          +0.197 ns +0.104 ns 11      1,225 s
release-gtc_deframer_compact  compact       SIGNOFF PASS, 30 checks          +0.273 ns +0.124 ns \-      863 s
release-gtc_deframer_lp       derivative    SIGNOFF PASS, 31 checks          +0.431 ns +0.126 ns \-      1,210 s
release-gtc_deframer_revc     revision C    SIGNOFF PASS, 31 checks          +0.235 ns +0.104 ns 163     1,272 s
release-gtc_deframer_revd     revision D    SIGNOFF FAIL, 26 passed (miss)   +0.505 ns +0.125 ns \-      1,425 s
release-gtc_deframer_revd1    revision D1   SIGNOFF PASS, 31 checks          +0.504 ns +0.127 ns 0       1,469 s
============================= ============= ================================ ========= ========= ======= =========

Setup and hold are sign-off's setup_slack_ns and hold_slack_ns, rounded; Changed is its cells_changed. The figures
are those of the record runs (signoff-4, signoff-eco1-4, signoff-revb-4, signoff-compact-3, signoff-lp-3,
signoff-revc-4, signoff-revd-4, signoff-revd1-4) to the digits shown.

Sign-off's record check passed in each of the eight runs, so every recorded figure lay within its row of
runs/signoff.csv.

What failed, and what was changed after the run
-----------------------------------------------

Step revd-clock-paths exited 0, and its row in signoff/misses.toml at eac551b asked for a non-zero exit, so the
runner failed it as 'listed as a miss but passed'. scripts/clock_paths_compare.py reports a difference over 0.1 ns
and exits 0; only a malformed view makes it exit 1. The step printed:

::

    clock paths ss_100C_1v60: largest difference 0.515 ns, over 0.1 ns
    clock paths tt_025C_1v80: largest difference 0.268 ns, over 0.1 ns
    clock paths ff_n40C_1v95: largest difference 0.177 ns, over 0.1 ns

and lp-clock-paths, which passed unlisted, printed 0.215 ns over at ss, 0.127 ns over at tt and 0.085 ns within at
ff, the derivative's shortfall that signoff/pending's row lp_clock_paths describes.

Commit d65ecfa lets a row say ``exits = 0`` for a step that reports its shortfall in its log. Such a step must exit
0 and print every expect line. revd-clock-paths is listed so, with 'over 0.1 ns' at all three corners, and
lp-clock-paths is listed with 'over' at ss and tt and 'within' at ff. The two rows of d65ecfa were run through
scripts/run_signoff.py on this build, with the steps ``make -s revd-clock-paths`` and ``make -s lp-clock-paths``
and the two rows copied into one case file:

::

    revd-clock-paths             miss         2
    lp-clock-paths               miss         2
    ...
    0 passed, 2 missed as listed, 0 failed, in 3 s

with the six corner lines above as their figures.

The whole of ``make signoff`` was not run again at d65ecfa. The other 76 steps, the other three rows and the
runner's judging of a row without ``exits`` are as at eac551b; commit 9c6aa0f changes only the line of the closing
table that says where further figure lines come from, and d65ecfa also wraps long reasons. The runner's check
(``make signoff-steps-check``, ``make signoff-steps-bad``) covers ``exits = 0`` with a good case and the bad case
bad_reported_exits; it passed at d65ecfa.
