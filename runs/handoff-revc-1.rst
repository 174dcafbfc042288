handoff-revc-1: revision C's hand-off views, and its abstract against revision B's
==================================================================================

``make handoff-revb`` and ``make handoff-revc`` ran on commit e520025, one after the other, on the final layouts that
``make revb`` and ``make revc`` build from commit 6c3697b's scripts. The layout inputs are unchanged up to e520025,
and every layout key of the build matched its inputs, so no layout stage ran. Both targets were given make's ``-o`` on
the final GDS and DEF to keep it that way. The views' timing sessions ran on four threads, and each target took about
4 min. ``make revc-abstract-check`` and ``make revc-abstract-bad`` (commit 89e90cc) then compared the two abstracts.

Read-back
---------

Revision C's views read back as revision B's do. No endpoint differed from the session on the mode constraints, and
the timing models stayed within the 0.020 ns tolerance at every port:

::

    read-back func ss_100C_1v60 setup 0.187 hold 0.488
    compared 12640 endpoints with the project's constraints: largest difference 0.0000 ns
    read-back shift ss_100C_1v60 setup 7.660 hold 0.488
    compared 18438 endpoints with the project's constraints: largest difference 0.0000 ns
    model ss_100C_1v60 output setup: worst difference -0.0092 ns at dbru_data[27] fall
    model ss_100C_1v60 within 0.020 ns of flat timing at every port
    read-back func ff_n40C_1v95 setup 1.794 hold 0.104
    read-back shift ff_n40C_1v95 setup 10.946 hold 0.104
    model ff_n40C_1v95 output setup: worst difference -0.0028 ns at dbru_valid fall
    model ff_n40C_1v95 within 0.020 ns of flat timing at every port
    keep-out from the layout: 0.00 1271.60 425.68 1697.28 um
    pins match the layout: 348 pins, 470 shapes, by name, direction, use, layer, shape and place
    obstructions leave the keep-out free on 9 layers and cover the L of 4138680 um2 on OVERLAP and li1, met1, met2, met3, met4, met5

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Revision B
     - Revision C
   * - func setup / hold, ss_100C_1v60
     - +0.199 / +0.484 ns
     - +0.187 / +0.488 ns
   * - shift setup / hold, ss_100C_1v60
     - +7.661 / +0.484 ns
     - +7.660 / +0.488 ns
   * - func setup / hold, ff_n40C_1v95
     - +1.794 / +0.104 ns
     - +1.794 / +0.104 ns
   * - shift setup / hold, ff_n40C_1v95
     - +10.946 / +0.104 ns
     - +10.946 / +0.104 ns
   * - Endpoints compared, func / shift
     - 12,569 / 18,334
     - 12,640 / 18,438
   * - Model, worst difference at ss / ff
     - 9.2 / 2.8 ps
     - 9.2 / 2.8 ps
   * - Abstract read-back
     - 348 pins, 470 shapes
     - 348 pins, 470 shapes
   * - Largest clock tree path difference from revision B
     - reference
     - 5 ps (clk_line min fall, ss)

Each read-back figure equals the routed timing of its ``make revb`` or ``make revc`` within 1 ps. Revision C's
+0.187 ns at ss is the routed figure of ECO 3's layout, 12 ps under revision B's. This run does not look into it.

Abstract
--------

The two abstracts are equal byte for byte. Each has 4,534 lines, of which 1,584 are pin antenna figures, and the
comparison reads the other 2,950 apart from them:

::

    abstract equal to revision B's in 2950 lines; 0 pin antenna figures differ
    pins match the layout: 348 pins, 470 shapes, by name, direction, use, layer, shape and place

The second line is revision C's abstract read back against revision B's final DEF. ECO 3 changed no wiring or
connection that the pins' antenna figures count, so even these figures, which differ for the low-power derivative, are
the same. With frame_ready moved by 1 um, both steps failed as they must:

::

    build/eco/revc/abstract_check/abstract.lef build/eco/revc/abstract_check/reference.lef differ: byte 21392, line 1051
    comparison failed as expected
    Error: handoff_lef_check.tcl, 159 pin frame_ready of the abstract lacks the layout's shape met3 (2544.380 559.150) (2545.180 559.450)
    abstract read-back failed as expected

Timing model against revision B's
---------------------------------

The two revisions' Liberty views and port slacks were compared by hand (scripts/clock_paths_compare.py on each
corner's pair of views, and the func sessions' port slack files). 225 of 346 ports moved by more than 1 ps at ss. The
largest moves are at line_frame_start and line_frame_number, whose hold slack fell by up to 0.103 ns at ss and
0.038 ns at ff while their setup slack rose by up to 0.097 ns and 0.033 ns. Their capture registers sit on two clock
leaves that ECO 3's new flip-flops joined:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Leaf
     - Sinks B / C
     - Clock at the register, ss, B / C
     - Slew B / C
   * - clkbuf_leaf_106_clk_line (u_line_input/li_frame_number)
     - 4 / 11
     - 3.457 / 3.558 ns
     - 0.098 / 0.183 ns
   * - clkbuf_leaf_111_clk_line (u_line_input/word_index)
     - 6 / 11
     - 3.530 / 3.631 ns
     - 0.132 / 0.218 ns

Both slews stay under the 0.5 ns limit. The lowest hold slack of these ports is +0.672 ns at ss (line_frame_number[1]
rise) and +0.166 ns at ff. grant_ready's clock-to-output rose by 23 ps at ss, and the worst slack of each kind over
all ports moved by 10 ps at most (grant_valid setup, +0.586 to +0.596 ns at ss).

Not checked
-----------

- Revision C's whole sign-off (gtc_deframer-revc) was not run, so the GDS has no DRC or LVS and the read-back is
  compared with the flow's routed timing only.
- The tt views were written and not read back, and ``make handoff-check-bad`` was not run on revision C's views.
- The timing model comparison with revision B's has no make target.
