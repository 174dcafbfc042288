signoff-revd-1: revision D
==========================

Revision D's layout revd-layout-3 (runs/revd-layout.rst, scripts of commit 090139f) was signed off with
``signoff run signoff/gtc_deframer_revd.toml --record``: SIGNOFF PASS, 29 checks passed (frozen, rebuilt, levels
and faults not applicable, record written), the DRC deck the last to end at 1,073 s.

::

    figures: ... synth_cells=20376 ... cell_area_um2=3.5569e+05 wire_length_um=1.8411e+06 power_mw=51.025
             period_ns=12.86 setup_slack_ns=0.5046 hold_slack_ns=0.12527 timed_endpoints=31084 ...
    SIGNOFF PASS gtc_deframer-revd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

============================== ================ ================
Figure                         revision C       revision D
============================== ================ ================
synthesized cells              20,500           20,376
placed cells                   31,643           33,618
setup, func, ss_100C_1v60      +0.236 ns        +0.505 ns (goal +0.45 ns)
setup, shift, ss_100C_1v60     +7.66 ns         +9.00 ns
hold, ff_n40C_1v95             +0.104 ns        +0.125 ns
static IR drop                 0.022%           0.022%
power (workload, tt, estimate) 49.64 mW         51.02 mW
clk_line mean arrival, ss      3.41 ns          3.86 ns
line / branch coverage         99.8 / 99.0%     99.8 / 99.0%
mutants, all / control         29/30, 20/20     29/30, 20/20
============================== ================ ================

The goal of +0.45 ns of setup at ss passed (signoff/gtc_deframer_revd.toml). The power is 1.4 mW above revision
C's, from the deeper clock tree (865 clk_line buffers and 13 levels against revision A's 749 and 12) and the trees'
368 more cells' leakage; the spare logic does not switch.

Revision D's clk_line arrives later than revision C's: the timing models' clock tree paths differ by +0.37 to
+0.52 ns at ss, +0.23 to +0.27 ns at tt and +0.16 to +0.18 ns at ff (``make revd-clock-paths``), over the plan's
0.1 ns, while clk_reg stays within 0.05 ns. The integration notes state the difference. The abstract equals revision
C's but for 771 pin antenna figures, which follow each layout's own wiring, and reads back against revision C's
layout (``make revd-abstract-check``; its bad input, a moved pin, fails both comparisons).

The hand-off views were written, but the Liberty read-back at func ss stopped on one port: line_frame_start's hold
through the model is 32 ps under flat timing (1.419 against 1.452 ns), over the 20 ps tolerance
(runs/handoff-revd-1.rst).

Later (run handoff-revd-1, commit c1be376): with the view session timing each gate input on its own (the tools hook
of commit 718da30), ``make revd-handoff`` passed on this layout. Every read-back at ss, tt and ff in both modes is
within the tolerance, the worst model difference +9.3 ps at ss (grant_data[0] hold), and the abstract read back as
well.
