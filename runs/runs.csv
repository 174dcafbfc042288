run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
flow-rtl-1,2026-12-23,b45abe6 (work tree),floorplan,,,,,,,19344,first RTL; floorplan stopped: north row 41.6 um from the keep-out
flow-rtl-2,2026-12-23,b45abe6 (work tree),placed,-0.310,-0.827,0.301,,,,,scan_out[7] missed its budget by 0.27 ns; HEC counter paths -0.31 ns
flow-rtl-3,2026-12-23,b45abe6 (work tree),placed,-0.310,-0.513,0.301,,,,,scan pins moved under the chain ends; HEC counter paths left
equivalence-rtl-1,2026-12-23,b45abe6 (work tree),global_place,,,,,,,,no verdict without reset; x of the RTL read as free
flow-rtl-4,2026-12-23,b45abe6 (work tree),placed,0.152,0.000,0.284,,,294000,28910,die 2536.44 x 1691.84 um at 45.0%; checks and equivalence pass; early sign-off PARTIAL
dbru-depth,2026-12-23,work tree,synth,,,,,,1791470,20173,depth 16/24/32/40 give 18310/18885/19751/20173 cells; depth 40 set
route-1,2026-12-23,dcbcebf (work tree),final,0.000,0.000,0.113,118,0,,,first routed layout with func timing only; sign-off slew (845 pins) and shift setup -5.99 ns on the scan_en tree
route-2,2026-12-23,dcbcebf (work tree),final,-2.430,,0.123,5,0,,,both modes timed in the flow; electrical and clocks pass; shift setup -2.43 ns from scan_en delays across the clocks
route-3,2026-12-23,dcbcebf (work tree),final,-2.142,,0.120,0,0,338711,32297,met3/met4 capacity in full and channel mouths blocked; layout checks pass; shift setup still waits on the constraints
route-4,2026-12-23,dcbcebf (work tree),final,0.305,0.000,0.127,0,0,,,scratch run with scan_en false paths in the shift constraints; every scene meets in the flow
route-5,2026-12-23,dcbcebf (work tree),final,-2.069,,0.121,0,0,334143,31939,npc.2 padding for and2_0; slowest delay cell barred from repair; slew margin; kit RC rules in the flow; func ss +0.385 ns at sign-off; DRC clean
signoff-1,2026-12-23,b8eccc5 (work tree),signoff,0.411,0.000,0.116,0,0,325980,30627,whole sign-off: 26 pass; crossings constrained exceptions fail; DRC LVS IR power pass
route-6,2026-12-23,c83061a,final,0.250,0.000,0.121,0,0,,,shift clocks in phase; crossings listed; soft band above the context macros' north faces
signoff-2,2026-12-23,c83061a,signoff,0.547,0.000,0.104,0,0,332169,31329,whole sign-off SIGNOFF PASS in func and shift at ss tt ff; figures in runs/signoff.csv
signoff-clean-1,2026-12-23,b61b1cd,signoff,0.547,0.000,0.104,0,0,332169,31329,make signoff from a clean clone: SIGNOFF PASS with record (30 checks)
eco1-1,2026-12-23,667e457,final,-1.082,-16.759,0.025,,0,,,ECO 1 steering state and outputs in the overrun's own cycle; runs/eco1-layout.rst
eco1-4,2026-12-23,efc05c4,final,-1.949,-27.778,0.047,,0,,,ECO 1 withdrawn a cycle later; masks at the start of reassembly's longest path
eco1-7,2026-12-23,d4fd9aa,final,-0.124,-0.180,0.025,,0,,,gp_valid[0] gated at its D pin; no load on the syndrome flip-flops
eco1-8,2026-12-23,07afaa2,final,-0.063,-0.099,0.120,,0,,,new flip-flops on the quietest clock leaves; no slew violation; flow timing only
signoff-revb-1,2026-12-23,2b4717c,signoff,0.199,0.000,0.104,0,0,333910,31480,revision B whole sign-off: 30 checks pass; record failed for want of a first --record run
signoff-eco1-1,2026-12-23,c19e310,signoff,0.199,0.000,0.104,0,0,333790,,ECO 1 whole sign-off SIGNOFF PASS with --record (30 checks)
signoff-revb-2,2026-12-23,3403950,signoff,0.199,0.000,0.104,0,0,333910,31480,revision B whole sign-off SIGNOFF PASS with --record (30 checks)
unit-cells-1,2026-12-23,13c77ba,synth,,,,,,1791855,20290,units kept as modules; every unit under its planning estimate; planned size corrected to about 20200
timing-correlation-1,2026-12-23,64cc796,final,0.199,0.000,0.104,,0,,,routed timing on OpenRCX wires of the eco1-8 layout equals signoff-eco1-1 in every scene (router's report -0.063); revision A 0.547 as signoff-2; runs/timing-correlation.rst
eco1-9,2026-12-23,(work tree),final,0.204,0.000,0.104,,0,,,eco1_overrun_state and4bb_4 and its repeater clkinv_8 held through repair; sign-off slack pass but electrical failed (eco1_remaining_old2/A slew 0.5106 ns); edits restored
release-1.0-a,2026-12-23,02f0d62,signoff,0.547,0.000,0.104,0,0,332169,31329,make signoff from a clean clone: revision A SIGNOFF PASS (30 checks); scripts pass; runs/release-1.0.rst
release-1.0-eco1,2026-12-23,02f0d62,signoff,0.199,0.000,0.104,0,0,333788,31469,same clean build: ECO 1 failed only record (cells_changed not yet recorded); make stopped before revision B
release-1.0-eco1-release,2026-12-23,2c2f5e7,signoff,0.199,0.000,0.104,0,0,333788,31469,same build under the release bars: ECO 1 SIGNOFF PASS (31 checks)
release-1.0-revb-release,2026-12-23,2c2f5e7,signoff,0.199,0.000,0.104,0,0,333910,31480,same build under the release bars: revision B SIGNOFF PASS (31 checks)
release-1.0-a-release,2026-12-23,2c2f5e7,signoff,0.547,0.000,0.104,0,0,332169,31329,same build under the release bars: revision A SIGNOFF PASS (30 checks)
compact-candidate-1,2026-12-24,ec75167 (work tree),global_route,0.399,0.000,0.150,0,,,,compact outline; counters west R0 (revision A's rows); placed +0.141 ns; routes with no overflow; runs/compact-floorplan.rst
compact-candidate-2,2026-12-24,ec75167 (work tree),global_route,0.500,0.000,0.150,2,,,,compact outline; counters mirrored 14 um off the south edge; placed -0.450 ns; 2 gcell edges over by 2 tracks
compact-candidate-3,2026-12-24,ec75167 (work tree),global_route,0.514,0.000,0.150,1,,,,compact outline; counters east beside the contexts; placed -0.021 ns; 1 gcell edge over by 1 track
compact-route-1,2026-12-24,b1449bb,routed,0.301,0.000,0.109,0,0,,,candidate 1 with revision A's pin order; flow's routed timing; floorplan check passes
ci-1,2026-12-24,3df829f,global_place,,,,,,,,make ci from a clean clone on eight cores: 14 of 14 steps pass in 165 s (release 1.0: 1767 s); equivalence bad input proved different in 38 s; runs/ci-1.rst
handoff-views-1,2026-12-23,b809824,handoff,0.547,0.000,0.104,,,,,L-shaped abstract with the keep-out free read back against the final DEF; Liberty models within 9.2 ps (ss) and 2.8 ps (ff) of flat port timing on revisions A and B; runs/handoff-views-1.rst
ci-2,2026-12-24,de094f6,global_place,,,,,,,,make ci from a clean clone: 14 of 14 steps pass in 91 s
ci-3,2026-12-24,61168f9,global_place,,,,,,,,make ci from a clean clone of release 1.1: 14 of 14 steps pass in 110 s; runs/release-1.1.rst
release-1.1-a,2026-12-24,61168f9,signoff,0.547,0.000,0.104,0,0,,,make signoff from a clean clone: revision A SIGNOFF PASS under the release bars (30 checks); runs/release-1.1.rst
release-1.1-eco1,2026-12-24,61168f9,signoff,0.199,0.000,0.104,0,0,,,same clean build: ECO 1 SIGNOFF PASS under the release bars (31 checks)
release-1.1-revb,2026-12-24,61168f9,signoff,0.199,0.000,0.104,0,0,,,same clean build: revision B SIGNOFF PASS under the release bars (31 checks)
release-1.1-compact,2026-12-24,61168f9,signoff,0.301,0.000,0.109,0,0,,,same clean build: compact SIGNOFF PASS under the release bars (30 checks); make signoff exit 0 after 4810 s
signoff-compact-1,2026-12-24,b1449bb,signoff,0.301,0.000,0.109,0,0,,,compact whole sign-off with --record: SIGNOFF PASS (29 checks); runs/signoff-compact-1.rst
ci-4,2026-12-24,03c6d53,global_place,,,,,,,,make ci from a clean clone after the shared-reader commit 46b4b41: 14 of 14 steps pass in 98 s
unit-placement,2026-12-24,3bdea4a,final,,,,,,,31329,flip-flops coloured by unit in release 1.1's final DEFs of revision A and the compact; 588 of 31329 cells in x < 640 um (compact 792 of 31441); runs/unit-placement.rst
lp-layout-1,2026-12-24,b00f890,final,0.363,0.000,0.118,0,0,,31133,low-power derivative in revision A's footprint; abstract equal but for 619 pin antenna figures; macro port gates as clock tree leaves where placed; timing model clk_line tree +0.353 ns at ss (over 0.1 ns); whole sign-off stopped after electrical failed: slew 0.736 ns at u_counters0's macro clock pin (gate 540 um away); runs/lp-layout.rst
lp-layout-2,2026-12-24,796b73f,final,0.444,0.000,0.125,0,0,,,final derivative layout: macro port gates moved to their clock pins as leaves; clk_line register mean 3.444 ns ss (revision A 3.428); model rising-edge clock paths within 0.1 ns at every corner; falling-edge max path 0.211 ns earlier at ss; abstract equal but for 641 pin antenna figures; runs/lp-layout.rst
signoff-lp-1,2026-12-24,796b73f,signoff,0.444,0.000,0.125,0,0,,,derivative whole sign-off with --record on lp-layout-2: SIGNOFF PASS (30 checks) in 1057 s; power 33.58 mW and cell power 11.84 mW under both goals; runs/signoff-lp-1.rst
lp-mutant-107,2026-12-24,a08eca0,rtl,,,,,,,,control mutant 107 of signoff-lp-1 (ploam read inverted behind the state gate): one state clock edge between load and read in either lane; lock-step equal on all 13 runs; proved equal at the burst parser's ports with scan_en low; runs/lp-mutant-107.rst
delimiter-window-gap,2026-12-24,13b60eb,rtl,,,,,,,,revision A and the derivative resume the delimiter search on the fourth line word after a missed window; delimiter in the next window's first word 2 words later missed (DELIM_MISSED 2 where the model finds it); interface description amended; runs/delimiter-window-gap.rst
ci-5,2026-12-24,8081696,global_place,,,,,,,,make ci from a clean clone: 17 of 17 steps pass in 263 s (lockstep 132 s); runs/release-1.2.rst
release-1.2-a,2026-12-24,a08eca0,signoff,0.547,0.000,0.104,0,0,,,make signoff from a clean clone: revision A SIGNOFF PASS under the release bars (30 checks); layouts equal release 1.1's; runs/release-1.2.rst
release-1.2-eco1,2026-12-24,a08eca0,signoff,0.199,0.000,0.104,0,0,,,same clean build: ECO 1 SIGNOFF PASS under the release bars (31 checks)
release-1.2-revb,2026-12-24,a08eca0,signoff,0.199,0.000,0.104,0,0,,,same clean build: revision B SIGNOFF PASS under the release bars (31 checks)
release-1.2-compact,2026-12-24,a08eca0,signoff,0.301,0.000,0.109,0,0,,,same clean build: compact SIGNOFF PASS under the release bars (30 checks)
release-1.2-lp,2026-12-24,a08eca0,signoff,0.444,0.000,0.125,0,0,,,same clean build: derivative SIGNOFF PASS under the release bars (31 checks); power 33.58 mW; make signoff exit 0 after 7447 s
ci-6,2026-12-24,0a4be93,global_place,,,,,,,,make ci from a clean clone after release 1.2: 18 of 18 steps pass in 216 s (lockstep-window-gap added); runs/release-1.2.rst
ci-7,2026-12-24,c67beca,global_place,,,,,,,,make ci from a clean clone after the shared readers and recipes: 18 of 18 steps pass in 252 s; runs/release-1.2.rst
lp-mutant-107-make,2026-12-24,cbd5261 (work tree),rtl,,,,,,,,make lp-mutant-proof proves mutant 107 equal at the burst parser's ports in 7 to 10 s and make lp-mutant-proof-bad finds it different at pm_index[0] with the state gate open in 3 s; runs/lp-mutant-107.rst
lockstep-revc,2026-12-24,e12efbf,rtl,,,,,,,,revision B against revision C in lock-step on 11 bench runs and 2 directed cases: only errors differs (63 grant_ready one cycle earlier after a missed window retired on its last word); its bench lost step at cycle 15407 and the run was finished on replayed inputs; bad input gap2_first_word reported as revision B missing the burst; runs/lockstep-revc.rst
handoff-revc-1,2026-12-24,e520025,handoff,0.187,0.000,0.104,,,,,revision C's hand-off views read back at ss and ff with no endpoint different from the mode constraints and timing models within 9.2 ps (ss) and 2.8 ps (ff) of flat port timing; its abstract equals revision B's byte for byte and reads back against revision B's final DEF (348 pins and 470 shapes); runs/handoff-revc-1.rst
revc-layout-1,2026-12-24,289a270 (work tree),final,-5.679,-89.930,0.107,,0,,,ECO 3 as the plan's design (a) with window flags at stage 2 (17 flip-flops added and 10 removed); 183 cells added; the ripple-carry comparison and the mask fell into one cycle behind the queue multiplexer; flow -5.815 ns on legal places; runs/revc-layout.rst
revc-layout-2,2026-12-24,289a270 (work tree),final,-0.578,-0.578,0.104,,0,,,look-ahead through multiplexers before the existing comparison's start inputs; 187 cells added; the copy path with its output multiplexer and an upsized register missed setup
revc-layout-3,2026-12-24,289a270 (work tree),final,-0.592,-0.592,0.104,,0,,,final design: the next grant's window in its own register with a copy of the comparison and separate next-flag registers; 163 cells added; repair took the copy's adders to drive 1 and next_before_stage1 to drive 4
revc-layout-4,2026-12-24,289a270 (work tree),edits,,,,,,,,as revc-layout-3 with dont_touch on the new registers; stopped after the edits because the router's database refuses to connect the scan chain to a dont_touch instance (ODB-0369)
revc-layout-5,2026-12-24,289a270 (work tree),final,-0.377,-0.377,0.105,,0,,,as revc-layout-3 with the copy anchored beside the comparison and its adders and majority gates at drive 2; 161 cells added; repair resized them again
revc-layout-6,2026-12-24,b610090,final,0.187,0.000,0.104,,0,,,as revc-layout-5 with the sizes of the copy and the new flag registers kept through repair (eco_kept_sizes); 176 cells added and none moved or resized or removed; flow -0.074 ns on the router's extraction; ECO 1 and revision B rebuilt byte for byte; runs/revc-layout.rst
signoff-revc-1,2026-12-24,b610090,signoff,0.187,0.000,0.104,0,0,336057,31656,revision C whole sign-off with --record on revc-layout-6: SIGNOFF PASS gtc_deframer-revc (30 checks) in 1048 s; setup 12 ps under revision B on ECO 1's delineator path from coupling to a scan-enable net of ECO 3's flip-flops; 176 cells changed; power 49.64 mW (estimate); runs/signoff-revc-1.rst
ci-8,2026-12-24,b610090,global_place,,,,,,,,make ci from a clean clone with revision C's function checks and lock-step: 21 of 21 steps pass in 438 s; runs/release-1.3.rst
ci-9,2026-12-24,08432e3,global_place,,,,,,,,make ci from a clean clone of the release commit: 21 of 21 steps pass in 397 s; runs/release-1.3.rst
release-1.3-a,2026-12-24,08432e3,signoff,0.547,0.000,0.104,0,0,,,make signoff from a clean clone (exit 0 in 8621 s): revision A SIGNOFF PASS under the release bars (30 checks); layouts equal release 1.2's; runs/release-1.3.rst
release-1.3-eco1,2026-12-24,08432e3,signoff,0.199,0.000,0.104,0,0,,140,same clean build: ECO 1 SIGNOFF PASS under the release bars (31 checks)
release-1.3-revb,2026-12-24,08432e3,signoff,0.199,0.000,0.104,0,0,,11,same clean build: revision B SIGNOFF PASS under the release bars (31 checks)
release-1.3-compact,2026-12-24,08432e3,signoff,0.301,0.000,0.109,0,0,,,same clean build: compact SIGNOFF PASS under the release bars (30 checks)
release-1.3-lp,2026-12-24,08432e3,signoff,0.444,0.000,0.125,0,0,,,same clean build: derivative SIGNOFF PASS under the release bars (31 checks)
release-1.3-revc,2026-12-24,08432e3,signoff,0.187,0.000,0.104,0,0,,176,same clean build: revision C SIGNOFF PASS under the release bars (31 checks); layout equal to signoff-revc-1's
ci-10,2026-12-24,cab1bb3,global_place,,,,,,,,make ci from a clean clone after the release records: 21 of 21 steps pass in 409 s
ci-11,2026-12-24,2167ecf,global_place,,,,,,,,make ci from a clean clone after the shared ECO layout script and prover procedures: 21 of 21 steps pass in 434 s
revc-layout-7,2026-12-24,a336aec (work tree),final,0.196,0.000,0.104,,0,,,ECO 3 as revc-layout-6 with each new flip-flop on its clock leaf's scan enable (eco_leaf_scan_enable) so that no scan-enable net of ECO 3 reaches the delineator; 163 cells added; 36 repair buffers instead of 49; sign-off's slack check 0.19648 ns; 2.8 ps under revision B from the scan data links of chains 6 and 7 across the delineator; build/try/revc-a1-1; runs/revc-layout.rst
revc-layout-8,2026-12-24,55c6863 (work tree),final,0.236,0.000,0.104,,0,,,as revc-layout-7 with the syndrome buffer load_slew11493 at drive 4 (buf_4); 163 cells added and 1 resized; sign-off's slack check 0.23625 ns and frozen passed; make revc rebuilt revision C equal to it and ECO 1 and revision B byte for byte; revc-equivalence and revc-checks passed; build/try/revc-a1-2; runs/revc-layout.rst
revd-probe-1,2026-12-24,a336aec (work tree),final,-0.009,-0.009,0.119,,0,,,revision D without spares at setup margin 0.45; worst paths scan_in to the chains' first SCD behind hold delay cells; build/try/revd0; runs/revd-layout.rst
revd-probe-2,2026-12-24,5ef8233,final,0.226,0.000,0.120,,0,,,hold repair keeps the setup margin; sign-off's slack check 0.22579 ns; scan_in paths worst; build/try/revd0
revd-probe-3,2026-12-24,5ef8233 (work tree),final,0.283,0.000,0.119,,0,,,setup margin 0.70; build/try/revd0m
revd-probe-4,2026-12-24,5ef8233 (work tree),final,0.277,0.000,0.120,,0,,,margin 0.45 with the coarse delay cells barred from hold repair; build/try/revd0m
revd-layout-1,2026-12-24,a204a18,final,0.415,0.000,0.125,,0,1972891,,23 spare groups (368 cells); three scan_in paths under 0.45 ns; build/revd
revd-layout-2,2026-12-24,a204a18 (work tree),final,0.415,0.000,0.125,,0,,,trim stage stepped three delay cells down; scan_in[6] left at 0.41 ns with no delay cell to step
revd-layout-3,2026-12-24,090139f,final,0.505,0.000,0.125,,0,,,trim stage also removes a hold buffer where no step is left; 0 router violations; revd-checks passed
revd1-layout-1,2026-12-25,75c563f,final,0.504,0.000,0.125,,0,,,ECO 4 in metal on revd-layout-3: 11 spares and 2 ID cells used; 30 nets changed; taps keep their wiring (lb_offset met4 kept); decode copied by a spare AND2 after a 0.589 ns slew; sign-off 0.50448 ns; runs/eco4-layout.rst
ci-12,2026-12-25,5edc29b,global_place,,,,,,,,make ci from a clean clone with revisions D and D1: 29 of 29 steps pass in 1016 s
signoff-revc-2,2026-12-24,4399385,signoff,0.236,0.000,0.104,0,0,335893,,revision C whole sign-off with --record on revc-layout-8: SIGNOFF PASS 30 checks; 164 cells changed; pending row removed; runs/signoff-revc-2.rst
signoff-revd-1,2026-12-24,090139f,signoff,0.505,0.000,0.125,0,0,355690,33618,revision D whole sign-off with --record on revd-layout-3: SIGNOFF PASS 29 checks; goal +0.45 ns met; runs/signoff-revd-1.rst
handoff-revd-1,2026-12-24,6347fb4,handoff,0.505,0.000,0.125,,,,,revision D's views written on 6347fb4: first read-back stopped on line_frame_start hold 32 ps pessimistic (joint gate inputs in the view session); with inputs timed one at a time (hook of 718da30; flow/handoff.tcl and record in c1be376) every mode and corner within 9.3 ps; runs/handoff-revd-1.rst
handoff-views-2,2026-12-24,5ef8233 (work tree),handoff,0.187,0.000,0.104,,,,,func and shift Liberty views at ss tt ff on a copy of revision C's first layout (revc-layout-6); run on the work tree of 5ef8233 and committed in 33a5a16; all read back within 9.2 ps; nine bad inputs fail; runs/handoff-views-2.rst
model-differences-1,2026-12-24,8ed88ff,rtl,,,,,,,,five directed cases on revisions B C D against their stated outcomes: all pass; repeated frame start differs from the model only on B; runs/model-differences.rst
lockstep-revd-1,2026-12-24,55c6863 (work tree),rtl,,,,,,,,revision C against D equal in every cycle of 12 bench runs and 10 directed cases; D against D1 differ only in bit 13 and ID reads; bad inputs reported; run on the work tree with the ECO 4 patches and comparison scripts as they stood before commit 8ed88ff; runs/lockstep-revd.rst
revd-metal-check-1,2026-12-25,75c563f,final,0.531,0.000,0.128,,0,,,ID bit 0 moved and a spare NAND2 tapped on a copy of revision D: proved equal to the RTL with ID 0x47544300; frozen passes without li1; bad input undecided for the proof from reset after 3594 s and failed by the equiv group; runs/eco4-layout.rst
signoff-revd1-1,2026-12-25,75c563f,signoff,0.504,0.000,0.125,0,0,355690,,revision D1 whole sign-off with --record: SIGNOFF PASS 30 checks; cells changed 0; 28 nets rerouted; li1 out of the frozen layers (pending row); runs/signoff-revd1-1.rst
ci-13,2026-12-25,713f67a,global_place,,,,,,,,make ci from a clean clone after the repeated-code removal: 29 of 29 steps pass in 911 s
release-1.4-first,2026-12-25,0a5be04,signoff,,,,,,,,make signoff from a clean clone stopped after 3834 s at revision D's final stage (the missing-layout stop of eco/revd1.mk overrode the stage's rule); fixed in 7537fc8; runs/release-1.4.rst
ci-14,2026-12-25,7537fc8,global_place,,,,,,,,make ci from a clean clone of the release commit on 7 cores beside the release build: 29 of 29 steps pass in 1090 s; runs/release-1.4.rst
release-1.4-a,2026-12-25,7537fc8,signoff,0.547,0.000,0.104,0,0,332169,,make signoff from a clean clone (exit 0 in 12752 s): revision A SIGNOFF PASS under the release bars (30 checks); layout equal to release 1.3's; runs/release-1.4.rst
release-1.4-eco1,2026-12-25,7537fc8,signoff,0.199,0.000,0.104,0,0,333788,140,same clean build: ECO 1 SIGNOFF PASS under the release bars (31 checks); layout equal to release 1.3's
release-1.4-revb,2026-12-25,7537fc8,signoff,0.199,0.000,0.104,0,0,333910,11,same clean build: revision B SIGNOFF PASS under the release bars (31 checks); layout equal to release 1.3's
release-1.4-compact,2026-12-25,7537fc8,signoff,0.301,0.000,0.109,0,0,335020,,same clean build: compact SIGNOFF PASS under the release bars (30 checks); layout equal to release 1.3's
release-1.4-lp,2026-12-25,7537fc8,signoff,0.444,0.000,0.125,0,0,331264,,same clean build: derivative SIGNOFF PASS under the release bars (31 checks); layout equal to release 1.3's
release-1.4-revc,2026-12-25,7537fc8,signoff,0.236,0.000,0.104,0,0,335893,164,same clean build: revision C SIGNOFF PASS under the release bars (31 checks); layout equal to signoff-revc-2's
release-1.4-revd,2026-12-25,7537fc8,signoff,0.505,0.000,0.125,0,0,355687,,same clean build: revision D SIGNOFF PASS under the release bars (30 checks); layout equal to signoff-revd-1's
release-1.4-revd1,2026-12-25,7537fc8,signoff,0.504,0.000,0.125,0,0,355687,0,same clean build: revision D1 SIGNOFF PASS under the release bars (31 checks); DEF and netlist equal to signoff-revd1-1's
ci-15,2026-12-25,3e50f02,global_place,,,,,,,,make ci from a clean clone of the release record commit (documents only after 7537fc8) with all 15 cores: 29 of 29 steps pass in 667 s; runs/release-1.4.rst
ploam-backlog-a,2026-12-26,bd9d30e,rtl,,,,,,,,bench run ploam_backlog on revision A's RTL (signoff --only lock;design;bench): 11 of 12 runs pass; ploam_backlog fails in every phase (message 3 dropped; PLOAM_DROPS 1); runs/ploam-queue-repair.rst
unit-cells-2,2026-12-26,9770bdb,synth,,,,,,,1206,make unit-cells and make compact-unit-cells: ploam_queue 920 cells with rtl/ploam_queue.v and 1206 with rtl/repair/ploam_queue.v (105 flip-flops and 13 clock gates more)
sync-rebuild-1,2026-12-26,8bd4435,final,,,,,,,,every layout rebuilt with the narrowed synchronizer match and compared with a build of 7537fc8: revisions A; B; C and ECO 1 equal; revision D differs from global placement until its layout stages read the old match; then D and D1 equal; runs/sync-exception.rst
compact-layout-2,2026-12-26,9770bdb,final,0.273,0.000,0.124,0,0,,20419,compact from its own synthesis with the repaired PLOAMu queue; flow's routed timing; layout rebuilt byte for byte at cf8bf3e
lp-layout-3,2026-12-26,9770bdb,final,0.296,0.000,0.127,0,0,,,derivative with the repaired PLOAMu queue and revision A's clock settings: clk_line registers 0.447 ns and clk_reg 0.232 ns later than revision A's at ss; not signed off as final
signoff-compact-2,2026-12-26,3d13711,signoff,0.273,0.000,0.124,0,0,341690,,compact whole sign-off with --record on compact-layout-2: SIGNOFF PASS (29 checks); coverage 99.8% / 98.9%; mutants 29 of 30 and 20 of 20
lp-trees-1,2026-12-26,9770bdb,cts,,,,,,,,clock trees built again on lp-layout-3's placement with other buffers; slew aims; skew bounds; clusters and a clk_reg root buffer (tree stage only); runs/ploam-queue-repair.rst
lp-layout-4,2026-12-26,cf8bf3e,final,0.431,0.000,0.126,0,0,,,derivative with clkbuf_8/16 only; a slew aim of 0.8 and a clkbuf_8 at clk_reg's root: registers within 0.080 ns of revision A's at ss and ff
signoff-revd1-2,2026-12-26,3d13711,signoff,0.504,0.000,0.125,0,0,355690,0,revision D1 whole sign-off with --record: SIGNOFF OPEN (26 passed; open: bench; coverage; mutants; gatesim for ploam_backlog); 1470 excepted endpoints (was 1472)
signoff-revd-2,2026-12-26,3d13711,signoff,0.505,0.000,0.125,0,0,355687,,revision D whole sign-off with --record: SIGNOFF FAIL only on gatesim of ploam_backlog; whose pending rows were added after it started; 1468 excepted endpoints (was 1470)
signoff-lp-2,2026-12-26,cf8bf3e,signoff,0.431,0.000,0.126,0,0,345560,,derivative whole sign-off with --record on lp-layout-4: SIGNOFF PASS (30 checks); power 34.49 mW; cells 12.75 mW
signoff-revc-3,2026-12-26,8f72436,signoff,0.236,0.000,0.104,0,0,335890,164,revision C whole sign-off with --record and the narrowed synchronizer match: SIGNOFF OPEN (26 passed; open: bench; coverage; mutants; gatesim for ploam_backlog); 1468 excepted endpoints; an earlier try stopped on removed synthesized netlists
signoff-3,2026-12-26,8f72436,signoff,0.547,0.000,0.104,0,0,332170,,revision A whole sign-off with --record: SIGNOFF OPEN (25 passed; open: bench; coverage; mutants; gatesim for ploam_backlog)
signoff-eco1-2,2026-12-26,29d2634,signoff,0.199,0.000,0.104,0,,333790,140,ECO 1 whole sign-off: SIGNOFF FAIL; drc and lvs found no GDS; which this partial build had never made; make eco1 built it
signoff-revb-3,2026-12-26,29d2634,signoff,0.199,0.000,0.104,0,0,333910,11,revision B whole sign-off with --record: SIGNOFF OPEN (26 passed; open: bench; coverage; mutants; gatesim for ploam_backlog)
signoff-eco1-3,2026-12-26,29d2634,signoff,0.199,0.000,0.104,0,0,333790,140,ECO 1 whole sign-off with --record: SIGNOFF OPEN (26 passed; open: bench; coverage; mutants; gatesim for ploam_backlog)
ci-16,2026-12-26,8f72436,global_place,,,,,,,,make ci from a clean clone on 8 cores beside sign-off: 29 of 29 listed steps pass in 1106 s; the new constraints-read-bad-input step ran and passed but was missing from the closing list
ci-17,2026-12-26,29d2634,global_place,,,,,,,,make ci from a clean clone on 8 cores beside sign-off: 30 of 30 steps pass in 1100 s
signoff-revd-3,2026-12-26,29d2634,signoff,0.505,0.000,0.125,0,0,355690,,revision D whole sign-off with --record again: SIGNOFF OPEN (25 passed; open: bench; coverage; mutants; gatesim for ploam_backlog); 1468 excepted endpoints
ci-18,2026-12-26,1f93c23,global_place,,,,,,,,make ci from a clean clone with all 15 cores (the derivative's layout rebuilt beside it on 8): 30 of 30 steps pass in 1242 s; later commits move the derivative's tree option into tools/ and change documents
eco5-layout-1,2026-12-26,68295eb (work tree),eco,0.138,0.000,0.104,0,0,,157,ECO 1 and ECO 5 in one session: the shared repair of the new cells cost ECO 1's delineator path 61 ps; ECO 5 moved to a session of its own
eco5-layout-2,2026-12-26,68295eb (work tree),eco,0.199,0.000,0.104,0,0,,18,ECO 5 on ECO 1's layout: the proof did not end in 10 minutes; the drop event still took count == 2 from the count bits
eco5-layout-3,2026-12-26,68295eb (work tree),eco,0.192,0.000,0.104,0,0,,18,drop event on the acceptance: proved equal in 6 s; sign-off failed frozen placement (the removed count test) and slew (0.522 ns from an a31o_1)
eco5-layout-4,2026-12-26,b0f91e7,eco,0.197,0.000,0.104,0,0,,18,"count test kept, a31o_2 kept by repair: proved equal in 7 s; revision B +0.197 ns and revision C rebuilt on it"
eco5-metal-1,2026-12-26,68295eb (work tree),eco,0.504,0.000,0.127,,0,,0,ECO 5 with ECO 4 in metal on revision D: 25 spares; proved equal; eight nets over 0.5 ns slew (worst 1.049 ns) and net1496 lost a via3 contact; revision D1 stays ECO 4 alone
eco5-metal-2,2026-12-26,93b93ed,eco,0.520,0.000,0.128,,0,,0,make revd1 with REVD1_EDITS naming both scripts on 8 threads: 25 spares and 67 nets changed; stopped on 9 nets over 0.5 ns slew in the flow's extraction (worst 1.118 ns); revision D1 rebuilt as ECO 4 alone after it
signoff-eco1-4,2026-12-26,b0f91e7,signoff,0.197,0.000,0.104,0,0,334019,158,ECO 1 with ECO 5 whole sign-off with --record: SIGNOFF PASS (30 checks); the try before it (eco5-layout-3) failed frozen placement and slew
signoff-revb-4,2026-12-26,09caf0c,signoff,0.197,0.000,0.104,0,0,334140,11,revision B on ECO 1 with ECO 5 whole sign-off with --record: SIGNOFF PASS (30 checks)
signoff-revc-4,2026-12-26,09caf0c,signoff,0.235,0.000,0.104,0,0,336115,163,revision C with ECO 5 whole sign-off with --record: SIGNOFF PASS (30 checks); 1470 excepted endpoints
ci-19,2026-12-26,09caf0c,global_place,,,,,,,,make ci from a clean clone with an empty home beside sign-off and layout runs: 30 of 30 steps pass in 1362 s
signoff-revd1-3,2026-12-26,93b93ed,signoff,0.504,0.000,0.125,0,0,,0,revision D1 (ECO 4 alone) whole sign-off with --record after the bench's slot-release phases: SIGNOFF OPEN (26 passed; open: bench; coverage; mutants; gatesim for ploam_backlog)
signoff-4,2026-12-26,93b93ed,signoff,0.547,0.000,0.104,0,0,,,revision A whole sign-off with --record after the bench's slot-release phases: SIGNOFF OPEN (25 passed; open: bench; coverage; mutants; gatesim for ploam_backlog)
ci-20,2026-12-26,93b93ed,global_place,,,,,,,,make ci from a clean clone with an empty home beside sign-off runs: 30 of 30 steps pass in 1330 s
signoff-revd-4,2026-12-26,93b93ed,signoff,0.505,0.000,0.125,0,0,,,revision D whole sign-off with --record after the bench's slot-release phases: SIGNOFF OPEN (25 passed; open: bench; coverage; mutants; gatesim for ploam_backlog); 1468 excepted endpoints
signoff-compact-3,2026-12-26,bdb456d,signoff,0.273,0.000,0.124,0,0,,,compact whole sign-off with --record after the bench's slot-release phases: SIGNOFF PASS (29 checks)
signoff-lp-3,2026-12-26,bdb456d,signoff,0.431,0.000,0.126,0,0,,,"derivative whole sign-off with --record after the bench's slot-release phases: SIGNOFF PASS (30 checks), 34.49 mW"
ci-21,2026-12-26,2c05c73,global_place,,,,,,,,make ci from a clean clone with an empty home after the revision D document change: 30 of 30 steps pass in 979 s
eco5-revd1-1,2026-12-26,2c05c73,eco,0.520,0.000,0.128,0,,,,revision D1 with the first mapping of ECO 5 (eco/eco5_metal_edits.tcl) rebuilt: 9 nets over 0.5 ns in the flow's extraction (worst _04306_ 1.118 ns); runs/eco5-revd1.rst
eco5-revd1-2,2026-12-26,2c05c73 (work tree),eco,0.519,0.000,0.128,0,,,,second mapping (strong drivers; rewired count test; lane 1 decodes' and accepted commit's inverters; slot 1 NAND) with a 30% global-route reserve: 9 nets over 0.5 ns (worst eco5_full 0.999 ns); nets inside the group routed 106 to 191 um for spans of 20 to 31 um
eco5-revd1-3,2026-12-26,2c05c73 (work tree),eco,0.519,0.000,0.128,0,,,,as 2 with the 134 nets wholly around the group routed again: 10 nets over 0.5 ns (worst a drive-1 scan net at 0.702 ns)
eco5-revd1-4,2026-12-26,2c05c73 (work tree),eco,0.524,0.000,0.128,0,,,,only nets of drive 2 or more routed again; lane 1's valid low through the next group's buffer: 0 nets over 0.5 ns but wiring faults on _04273_ net1496 and net9306 whose routing anew would lose 15 shapes on via3 to met5
eco5-revd1-5,2026-12-26,cc184ae,eco,0.504,0.000,0.127,0,0,,0,make revd1 with the flow's faults mended: 0 nets over 0.5 ns (worst _04273_ 0.473 ns in the flow's extraction); 26 spares; proved equal in 4 s; routed timing from the flow
lockstep-revd1-2,2026-12-26,c3dcd51,rtl,,,,,,,,revision C against revision D1 (both with ECO 5) on every bench run and directed case: every difference a read of ID or BURST_STATUS bit 13; ploam_backlog equal; bad input reported
signoff-revd1-4,2026-12-26,c3dcd51,signoff,0.504,0.000,0.127,0,0,355687,0,revision D1 with ECO 4 and ECO 5 whole sign-off with --record: SIGNOFF PASS (30 checks); 172 nets rerouted; coverage 99.8% / 99.0%; mutants 29 of 30 and 19 of 20 (control 104 survives); layout made again the same at cc184ae; hand-off views read back within 10.8 ps; metal check and every bad input as expected
ci-22,2026-12-26,b2d22f8,global_place,,,,,,,,make ci from a clean clone with an empty home after revision D1 took ECO 5: 30 of 30 steps pass in 872 s
ci-23,2026-12-26,ca1cbae,global_place,,,,,,,,make ci from a clean clone with an empty home after the metal flow's review mend (4d2d0f2) and the change picture: 30 of 30 steps pass in 1002 s
ci-24,2026-12-27,9c6aa0f,global_place,,,,,,,,"make ci from a clean clone with an empty home, held to 4 cores beside a clean make signoff: 32 of 32 steps pass (signoff-steps and its bad input added) in 1128 s"
signoff-clean-2,2026-12-27,eac551b,signoff,,,,,,,,"make signoff from a clean clone with an empty home: 78 steps, each to its end; 74 passed, 3 missed as listed (revd-bench, release sign-offs of revisions A and D), 1 failed (revd-clock-paths: listed but exits 0, row mended in d65ecfa); make exit 2 after 17078 s; runs/signoff-clean-2.rst"
signoff-clean-2-a,2026-12-27,eac551b,signoff,0.547,,0.104,0,0,,,"same clean build under the release bars: revision A SIGNOFF FAIL (26 passed; bench, coverage, mutants, gatesim on the one-message PLOAMu queue), a listed miss"
signoff-clean-2-eco1,2026-12-27,eac551b,signoff,0.197,,0.104,0,0,,,same clean build under the release bars: ECO 1 SIGNOFF PASS (31 checks); 158 cells changed
signoff-clean-2-revb,2026-12-27,eac551b,signoff,0.197,,0.104,0,0,,,same clean build under the release bars: revision B SIGNOFF PASS (31 checks); 11 cells changed
signoff-clean-2-compact,2026-12-27,eac551b,signoff,0.273,,0.124,0,0,,,same clean build under the release bars: compact SIGNOFF PASS (30 checks)
signoff-clean-2-lp,2026-12-27,eac551b,signoff,0.431,,0.126,0,0,,,same clean build under the release bars: derivative SIGNOFF PASS (31 checks)
signoff-clean-2-revc,2026-12-27,eac551b,signoff,0.235,,0.104,0,0,,,same clean build under the release bars: revision C SIGNOFF PASS (31 checks); 163 cells changed
signoff-clean-2-revd,2026-12-27,eac551b,signoff,0.505,,0.125,0,0,,,"same clean build under the release bars: revision D SIGNOFF FAIL (26 passed; the same four groups as revision A), a listed miss"
signoff-clean-2-revd1,2026-12-27,eac551b,signoff,0.504,,0.127,0,0,,,same clean build under the release bars: revision D1 SIGNOFF PASS (31 checks); 0 cells changed
signoff-clean-2-clocks,2026-12-27,d65ecfa,signoff,,,,,,,,the mended rows of revd-clock-paths and lp-clock-paths run through run_signoff.py on signoff-clean-2's build: both missed as listed (0.515/0.268/0.177 and 0.215/0.127/0.085 ns)
ci-25,2026-12-27,b8336d0,global_place,,,,,,,,"make ci from a clean clone with an empty home after the mended clock path misses (d65ecfa) and the run record: 32 of 32 steps pass in 1362 s, alone"
ci-26,2026-12-27,e183727,global_place,,,,,,,,"make ci from a clean clone with an empty home after the runner removes an old closing table at its start: 32 of 32 steps pass in 1243 s, alone"
