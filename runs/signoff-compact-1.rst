signoff-compact-1: the compact derivative's first whole sign-off
================================================================

The whole sign-off of gtc_deframer_compact ran with ``--record`` on the layout of run compact-route-1 (commit
b1449bb), and wrote the configuration's 16 main figures into runs/signoff.csv. It took 691 s.

::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gtc_deframer_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

========================================= =============================== ===============
Figure                                    signoff-compact-1               revision A
                                                                          (release-1.0-a)
========================================= =============================== ===============
die area                                  3,299,975 um2 (at most          4,319,883 um2
                                          3,300,000)
setup, func, ss_100C_1v60                 +0.301 ns                       +0.547 ns
hold, ff_n40C_1v95                        +0.109 ns                       +0.104 ns
clk_line latency / skew, ss               4.116 ns / 0.360 ns             see release-1.0-a
port register skew, clk_line func ss      0.142 ns (at most 0.5)
static IR drop, VGND / VPWR               0.022% / 0.016% (at most 3%)    0.022% / 0.014%
power                                     49.40 mW                        49.3 mW
mutants, all / control                    29 of 30 / 20 of 20             29 of 30 / 20 of 20
line / branch coverage                    99.8% / 98.9%                   99.8% / 98.9%
========================================= =============================== ===============

The same survivor as revision A's stands among the mutants (the register bridge's reset synchronizer, second
stage, without its reset). The rtl check rests on random simulation for 64 of its 17,444 compare points, and the
SRAMs' timing and power on typical-only views, as in revision A.
