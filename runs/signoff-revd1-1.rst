signoff-revd1-1: revision D1, ECO 4 in metal
============================================

Revision D1 (runs/eco4-layout.rst) was signed off with ``signoff run signoff/gtc_deframer_revd1.toml --record``:
SIGNOFF PASS, 30 checks passed (rebuilt, levels and faults not applicable, record written), DRC the last to end.

::

    figures: ... synth_cells=20301 ... power_mw=51.026 period_ns=12.86 setup_slack_ns=0.50448
             hold_slack_ns=0.12527 timed_endpoints=31088 ... cells_changed=0
    SIGNOFF PASS gtc_deframer-revd1: 30 passed; not applicable: rebuilt, levels, faults, record

============================== ================ ================
Figure                         revision D       revision D1
============================== ================ ================
setup, func, ss_100C_1v60      +0.5046 ns       +0.5045 ns (goal at least +0.455 ns)
hold, ff_n40C_1v95             +0.1253 ns       +0.1253 ns
cells added, moved, resized,   \-               0 (goal 0)
removed
nets rerouted                  \-               28
met4 wire length               243,817 um       243,817 um
power (workload, tt, estimate) 51.02 mW         51.03 mW
line / branch coverage         99.8 / 99.0%     99.8 / 99.0%
mutants, all / control         29/30, 20/20     29/30, 20/20
============================== ================ ================

Setup is 0.1 ps under revision D's, inside the 50 ps that the plan allows. The frozen group kept base_layers,
placement, clock_tree, ports, pins, pin_order and outline against revision D's final DEF, and via3, met4, via4 and
met5 unchanged. li1 is not in the configuration's layers, because sign-off counts each new mcon via's li1 pad as an
li1 change (signoff/pending, row revd1_frozen_li1); ``make revd1-li1-check`` found the 12 new pads inside cell pins
and no li1 wire added. The masks that change are mcon, met1, via, met2, via2 and met3.

Sign-off's figure of 28 nets rerouted counts the nets whose wiring differs from revision D's. ECO 4 changes the
connections of 30 nets, and the other two are ID tie nets that give up their only pin and carry no wiring. Sign-off's
14 li1 changes (counted in a later run with li1 in the layers, sign-off 1.6d) are counted by net: 12 nets gain a new
mcon pad, and two more, the spare flip-flop's D and RESET_B tie nets, only lose one (runs/eco4-layout.rst).

The equivalence check of sign-off compared the final netlist with revision D1's resynthesized RTL and passed;
``make revd1-equivalence`` proved the netlist with the spare flip-flop renamed after burst_status[13] equal in 5 s.
