handoff-views-2: shift Liberty views, and every mode read back at ss, tt and ff
================================================================================

The hand-off functions of ``flow/flow.mk`` ran on the work tree of commit 5ef8233, with the changes below not yet
committed, on a copy of revision C's final layout (``build/eco/revc/layout/final`` copied to
``build/try/handoff/layout/final``), so that nothing in revision C's own folder was written. ``handoff_views`` and
``handoff_readback`` were called on that folder from a make file outside the repository, and ``make
handoff-check-bad FLOW_DIR=build/try/handoff/layout VIEWS_DIR=build/flow/views`` followed. The layout sessions ran
on four threads, one job at a time.

Cause
-----

The hand-off had a Liberty view for func only, so a chip could not time shift mode from views at all. The tt views
were written but never read back, neither the netlist, SPEF and SDC nor the timing model. The model's read-back also
compared one slack a port and edge, taken from the first path that the timer returned, so a port timed against two
clocks, as scan_en is in shift mode, would have had one of its two sets of arcs unchecked.

Fix
---

``flow/handoff.tcl`` now writes one timing view a session, for one mode at one corner, from that mode's constraints.
The func views keep their names (``gtc_deframer_CORNER.lib``, which ``make lp-clock-paths`` reads), and the shift
views are ``gtc_deframer_shift_CORNER.lib``, named in one place in ``flow/flow.mk`` (``handoff_model_file``). The
read-back covers both modes at all three corners. ``flow/handoff_ports.tcl`` writes each port's slacks for each
clock that captures its paths, and ``flow/handoff_model_check.tcl`` compares them clock by clock for the mode given.
``flow/handoff_check.tcl`` prints the worst setup and hold slack between the registers of the two clocks, which no
view can hold, on its ``registers`` lines. ``tests/cases/handoff/altered_arc.awk`` takes the port and clock to alter,
and ``make handoff-check-bad`` now also feeds an altered shift arc and the ss views as tt views, and checks that
each SDC and model read fails for the reason expected.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Before
     - After
   * - Liberty views
     - func at ss, tt, ff
     - func and shift at ss, tt, ff, one session each
   * - Netlist, SPEF and SDC read back
     - both modes at ss and ff
     - both modes at ss, tt and ff
   * - Timing models read back
     - func at ss and ff, by port
     - func and shift at ss, tt and ff, by port and clock
   * - Bad inputs of the read-backs
     - 5
     - 9
   * - Wall time of the views and read-back
     - 4 min (run handoff-revc-1)
     - 6 min 58 s

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 9 15 18 12 22 24

   * - Mode
     - Corner
     - Read-back setup / hold
     - Endpoints
     - Model, worst difference
     - Registers, hold line to reg / reg to line
   * - func
     - ss_100C_1v60
     - +0.187 / +0.488 ns
     - 12,640
     - -9.2 ps of 1,332 slacks
     - (no hold check)
   * - shift
     - ss_100C_1v60
     - +7.660 / +0.488 ns
     - 18,438
     - -9.2 ps of 1,340 slacks
     - +2.855 / +1.271 ns
   * - func
     - tt_025C_1v80
     - +1.429 / +0.210 ns
     - 12,640
     - -4.7 ps of 1,332 slacks
     - (no hold check)
   * - shift
     - tt_025C_1v80
     - +9.970 / +0.210 ns
     - 18,438
     - -4.7 ps of 1,340 slacks
     - +1.522 / +0.708 ns
   * - func
     - ff_n40C_1v95
     - +1.794 / +0.104 ns
     - 12,640
     - -2.8 ps of 1,332 slacks
     - (no hold check)
   * - shift
     - ff_n40C_1v95
     - +10.946 / +0.104 ns
     - 18,438
     - -2.8 ps of 1,340 slacks
     - +0.977 / +0.427 ns

No endpoint differed from the session on the mode constraints, and the ss and ff figures equal those of run
handoff-revc-1. The worst model difference of every view is an output setup slack (dbru_data[27] at ss,
dbru_data[41] at tt, dbru_valid at ff), the same in both modes. The shift views compare eight more slacks, those of
scan_en against each clock. Lines from the logs:

::

    wrote build/try/handoff/layout/handoff/gtc_deframer_shift_ss_100C_1v60.lib
    read-back shift tt_025C_1v80 setup 9.970 hold 0.210
    compared 18438 endpoints with the project's constraints: largest difference 0.0000 ns
    registers shift ff_n40C_1v95 from clk_line to clk_reg: setup 38.01 hold 0.977
    registers shift ff_n40C_1v95 from clk_reg to clk_line: setup 38.578 hold 0.427
    model shift ss_100C_1v60: 1340 slacks of 342 ports compared, left out: clk_line, clk_reg, rst_line_n, rst_reg_n
    model shift ss_100C_1v60 output setup: worst difference -0.0092 ns at dbru_data[27] fall at clk_line
    model shift tt_025C_1v80 input setup: worst difference -0.0011 ns at scan_en rise at clk_line
    model shift tt_025C_1v80 within 0.020 ns of flat timing at every port

The worst paths between the clocks' registers in shift mode run from u_reg_bridge/xrdata to u_reg_port/reg_rdata
(clk_line to clk_reg) and from u_reg_port/xaddr and xwdata to u_reg_bridge/request_addr and request_wdata (clk_reg
to clk_line), found in a separate session on the same views. With each clock pin placed at its view's insertion
delay, clk_reg would reach its pin 0.93 ns after clk_line at ff (1.3125 ns against 0.3803 ns at zero slew), leaving
0.05 ns of the 0.977 ns bound. doc/integration.rst (Shift mode) gives the bounds as the rule for the chip.

Bad inputs
----------

All nine failed for the reason expected (doc/integration.rst gives the lines). The shift model with scan_en's
clk_reg setup table lowered by 0.1 ns failed on that arc alone (17.7910 against 17.6908 ns). Its clk_line arc has
2.3 ns less setup slack at ss (15.363 ns), so a comparison of one slack a port would most likely not have seen it.
The ss models read as tt models failed on 1,284 (func) and 1,292 (shift) slacks, and the ss SDC read at tt failed
on the first endpoint, dbru_data[0] (6.603 against 5.021 ns in func).

Times
-----

The views of the three corners took 2 min 45 s (about 3 s for each timing view, 16 s for each SPEF and 17 s for
each SDC), the read-back 4 min 15 s (about 42 s for each mode and corner, of which 30 s are the port slacks) and
``make handoff-check-bad`` 41 s. A first run, which queried the port slacks once for each clock, took 9 min 29 s
with the same figures. The port slacks now take the timer's worst path of each capturing clock from one query, which
gave the same file except for the reset ports, which the comparison leaves out.

Not run or not checked
----------------------

- ``make handoff``, ``handoff-revb``, ``handoff-revc``, ``compact-handoff`` and ``lp-handoff`` were not run, so their
  folders still hold func views only, and ``make lp-clock-paths`` was not run again. Each needs its target run once.
- No sign-off check ran. The figures are the read-back's own.
- The reset and clock ports stay out of the model comparison. In the shift views the resets drive the flip-flops
  directly (test_mode is 1), so their arcs differ from the func views' and are compared nowhere.
- The register bounds are the block's slacks with ideal clock pins. The chip's own variation on the two clock
  paths must come out of them.
- The old comparison by port was not run on the altered shift arc to show that it misses it.
