lp-mutant-107: the PLOAM flag read inverted behind the burst parser's state gate
================================================================================

Control mutant 107 of run signoff-lp-1 (``rtl/lp/burst_parser.v:270: u_burst_parser.ploam inverted``) survived the
derivative's bench. It changes no output at the ports in functional mode, so it shows no gap in the bench. This was
found by reasoning on the RTL, by the lock-step comparison on the mutated RTL and by an equivalence proof of the
mutated burst parser, at commit a08eca0 with rtl/ and rtl/lp/ unchanged.

The mutant
----------

In the mutated netlist of signoff-lp-1 (folder build/signoff/gtc_deframer_lp/mutants of that run), the ploam
register's output is XORed with the mutant's select, and the inverted value feeds every reader and also the hold
input of the register's own multiplexer, while ds_found and pa_take still load gt_ploam. The register is clocked by
the state gate (enable ``ds_found | step | ~rst_n``), so in every clocked cycle without a load the stored value
toggles, and the value read is the stored value inverted.

Why no port shows it
--------------------

The flag is read only through field_after with the field at FIELD_PLOU, which decides the field after the PLOu's
last byte (index 2). Every other field ignores it. A continuation takes its first field from gt_ploam directly, and
the field only returns to FIELD_PLOU on ds_found, which also loads the register. So the only read that matters is the
one at the end of a new burst's PLOu, and the load at ds_found always comes before it.

Between that load and that read the register sees exactly one clock edge in either lane alignment:

======================= ================================================================================= =================================
PLOu starts in          words from ds_found to the read                                                   state clock edges before the read
======================= ================================================================================= =================================
lane 1 (ds_offset 0-7)  byte 0 (clocked), then bytes 1 and 2, read in lane 1                              1
lane 0 (ds_offset 8-15) start_pending (gate closed), bytes 0 and 1 (clocked), then byte 2, read in lane 0 1
======================= ================================================================================= =================================

One toggle followed by the inversion gives back the loaded value, so field_after sees gt_ploam as in revision A. A
second ds_found in between reloads the register and starts the count again. A PLOu cut short by the allocation's end
(pa_take or the burst end in bytes 0 to 2) never reaches the read. Only a second clock edge before the read would
show the mutant, and there is none, because the only word of the PLOu in which the parser holds is the start_pending
word, where the gate is closed. With scan_en high the gate opens in every cycle and the mutant would show, but scan_en is held low
in functional mode, and with it high the derivative's field state also steps in the start_pending word, which
revision A's does not.

Runs
----

The mutant was applied by hand to a copy of rtl/ in build/probe, as a patch that renames the register to
ploam_stored, reads it through ``wire ploam = ~ploam_stored`` and gives the else branch of pa_take an explicit
``ploam_stored <= ploam``. A control copy holds the stored value instead (``ploam_stored <= ploam_stored``), so its
reads are inverted at the PLOu's end. Both were run through the lock-step target with the patch given as its bad
input (``make lockstep-bad LOCKSTEP_BAD=build/probe/<patch>``), against revision A's builds of ``make
lockstep-build`` (1 min 37 s, two builds of two threads at a time). The proofs ran tools/mutant_proof.tcl by hand on
the burst parser alone, with clock_gate.v, at the ss Liberty, four threads::

    tclsh tools/mutant_proof.tcl build/probe/proof burst_parser $(SLOW_LIBERTY) \
        rtl/clock_gate.v rtl/lp/burst_parser.v -- rtl/clock_gate.v build/probe/src/rtl/lp/burst_parser.v

================================================ ================================================= =======
Run                                              Result                                            Time
================================================ ================================================= =======
lock-step, mutant 107 by hand                    all 11 bench runs and both directed cases equal   66 s
lock-step, control (hold keeps the stored value) all 13 different, first at ploam_valid/dbru_valid 65 s
proof, mutant 107 by hand                        equal at the burst parser's ports                 5 s
proof, control                                   different                                         5 s
proof, mutant with the state gate always open    different (golden also always open)               5 s
================================================ ================================================= =======

