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
| Revision A | the block as frozen at RTL freeze | 1.0 | release-1.4-a, signoff-4 |
| ECO 1 | revision A with the pre-sync and sync rules of the first ECO, and ECO 5's PLOAMu queue slots | 1.0, ECO 5 after 1.4 | release-1.4-eco1, signoff-eco1-4 |
| Revision B | ECO 1 with BURST_STATUS bit 12 (ECO 2) | 1.0, ECO 5 after 1.4 | release-1.4-revb, signoff-revb-4 |
| Revision C | revision B with ECO 3, the delimiter search after a retired grant | 1.3, new layout in 1.4, ECO 5 after 1.4 | release-1.4-revc, signoff-revc-4 |
| Compact | revision A with the repaired PLOAMu queue, in the next chip's 3,300,000 um2 outline | 1.1, new layout after 1.4 | signoff-compact-3 |
| Low-power derivative | the compact's function in revision A's footprint, with gated SRAM ports and registers | 1.2, new layout after 1.4 | signoff-lp-3 |
| Revision D | revision C's function before ECO 5, laid out anew with 23 spare-cell groups and the stepping byte in metal | 1.4 | release-1.4-revd, signoff-revd-4 |
| Revision D1 | ECO 4 and ECO 5 in metal alone on revision D: BURST_STATUS bit 13, ID 0x47544302, the PLOAMu queue's three slots | 1.4, ECO 5 after 1.4 | release-1.4-revd1, signoff-revd1-4 |

Release 1.4 is commit 7537fc8: one `make signoff` from a clean clone with an empty build folder and home built all
eight configurations and signed each off under the release bars ([runs/release-1.4.rst](runs/release-1.4.rst)).
Releases 1.0 (2c2f5e7) to 1.3 (08432e3) were built the same way.

The PLOAMu queue holds two whole messages besides the one being delivered, as the interface asks, in the compact
and the derivative (four message buffers, rtl/repair/ploam_queue.v) and in ECO 1 and revisions B, C and D1 (ECO 5:
three slots, each taken at a message's first byte, eco/eco5_rtl.patch; in metal on revision D1,
eco/eco5_revd1_edits.tcl). Revisions A and D keep rtl/ploam_queue.v, which holds one: revision A is the frozen base
of the ECOs, and revision D's base layers stay ([integration notes](doc/integration.rst), PLOAMu queue). The
synchronizer exception of the func constraints takes the four synchronizer first stages alone. ECO 1 and revisions
B and C were signed off with `--record` on the development build of commits b0f91e7 to 09caf0c, revisions A and D,
the compact and the derivative again on 93b93ed to bdb456d, after bench run ploam_backlog gained its slot-release
phases ([runs/eco5.rst](runs/eco5.rst)), and revision D1 with ECO 5 on the build of commit cc184ae
([runs/eco5-revd1.rst](runs/eco5-revd1.rst)):

| Configuration | Verdict | Setup, ss / hold, ff | Open |
|---|---|---|---|
| Revision A | OPEN (signoff-4) | +0.547 / +0.104 ns | ploam_backlog on RTL and netlists; coverage and mutants |
| ECO 1 | PASS (signoff-eco1-4) | +0.197 / +0.104 ns | none |
| Revision B | PASS (signoff-revb-4) | +0.197 / +0.104 ns | none |
| Revision C | PASS (signoff-revc-4) | +0.235 / +0.104 ns | none |
| Compact | PASS (signoff-compact-3) | +0.273 / +0.124 ns | none |
| Low-power derivative | PASS (signoff-lp-3) | +0.431 / +0.126 ns | none (project row lp_clock_paths) |
| Revision D | OPEN (signoff-revd-4) | +0.505 / +0.125 ns | the same as revision A |
| Revision D1 | PASS (signoff-revd1-4) | +0.504 / +0.127 ns | none |

The recorded figures are in [runs/signoff.csv](runs/signoff.csv). A clean `make signoff` of commit eac551b (run
signoff-clean-2, [runs/signoff-clean-2.rst](runs/signoff-clean-2.rst)) signed off ECO 1, revisions B, C and D1, the
compact and the derivative under the release bars, each within its record, and failed revisions A and D on their
open items, as signoff/misses.toml lists. No release has been built since 1.4.

