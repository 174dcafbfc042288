signoff-revc-1: revision C's whole sign-off
===========================================

The whole sign-off of gtc_deframer-revc ran with ``--record`` at commit b610090 on the layout of revc-layout-6, the
one that ``make revc`` builds on revision B's routed database. The configuration holds the block's locked limits,
reads revision C's patched sources, and compares the layout with revision B's final DEF under ``[frozen]``, which
allows the 33 new clock sinks. It passed all 30 checks in 1,048 s and wrote its 17 figures into runs/signoff.csv.

::

    PASS  bench        16 of 16 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  electrical   19 of 19 items passed, 128 s
    PASS  slack        45 of 45 items passed, 136 s
    PASS  frozen       7 of 7 items passed, 164 s
            note: clock_tree: frozen.except allows 33 changes
    PASS  gatesim      24 of 24 items passed, 169 s
    PASS  clocks       16 of 16 items passed, 190 s
    PASS  power        4 of 4 items passed, 226 s
    PASS  rtl          7 of 7 items passed, 402 s
    PASS  lvs          11 of 11 items passed, 598 s
    PASS  drc          3 of 3 items passed, 1045 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gtc_deframer-revc: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision C (signoff-revc-1)
     - Revision B (signoff-revb-2)
   * - Setup slack, func ss_100C_1v60
     - +0.187 ns
     - +0.199 ns
   * - Hold slack, func ff_n40C_1v95
     - +0.104 ns
     - +0.104 ns
   * - Cells added, moved, resized and removed (at most 200)
     - 176
     - 11
   * - Synthesized cells
     - 20,500
     - 20,478
   * - Timed endpoints
     - 30,946
     - 30,771
   * - Wire length
     - 1,815,910 um
     - 1,791,940 um
   * - Power, workload, tt_025C_1v80 (estimate)
     - 49.64 mW
     - 49.44 mW

The bench's 16 items include the 12 runs on the RTL, the searches run among them, and gatesim passed the same 12
runs on the synthesized and the final netlist. Coverage is 99.8% of lines (997 of 999) and 98.975% of branches. Mutants caught are
29 of 30, with the same survivor as before (the register bridge's second reset synchronizer stage without its
reset), and 20 of 20 control mutants, with number 107 set aside by sign-off's rule. Static IR drop is 0.021889%
(0.394 mV) on VGND and 0.013556% (0.244 mV) on VPWR. DRC ran 236 KLayout rules, and LVS compared 335,134 instances,
32,594 nets and 348 ports.

The project's own checks passed at the same commit. ``make revc-checks`` shifted through all 9 scan chains of the
final netlist (5,679 flip-flops), found no control output of revision C's RTL unknown after reset in 2,465 samples
over 1,500 line cycles, and held the layout to the floorplan (utilization 47.1%). ``make revc-equivalence`` proved the
final netlist equal to the netlist synthesized from the patched RTL in 5 s, and ``make revc-equivalence-bad``, with
the switch gate made an OR, found grant_ready different in frame 2076 after 166 s.

Worst paths
-----------

::

    pass  setup/func/ss_100C_1v60: 0.18677 ns (at least 0), u_gem_delineator/u_hec_decoder0/syndrome[6]$_DFF_P_/Q to u_gem_delineator/gp_valid[0]$_DFF_PP0_/D
    pass  hold/func/ff_n40C_1v95: 0.10434 ns (at least 0), u_dbru_queue/g_entry[3].value[40]$_DFF_P_/Q to u_dbru_queue/g_entry[4].value[40]$_DFF_P_/SCD
    pass  slew/func/tt_025C_1v80: 134.49 ps (at most 150), u_grant_tracker/next_window[16]$_DFF_P_/CLK; 0 of 5679 pins over
    pass  port_skew/func/ss_100C_1v60/clk_line: 0.21983 ns (at most 0.5), u_ploam_queue/read_slot[1]$_DFFE_PP0P_/CLK at 3.188, mean 3.408; 0 of 301 port registers over

