Revision D layout
=================

Revision D is laid out in full by ``make revd-layout`` (flow/revd.mk, settings flow/revd.tcl) from revision C's RTL
with the stepping-number wrapper, on revision A's outline, keep-out, pins, macros and power grid. The 23 spare groups
are placed after global placement (flow/spares.tcl). The plan asks for +0.45 ns of setup at ss, which a metal-only
change needs, and the flow's repair was set to that margin. Synthesis gives 20,384 cells, 5,679 registers. The
20,384 include the eight SRAM macros. Sign-off's synth_cells of 20,376 (runs/signoff-revd-1.rst) counts the same
netlist without them.

Runs
----

================= ================== ======================================================== ============ =========
Run               Folder             Change                                                   Setup, ss    Hold, ff
================= ================== ======================================================== ============ =========
revd-probe-1      build/try/revd0    no spares, setup margin 0.45                             -0.009 ns    +0.119 ns
revd-probe-2      build/try/revd0    hold repair keeps the setup margin (commit 5ef8233)      +0.226 ns    +0.120 ns
revd-probe-3      build/try/revd0m   setup margin 0.70                                        +0.283 ns    +0.119 ns
revd-probe-4      build/try/revd0m   margin 0.45, coarse delay cells barred from hold repair  +0.277 ns    +0.120 ns
revd-layout-1     build/revd         spares, as revd-probe-4                                  +0.415 ns    +0.125 ns
revd-layout-2     build/revd         trim stage, delay cells stepped down                     +0.415 ns    +0.125 ns
revd-layout-3     build/revd         trim stage, a hold buffer removed where no step is left  +0.505 ns    +0.125 ns
================= ================== ======================================================== ============ =========

Setup is the routed timing on OpenRCX extraction, which sign-off's slack check matched to 0.1 ps on revd-probe-2
(+0.22579 ns).

Cause and fix
-------------

In every run the worst paths ran from scan_in to the first flip-flop of each chain, into its SCD pin (0.8 ns setup
time at ss) behind a 10 ns input delay. The register-to-register paths kept +0.76 ns or more. In revd-probe-1 the
hold repair after the tree had put up to 1.1 ns of delay cells on those inputs and spent the setup margin; from
commit 5ef8233 hold repair keeps the setup margin too. The remaining loss comes from the port delays, which the
constraints count from the register nearest the mean clock arrival: repair times both corners in one session and
picks one reference register for both, so its hold cells on the scan inputs overshoot at ff. Read one corner at a
time, as sign-off does, the scan inputs kept 0.18 to 0.25 ns of hold at ff against the flow's 0.15 ns margin.

A higher setup margin (revd-probe-3) and finer delay cells (revd-probe-4) moved the worst path by 0.06 ns at most.
The trim stage (flow/trim_plan.tcl, flow/trim.tcl) times the routed layout at ss alone and steps the hold cells of
each scan input under the margin down in place, then routes their nets again. In revd-layout-3 it changed:

::

    trim: hold18082 sky130_fd_sc_hd__clkbuf_4 removed (0.236 ns at ss)
    trim: scan_in[6] setup 0.663 ns at ss
    trim: hold16433 sky130_fd_sc_hd__clkdlybuf4s25_1 -> sky130_fd_sc_hd__clkdlybuf4s18_1 (0.494 ns at ss)
    trim: hold17460 sky130_fd_sc_hd__clkdlybuf4s25_1 -> sky130_fd_sc_hd__clkdlybuf4s18_1 (0.509 ns at ss)
    trim: hold16432 sky130_fd_sc_hd__clkdlybuf4s25_1 -> sky130_fd_sc_hd__clkdlybuf4s18_1 (0.457 ns at ss)
    trim: 3 cells stepped down, 1 hold buffers removed
    trim: 7 nets routed again
    router violations 0

Worst hold at ff stayed +0.125 ns. The trim plan checks hold only through the routed report afterwards, not in its
own session; a step that took too much would show there and in sign-off.

Spares and ties
---------------

The spare stage placed 23 groups (368 cells) and set the eight ID tie cells dont_touch, which tie repair then kept
as placed. Tie repair left the spares' logic inputs on each group's own tie cell (dont_touch loads stay on their tie
cell) and gave each spare flip-flop's D and RESET_B a tie cell of its own; the final netlist holds 236 tie cells.
The clk_line chains hold 704 or 705 flip-flops, the clk_reg chain 90. ``make revd-checks`` passed on
revd-layout-3: floorplan and scan check, scan shift through all nine chains, reset X, and the spare rule (the
farthest group cell 30.9 um from its unit).
