handoff-views-1: an abstract that leaves the keep-out free, and the read-back of the abstract and timing models
================================================================================================================

``make handoff`` and ``make handoff-revb`` ran on commit b809824, on revision A's routed layout and on revision B's,
rebuilt by ``make revb``. Both layouts' routed timing equals release 1.0's. ``make handoff-check-bad`` followed.

Cause
-----

The abstract that the layout tool writes with ``-bloat_occupied_layers`` blocked nwell, pwell, li1 and met1 to
met5 over the whole die, so the chip could neither place the SerDes PLL in the northwest keep-out nor route to it,
although the block keeps that square free of cells, wires and straps. The tool has no option that leaves a region
free. The Liberty views were written but never timed, so a wrong arc would have reached the chip unseen.

Fix
---

``flow/handoff_lef.tcl`` takes the keep-out from the final DEF, cuts it out of every obstruction and adds the die
less the keep-out as an OVERLAP outline. ``flow/handoff_lef_check.tcl`` reads the abstract against the final DEF.
``flow/handoff_model_check.tcl`` times every port through each ss and ff model under the hand-off SDC and compares
its slacks with the flat netlist's, within 0.020 ns.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - Before
     - After
   * - Obstructions on each of 8 layers
     - 0 0 2545.18 1697.28, keep-out included
     - 0 0 2545.18 1271.6 and 425.68 1271.6 2545.18 1697.28
   * - Outline
     - none (SIZE only)
     - OVERLAP, the same two rectangles
   * - Abstract read-back
     - none
     - 348 pins and 470 shapes match the DEF, keep-out free, both revisions
   * - Model read-back, worst difference at ss
     - none
     - 9.2 ps (output setup, dbru_data[27]), both revisions
   * - Model read-back, worst difference at ff
     - none
     - 2.8 ps (output setup, dbru_valid), both revisions

Lines from the logs of revision A:

::

    wrote build/flow/handoff/gtc_deframer.lef with the keep-out [0 1271.6 425.68 1697.28] um free
    model ss_100C_1v60: 1332 slacks of 342 ports compared, left out: clk_line, clk_reg, rst_line_n, rst_reg_n
    model ss_100C_1v60 output setup: worst difference -0.0092 ns at dbru_data[27] fall
    model ff_n40C_1v95 output setup: worst difference -0.0028 ns at dbru_valid fall
    keep-out equals the floorplan record in build/flow/floorplan.rpt
    pins match the layout: 348 pins, 470 shapes, by name, direction, use, layer, shape and place

The full-die abstract, a moved frame_ready pin and a line_valid setup table lowered by 0.1 ns each failed their
read-back in ``make handoff-check-bad`` (doc/integration.rst gives the lines). The netlist, SPEF and SDC read-back
gave the release 1.0 figures on both revisions.

Two findings from the same views, at ss on revision A, decided how the models are timed. With no derate at either
level, the setup slack of an input through the model read up to 0.39 ns under flat timing (frame_ready) while the
outputs agreed, so the setup and hold tables hold the block's derates and the clock-to-output tables do not. With
the clock slew and the output load on the tables' index points, frame_data[48] still read 6.2 ps later through
the model, of which 1.7 ps is the layout tool's own flat timing of that path against OpenSTA's.

Wall times, four threads: ``make handoff`` 3 min 26 s and ``make handoff-revb`` 3 min 47 s, of which the new steps
take about 40 s (the port slacks of the two func sessions about 18 s each, the keep-out cut 1.5 s, the abstract's
read-back 3 s, each model's 1 s). ``make handoff-check-bad`` took 17 s.

Not checked: the tt views, the model in shift mode, the clock and reset ports of the model, and a layout with
another die, since the compact derivative has no layout yet.
