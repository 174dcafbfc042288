# gtc_deframer

gtc_deframer is the GPON upstream burst deframer of an OLT line-card chip, one instance per PON port. It takes the
1.24416 Gb/s upstream from the burst-mode receiver at 16 bits a cycle, finds each burst's delimiter at any bit
alignment, checks BIP-8, extracts PLOAMu messages and DBRu reports under the bandwidth-map grants, delineates GEM
frames with two-error HEC correction, and reassembles Ethernet packets per context with a running FCS, cut-through to
the packet buffer. It is a flat sky130hd block (sky130A) with eight SRAM macros, clocked at 77.76 MHz (clk_line) and
50 MHz (clk_reg, register port).

![Routed layout](doc/layout.png)

The picture is made by `make picture` from the routed layout of run route-6 (commit c83061a), which the clean builds
of releases 1.0 and 1.1 give again byte for byte. It shows the northwest keep-out for the SerDes PLL, the four Port-ID map
macros in the north row, and the counter and context macros in the south row. Where each unit sits is shown by
doc/placement.png (`make unit-picture`, flip-flops coloured by unit), with doc/placement_compact.png and
doc/placement_lp.png for the derivatives: the front end lies between u_counters1 and u_context0, beside the
register file that holds the delimiter's pattern and mask, and not on the west edge below the keep-out
([runs/unit-placement.rst](runs/unit-placement.rst)).

## Release 1.2

Release 1.2 is commit a08eca0. It adds gtc_deframer_lp, the low-power derivative in revision A's footprint. A fresh
clone of commit a08eca0 with an empty build folder ran `make signoff` to exit status 0 in 7,447 s: it rebuilt
revision A, ECO 1, revision B, the compact and the derivative with their hand-off views and the project's own
checks, including the derivative's comparisons with revision A (abstract, timing model clock paths, every output in
every cycle of every bench run), and then every configuration's whole sign-off under the release bars gave
**SIGNOFF PASS**: revision A (run release-1.2-a), ECO 1 (release-1.2-eco1), revision B (release-1.2-revb), the
compact (release-1.2-compact) and the derivative (release-1.2-lp). The layouts of revision A, ECO 1, revision B and
the compact rebuild byte for byte as released in 1.1. CI passed on commit 8081696, which holds every script of the
release (17 steps, 0 failed, in 263 s, run ci-5). [runs/release-1.2.rst](runs/release-1.2.rst) gives every
verdict, the main figures, the wall times and what was not run. Commits after a08eca0 add the window-gap test and
its record, a sentence of the interface description, run records and this README, and commit c67beca shares
readers and make recipes that the derivative's work had repeated; no RTL or constraint changed. After c67beca the
floorplans, pictures and path reports rebuilt byte for byte and the project's checks passed in the development
build, with no whole sign-off rerun, and CI passed 18 of 18 steps on a clean clone of c67beca (252 s, run ci-7).

## Release 1.1

