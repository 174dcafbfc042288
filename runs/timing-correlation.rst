timing-correlation: the flow's routed timing against sign-off's
==================================================================

On ECO 1's layout (the layout of eco1-8, commit 07afaa2) the flow's routed timing read -0.063 ns of setup slack at
func ss_100C_1v60, at gp_valid[0] and remaining[11], while sign-off's timing of the same DEF (signoff-eco1-1)
read +0.199 ns. Revision A showed the same kind of gap: 0.250 ns in route-6 against 0.547 ns in signoff-2.

Cause
-----

Both tools time the same cells with the same constraints. The derates (5% on cells and nets, 10% on the SRAM
views), the uncertainty, the propagated clocks with their reconvergence credit, the buf_4 input driver, the
20 fF output load and the port budgets counted from the mean clock arrival all came out the same on the worst
path. The difference lies in the parasitics. The flow extracted with the router's own extractor, and sign-off
with OpenRCX. Both read the kit's maximum rules (rules.openrcx.sky130A.max.calibre), but the router's SPEF also
holds couplings to the output pins of neighbouring cells (dbru_data[0], for one, couples to two of them), which
OpenRCX leaves out. It gave about 0.5 fF more on a typical net: over the whole ECO 1 layout 359.1 pF against
337.3 pF (+6.5%), with the median net 19% heavier. Sign-off also gives
every cut layer a resistance, which the technology LEF lacks.

Each factor was isolated on gp_valid[0] by crossing the two SPEF files with the two timers in sessions that read
the wires, the functional constraints and the wires again, as sign-off does:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Session
     - Wires
     - gp_valid[0] (ns)
   * - Flow, eco/finish.tcl, four scenes in one session
     - router's
     - -0.063
   * - OpenROAD's timer
     - router's
     - -0.061
   * - OpenROAD's timer
     - router's, with sign-off's cut resistances
     - -0.061
   * - OpenROAD's timer
     - OpenRCX, without cut resistances
     - +0.203
   * - Router's timer
     - sign-off's
     - +0.198
   * - OpenROAD's timer
     - sign-off's
     - +0.199
   * - Sign-off (signoff-eco1-1)
     - sign-off's
     - +0.199

The extractor accounts for 0.257 ns of the 0.262 ns, the cut resistances for 3 ps and the timer for 1 to 2 ps.
Stage by stage, the heavier nets slow the data path by 0.297 ns and the capture clock by 0.034 ns, which gives
part of it back:

::

    router wires, OpenROAD timer                            sign-off (signoff-eco1-1)
      Cap    Delay     Time                                   Cap    Delay     Time
    0.0263  0.4553  13.5923 v remap14926/Y                  0.0252  0.4363  13.3661 v remap14926/Y
    0.0193  0.4793  14.0716 ^ eco1_overrun_late_east/Y      0.0185  0.4645  13.8306 ^ eco1_overrun_late_east/Y
    0.0586  0.4925  14.5640 v eco1_overrun_east/Y           0.0540  0.4662  14.2968 v eco1_overrun_east/Y
    0.0658  0.3790  14.9430 ^ eco1_overrun_east_repeat/Y    0.0608  0.3544  14.6513 ^ eco1_overrun_east_repeat/Y
    0.0024  0.1547  15.0978 v eco1_gp_valid_0/Y             0.0021  0.1478  14.7991 v eco1_gp_valid_0/Y
                    15.9659   gp_valid[0]/CLK                               15.9321   gp_valid[0]/CLK
                    -0.0613   slack (VIOLATED)                              0.1993    slack (MET)

The heavier wires were not pessimistic everywhere. Hold at ff_n40C_1v95 read 0.120 ns in the flow against
0.104 ns at sign-off, because the extra capacitance also slows the short paths. The scan input paths at
ss_100C_1v60 read 0.535 ns against 0.484 ns for a second reason: with several corners in one session the
constraints pick one register nearest the mean clock arrival for all corners, while sign-off picks it for each
corner in a session of its own (28 ps of the 51 ps on scan_in[7]).

Fix
---

flow/routed_timing.tcl times a routed layout as sign-off does. It reads the final DEF into OpenROAD, gives the
cut layers sign-off's resistances, extracts each corner's bound with OpenRCX and the kit's rules, and times one
mode at one corner in each session. `make routed-timing` runs it on revision A, and `make eco1 revb` on both ECO
layouts after their finishing stage, into routed_timing.rpt beside the layout. Those reports are now the flow's
routed timing. The router's own report (final_timing.rpt of flow/final.tcl and eco/finish.tcl) is still written,
and reads 0.26 to 0.30 ns of setup low and up to 16 ps of hold high.

The change is report only. flow/final.tcl, the flow's stages and their scripts are unchanged, so `make` builds
the same revision A database, DEF, netlist and GDS (build/flow/final). The routed timing writes its own SPEF files
into routed/ beside each layout.