The setup path is ECO 1's delineator path, from the HEC syndrome to gp_valid[0], which ECO 3 does not touch. Revision
B signed off 0.199344 ns on the same path, 12 ps more. The data now arrives 10 ps later. The slew at remap14906's
output rose from 0.10 to 0.11 ns, and the stages after it added 5 ps. The capture clock's leaf buffer took the other
1 to 2 ps. In sign-off's ss SPEF the path's net _03421_ has 0.56 fF more coupling, to net15767, and _05108_ has
0.46 fF more. net15767 is a scan-enable net that repair built for ECO 3's flip-flops and that feeds their SCE pins.
This was not fixed. It would need ECO 3's scan-enable wiring kept away from the delineator's nets.

The hold path is a scan path between two DBRu queue entries, outside ECO 3, at revision B's +0.104 ns. The worst
clock slew at tt is at one of ECO 3's next_window flip-flops and stays under sign-off's 150 ps.

ECO 3's own endpoints were read in a timing session on the final database with sign-off's ss SPEF, not from sign-off's
report. The copy of the comparison ends at next_before_stage1, the longest of them. mask_stage2 now comes after the
flag selection, so its slack fell from 7.95 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Endpoint (u_grant_tracker), func ss
     - Revision C (ns)
     - Revision B (ns)
   * - next_before_stage1
     - +0.384
     - new
   * - before_stage1
     - +0.604
     - +0.617
   * - next_inside_stage1
     - +0.653
     - new
   * - inside_stage1
     - +0.952
     - +0.934
   * - mask_stage2
     - +1.463
     - +7.95
   * - after_stage2
     - +1.756
     - not read
   * - stage1_next
     - +2.865
     - new

Clock leaves
------------

The 33 new flip-flops joined seven clk_line leaves beside the grant tracker. The slews below are the worst sink slew of
each leaf at ss on the router's SPEF, against the 0.5 ns limit of the constraints.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Leaf
     - Sinks
     - New flip-flops
     - Worst sink slew, ss (ns)
   * - clkbuf_leaf_105_clk_line
     - 10
     - 7
     - 0.216
   * - clkbuf_leaf_106_clk_line
     - 11
     - 7
     - 0.199
   * - clkbuf_leaf_111_clk_line
     - 11
     - 5
     - 0.237
   * - clkbuf_leaf_108_clk_line
     - 11
     - 4
     - 0.169
   * - clkbuf_leaf_109_clk_line
     - 11
     - 4
     - 0.190
   * - clkbuf_leaf_110_clk_line
     - 11
     - 4
     - 0.197
   * - clkbuf_leaf_112_clk_line
     - 11
     - 2
     - 0.176

Placement
---------

.. image:: ../doc/placement_revc.png
   :width: 100%

``make revc-unit-picture`` draws revision C's final DEF coloured by unit (runs/unit-placement.rst). ECO 3's 127 cells
from the edits, the 94 gates named eco3_* and the 33 new flip-flops, are marked in red. They lie between x 809 and
1,095 um and y 707 and 862 um, below and east of the grant tracker's flip-flops. The 49 buffers that repair added keep repair's names
and are not marked.

Not run
-------

- The layout was built in a work tree by ``make revc``, not from a clean clone. Release 1.3 waits for ``make
  signoff`` from a clean clone.
- rebuilt, levels and faults do not apply. The configuration lists no rebuilt view, no hardened macro and no planted
  fault, so no fault was shown to fail the bench.
- The record was written and not compared, because this is the configuration's first.
- ECO 3's endpoint slacks come from a separate timing session, and the leaf slews from the router's SPEF. Neither is
  a sign-off figure.
- Power and IR drop rest on the SRAMs' typical-only views and are estimates, and glitch power is left out. DRC
  checked no density, and the SRAM macros are black boxes to DRC and LVS.
- The rtl check rests on random simulation for 66 of its 17,597 compare points.