Release 1.1 is commit 61168f9. It adds gtc_deframer_compact, revision A in the 3,300,000 um2 outline of the next
chip's slot, and closes release 1.0's hand-off findings. A fresh clone of commit 61168f9 with an empty build folder
ran `make signoff` to exit status 0 in 4,810 s: it rebuilt revision A, ECO 1, revision B and the compact with their
hand-off views and the project's own checks, all of which passed, and then every configuration's whole sign-off
under the release bars gave **SIGNOFF PASS**: revision A (run release-1.1-a), ECO 1 (release-1.1-eco1), revision B
(release-1.1-revb) and the compact (release-1.1-compact). The layouts of revision A, ECO 1 and revision B rebuild
byte for byte as released. CI passed on commit 61168f9 (14 steps, 0 failed, in 110 s, run ci-3).
[runs/release-1.1.rst](runs/release-1.1.rst) gives every verdict, the main figures, the wall times and what was not
run. Commits after 61168f9 change documents and run records, and one, 46b4b41, shares two repeated readers
between scripts (a reference DEF's pins, and the read-back message check). After it, revision A's and the compact's
layouts rebuilt byte for byte equal to the release's, and the floorplan checks, hand-off read-backs and their bad
inputs gave the same verdicts, and CI passed on commit 03c6d53 (14 steps in 98 s, run ci-4); no whole sign-off
was rerun on it.

## Release 1.0

Release 1.0 is commit 2c2f5e7. A fresh clone of commit 02f0d62, which differs from it only in two
rows of runs/signoff.csv, ran `make signoff` from an empty build folder. It rebuilt revision A, ECO 1 and revision
B, and the scan shift, reset X, floorplan, equivalence, hand-off read-back and mutant-proof scripts passed. Revision
A's whole sign-off gave **SIGNOFF PASS** (run release-1.0-a). ECO 1's passed every check but the record, which
lacked the new cells_changed figure of the ECO goals (run release-1.0-eco1), so make stopped before revision B's.
With those rows written into the record from the runs' reports (commit 2c2f5e7), every configuration was run again
on the same build under the release bars: ECO 1 **SIGNOFF PASS** (release-1.0-eco1-release), revision B **SIGNOFF
PASS** (release-1.0-revb-release) and revision A **SIGNOFF PASS** (release-1.0-a-release).
[runs/release-1.0.rst](runs/release-1.0.rst) gives every verdict, the main figures against
[runs/signoff.csv](runs/signoff.csv), the wall times and what was not run. CI passed on commit 02f0d62 (14 steps
passed, 0 failed, in 1,767 s). Commits after 2c2f5e7 change only documents and run records.

## Status

Closed:
- Revision A, ECO 1, revision B, the compact and the low-power derivative are signed off under the release bars
  from one clean build (release 1.2): every check of sign-off passes in both modes (func, shift) at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95,
  with DRC and LVS clean, under the limits of the specification, including the corrected planned size and the
  outline goals of 4,320,000 um2 and, for the compact, 3,300,000 um2, and the derivative's power goals. Only the
  compact and the derivative also have a normal whole run on this release's layouts (signoff-compact-1,
  signoff-lp-1, the runs that recorded their figures).
- Each ECO adds at most 200 cells and moves, resizes or removes none (ECO 1: 140 cells, ECO 2: 11), keeps the
  macros, pins, outline, power grid and clock tree, and is proved equal to its patched RTL.
- The flow's own routed timing (`make routed-timing`, and the ECO builds) equals sign-off's on every layout. It used
  to read 0.26 to 0.30 ns low at ss because of the router's own extraction (runs/timing-correlation.rst).
- The hand-off views include a plain SDC per mode and corner, and the read-back of netlist, SPEF, SRAM Liberty and
  SDC gives sign-off's worst slacks (doc/integration.rst).
- CI passes its 17 steps in 263 s on the scripts of release 1.2 (run ci-5), the derivative's lock, design and bench
  checks and the lock-step comparison with its bad input included; release 1.1's 14 steps took 110 s (run ci-3),
  against 1,767 s at release 1.0. The steps run in three lanes side by side, and the equivalence bad-input run passes only on a proof of difference
  with a counterexample, which takes under a minute ([runs/ci-1.rst](runs/ci-1.rst)).
- The routed-timing reports are redone when the content of their inputs changes, as the flow's stages are, and no
  longer when a file is only touched.
- `make eco-equivalence-bad`, now part of `make signoff`, also passes only on a counterexample: ECO 1's netlist
  with its line reset held is proved different in 38 s, and the unchanged netlist fails the step.
- The hand-off LEF is an L that leaves the PLL keep-out free on every layer, and its pins match the final DEF. The
  Liberty views give every port's slack within 9.2 ps of flat timing at ss and ff (runs/handoff-views-1.rst).