The lock-step run of the mutant reported, for example::

    lockstep workload: 8955 clk_line and 5758 clk_reg cycles compared, equal
    lockstep alloc: 17434 clk_line and 11210 clk_reg cycles compared, equal
    lockstep delimiter_first_word: 1958 clk_line and 1259 clk_reg cycles compared, equal
    lockstep bad input: no difference reported for build/probe/ploam_read_inverted.diff

and the control::

    lockstep errors: DIFFERENT, first difference at clk_line cycle 1163, clk_reg cycle 747 (L edge): ploam_valid is 0 in revision A and 1 in the derivative

The proof holds scan_en at 0 and starts from four cycles of reset with every other input free, so it covers every
burst, alignment and grant sequence, not only those of the bench. The third proof shows that the equality rests on
the closed gate: with the gate open in every cycle, the start_pending word adds a second toggle.

Rebuilt by make
---------------

The proof is now rebuilt by ``make lp-mutant-proof``, which ``make signoff`` runs after ``make mutant-proofs``.
It applies ``tests/cases/mutants/lp/ploam_read_inverted.patch``, the change made by hand above, to a copy of
``rtl/clock_gate.v`` and ``rtl/lp/burst_parser.v`` and proves the mutated parser against the committed files. Its
bad input is ``make lp-mutant-proof-bad``, which applies ``tests/cases/mutants/lp/state_gate_open.patch`` to both
sides, so the state gate is enabled in every cycle in the golden parser and in the mutant. It passes only when
the proof ends with a counterexample. Either target fails on a proof that ends without a verdict, because the
proof script now exits 0 for equal, 1 for a difference with its input sequence and 2 for anything else.

Both targets were run on the work tree after commit cbd5261, with four threads, at the ss Liberty::

    lp mutant 107: proof of burst_parser in build/lp/mutant_107/ports, expected equal
    mutant equivalence: EQUAL, proved in 5 s
    lp mutant 107: equal, expected equal
    lp mutant 107: proof of burst_parser in build/lp/mutant_107/gate_open, expected different
    counterexample: pm_index[0] differs in frame 20, waves in .../gate_open/proof/difference.vcd
    mutant equivalence: DIFFERENT, proved in 0 s
    lp mutant 107: different, expected different

===================================== ================================== =======================================
Item                                  Before                             After
===================================== ================================== =======================================
mutant source                         patch in build/probe, not kept     ``ploam_read_inverted.patch``, committed
proof of mutant 107                   by hand, equal, 5 s                ``make lp-mutant-proof``, equal, 7 to 10 s
gate held open                        by hand, different, 5 s            ``make lp-mutant-proof-bad``, different
                                                                         at pm_index[0] in frame 20, 3 s
in ``make signoff``                   no                                 yes, after ``make mutant-proofs``
===================================== ================================== =======================================

The times are the wall times of the whole target, synthesis of the mutated parser included, over two runs each.
Note that the counterexample is the mutant's and not the open gate's. The gate-open parser, proved by hand
against itself, was equal. Each target was also seen to fail. With the gate patch left out
(``LP_MUTANT_BAD=``) the bad target proved the parsers equal and stopped with ``equal, expected different``.
Given the gate patch in place of the mutant (``LP_MUTANT`` set to it), the good target found a difference at
pm_index[0] and failed. With a Liberty path that does not exist both targets ended with ``undecided`` and failed.

Not done
--------

No directed case or lock-step bad input was added, because no input shows the mutant. The mutant stays out of
the top of ``tests/cases/mutants/``, whose patches ``make mutant-proofs`` applies to ``rtl/`` alone, and the
derivative's own target reads it from ``tests/cases/mutants/lp/``. Neither target runs in CI. A time-out of the
prover was not provoked, so that end is covered by the script's exit rule only. ``make signoff`` and the
sign-off's own mutant run were not repeated.
