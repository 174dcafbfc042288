# gtc_deframer

gtc_deframer is the GPON upstream burst deframer of an OLT line-card chip, one instance per PON port. It takes the
1.24416 Gb/s upstream from the burst-mode receiver at 16 bits a cycle, finds each burst's delimiter at any bit
alignment, checks BIP-8, extracts PLOAMu messages and DBRu reports under the bandwidth-map grants, delineates GEM
frames with two-error HEC correction, and reassembles Ethernet packets per context with a running FCS, cut-through to
the packet buffer. It is a flat sky130hd block (sky130A) with eight SRAM macros, clocked at 77.76 MHz (clk_line) and
50 MHz (clk_reg, register port).

<img src="doc/layout.png" alt="Routed layout of revision A" width="400">

Revision A's routed layout from run route-6 (`make picture`), with the PLL keep-out at the northwest corner, the
Port-ID map macros in the north row and the counter and context macros in the south row.

## Configurations

| Configuration | What it is | Released in | Sign-off runs |
|---|---|---|---|
| Revision A | the block as frozen at RTL freeze | 1.0 | release-1.0-a-release, release-1.3-a |
| ECO 1 | revision A with the pre-sync and sync rules of the first ECO | 1.0 | release-1.0-eco1-release, release-1.3-eco1 |
| Revision B | ECO 1 with BURST_STATUS bit 12 (ECO 2) | 1.0 | release-1.0-revb-release, release-1.3-revb |
| Revision C | revision B with ECO 3, the delimiter search after a retired grant | 1.3 | signoff-revc-1, release-1.3-revc |
| Compact | revision A in the next chip's 3,300,000 um2 outline | 1.1 | release-1.1-compact, release-1.3-compact |
| Low-power derivative | revision A's function in its footprint, with gated SRAM ports and registers | 1.2 | release-1.2-lp, release-1.3-lp |

Every run named gave SIGNOFF PASS, under the release bars except signoff-revc-1 (commit b610090, the block's own
limits), and the figures are recorded in [runs/signoff.csv](runs/signoff.csv). Releases 1.0 (commit 2c2f5e7), 1.1
(61168f9), 1.2 (a08eca0) and 1.3 (08432e3) were each built and signed off from a clean clone, and their records give
every verdict, figure, wall time and what was not run: [release 1.0](runs/release-1.0.rst),
[release 1.1](runs/release-1.1.rst), [release 1.2](runs/release-1.2.rst), [release 1.3](runs/release-1.3.rst).
Release 1.3 rebuilt the five earlier layouts byte for byte as released in 1.2.

## Targets and results

