lockstep-revc: revision B against revision C in lock-step
=========================================================

Revision C (ECO 3 on revision B) changes only the grant tracker. The search for a grant now ends on the last line
word of its window, and the next grant is searched from the following word, so a burst in the first words of a window
that opens just after a missed one is served. Revision B retires the missed grant one word later and loses up to three
words. Everywhere else the two revisions must give the same outputs, except that revision C can pop the queue's head,
raise grant_ready and count retired grants and missed delimiters earlier.

``make lockstep-revc`` runs revision B's and revision C's RTL (the file lists of the revb and revc source copies that
``make eco-sources`` patches) side by side on the locked testbench in tb/ and on the directed lock-step bench. The
copies' own testbench patches are not used, because ECO 3 changes no port. Everything below was run at commit
e12efbf.

How the comparison works
------------------------

The trace of each run now holds the inputs and four grant tracker signals (pop, take and the two counter events) next
to the outputs. scripts/lockstep_revc.py then compares as follows:

- Grant transfers (grant_valid and grant_ready high at one edge) are taken by order. The n-th transfer must carry the
  same grant_data on both revisions, and revision C must not take it later.
- Pops are taken by order too. Each must end the same way (taken for a burst, retired, missed delimiter), and
  revision C must not pop later.
- Every other output is compared at every edge of either clock. Each span in which an output differs is listed
  once, with its first cycle and both values. A new value read on reg_rdata starts a new span.

Each difference gets one of these causes:

============= ======== ==================================================================================================
Cause         Expected Rule
============= ======== ==================================================================================================
pop lead      yes      grant_ready differs while revision C has made more pops than revision B. The leading pop is
                       named, with "the search ends on the window's last word" for a lead of one cycle and
                       "back-to-back retires" for more.
transfer lead yes      grant_ready differs while the pops agree and revision C has taken more grants.
read lead     yes      A read of BURST_STATUS, DELIM_MISSED or GRANTS_RETIRED differs, and a retire or miss of that
                       kind is earlier in revision C within 16 clk_line cycles of the read.
missed burst  yes      Revision B retires a grant as a missed delimiter where revision C takes it for a burst, with
                       every later difference, provided revision C's run passes against its reference and B's fails.
unexplained   no       Anything else, including a transfer or pop that revision C makes later.
============= ======== ==================================================================================================

The target fails on a difference of no expected class, on a run without its verdict line and on a trace that stops
early. Runs whose traces are equal must also give the same verdict.

The locked testbench draws two random words for grant_data in every cycle in which it offers no grant. When revision C
takes a grant earlier and the next one is not yet due, the random stream moves by those two words, and from then on
the idle line words and every later phase differ. The comparison stops at the first cycle in which the bench drives
any other input differently. That run is then replayed: scripts/lockstep_stimulus.py takes revision B's recorded
inputs, and scripts/lockstep_replay.sv drives them into both revisions, offering each grant at the cycle at which
revision B was offered it, or after the design has taken the grant before. Revision B's replay must equal its bench
run in every column, and revision C's replay is compared with it over the whole run. Only the differences from the
cycle at which the bench lost step are listed again.

Results
-------

The locked testbench expects revision A's delineation rules and burst status, which ECO 1 and ECO 2 change. Four runs
therefore fail on both revisions, with the same mismatch counts.

====================== ================ ========= ================= ============================ =================
Run                    clk_line cycles  Grant     Pops (earlier in  Differences                  Locked testbench
                       compared         transfers revision C)                                     on both
====================== ================ ========= ================= ============================ =================
workload               8,955            82        82 (0)            none                         PASS
hec                    9,988            55        55 (0)            none                         FAIL, 384
errors                 15,406, then     189       189 (76)          63 on grant_ready, pop lead  FAIL, 20
                       23,086 replayed
registers              22,717           44        44 (0)            none                         PASS
backpressure           22,815           164       164 (0)           none                         PASS
resets                 44,459           163       154 (0)           none                         PASS
latency                12,425           18        18 (0)            none                         PASS
model                  31,140           16        16 (0)            none                         FAIL, 1
grants                 10,224           51        43 (0)            none                         PASS
gaps                   13,585           19        19 (0)            none                         PASS
alloc                  19,434           44        44 (0)            none                         FAIL, 234
delimiter_first_word   1,958            3         3 (1)             none                         PASS
hec_lane0              1,882            1         1 (0)             none                         PASS
====================== ================ ========= ================= ============================ =================

