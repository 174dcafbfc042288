ci-1: CI time and the equivalence bad-input run
===============================================

CI (``.ci/run``, which runs ``make ci``) passed on commit 02f0d62 in 1,767 s, and a later run spent 35 minutes
in its equivalence bad-input step alone before it was stopped. The aim is 20 minutes (1,200 s). Every figure
below comes from a fresh clone with an empty build folder, run as CI runs it, with an empty environment and
``CI=true``, on a machine that other jobs were loading at the same time.

Cause
-----

The old CI ran its 14 steps one after the other. Timed on commit ec75167 with the run held to four cores, the
steps before the bad-input proof took 252 s, and 162 s of that was sign-off's function checks. The rest of the
time was the bad-input proof. Its planted change turned the first NAND gate of the stitched netlist into a NOR
gate, which lies in the drain pointer logic of the reassembly write buffer. The prover had found no difference
after 321 s, and the step allowed it an hour. The step counted any failed proof as the expected failure. When
that proof was stopped, the step passed on a run that had decided nothing: the prover ended without a verdict,
by the signal that stopped it, and the step printed its pass line. The log lines are in tools/log_excerpts.rst.

The same run also failed both sign-off steps on the lock check, because the locked limits now include the
compact derivative's file, which the branch did not hold yet.

Fix
---

- The equivalence script tells three outcomes apart: a proof of equality, a proof of difference with a
  counterexample, and no verdict, which covers a time-out, a crash and a refused input (``tools/README.rst``).
  ``make equivalence-bad`` passes only on a proof of difference.
- The planted change is now the inverter that drives frame_valid, made a buffer of the same size. The port then
  shows the complement from reset on, and the proof refutes equality in 34 to 58 s with a counterexample at
  frame 9. Its budget is five minutes, so a proof that runs away ends without a verdict and fails the step.
- The steps run in three lanes side by side: sign-off's function checks, the flow with the checks on the placed
  design, and the RTL checks followed by the netlist checks once the flow step has ended. With eight cores or more
  the function lane gets every core but four, and the two other lanes share those four, so at most 15 cores
  are used. Each step keeps its own log in build/ci and its pass or failure counts as before.
- Stage keys are written under a name of their own, so that two make calls can refresh them at once.
- The compact derivative's limits were copied into signoff/ as they stand in the lock.

Results
-------

=========================== =============== =============== ===============
Step                        ec75167,        3df829f,        3df829f,
                            4 cores (s)     4 cores (s)     8 cores (s)
=========================== =============== =============== ===============
model-test                  under 1         1               1
signoff-function            162 (failed)    201             161
flow                        11              22              15
equivalence                 5               14              9
early-signoff               58 (failed)     85              61
floorplan-check             6               11              6
floorplan-check-bad-input   5               6               7
flow-checks-bad-input       1               2               1
equivalence-bad-input       321, stopped    58              38
scan-shift                  2               1               1
scan-shift-bad-input        1               1               1
reset-x-check               1               1               1
reset-x-check-bad-input     1               2               1
mutant-proofs               6               9               7
whole run, from .ci/run     584             206             165
steps passed                12 of 14        14 of 14        14 of 14
=========================== =============== =============== ===============

On commit ec75167 the whole run would have lasted until the bad-input proof ended, which was at most an hour
later. On eight cores the new run takes 165 s, of which sign-off's function checks are 161 s and set the pace.
On four cores, where all three lanes share the cores, the steps run slower but the run still ends in 206 s.
The closing lines of the eight-core run::

    signoff-function           pass  161
    equivalence-bad-input      pass  38
    14 passed, 0 failed, in 162 s

Seen to fail
------------

With ``EQUIVALENCE_BAD_CASE=tests/cases/equivalence/unchanged.sed``, which leaves the netlist as it is, the
bad-input step failed in 6 s::

    equivalence: PASS, proved equal in 4 s
    equivalence passed the netlist of tests/cases/equivalence/unchanged.sed

The equivalence script was also run by hand on the planted netlist with a budget of 3 s and 5 s, which ended
as no verdict (exit 2, ``the wall budget ran out``), with the prover killed from outside (exit 2, ``child
killed``), and with a missing netlist (exit 2). A copy of the script whose own deadline was cut to 8 s stopped
the prover through ``timeout`` and ended as no verdict too.

Routed-timing keys
------------------

The routed-timing reports of revision A, ECO 1 and revision B now hang on keys of their inputs' content. On a
build of revision A, and then of ECO 1 (``make eco1``), touching the routed DEF, flow/routed_timing.tcl and the
constraints, and on revision A the SRAM views too, left the reports as they were (make took 1 to 2 s). Adding a
comment line to flow/routed_timing.tcl redid them (about 2 minutes each), and on revision A so did taking the
line out again. Revision A's report after these runs equals the one that the rule on dates had made.

Not checked
-----------

- The split on 15 cores, where the function lane gets eleven, was not run. Only four and eight cores were.
- The old bad-input proof was stopped after 321 s, so its full time on this machine is not known.
- ``make eco-equivalence-bad``, which neither CI nor ``make signoff`` runs, still counts any failed proof as
  the expected failure.