<img src="doc/layout_revd.png" alt="Routed layout of revision D" width="400">

Revision D's routed layout (`make revd-picture`); [doc/placement_revd.png](doc/placement_revd.png) marks its spare
cells, and [doc/layout.png](doc/layout.png) shows revision A's.
[doc/layout_revd1_eco5.png](doc/layout_revd1_eco5.png) (`make revd1-change-picture`, drawn from the revision D1
layout of cc184ae, the build that signoff-revd1-4 signed off) shows ECO 5's 13 new nets over the cells from
(2320, 630) to (2540, 740) µm: met1 blue, met2 red, met3 green, the spare cells in use yellow.

## Revisions D and D1 for the chip

| Item | Revision D | Revision D1 |
|---|---|---|
| ID register | 0x47544301, as revisions A to C | 0x47544302 |
| PLOAMu queue | one message held besides the one delivered | two, by ECO 5 in metal |
| masks against revision D | all new | mcon, met1, via, met2, via2 and met3 |
| spare cells | 368 in 23 groups | 26 used: 11 of spare_reg_file_1 and _2 (ECO 4), 14 of spare_ploam_queue_0 and one of spare_reassembly_output_queue_0 (ECO 5) |
| views to take | its own | its own netlist, SPEF and Liberty; revision D's LEF |
| clock insertion | clk_line 0.16 to 0.52 ns later than revision C's | revision D's |

The LEF of revision D differs from revision C's only in pin antenna figures (771), so the chip's antenna check must
read revision D's. The [integration notes](doc/integration.rst) give the rest.

## Targets and results

Figures are revision A's from run release-1.0-a unless another run is named; later releases rebuilt that layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| line words per cycle / payload latency | 1.0 / 12 cycles | 1.000 / 12 | release-1.0-a |
| bench runs on RTL and both netlists | all pass | 12 of 12, gate simulation 24 of 24, on the compact, the derivative, ECO 1 and revisions B, C and D1; 11 of 12 on revisions A and D (ploam_backlog) | signoff-compact-3, signoff-lp-3, signoff-eco1-4, signoff-revb-4, signoff-revc-4, signoff-revd1-4, signoff-4 |
| line / branch coverage | 90% / 90% | 99.8% / 98.9% (compact) | signoff-compact-3 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 (compact) | signoff-compact-3 |
| clk_line setup, func, ss_100C_1v60 / hold, ff_n40C_1v95 | >= 0 / >= 0 | +0.547 / +0.104 ns | release-1.0-a |
| revision C setup, ss | revision B's +0.197 ns | +0.235 ns | signoff-revc-4 |
| revision D setup, ss / hold, ff | +0.45 ns / >= 0 | +0.505 / +0.125 ns | signoff-revd-1 |
| revision D1 setup, ss / hold, ff | revision D's less 50 ps / >= 0 | +0.504 / +0.127 ns | signoff-revd1-4 |
| spare cells | 1.5 to 2%, within 100 um of their unit | 368 (1.8%), 30.9 um at most | make revd-spares-check |
| revision D1 cells added, moved, resized, removed | 0 | 0 (26 spares used, 172 nets rerouted) | signoff-revd1-4 |
| static IR drop per rail | 3% | 0.022% | release-1.0-a, signoff-revd-1 |
| power, workload, tt (estimate) | | 49.3 mW; revision D 51.0 mW | release-1.0-a, signoff-revd-1 |
| DRC, LVS, antennas, router violations | none | none | every run above |
| die outline | about 3:2, at most 4,320,000 um2 | 2,545.18 x 1,697.28 um | release-1.0-a |
| keep-out, pin sides, macros, layers, chains | as planned | met | make check-floorplan, revd-checks |
| cells added or changed by ECO 1 (with ECO 5), ECO 2, ECO 3 | at most 200 | 158, 11, 163 | signoff-eco1-4, signoff-revb-4, signoff-revc-4 |
| compact die area / derivative power, cells' power | 3,300,000 um2 / 37.0 mW, 13.7 mW | 3,299,975 um2 / 34.49 mW, 12.75 mW | signoff-compact-3, signoff-lp-3 |
| derivative's clock insertion against revision A, ss / ff | within 0.1 ns | registers +0.080 / +0.030 ns; timing-model paths up to +0.180 / +0.085 ns | make lp-clock-paths, signoff-lp-2 |
| PLOAMu messages held besides the one delivered | 2 | 2 in the compact, the derivative, ECO 1 and revisions B, C and D1; 1 in revisions A and D | bench run ploam_backlog |
| size | 20,200 cells planned | 20,045 (revision D 20,376, compact 20,419) | release-1.0-a, signoff-revd-1, signoff-compact-3 |