- gtc_deframer_compact, revision A in a 3,299,975 um2 outline, is signed off (runs signoff-compact-1 and
  release-1.1-compact), with its hand-off views read back like the others. See [Compact derivative](#compact-derivative).
- gtc_deframer_lp, the low-power derivative, is signed off (runs signoff-lp-1 and release-1.2-lp) at 33.58 mW and 11.84 mW of cell
  power against goals of 37.0 and 13.7 mW (revision A 49.32 and 14.45 mW), in revision A's footprint, with every
  output equal to revision A's in every cycle of every bench run and two directed cases, and its clock tree's
  rising edge within 0.1 ns of revision A's at every corner. See [Low-power derivative](#low-power-derivative).
- The placement pictures show where each unit sits, and the specification's floorplan section now says it: the
  front end lies beside the register file between u_counters1 and u_context0 (runs/unit-placement.rst).

Open:
- One mutant survives sign-off's draw in both revisions (29 of 30 caught; the bar is 26): the second flop of the
  clk_reg reset synchronizer in the register bridge without its reset. `make mutant-proofs` proves it equal at the
  bridge's ports from four reset cycles. A proof over the whole block gave no answer, so sign-off counts it.
- ECO 1 leaves +0.199 ns of setup slack, against +0.547 ns for revision A, at gp_valid[0] and remaining[11]. Both
  paths run mostly through revision A cells. The requirements bound each ECO at 200 cells added or moved in all,
  and ECO 1 uses 140, so up to 60 revision A cells could still be moved or resized for margin; that was not tried,
  and ECO 1 stays as released. Sizing ECO 1's own cells gained 5 ps and broke a slew limit (run eco1-9), and
  resizing the revision A gate remap14926 alone would leave remaining[11] at about +0.21 ns
  (runs/timing-correlation.rst).
- ECO 1's edits anchor on four revision A cell and net names. A rebuild that changes revision A's netlist stops the
  ECO script with an error until they are found again.
- Power and IR drop rest on the SRAMs' typical-only views and are estimates. IR drop is static, with the block's met5
  pins as ideal feeds.
- Sign-off's check of the final netlist against the RTL rests on random simulation for 70 of its 17,444 compare
  points. The units are not fenced.
- The hand-off views of the tt corner are written but not read back, and the Liberty views hold the func mode
  only. The flow's reports before routing still use the router's estimates.
- The planted differences of `make equivalence-bad` and `make eco-equivalence-bad` show within a few frames of
  reset, so these steps do not exercise a deep search.
- The hand-off bad inputs (`make handoff-check-bad`) run on revision A's views only. The abstract's outline needs
  an OVERLAP layer that the kit's technology LEF lacks (doc/integration.rst). The 20 ps tolerance of the timing
  model read-back rests on three layouts.
- The compact keeps 0.25 ns less setup margin than revision A (+0.301 ns), part of it for revision A's pin order.
  Its scan pins stay at revision A's places rather than under its own chain ends. Its front end is not fenced and
  does not use the region under the keep-out, which stays empty in both layouts. The two other floorplans that were
  judged were not taken past global routing, and the congestion maps count tracks without pin and rail blockages.
- The derivative's abstract equals revision A's in every statement but 641 pin antenna figures, which follow each
  layout's own wiring, so it is not equal byte for byte; the chip's antenna check must read the derivative's own
  LEF. Its clock tree's falling edge reaches the SRAMs through their port gates, and the timing model's latest
  falling-edge path of clk_line is 0.211 ns earlier than revision A's at ss and 0.107 ns at tt (within 0.1 ns at
  ff); every rising-edge path is within 0.06 ns.
- The derivative's power figures are estimates on the SRAMs' typical-only views, which charge energy on clock edges
  alone, so the 13.13 mW that the port gates save rests on that model; glitch power is not counted.
- In the derivative one more control mutant survives (19 of 20 caught, the bar is 14): u_burst_parser.ploam read
  inverted. It changes no output with scan_en low, because the gated register takes exactly one clock edge between
  its load and its read; a proof of the burst parser at its ports shows it equal, and with the gate forced open
  different ([runs/lp-mutant-107.rst](runs/lp-mutant-107.rst)). `make lp-mutant-proof` rebuilds that proof from a
  committed patch and `make lp-mutant-proof-bad` must find the mutant with the gate held open. Both run
  in `make signoff`, not in CI. The derivative holds no HEC decoder or correlator
  register, so the LP-4 hazards are avoided rather than exercised; the two directed cases run on both RTLs.