On ECO 1's layout of eco1-8 the new reports agree with sign-off to the picosecond in every scene, so a closure
decision taken on them holds at sign-off without a margin for the extraction:

==================== ================ ================ ======================
Scene                flow before      flow after       sign-off
                     (router wires)   (routed timing)  (signoff-eco1-1)
==================== ================ ================ ======================
func ss setup        -0.063           +0.199           +0.199
func ss hold         +0.535           +0.484           +0.484
func ff setup        +1.778           +1.794           +1.794
func ff hold         +0.120           +0.104           +0.104
shift ss setup       +7.524           +7.661           +7.661
shift ff setup       +10.927          +10.946          +10.946
==================== ================ ================ ======================

Revision B's layout of the same commit gave the same figures, against signoff-revb-2 (+0.199 and +0.104 ns).
On revision A the four sessions, started by hand with the commands of `make routed-timing`, gave +0.547 ns of
setup and +0.104 ns of hold, as signoff-2 did (+0.547 and +0.104 ns), where the router's report of route-6 had
+0.250 and +0.121 ns.

ECO 1 margin
------------

The routed timing of ECO 1 left five endpoints within 0.41 ns, all behind the overrun decision (signoff-eco1-1):
gp_valid[0] +0.199, remaining[11] +0.216, withdraw_state +0.225, remaining[10] +0.333 and ev_overrun_reject
+0.407 ns. The new cells on them were sized again in an OpenROAD session on sign-off's wires of signoff-eco1-1
(replace_cell, wires kept), one change at a time:

=============================================== =================== ============================
Change                                          Endpoint            Slack (ns)
=============================================== =================== ============================
none                                            gp_valid[0]         +0.199
eco1_overrun_state and4bb_1 to and4bb_4         withdraw_state      +0.225 to +0.443
eco1_overrun_east_repeat clkinv_4 to clkinv_8   gp_valid[0]         +0.199 to +0.214
eco1_remaining11 nand2_4 to nand2_2             remaining[11]       +0.216 to +0.226
remap14926 nand2_1 to nand2_2 (revision A cell) gp_valid[0]         +0.199 to +0.399
=============================================== =================== ============================

Repair on the placement estimate had taken eco1_overrun_state down from and4bb_2 to and4bb_1. Run eco1-9 fixed
eco1_overrun_state at and4bb_4 and the repeater at clkinv_8 in eco/eco1_edits.tcl and held both out of the
finishing stage's repair. Its routed timing gave +0.204 ns at gp_valid[0] and +0.21 ns at remaining[11], and took
withdraw_state off the five worst paths. Sign-off's slack check passed (so_eco1_sizing, setup +0.20411 ns, hold
+0.10379 ns), but its electrical check failed on the slew limit:

::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 5 pins over; worst eco1_remaining_old2/A 0.5106 ns (at most 0.5)

With two cells held, repair left the nets of eco1_count_ahead and _28835_ over the limit; the router's own limits
report (final_limits.rpt) had shown them at 0.52 and 0.53 ns. Five picoseconds at the worst endpoint did not pay
for another round, so the edits were restored and both layouts rebuilt; ECO 1's DEF came out identical to that of
signoff-eco1-1. The ECO's margin is set by revision A logic: remaining[11] takes the old next state through
28 revision A cells and two of the ECO's NAND gates, and gp_valid[0] waits on remap14926, a revision A nand2_1
that now drives the decision into two more gates. Resizing remap14926 would give gp_valid[0] +0.19 ns, but it
is a start cell, and remaining[11] would then hold the block at about +0.21 ns, so it was not tried.

After the rebuild, `make eco-equivalence` passed on both netlists, and sign-off's slack and electrical checks
passed on both layouts: so_eco1_only with setup +0.19934 ns and hold +0.10376 ns, so_revb_only with +0.19934 and
+0.10372 ns. Revision B's DEF is identical to that of signoff-revb-2. Sign-off's frozen check on ECO 1
(so_eco1_frozen) passed and counts 140 cells added, none moved, resized or removed.

Not checked
-----------

- The hand-off SPEF files of flow/handoff.tcl still come from the router's extractor, about 6% heavier than
  sign-off's: pessimistic for setup and optimistic for hold at the chip level. flow/handoff.tcl was left alone.
- The timing reports of the earlier stages (placement, clock tree, global route) use the router's estimates and
  were not correlated.
- The typical corner is not in the routed timing. Sign-off times it too (signoff-eco1-1: +1.428 ns setup,
  +0.209 ns hold).
- The finishing stage of the ECOs still aims its repair 0.5 ns past zero on the placement estimate. That margin
  was set against the router's extraction, which read the routed ECO wires about 0.26 ns slower than sign-off,
  and was left as it is.
- `make routed-timing` itself was not run on revision A, only its four sessions by hand, so that no stage of
  revision A could start again.
