lockstep-revd: revision D against revision C, and revision D1 against revision D
================================================================================

Revision D is revision C's RTL with the stepping byte of ID taken from eight tie cells (rtl/metal_id.v), so it must
equal revision C at every output in every cycle. Revision D1 adds ECO 4, BURST_STATUS bit 13 and ID 0x47544302, and
must equal revision D everywhere except in reads of those two registers. Both comparisons now run in lock-step on
every bench run and every directed case, and both pass.

How the comparisons run
-----------------------

``scripts/lockstep_revd.mk`` builds each design three times: around a revision's own testbench, around the directed
bench, and (revisions D and D1) around the replay bench. Both designs of a pair run the same testbench, revision C's
for revisions C and D and revision D1's for revisions D and D1, so the twelve runs of each design description
(searches included) are compared. The directed cases are the two lock-step cases, the three window-gap cases and the
five model difference cases, all on the copy of the directed bench with room for a whole frame. Every revision D or
D1 simulator is compiled with the plain tie cell model in rtl/cells. Each pair writes its traces into its own folders
under build/lockstep/pair_revd and pair_revd1, which link the simulators.

``scripts/lockstep_revd.py`` compares every column of the two traces at every edge of either clock and lists each
span in which a column differs. Without ``--eco4`` every difference fails, including a run that stops without its end
line on one side only. With ``--eco4`` two classes are expected, both on reg_rdata, and the read is the access whose
acknowledge qualifies the values:

- a read of ID (0x000) giving 0x47544301 on revision D and 0x47544302 on revision D1,
- a read of BURST_STATUS (0x004) whose revision D1 value is revision D's with bit 13 added.

A run that then fails on revision D under revision D1's testbench, and on nothing else, is expected as well. Where
the testbench reacts to such a read and drives other inputs (the registers run, whose ECO 4 phases time their reads
against bit 13), the comparison stops there and revision D's recorded inputs are replayed into both designs, as
``make lockstep-revc`` does. Revision D's replay must equal its bench run.

Results
-------

``make lockstep-revd`` passed, 38 s of runs after the simulators were built (3 min from an empty folder)::

    lockstep searches: 144659 clk_line cycles, equal (BENCH PASS with 0 mismatches on both)
    lockstep frame_end_second_window: 11395 clk_line cycles, equal (DIRECTED FAIL on both)
    lockstep-revd: revisions C and D equal in every run

``make lockstep-revd1`` passed with eco/eco4_rtl.patch and eco/eco4_tb.patch as they stood in the work tree, in 50 s
of runs::

    lockstep registers: the bench drives reg_req, reg_addr, reg_wdata differently from clk_line cycle 61301, so revision D's inputs are replayed
    lockstep registers: clk_line cycles 1 to 61300 on the bench; replayed on revision D's inputs, equal to its bench run, and compared to clk_line cycle 70302; 178 differences, each a read that ECO 4 changes (BENCH FAIL with 85 mismatches and BENCH PASS with 0 mismatches)
    lockstep-revd1: every difference is a read that ECO 4 changes

======================== =============== ==================== ======================================================
Run or case              clk_line cycles C against D          D against D1
======================== =============== ==================== ======================================================
workload                 8,955           equal                equal
hec                      13,086          equal                equal
errors                   21,086          equal                1 read, D's run stops (D fails D1's bench)
registers                45,666 / 70,302 equal                178 reads, replayed from cycle 61,301 (D fails)
backpressure             22,815          equal                equal
resets                   44,459          equal                22 reads, D's run stops (D fails)
latency                  12,425          equal                equal
model                    31,140          equal                2 reads, D's run stops (D fails)
grants                   10,224          equal                equal
gaps                     13,585          equal                equal
alloc                    27,299          equal                equal
searches                 144,659         equal                20 reads, D's run stops (D fails)
delimiter_first_word     1,958           equal                2 reads (offset -16)
hec_lane0                1,882           equal                equal
gap2_first_word          1,921           equal                1 read (offset -16)
gap2_second_word         1,921           equal                1 read (offset -14)
gap3_first_word          1,921           equal                1 read (offset -16)
model difference cases   2,056 to 11,395 equal                equal
======================== =============== ==================== ======================================================

The registers run is 45,666 cycles under revision C's testbench and 70,302 under revision D1's. In total the D1
comparison reported 232 differences, all of them expected: 228 reads (202 of BURST_STATUS and 26 of ID) and, in four
runs (errors, resets, model and searches), revision D's run stopping without its end line because its testbench
failed on those reads. The log counts such a stop as a difference of the run, so its per-run figures are one higher
than the reads in these four rows. Revision D also fails the registers run under revision D1's testbench (BENCH FAIL
with 85 mismatches), so it fails five runs in all. That run is compared on replayed inputs to its end and counts no
stop. Nothing else was found.
Every run of revision C's testbench passes on both revisions C and D. The directed bench checks against the
reference model, which knows neither ECO 1 nor the model differences, so two of the model difference cases fail on
both designs, in the same way.

Bad inputs
----------

``make lockstep-revd-bad`` copies revision D's sources, ties ID bit 2 to its cell's HI pin and runs the twelve bench
runs against revision C. It passes only if the comparison reports the read of ID 0x47544305. It did, in 42 s with the
bad copy's build, on the registers, resets and model runs (3, 23 and 2 differences, all unexpected)::

    lockstep registers: UNEXPECTED, cycle 1042 (clk_reg 670, L edge): reg_rdata 47544301 in revision C, 47544305 in revision D (read of 000); revisions must be equal
    lockstep-revd bad input: difference reported as expected

``make lockstep-revd1-bad`` runs tests/cases/lockstep/delimiter_first_word, whose bursts have a delimiter offset of
-16, and passes only if a read of BURST_STATUS bit 13 is reported. With the patches it passed::

    lockstep delimiter_first_word: expected, cycle 1360 (clk_reg 874, L edge): reg_rdata 00000001 in revision D, 00002001 in revision D1 (read of 004); read of BURST_STATUS, bit 13 alone
    lockstep-revd1 bad input: difference reported as expected

Two more checks were made by hand. The bad input's runs of revision D alone on both sides of the D1 comparison gave
"equal" and status 0, which the target reports as "no difference reported", so it fails on a design without bit
13. The ``--eco4`` comparison of revision C against the copy with ID bit 2 high marked the read of 0x47544305 as
unexpected, so a stepping byte other than 0x02 is not taken for ECO 4's.

The first versions of the comparison gave two faults, both found on the D1 pair and fixed before the results above.
It took reg_rdata to belong to the latest request, but reg_rdata holds its value until the next acknowledge, so the
bit 13 value showed again under the following read of LAST_BURST and was marked unexpected. It now belongs to the
access whose acknowledge shows it. The registers run also reached a state in which the two sides' testbenches drove
different register accesses, which the replay now covers.

Not run
-------

- The comparisons are on RTL only. Revision D's and revision D1's netlists were not simulated here.
- The ECO 4 patches were still being written during these runs. ``make lockstep-revd1`` must be run again on the
  committed patches.

  Later (runs ci-12 and ci-13, commits 5edc29b and 713f67a): CI runs ``make lockstep-revd1`` and
  ``make lockstep-revd1-bad`` on the committed patches, and both runs passed all 29 steps.
- The locked testbench in tb/ was not run in these pairs. Revision C's own testbench holds every run of it, with
  revision B's and C's rules.
- Only the registers run needed the replay, so the replay of the D1 pair was exercised on that run alone.