- Revision A, and so every configuration, misses a delimiter that ends in the first three words of a grant's
  window when that window opens within three words after a window that passed with no burst (DELIM_MISSED counts
  both), where the reference model serves it. The cause is the grant tracker's three cycles from retiring one grant
  to searching the next. The interface description now states this released behaviour, and `make
  lockstep-window-gap` shows it on both RTLs; the model and the RTL are unchanged
  ([runs/delimiter-window-gap.rst](runs/delimiter-window-gap.rst)). It matters only for grants about 48 to 52
  bytes apart with a burst 10 to 16 bytes early.
- CI was measured on eight cores only, with other runs loading the machine.

## Targets and results

Figures come from run release-1.0-a (commit 02f0d62, clean clone) unless another run is named. They equal those of
run signoff-2, runs/signoff.csv and release 1.1's run release-1.1-a, which rebuilt the same layout byte for byte
(power 49.32 mW there).

| target | limit | measured | source |
|---|---|---|---|
| line words taken per cycle (workload) | 1.0 | 1.000 | release-1.0-a bench |
| payload latency, worst byte (workload) | 12 cycles | 12 | release-1.0-a bench |
| bench runs on RTL and both netlists | all pass | 11 of 11, gate simulation 22 of 22 | release-1.0-a |
| line / branch coverage | 90% / 90% | 99.8% / 98.9% | release-1.0-a |
| mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | release-1.0-a |
| clk_line setup, func, ss_100C_1v60 | >= 0 | +0.547 ns | release-1.0-a |
| hold, ff_n40C_1v95 | >= 0 | +0.104 ns | release-1.0-a |
| setup, shift (40 ns), ss_100C_1v60 | >= 0 | +7.67 ns | release-1.0-a |
| port budgets, port register skew | per interface | met | release-1.0-a |
| clk_line insertion delay (ss) | | 3.40 ns | release-1.0-a |
| static IR drop per rail | 3% | 0.022% (0.39 mV, feeds at the block's met5 pins) | release-1.0-a |
| power (workload, tt_025C_1v80) | | 49.3 mW, of which SRAMs 34.9 mW | release-1.0-a |
| DRC, LVS, antennas, router violations | none | none | release-1.0-a |
| die outline | about 3:2, at most 4,320,000 um2 | 2545.18 x 1697.28 um (1.500), 4,319,883 um2 | release-1.0-a |
| starting utilization | 45% | 45.0% | make check-floorplan |
| keep-out, northwest, a sixth of the width | no cell, wire or strap | 425.7 um square, empty | make check-floorplan on the final DEF |
| pin sides, macro orientation and clearances, routing layers | as planned | met | make check-floorplan on the final DEF |
| scan chains | 8 balanced on clk_line, 1 on clk_reg | 692 or 693 flops each, 86 on clk_reg; patterns shift through all nine | make scan-shift |
| control outputs after reset | never unknown | none unknown | make reset-x-check |
| size | about 34,000 cells in the statement of work; about 20,200 in the corrected plan, at most 40,400 | 20,045 synthesized cells at DBRU_DEPTH 40 | release-1.0-a, runs/unit-cells-1.rst |

The block is about 41% under the statement of work's estimate of 34,000 cells, at the largest queue depth that the
specification allows, because every unit's planning estimate was high: the units come to 20,290 cells kept as
modules against 32,000 estimated (runs/unit-cells-1.rst). Nothing was added or removed to move the count, and the
specification's planned size is now 20,200 cells.

## Revision B

Revision B adds two functional changes after the RTL freeze, each a script on the routed database with its RTL and
testbench changes as patches in [eco/](eco): ECO 1 (delineation rules) on revision A's layout and ECO 2 (BURST_STATUS
bit 12) on ECO 1's. Figures come from runs release-1.0-eco1-release and release-1.0-revb-release, on the clean
build of commit 02f0d62.
The picture doc/layout_revb.png (`make picture-revb`) shows the revision B layout, which differs from revision A by
the ECOs' 151 cells in the delineator and the register file.