The statement of work estimated about 34,000 cells. Every unit's planning estimate was high, so the planned size was
corrected to 20,200 cells, and nothing was added or removed to move the count
([runs/unit-cells-1.rst](runs/unit-cells-1.rst)).

## Closed and open

Closed:

- Release 1.4 (7537fc8) signed off all eight configurations under the release bars from one clean build.
- `make signoff` runs each of its 78 steps to its end and judges the five listed misses (signoff/misses.toml): a
  clean run of eac551b built every configuration, and every step passed or missed as listed but revd-clock-paths,
  whose row d65ecfa mended (signoff-clean-2).
- The compact and the derivative carry the repaired PLOAMu queue, which holds two messages besides the one being
  delivered, and give SIGNOFF PASS on their new layouts (signoff-compact-3, signoff-lp-3); the derivative's power is
  34.49 mW, 12.75 mW of it in the cells ([runs/ploam-queue-repair.rst](runs/ploam-queue-repair.rst)).
- ECO 1 and revisions B and C carry ECO 5, whose three slots also hold two messages, and give SIGNOFF PASS
  (signoff-eco1-4, signoff-revb-4, signoff-revc-4). ECO 5 adds 18 cells on ECO 1's layout in a session of its own,
  is proved equal to the patched RTL, and costs ECO 1's worst path 2 ps ([runs/eco5.rst](runs/eco5.rst)).
- The synchronizer exception takes exactly the four synchronizer first stages and stops the constraint read on any
  other match (`make constraints-read-bad`); revisions C, D and D1 are timed with stage1_next as a clk_line register,
  hand-off views included ([runs/sync-exception.rst](runs/sync-exception.rst)). The layouts of revisions A and D
  are those of release 1.4.
- Revision C clears revision B's setup bar after its scan-enable fix ([runs/revc-layout.rst](runs/revc-layout.rst)).
- Revision D keeps +0.505 ns of setup for metal changes after the scan inputs' hold cells were trimmed
  ([runs/revd-layout.rst](runs/revd-layout.rst)); its abstract equals revision C's but for pin antenna figures.
- ECO 4 changes mcon to met3 alone; via3, met4, via4 and met5, every cell, the clock tree and the chains are kept
  ([runs/eco4-layout.rst](runs/eco4-layout.rst)). The metal-change check on revision D's copy passes.
- Revision D equals revision C before ECO 5, and D1 equals revision C but for bit 13 and ID reads, at every output in
  every cycle of every bench run (`make lockstep-revd`, `lockstep-revd1`, run lockstep-revd1-2); the model
  differences are tested on B, C and D.
- Revision D1, the stepping for the chip, carries ECO 5 in metal beside ECO 4 and gives SIGNOFF PASS
  (signoff-revd1-4). It uses 26 spare cells and rewires five cells of revision D, adds, moves, resizes or removes
  none, keeps via3 to met5, and has every net under the 0.5 ns slew limit at ss, setup +0.504 ns and hold +0.127 ns.
  Its netlist is proved equal to the patched RTL ([runs/eco5-revd1.rst](runs/eco5-revd1.rst)). The metal-only
  flow now handles escaped net names, joins vias only where they stack, chooses each branch's tap once and below
  via3, and lays out again the strong-driven nets around the change.
- Every configuration's hand-off (ECO 1 has none) holds Liberty views of func and shift at ss, tt and ff, each
  written in a session of its own, and all 42 were written again with the current constraints and read back within
  12 ps of flat timing ([runs/handoff-revd-1.rst](runs/handoff-revd-1.rst) gives the method); revisions B and C's
  were written again on their layouts with ECO 5 and read back within 9.2 ps, and revision D1's within 10.8 ps.
