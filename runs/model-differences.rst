model-differences: where the block and the reference model part
=================================================================

The interface description listed three cases in which the block and the reference model resolve a grant differently,
without outcomes and without tests, and said that revision B does the same as revision C in each. Each case was run
on revisions B, C and D and through the model, and the description now gives every outcome (doc/interface.rst,
Differences from the reference model). Two of the cases are real differences from the model, in which the second
grant is retired rather than missed. The third, a repeated line_frame_start, turned out to match the model on
revisions C and D. On revision B it differs when the mark falls on the line word right after a window's last word, so
the earlier statement that revision B behaves as revision C was wrong there.

Cases and target
----------------

``scripts/model_difference_cases.py`` writes five directed cases into tests/cases/model_differences, in the format of
the window-gap cases, and asserts the model's own outcome before it writes them. Each case folder also holds
``outcome.txt``, written by hand, which lists for each revision the grant retirements and bursts in order, the five
status and counter reads in order, the number of frame words, and whether the directed bench agrees with the model.

============================= ======================================================================================
Case                          Contents
============================= ======================================================================================
same_window_end               grants at bytes 146 and 147 with no burst, both windows ending on the word at byte 176
frame_end_second_window       grants at bytes 19,420 and 19,426 with no burst, then a burst in the next frame
frame_start_repeat            line_frame_start repeating frame 1 on the word at byte 310 of a window from 284 to 330,
                              delimiter at offset 0 of the restarted count
frame_start_repeat_missed     the same mark with no delimiter
frame_start_after_window      the mark on the word at byte 332, right after the window's last word, with the same
                              delimiter
============================= ======================================================================================

The frame-end case needs 10,056 line words, more than the 4,096 that the directed bench holds, so
``scripts/model_differences.mk`` builds a copy of the directed bench with room for 16,384 and runs every case on it.
``make model-differences`` runs each case on revisions B, C and D side by side, and ``scripts/model_differences.py``
reads the outcome from each trace and log and compares it line by line with the revision's section of outcome.txt.

Results
-------

Every case gave its stated outcome on all three revisions, in 7 s with the simulators built::

    model difference same_window_end on revc: as stated (grant 1 missed, grant 2 retired, grant 3 burst; frame words 11, model differs)
    model difference frame_start_after_window on revb: as stated (grant 1 burst, grant 2 burst; frame words 22, model differs)
    model difference frame_start_after_window on revc: as stated (grant 1 missed, grant 2 burst; frame words 11, model agrees)
    model-differences: every case gives its stated outcome

=========================== ======================= ======================= =======================
Case                        Revision B              Revisions C and D       Model
=========================== ======================= ======================= =======================
same_window_end             missed, retired (3 1 1) missed, retired (3 1 1) missed, missed (1 2 0)
frame_end_second_window     missed, retired (3 1 1) missed, retired (3 1 1) missed, missed (1 2 0)
frame_start_repeat          burst, burst (0 0 0)    burst, burst (0 0 0)    burst, burst (0 0 0)
frame_start_repeat_missed   missed, burst (1 1 0)   missed, burst (1 1 0)   missed, burst (1 1 0)
frame_start_after_window    burst, burst (0 0 0)    missed, burst (1 1 0)   missed, burst (1 1 0)
=========================== ======================= ======================= =======================

The figures in brackets are BURST_STATUS, DELIM_MISSED and GRANTS_RETIRED at the first read after the grant in
question is retired or served. Revision B
retires in the same order as revision C in the first four cases, one to three cycles later (same_window_end pops at
cycles 1158 and 1161 against 1157 and 1158).

The repeated mark was also tried once at bytes 328, 330 and 334, with and without the delimiter, and at 332 without
it, from the same generator into a scratch folder, and these cases are not kept. Revisions C and D matched the model
in all of them. Revision B matched at 328, 330 and 334, and at 332 with no delimiter it retired the grant as missed
after the restarted window, 167 cycles after revision C.

Cause in revision B
-------------------

Revision B retires a grant when the word after its window reaches stage 2 flagged as past the window. A repeated
line_frame_start on that word sets its byte position to 0, so the word is flagged as before the window, the search
goes on, and the window comes round again in the restarted count. Revision C ends the search on the window's last
word itself, which is what the model does.

Nothing was changed in the RTL or the model. The description now states the outcomes, including revision B's.

Bad input
---------

``make model-differences-bad`` copies same_window_end into build/, changes ``grant 2 retired`` to ``grant 2 missed``
in its outcome.txt and passes only if every revision is reported as different. It passed in 3 s::

    model difference same_window_end on revb: DIFFERENT at line 2 of its outcome: observed 'grant 2 retired', stated 'grant 2 missed'

The target itself was also run once on a copy of all five cases in which frame_start_repeat states ``read BURSTS
00000002`` after its first burst (``MODEL_DIFFERENCES_FOLDER`` pointing at the copy). It failed on that case alone,
on all three revisions, with "observed 'read BURSTS 00000001', stated 'read BURSTS 00000002'". With
scripts/model_differences.py not executable, the target failed on every check, as it should.

Not run
-------

- The cases were not run on netlists or in the four-state simulator.
- Revision D1 is not in the target, because the cases set no bit of ECO 4 and ``make lockstep-revd1`` shows them
  equal on revisions D and D1.
- Overlapping windows with a repeated line_frame_start, and a repeated mark during a burst, were not tried.