| target | limit | measured | source |
|---|---|---|---|
| cells added by each ECO | at most 200 | ECO 1: 140 (17 flip-flops), ECO 2: 11 (1 flip-flop) | release-1.0-eco1-release, release-1.0-revb-release goals and frozen |
| cells added, moved, resized and removed | at most 200 | ECO 1: 140, ECO 2: 11 | release-1.0-eco1-release, release-1.0-revb-release goals |
| macros, pins, outline, clock tree | unchanged | unchanged except the new flip-flops on existing leaves | release-1.0-eco1-release, release-1.0-revb-release frozen |
| equivalence with the patched RTL | proved | proved, both ECOs | make eco-equivalence in the clean build |
| bench runs, RTL and netlists | all pass | 11 of 11, gate simulation 22 of 22 | release-1.0-revb-release |
| coverage, mutants | as revision A | 99.8% / 99.0%, 29 of 30 and 20 of 20 | release-1.0-revb-release |
| clk_line setup, func, ss_100C_1v60 | >= 0 | +0.199 ns (the flow's routed timing: +0.199 ns) | release-1.0-revb-release |
| hold, ff_n40C_1v95 | >= 0 | +0.104 ns | release-1.0-revb-release |
| DRC, LVS, antennas, slew | none | none | release-1.0-revb-release |
| scan chains | balanced | 695 flops on each of chains 0 to 7, 86 on clk_reg; patterns shift through all nine | make revb-checks |

## Compact derivative

gtc_deframer_compact is revision A's netlist in the smaller outline of the next chip's slot, at most
3,300,000 um2. It keeps revision A's synthesis, constraints, modes, clocks, ports and their order, port budgets,
scan and clock-gate structure, macro rows and power grid, and has its own floorplan, placement, clock trees, scan
chains and routing (`make compact-layout`, settings in [flow/compact.tcl](flow/compact.tcl)). The specification's
section on the compact floorplan gives the arrangement and the figures that chose it, and
[runs/compact-floorplan.rst](runs/compact-floorplan.rst) the three floorplans that were judged at placement and
global route.

![Compact routed layout](doc/layout_compact.png)

The picture is made by `make compact-picture` from the routed layout of run compact-route-1 (commit b1449bb),
which the clean build of release 1.1 gives again byte for byte.

| target | limit | measured | source |
|---|---|---|---|
| die area, after rounding to sites and rows | at most 3,300,000 um2 | 3,299,975 um2 (2,564.96 x 1,286.56 um) | signoff-compact-1 goals |
| outline window for two macro rows | width about 2,516 to 2,565 um | 2,564.96 um | make compact-check-floorplan |
| keep-out | W/6, at least 425.68 um, free of cells, wires and straps | 428.40 um, free on every layer | make compact-check-floorplan, compact-handoff |
| grant pocket | at least 65 um | 111.2 um | floorplan record, make compact-check-floorplan |
| pins | revision A's edges and order | same edges, same order on all four edges | make compact-check-floorplan |
| revision A's crossing demand at the busiest cut | within the compact's tracks | 449 of 650 met3, 591 of 1,302 met1 | runs/compact-floorplan.rst |
| global route overflow | none | none | compact-route-1 |
| clk_line setup, func, ss_100C_1v60 | >= 0 | +0.301 ns (revision A +0.547 ns) | signoff-compact-1 |
| hold, ff_n40C_1v95 | >= 0 | +0.109 ns | signoff-compact-1 |
| clk_line insertion delay (mean) / skew, ss | | 4.09 ns / 0.38 ns by the flow's clock report (revision A 3.43 / 0.51 ns); sign-off 4.12 / 0.36 ns | compact-route-1 final_clock.rpt, signoff-compact-1 clocks |
| clk_reg insertion delay / skew, ss | | 1.10 ns / 0.04 ns | compact-route-1 final_clock.rpt |
| port register skew, clk_line func ss | at most 0.5 ns | 0.142 ns | signoff-compact-1 clocks |
| port budgets, clk_reg and shift timing | per interface | met | signoff-compact-1 slack, constrained |
| static IR drop, VGND / VPWR | at most 3% | 0.022% / 0.016% | signoff-compact-1 ir |
| DRC, LVS, antennas, slew | none | none | signoff-compact-1 |
| scan chains | balanced, patterns shift | 692 or 693 flops on chains 0 to 7, 86 on clk_reg; all nine shift | make compact-scan-shift |
| reset X | no control output unknown | none | make compact-reset-x-check |
| hand-off read-back | as revision A | pins and keep-out match, models within 9.4 ps | make compact-handoff |
| utilization, starting / final | about 60% | 60.0% / 62.8% | make compact-check-floorplan |

The compact's setup margin is 0.25 ns below revision A's. Revision A's pin order costs part of it: a first layout
with the pins placed freely on the same floorplan had +0.458 ns by the flow's routed timing.

## Low-power derivative

gtc_deframer_lp is revision A's function, cycle for cycle at every port, in revision A's footprint, with less power
at the workload. Each used SRAM port is clocked through a clock gate enabled by its own select, and 532 flip-flops
that hold for most cycles (status counters, configuration and per-burst registers, the packer's accumulator, the
frame state) sit behind 25 more clock gates. It has its own design JSON ([design_lp.json](design_lp.json), files
in [rtl/lp/](rtl/lp)), synthesis and layout (`make lp-layout`), on revision A's outline, pin places, macro places
and power grid ([flow/lp.tcl](flow/lp.tcl)). The specification's section on the derivative lists every change,
[runs/power-revision-a.rst](runs/power-revision-a.rst) the baseline that chose them,
[runs/lp-layout.rst](runs/lp-layout.rst) the layouts and [runs/power-lp.rst](runs/power-lp.rst) the power by
group, port and unit against revision A.

![Low-power derivative routed layout](doc/layout_lp.png)

The picture is made by `make lp-picture` from the routed layout of run lp-layout-2 (commit 796b73f).
Figures come from the whole sign-off signoff-lp-1 on that layout unless another run is named. Power figures are
estimates: the SRAMs' views are typical only and charge energy on every clock edge, and glitches are not counted.

| target | limit | measured | source |
|---|---|---|---|
| power at the workload, tt_025C_1v80 | at most 37.0 mW | 33.58 mW (revision A 49.32 mW) | signoff-lp-1 goals |
| cell power (power less the macros') | at most 13.7 mW | 11.84 mW (revision A 14.45 mW) | signoff-lp-1 goals |
| clock / sequential / combinational | | 4.08 / 3.28 / 4.48 mW (revision A 5.08 / 4.89 / 4.49) | signoff-lp-1 power |
| macros, with 2.5 mW per SRAM | | 21.74 mW (revision A 34.87 mW) | signoff-lp-1 power |
| every output in every cycle against revision A | equal | equal in 11 bench runs and 2 directed cases; differs with a gate enabled a cycle late | make lockstep, make lockstep-bad |
| bench, coverage, mutants, gate simulation | as revision A | all pass; sign-off's fault (a gate enabled a cycle late) caught by the bench | signoff-lp-1 |
| equivalence with its RTL | proved | proved; the planted difference found | make lp-equivalence, lp-equivalence-bad |
| clk_line setup, func, ss_100C_1v60 | >= 0 | +0.444 ns (revision A +0.547 ns) | signoff-lp-1 |
| hold, ff_n40C_1v95 | >= 0 | +0.125 ns | signoff-lp-1 |
| macro port select or gate enable slack, ss, global route | | at least 5.83 ns (revision A at least 4.99 ns) | make lp-select-paths |
| clk_line insertion delay, mean, ss / ff | within 0.1 ns of revision A | 3.444 / 1.256 ns (revision A 3.428 / 1.259) | lp-layout-2 final_clock.rpt |
| clk_reg insertion delay, mean, ss / ff | within 0.1 ns of revision A | 1.178 / 0.419 ns (revision A 1.135 / 0.409) | lp-layout-2 final_clock.rpt |
| timing model clock tree paths against revision A's | within 0.1 ns | rising edge within 0.06 ns at every corner; clk_line falling-edge latest path 0.211 ns earlier at ss, 0.107 ns at tt | make lp-clock-paths |
| abstract | revision A's | every statement equal but 641 pin antenna figures; pins read back against revision A's final DEF | make lp-abstract-check |
| static IR drop | at most 3% | 0.021% (0.38 mV) | signoff-lp-1 ir |
| DRC, LVS, antennas, slew | none | none | signoff-lp-1 |
| scan chains, reset X, floorplan rules | as revision A | 692 or 693 flops on chains 0 to 7, 86 on clk_reg, all shift; none unknown; met | make lp-checks |

The abstract equals revision A's in every statement but the pins' antenna figures, which follow each layout's own
wiring, so the chip's antenna check must read the derivative's own LEF. The clock tree's rising edge, which the
chip balances, matches revision A's; the falling edge reaches the SRAMs through their port gates, and its latest
arrival is earlier than revision A's (doc/integration.rst).

## Building

You need the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the open tools OpenROAD,
Yosys, Verilator, KLayout, Magic and Netgen, rumur for `make model`, and the synthesis, layout, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst). Everything is rebuilt from
committed files into `build/`, which you may make a link to a folder outside the checkout.

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs, in three lanes side by side, closing with each step's result and time and a count of passed and failed steps |
| `make signoff` | layout to GDS, hand-off views and the project's own checks of revision A, both ECOs, the compact and the low-power derivative, then `make release-signoff` |
| `make release-signoff` | the whole sign-off of each configuration under the release bars, in build/signoff_release |
| `make bench`, `make bench-4state` | every testbench run on the RTL, in Verilator and in the four-state simulator |
| `make model` | the Murphi models (outside CI) |
| `make synth`, `make place`, `make layout` | synthesis; placement; clock trees, repair, routing, fill and GDS |
| `make routed-timing` | timing of the routed layout on the extraction that sign-off uses, one mode and corner a session |
| `make unit-cells` | cells of each unit of the plan, with the units kept as modules |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF per corner, a plain SDC per mode and corner, each read back at ss and ff, in build/flow/handoff |
| `make check-floorplan`, `make scan-shift`, `make reset-x-check`, `make equivalence`, `make mutant-proofs`, `make handoff-check-bad` | the project's own checks |
| `make eco1`, `make revb`, `make eco-bench`, `make eco-equivalence`, `make revb-checks` | revision B: layouts, bench, equivalence and checks |
| `make handoff-revb`, `make eco-signoff` | revision B hand-off views; the whole sign-off of both ECOs |
| `make compact-layout`, `make compact-checks`, `make compact-handoff` | the compact: layout, its own checks, hand-off views |
| `make compact-crossings`, `make compact-congestion`, `make compact-picture` | the compact's crossing counts, congestion map and picture |
| `make lp-layout`, `make lp-checks`, `make lp-handoff`, `make lp-picture` | the low-power derivative: layout, its own checks, hand-off views, picture |
| `make lp-abstract-check`, `make lp-clock-paths`, `make lp-select-paths` | the derivative's abstract, clock tree paths and select slack against revision A |
| `make lp-mutant-proof`, `make lp-mutant-proof-bad` | the derivative's surviving mutant proved equal at the burst parser's ports, and found with the parser's state gate held open |
| `make lockstep`, `make lockstep-bad` | every bench run and two directed cases on revision A's and the derivative's RTL, every output compared in every cycle |
| `make unit-picture`, `make compact-unit-picture`, `make lp-unit-picture` | placement pictures with the flip-flops coloured by unit |
| `make power-report SIGNOFF_RUN=folder` | power by group, SRAM port and unit from a sign-off folder (a second folder side by side) |

## Documents

- [Specification](doc/specification.rst): clocks, resets, modes, units, pipeline, memories, floorplan and power grid
- [Interface](doc/interface.rst): ports, fields, registers and the outcome wherever requests meet
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Model checking](doc/model_checking.rst)
- [Verification](doc/verification.rst)
- [Runs](runs/runs.csv), with a record of each run that decided something; [sign-off figures](runs/signoff.csv)