The target passed in 3 min 32 s from an empty build folder (six simulators of two threads each, built one after
another, then 30 s of runs)::

    lockstep errors: the bench drives line_frame_number differently from clk_line cycle 15407, so revision B's inputs are replayed
    lockstep errors: cycle 1685 (clk_reg 1084), revision B/C: grant_ready 0/1; pop lead: pop 10 (a missed delimiter) at cycle 1685 in revision C, 1686 in revision B, the search ends on the window's last word
    lockstep errors replay: cycle 16654 (clk_reg 10708), revision B/C: grant_ready 0/1; pop lead: pop 94 (a missed delimiter) at cycle 16653 in revision C, 16654 in revision B, the search ends on the window's last word
    lockstep errors: clk_line cycles 1 to 15406 on the bench, 93 grant transfers in order, 85 pops, 24 of them earlier in revision C; replayed on revision B's inputs, equal to its bench run, and compared to clk_line cycle 23086, 189 grant transfers in order, 189 pops, 76 of them earlier in revision C; 63 differences, each of an expected class (BENCH FAIL with 20 mismatches and BENCH FAIL with 20 mismatches)
    lockstep grants: 10224 clk_line cycles, 51 grant transfers in order, 43 pops, 0 of them earlier in revision C, equal (BENCH PASS with 0 mismatches on both)
    lockstep-revc: every difference is of an expected class

Every difference found is in the errors run, and all 63 have the same cause. In its delimiter threshold phases many
grants pass with no delimiter found, and the queue is kept full. Revision C retires each such grant as a missed
delimiter one cycle earlier, on the window's last word, so grant_ready rises one cycle earlier and the next grant is
taken one cycle earlier. Of the 76 missed grants that revision C retires earlier, 63 come while the queue is full and
show on grant_ready. The other 13, and one in delimiter_first_word, reach no port. Frames, DBRu, PLOAMu, bursts and
every register read are equal in all runs, including the counts of retired grants and missed delimiters. No read
landed in the cycle between the two revisions' retires, and no run has back-to-back retires that differ. In the grants
run, whose late, stale and impossible grants retire in a row, every pop falls in the same cycle on both revisions.

Note that these one-cycle leads come from every window that passes with no burst, not only from back-to-back retires.
They follow from ending the search on the window's last word, which is the change that serves the lost words.

Bad input
---------

``make lockstep-revc-bad`` runs the same comparison on the directed case tests/cases/delimiter_window_gap/
gap2_first_word, a delimiter in the first word of a window that opens two words after a missed one. It passes only if
the comparison reports the burst that revision B misses. It did, in 2.2 s after the simulators were built, with 16
differences, from the first frame word on::

    lockstep gap2_first_word: cycle 1172 (clk_reg 754), revision B/C: frame_valid 0/1, frame_sop 0/1, frame_bytes 0/7, frame_context 00/01, frame_data 0000000000000000/45fb0eb7af18990b; revision B misses a burst that revision C serves (pop 1 a missed delimiter at cycle 1184 in revision B, taken for a burst at cycle 1160 in revision C)
    lockstep gap2_first_word: cycle 1394 (clk_reg 896), revision B/C: reg_rdata 00000000/00000001 (read of BURSTS); revision B misses a burst that revision C serves (...)
    lockstep gap2_first_word: cycle 1411 (clk_reg 907), revision B/C: reg_rdata 00000002/00000001 (read of DELIM_MISSED); revision B misses a burst that revision C serves (...)
    lockstep-revc bad input: difference reported as expected

You can see the target fail by giving it a case that both revisions serve. With
``REVC_LOCKSTEP_BAD=tests/cases/delimiter_window_gap/gap3_first_word`` it failed with "no difference reported", and
gap2_second_word gave the same. To see the comparison mark a difference UNEXPECTED, revision A's hec trace was compared
with revision C's by hand. Revision A lacks ECO 1, so 23 differences on the frame outputs were reported as unexplained,
and the comparison exited with 2.

The monitor now writes the inputs and the grant tracker's signals too, so ``make lockstep``, ``lockstep-bad`` and
``lockstep-window-gap`` were run again on rebuilt simulators. They gave the same results as before: 13 runs equal,
13 different on the bad input, and the window-gap cases missed and served as listed.

Not run
-------

- CI was not run with the two new steps. They add about 3.6 minutes to the check lane, which runs them before it
  waits for the flow, and CI took 252 s in its last run (ci-7).
- Only the errors run needed the replay, so the replay and its check against revision B's bench run were exercised
  on that run alone.
- The comparison is on RTL only. Revision C has no netlist or layout yet.
- The patched testbenches of the revb and revc copies were not used, so revision B's and revision C's own rules in
  the four failing runs are checked by ``make revb-bench`` and ``make revc-bench``, not here.
- gap2_second_word and gap3_first_word were compared once by hand (equal) and are not part of either target. The
  test of back-to-back retires before an open window is not written yet, so the bound on how much revision C leads
  after such retires is not measured here.
