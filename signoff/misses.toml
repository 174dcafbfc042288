# Steps of `make signoff` (scripts/signoff_steps.toml) that fail, or report a shortfall, for a stated reason.
# scripts/run_signoff.py reads this file, not sign-off: a listed step must fail (or exit 0 where exits = 0 says that
# it reports the shortfall), its log must show every line that expect gives, and every line that failures matches
# must be one of those; a listed step that passes or fails otherwise fails make signoff. The figures printed with
# each miss are the lines that expect and figure match, in the step's log and in files.
# Sign-off's own open items stand in signoff/pending.

# Revision D keeps rtl/ploam_queue.v (signoff/pending, gtc_deframer-revd rows)
[miss.revd-bench]
expect = ['^bench revd \+test=ploam_backlog: FAIL']
failures = ': FAIL'
figure = '^ERROR'
files = ['build/eco/revd/bench/test=ploam_backlog.log']
reason = """revision D's PLOAMu queue (rtl/ploam_queue.v) holds one message besides the one being delivered where the
interface asks for two, so bench run ploam_backlog fails on its RTL; revision D's base layers stay, and revision D1
carries the repair (ECO 5) in metal"""

# Clock tree paths of the timing models, which scripts/clock_paths_compare.py reports corner by corner, exiting 0
# Revision D against revision C (doc/integration.rst, Revision D, Insertion delay)
[miss.revd-clock-paths]
exits = 0
expect = ['^clock paths ss_100C_1v60: largest difference \d+\.\d+ ns, over 0\.1 ns$',
          '^clock paths tt_025C_1v80: largest difference \d+\.\d+ ns, over 0\.1 ns$',
          '^clock paths ff_n40C_1v95: largest difference \d+\.\d+ ns, over 0\.1 ns$']
reason = """revision D's clock tree paths in its timing models lie later than revision C's by more than 0.1 ns, the
most that a chip tree balanced to revision C could absorb, at every corner; revision D's layout is its own, and the
integration notes give the figures to rebalance the chip's tree"""

# The derivative against revision A (signoff/pending, row lp_clock_paths)
[miss.lp-clock-paths]
exits = 0
expect = ['^clock paths ss_100C_1v60: largest difference \d+\.\d+ ns, over 0\.1 ns$',
          '^clock paths tt_025C_1v80: largest difference \d+\.\d+ ns, over 0\.1 ns$',
          '^clock paths ff_n40C_1v95: largest difference \d+\.\d+ ns, within 0\.1 ns$']
reason = """the derivative's clock tree paths in its timing models lie more than 0.1 ns later than revision A's at ss
and tt, where the specification asks for 0.1 ns at ss and ff where the tree allows; the registers' mean latency is
within 0.08 ns, and the trees tried on this placement came no closer (signoff/pending, row lp_clock_paths)"""

# Release bars: nothing may be open, and revisions A and D hold sign-off's open items of signoff/pending
[miss.release-gtc_deframer]
expect = ['^SIGNOFF FAIL gtc_deframer \(not signed off\): \d+ passed; failed: bench, coverage, mutants, gatesim(;|$)']
failures = '^SIGNOFF '
figure = '^(FAIL|ERROR) |^ +fail |^figures:'
reason = """revision A keeps rtl/ploam_queue.v, which holds one PLOAMu message besides the one being delivered, so
bench run ploam_backlog fails on the RTL and both netlists and coverage and mutants can't run; revision A is the
frozen base of ECO 1 to ECO 3 and ECO 5 and is not repaired (signoff/pending, gtc_deframer rows)"""

[miss.release-gtc_deframer_revd]
expect = ['^SIGNOFF FAIL gtc_deframer-revd \(not signed off\): \d+ passed; failed: bench, coverage, mutants, gatesim(;|$)']
failures = '^SIGNOFF '
figure = '^(FAIL|ERROR) |^ +fail |^figures:'
reason = """revision D keeps rtl/ploam_queue.v, as revision A, with the same failures; its base layers stay and
revision D1 carries the repair in metal (signoff/pending, gtc_deframer-revd rows)"""