- CI passes every step on clean clones with an empty home (30 of 30 before the step runner's checks): 09caf0c in
  1,362 s (run ci-19) and 93b93ed in 1,330 s (ci-20), each beside sign-off runs, 2c05c73 in 979 s (ci-21) and b2d22f8,
  with revision D1's ECO 5, in 872 s (ci-22), alone on the machine, and ca1cbae, after the metal flow's review mend
  and the change picture, in 1,002 s (ci-23), alone; 9c6aa0f, with `make signoff`'s step runner and its two checks,
  passes 32 of 32 in 1,128 s (ci-24), held to 4 cores beside a clean `make signoff`. b8336d0, with the mended misses
  and the run record, passes 32 of 32 in 1,362 s (ci-25), alone, and e183727, whose runner removes an old closing
  table at its start, in 1,243 s (ci-26), alone. Later commits change the README and the run table alone.

Open:

- Revisions A and D keep the PLOAMu queue that holds one message besides the one being delivered. Revision A is the
  frozen base of the ECOs and revision D's base layers stay. Bench run ploam_backlog fails on both, their coverage
  and mutants cannot run, and they are not signed off (SIGNOFF OPEN, signoff/pending; signoff-4, signoff-revd-4).
  Keeping ploam_ready high during bursts avoids the drop ([integration notes](doc/integration.rst), PLOAMu queue);
  that was reasoned, not run.
- Revision D1 as built at release 1.4 carried ECO 4 alone, with the one-message queue and the ID that revision D1
  reads now; no release has been built since. The first mapping of ECO 5 onto revision D's spares,
  eco/eco5_metal_edits.tcl, left eight nets over the slew limit and stays outside the build and CI; it ran at commit
  93b93ed with `make revd1 REVD1_EDITS="eco/eco4_edits.tcl eco/eco5_metal_edits.tcl"`.
- Revision D1's slews in the flow's own extraction reach 0.473 ns (the accepted commit, an and2_4 with ten loads)
  and 0.463 ns (lane 0's masked valid, an inv_1 spare to five decodes), so a later metal change near the queue has
  little room.
- Control mutant 104 of revision D1 survives sign-off's draw. It changes ECO 5's test of the following slot, which
  only a 13-byte allocation could reach, and the block retires such a grant; this was reasoned, not proved
  ([doc/verification.rst](doc/verification.rst), Mutants).
- With ECO 5 a slot freed in a cycle serves bytes from the next cycle on, because a same-cycle path from ploam_ready
  would miss setup by about 1.2 ns; a message that begins while three are held is dropped even if a slot frees
  before its CRC byte, which the four-buffer queue keeps (interface description, PLOAMu messages).
- The bench's slot-release phases place message 4's first byte from the edge that first offers message 1 and the
  parser's fixed latency, since no port shows it; the release edge that they check is seen at the ports. The
  model's first-byte rule is checked by model tests and these phases, not in lock-step with the RTL.
- The derivative's timing-model clock paths lie up to 0.180 ns later than revision A's at ss and 0.127 ns at tt,
  though its registers' mean is within 0.08 ns, so the chip's tree needs a rebalance for the swap (signoff/pending,
  row lp_clock_paths; `make signoff` lists `make lp-clock-paths` as a miss with its figures).
- The compact's front-end placement figures in the specification come from its layout before the queue repair.
- The bench's older PLOAMu queue phase checks only that PLOAM_DROPS counts the messages that did not arrive, not how
  many the rule allows, and the model commits a message about 6 cycles earlier than the RTL, so its drop figures
  are exact only where ploam_ready does not change near a message ([runs/ploam-queue-repair.rst](runs/ploam-queue-repair.rst)).
- Revisions A and D fail the release bars, which allow nothing open, on bench, gatesim, coverage and mutants, so a
  clean `make signoff` signs off six of the eight configurations and lists the other two as misses (run
  signoff-clean-2, [runs/signoff-clean-2.rst](runs/signoff-clean-2.rst)). That run, of eac551b, ended with exit
  status 1 on one more step, revd-clock-paths, whose row then wrongly asked for a non-zero exit; the mended rows of
  d65ecfa were run on its build, not a whole `make signoff`.
- Sign-off's frozen layers count a new mcon via's li1 pad as an li1 change, so li1 is held by
  `make revd1-li1-check` instead (signoff/pending, row revd1_frozen_li1; seen again on sign-off 1.6d with ECO 5,
  31 changes).
- The proof from reset gives no verdict on ECO 4's and the metal check's bad inputs, which show only in register
  reads; those bad inputs run through sign-off's equiv group ([runs/eco4-layout.rst](runs/eco4-layout.rst)).
- Revision D's clk_line arrives 0.16 to 0.52 ns later than revision C's, over the plan's 0.1 ns; the integration
  notes state it ([doc/integration.rst](doc/integration.rst)), and `make signoff` lists `make revd-clock-paths`,
  which reports it, as a miss with its figures (signoff/misses.toml).
- The lock-step comparisons of revisions C, D and D1 run on RTL only.
- After back-to-back retires revision C can still miss the first words of the next window within a stated bound
  ([interface](doc/interface.rst), Delimiter search); earlier configurations keep revision A's search.
- One mutant survives sign-off's draw (29 of 30), proved invisible at its module's ports only
  ([doc/verification.rst](doc/verification.rst)).
- ECO 1 and revision B keep +0.197 ns of setup; ECO 1 anchors on four revision A names, and ECO 5 on revision A nets
  found by function (eco/find_queue_nets.py) and checked by their drivers.
- Power and IR drop rest on the SRAMs' typical-only views and are estimates.
- Sign-off's netlist check rests on random simulation for about 60 of 17,600 compare points.
- Most equivalence bad inputs differ within a few frames of reset, so deep search is little exercised.
- The compact keeps 0.27 ns less setup than revision A; the derivative's abstract differs in 620 pin antenna
  figures, and its port-gate saving omits glitch power ([runs/lp-layout.rst](runs/lp-layout.rst)).
- CI was timed on this machine only.

## Building and signing off

Everything is rebuilt from committed files into `build/`, which can be a link to a folder outside the checkout.
CI runs `.ci/run`, which calls the test command:

    make ci

| Command | What it does |
|---|---|
| `make ci` | what CI runs, in three lanes, ending with each step's result and the count of passed and failed steps |
| `make signoff` | every configuration from a clean checkout to GDS, views and own checks, then each one's sign-off under the release bars, step by step (below) |
| `make release-signoff` | the whole sign-off of each configuration under the release bars |
| `make signoff-steps-check`, `make signoff-steps-bad` | `make signoff`'s step runner on a good case, and on eight bad ones that must fail |
| `make bench`, `make revd-bench`, `make revd1-bench` | the testbench on each revision's RTL |
| `make layout`, `make revd-layout`, `make revd1` | revision A, revision D with spares, ECO 4 and ECO 5 in metal |
| `make handoff`, `make revd-handoff`, `make revd1-handoff` | hand-off views, each read back |
| `make eco1`, `make revb`, `make revc`, `make compact-layout`, `make lp-layout` | the other configurations |
| `make lockstep-revc`, `make lockstep-revd`, `make lockstep-revd1`, `make model-differences` | RTL compared cycle by cycle |

`make signoff` runs the 78 steps of [scripts/signoff_steps.toml](scripts/signoff_steps.toml) in order, each a make
call of its own and each whatever the one before gave, and copies each step's output to the console and to
`build/signoff_steps/NAME.log`. The steps that [signoff/misses.toml](signoff/misses.toml) lists must fail, or report
their shortfall, as their rows say (the lines that the log must show, the only failure lines that it may show);
anything else must pass. A listed step that passes without `exits = 0`, a listed step that fails otherwise, or any
other failure makes the runner exit 1, and make then exits 2. It ends with a table of every step, and each listed miss
with its reason and the figures that the step printed (`build/signoff_steps/summary.txt`). So exit status 0 of
`make signoff` means that every step passed or failed exactly as listed, not that every configuration is signed off.
The five listed misses are revision D's bench run ploam_backlog; the clock tree paths of revision D's timing models
against revision C's and of the derivative's against revision A's, which `scripts/clock_paths_compare.py` reports over
0.1 ns and exits 0 on (rows with `exits = 0`); and the sign-offs of revisions A and D under the release bars, which
fail on sign-off's open items of [signoff/pending](signoff/pending).

`make help` lists every target.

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