Figures are revision A's from run release-1.0-a (clean clone of 02f0d62) unless another run is named, and releases 1.1
and 1.2 rebuilt the same layout. The other configurations' figures are in the release records,
[runs/signoff-compact-1.rst](runs/signoff-compact-1.rst) and [runs/signoff-lp-1.rst](runs/signoff-lp-1.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| line words taken per cycle, workload | 1.0 | 1.000 | release-1.0-a |
| payload latency, worst byte | 12 cycles | 12 | release-1.0-a |
| bench runs on RTL and both netlists | all pass | 11 of 11, gate simulation 22 of 22 | release-1.0-a |
| line / branch coverage | 90% / 90% | 99.8% / 98.9% | release-1.0-a |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | release-1.0-a |
| clk_line setup, func, ss_100C_1v60 | >= 0 | +0.547 ns | release-1.0-a |
| hold, ff_n40C_1v95 | >= 0 | +0.104 ns | release-1.0-a |
| revision C setup, ss / hold, ff | revision B's +0.199 ns / >= 0 | +0.187 ns, 12 ps under (ECO 3's scan-enable net couples into ECO 1's path) / +0.104 ns | signoff-revc-1 (b610090) |
| setup, shift (40 ns), ss | >= 0 | +7.67 ns | release-1.0-a |
| port budgets, port register skew | per interface | met | release-1.0-a |
| clk_line insertion delay, ss | | 3.40 ns | release-1.0-a |
| static IR drop per rail | 3% | 0.022% (0.39 mV, feeds at the met5 pins) | release-1.0-a |
| power, workload, tt_025C_1v80 (estimate) | | 49.3 mW, SRAMs 34.9 mW (revision C 49.64 mW) | release-1.0-a, signoff-revc-1 |
| DRC, LVS, antennas, router violations | none | none | release-1.0-a |
| die outline | about 3:2, at most 4,320,000 um2 | 2,545.18 x 1,697.28 um, 4,319,883 um2 | release-1.0-a |
| starting utilization | 45% | 45.0% | make check-floorplan |
| keep-out, a sixth of the width | no cell, wire or strap | 425.7 um square, empty | make check-floorplan, final DEF |
| pin sides, macro orientation and clearances, layers | as planned | met | make check-floorplan, final DEF |
| scan chains | 8 balanced on clk_line, 1 on clk_reg | 692 or 693 flip-flops, 86 on clk_reg, all nine shift | make scan-shift |
| control outputs after reset | never unknown | none unknown | make reset-x-check |
| size | 20,200 cells planned, at most 40,400 | 20,045 cells at DBRU_DEPTH 40 | release-1.0-a |
| cells added, moved, resized and removed by each ECO | at most 200 | ECO 1 140, ECO 2 11, ECO 3 176 | release-1.0-eco1-release, release-1.0-revb-release, signoff-revc-1 |
| compact die area | at most 3,300,000 um2 | 3,299,975 um2 | signoff-compact-1 |
| derivative power / cell power (estimates) | 37.0 / 13.7 mW | 33.58 / 11.84 mW | signoff-lp-1 |

The statement of work estimated about 34,000 cells. Every unit's planning estimate was high, so the planned size was
corrected to 20,200 cells, and nothing was added or removed to move the count
([runs/unit-cells-1.rst](runs/unit-cells-1.rst)).

## Closed and open

Closed:

- All six configurations are signed off under the release bars from one clean build of commit 08432e3 (release
  1.3, `make signoff` exit 0 in 8,621 s), in both modes at ss, tt and ff, with DRC and LVS clean and the outline,
  power and ECO size goals met.
- Each ECO keeps the macros, pins, outline, power grid and clock tree and is proved equal to its patched RTL.
- The flow's routed timing equals sign-off's on every layout ([runs/timing-correlation.rst](runs/timing-correlation.rst)).
- The hand-off views are read back at ss and ff. Netlist, SPEF and SDC give sign-off's worst slacks, the Liberty
  views every port's slack within 9.2 ps, and the L-shaped LEF's pins match the final DEF
  ([runs/handoff-views-1.rst](runs/handoff-views-1.rst)).
- The derivative equals revision A at every output in every cycle of every bench run (`make lockstep`).
- CI passes 21 of 21 steps in 397 s on a clean clone of the release commit 08432e3 (run ci-9).

Open:

- Revision C's setup is 12 ps under revision B's bar after three designs, listed in signoff/pending
  ([runs/signoff-revc-1.rst](runs/signoff-revc-1.rst), [runs/revc-layout.rst](runs/revc-layout.rst)).
- After a missed window and grants retired behind it, revision C can still miss the first words of the next window,
  within a stated bound, and it keeps three untested differences from the model
  ([interface](doc/interface.rst), Delimiter search).
- The five earlier configurations miss a delimiter in the first one to three words of a window that opens two line
  words or fewer after a window with no burst, where the model serves it. Revision C removes it
  ([runs/delimiter-window-gap.rst](runs/delimiter-window-gap.rst)).
- One mutant survives sign-off's draw (29 of 30, bar 26), the register bridge's second clk_reg reset synchronizer flop
  without its reset. `make mutant-proofs` proves it equal at the bridge's ports, but a proof over the whole block gave
  no answer, so sign-off counts it ([doc/verification.rst](doc/verification.rst)).
- ECO 1 and revision B keep +0.199 ns of setup (gp_valid[0], remaining[11]) against revision A's +0.547 ns. Moving or
  resizing revision A cells within the 200-cell budget was not tried
  ([runs/timing-correlation.rst](runs/timing-correlation.rst)).
- ECO 1 anchors on four revision A cell and net names, so a rebuild that renames them stops the ECO script
  ([runs/eco1-layout.rst](runs/eco1-layout.rst)).
- Power and IR drop rest on the SRAMs' typical-only views and are estimates. IR drop is static with ideal met5 feeds
  ([runs/signoff-2.rst](runs/signoff-2.rst)).
- Sign-off's netlist check rests on random simulation for 70 of 17,444 compare points
  ([runs/signoff-clean-1.rst](runs/signoff-clean-1.rst)).
- The tt hand-off views are not read back and the Liberty views hold func only
  ([runs/handoff-views-1.rst](runs/handoff-views-1.rst)). The flow's reports before routing use the router's
  estimates ([runs/timing-correlation.rst](runs/timing-correlation.rst)).
- Most equivalence bad inputs differ within a few frames of reset (revision C's in frame 2076), so deep search is
  little exercised ([runs/ci-1.rst](runs/ci-1.rst)).
- The hand-off bad inputs run on revision A's views only, the abstract lacks an OVERLAP layer that the kit's
  technology LEF does not define, and the 20 ps model tolerance rests on three layouts ([doc/integration.rst](doc/integration.rst)).
- The compact keeps 0.25 ns less setup than revision A, partly for revision A's pin order. Its scan pins keep revision
  A's places, its front end is not fenced, the two other floorplans were not taken past global routing, and the
  congestion maps leave out pin and rail blockages ([runs/compact-floorplan.rst](runs/compact-floorplan.rst)).
- The derivative's abstract differs from revision A's in 641 pin antenna figures, so the chip's antenna check must
  read its own LEF. Its latest falling-edge clk_line path is 0.211 ns earlier at ss and 0.107 ns at tt
  ([runs/lp-layout.rst](runs/lp-layout.rst)).
- The derivative's port-gate saving rests on the SRAM views' charge per edge, without glitch power
  ([runs/power-lp.rst](runs/power-lp.rst)).
- In the derivative one more control mutant survives (19 of 20, bar 14), proved invisible with scan_en low.
  `make lp-mutant-proof` and its bad input (gate held open) rebuild that proof in `make signoff`, not in CI. The
  LP-4 hazards are avoided rather than exercised ([runs/lp-mutant-107.rst](runs/lp-mutant-107.rst)).
- CI was timed on this machine only, beside other runs ([runs/release-1.3.rst](runs/release-1.3.rst)).

## Building and signing off

Everything is rebuilt from committed files into `build/`, which can be a link to a folder outside the checkout.
CI runs `.ci/run`, which calls the test command:

    make ci

| Command | What it does |
|---|---|
| `make ci` | what CI runs, in three lanes, ending with each step's result and time and the count of passed and failed steps |
| `make signoff` | every released configuration from a clean checkout to GDS, hand-off views and the project's own checks, then `make release-signoff` |
| `make release-signoff` | the whole sign-off of each configuration under the release bars, in build/signoff_release |
| `make bench`, `make bench-4state`, `make model` | the testbench on the RTL in both simulators; the Murphi models (outside CI) |
| `make synth`, `make place`, `make layout`, `make handoff` | synthesis; placement; tree, routing, fill and GDS; hand-off views |
| `make check-floorplan`, `make scan-shift`, `make reset-x-check`, `make equivalence` | the project's own checks |
| `make eco1`, `make revb`, `make revc`, `make eco-bench`, `make revc-bench`, `make eco-signoff` | the ECOs' layouts, benches and sign-off |
| `make compact-layout`, `make compact-checks`, `make lp-layout`, `make lp-checks` | the derivatives |
| `make lockstep`, `make lockstep-window-gap`, `make lockstep-revc` | outputs of two RTLs compared cycle by cycle |

`make help` lists the main targets.

## Tools

You need the machine's `signoff` command, whose SIGNOFF PASS alone counts as signed off (read `signoff help`), the open
tools OpenROAD, OpenSTA, Yosys, Verilator, KLayout, Magic and Netgen, rumur for `make model`, Python 3, and the
synthesis, layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst) lists with their
versions and the steps they run.

Two variables must name the kit and the flow's platform files before `make` runs: `PDK_ROOT`, the folder that holds
sky130A (the cells' Liberty and the SRAM macros' views), and `FLOW_HOME`, the OpenROAD flow folder whose
platforms/sky130hd holds the technology and cell LEFs and the RC settings. `make` stops at once and names the
variable when either is unset.

## Documents

[Specification](doc/specification.rst), [interface](doc/interface.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst), [model checking](doc/model_checking.rst),
[verification](doc/verification.rst), and the [run table](runs/runs.csv) with a record of each run that decided
something.
