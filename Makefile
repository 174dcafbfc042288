# gtc_deframer build

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all help ci ci-signoff lp-ci-signoff revc-ci-signoff revd-ci-signoff revd1-ci-signoff ci-early signoff \
    release-signoff clean

all: place

# Kit and flow locations, which the machine's environment sets
# Without them the flow's rules name files that no rule makes, so stop at once and say which is missing.
ifneq ($(filter-out help clean,$(or $(MAKECMDGOALS),all)),)
$(foreach variable,PDK_ROOT FLOW_HOME,$(if $(value $(variable)),,$(error $(variable) is not set: export it as the README's Tools section says)))
endif

help:
	@echo "make bench          testbench runs on the RTL (every run)"
	@echo "make model          Murphi models of the reassembly rules and pipeline"
	@echo "make model-test     self-test of the reference model"
	@echo "make vectors        regenerate tests/cases/model from the reference model"
	@echo "make synth          synthesis"
	@echo "make place          floorplan, grid, scan, placement"
	@echo "make picture        doc/layout.png from the placed design"
	@echo "make unit-picture   doc/placement.png, flip-flops coloured by unit, with the unit table (compact-, lp-)"
	@echo "make revc-unit-picture  doc/placement_revc.png, the same with ECO 3's cells marked; revc-unit-picture-bad"
	@echo "make scan-shift     shift a pattern through every scan chain of the stitched netlist"
	@echo "make reset-x-check  four-state run: no control output unknown after reset"
	@echo "make power-report SIGNOFF_RUN=DIR [SIGNOFF_RUN_B=DIR]  power by group, SRAM port and unit of a sign-off run"
	@echo "make check-floorplan  floorplan and scan targets on the placed design"
	@echo "make constraints-read-bad  the func constraints must stop on a netlist with a stray synchronizer first stage"
	@echo "make early          sign-off's early checks on the placed design"
	@echo "make equivalence    equivalence of the placed netlist with the RTL"
	@echo "make layout         clock trees, repair, routing, fill and GDS"
	@echo "make routed-timing  timing of the routed layout on the extraction and sessions that sign-off uses"
	@echo "make handoff        GDS, LEF, Liberty and SPEF per corner, netlist and constraints, each read back"
	@echo "make eco1, make revb  ECO 1 on the revision A layout, then ECO 5 on it; ECO 2 on that (revision B)"
	@echo "make lp-layout      the low-power derivative's synthesis and layout in revision A's footprint"
	@echo "make lp-checks      floorplan, scan shift and reset X checks of the derivative"
	@echo "make lp-handoff     hand-off views of the derivative; lp-abstract-check, lp-clock-paths compare with revision A"
	@echo "make lp-select-paths  macro port select slack, header loop and lookup, revision A and the derivative"
	@echo "make mutant-proofs  revision A's surviving mutants proved invisible at their module's ports"
	@echo "make lp-mutant-proof  the derivative's mutant 107 proved equal at the burst parser's ports, scan_en low"
	@echo "make lp-mutant-proof-bad  the same proof must find mutant 107 with the parser's state gate held open"
	@echo "make lockstep       every bench run and directed case on revision A and the derivative, outputs compared"
	@echo "make lockstep-bad   the comparison must fail on a macro clock gate enabled a cycle late"
	@echo "make lockstep-window-gap  windows a few words after a missed window, both designs (doc/interface.rst)"
	@echo "make lockstep-revc  every bench run and directed case on revisions B and C, each difference classed"
	@echo "make lockstep-revc-bad  the comparison must report the burst that revision B misses in a window-gap case"
	@echo "make model-differences  the cases where the block and the model differ, on revisions B, C and D; -bad"
	@echo "make lockstep-revd  revision C before ECO 5 and revision D equal at every output in every cycle; lockstep-revd-bad"
	@echo "make lockstep-revd1 revisions C and D1 equal but for bit 13 and ID reads; lockstep-revd1-bad (an early burst)"
	@echo "make eco-bench      testbench runs on the patched sources of both ECOs"
	@echo "make eco-equivalence  equivalence of each ECO's netlist with its patched RTL"
	@echo "make revb-checks    scan shift, reset X and floorplan checks of revision B"
	@echo "make handoff-revb   hand-off views of revision B"
	@echo "make revc           ECO 3 on the revision B layout (revision C)"
	@echo "make revc-bench, revc-equivalence, revc-checks, handoff-revc  revision C's bench, proof, checks and views"
	@echo "make revc-abstract-check  revision C's abstract against revision B's and its layout; revc-abstract-bad"
	@echo "make eco-signoff    the whole sign-off of both ECOs"
	@echo "make revd-layout    revision D in full on revision A's floorplan, with spare cells; revd-spares-check(-bad)"
	@echo "make revd-bench, revd1-bench, revd1-bench-bad  the benches of revisions D and D1 and ECO 4's bad inputs"
	@echo "make revd-unit-picture  doc/placement_revd.png with the spare cells marked"
	@echo "make revd1          ECO 4 and ECO 5 in metal on revision D (revision D1); revd1-equivalence(-bad), revd1-frozen-bad"
	@echo "make revd1-li1-check  li1 of revision D1 against revision D; revd1-li1-check-bad"
	@echo "make revd1-change-picture  doc/layout_revd1_eco5.png, ECO 5's new wiring; revd1-change-picture-bad"
	@echo "make revd-metal-check  ID bit 0 moved and a spare tapped on a copy of revision D; revd-metal-check-bad"
	@echo "make revd-handoff, revd1-handoff, revd-abstract-check, revd-clock-paths  revision D's and D1's views"
	@echo "make compact-layout  the compact derivative's layout, from its own synthesis"
	@echo "make compact-checks  floorplan, scan shift and reset X checks of the compact"
	@echo "make compact-equivalence, compact-unit-cells  the compact's own synthesis proved and counted by unit"
	@echo "make compact-crossings  horizontal crossings of cuts through both macro rows, revision A and compact"
	@echo "make signoff        every step of scripts/signoff_steps.toml from a clean checkout, the release sign-offs last;"
	@echo "                    the steps that signoff/misses.toml lists must fail as it says, and a table ends the run"
	@echo "make signoff-steps-check, signoff-steps-bad  make signoff's step runner on a good case and on bad ones"
	@echo "make release-signoff  the whole sign-off of each configuration under the release bars"
	@echo "make ci             what CI runs"

include flow/flow.mk
include tb/tb.mk
include model/model.mk
include scripts/checks.mk
include eco/eco.mk
include eco/revd_bench.mk
include flow/compact.mk
include flow/lp.mk
include flow/revd.mk
include eco/revd1.mk
include flow/unit_picture.mk
include scripts/lockstep.mk
include scripts/lockstep_revc.mk
include scripts/model_differences.mk
include scripts/lockstep_revd.mk
include scripts/signoff_steps.mk

SIGNOFF_CONFIG := signoff/gtc_deframer.toml
COMPACT_SIGNOFF_CONFIG := signoff/gtc_deframer_compact.toml
LP_SIGNOFF_CONFIG := signoff/gtc_deframer_lp.toml
SIGNOFF_CONFIGS := $(SIGNOFF_CONFIG) signoff/gtc_deframer_eco1.toml signoff/gtc_deframer_revb.toml $(COMPACT_SIGNOFF_CONFIG) \
    $(LP_SIGNOFF_CONFIG) signoff/gtc_deframer_revc.toml signoff/gtc_deframer_revd.toml signoff/gtc_deframer_revd1.toml

# Sign-off's function checks on the sources
# Coverage and mutants are judged on the compact, whose RTL is revision A's with the repaired PLOAMu queue, because
# revision A's own run ploam_backlog fails and stops both (signoff/pending).
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench
	signoff run $(COMPACT_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# The derivative's lock, design and bench checks
lp-ci-signoff:
	signoff run $(LP_SIGNOFF_CONFIG) --only lock,design,bench

# Revision C's lock, design and bench checks, on its patched sources
revc-ci-signoff: $(ECO_DIR)/revc/design.json
	signoff run signoff/gtc_deframer_revc.toml --only lock,design,bench

# Revision D's and D1's lock, design and bench checks, on their patched sources
revd-ci-signoff: $(ECO_DIR)/revd/design.json
	signoff run signoff/gtc_deframer_revd.toml --only lock,design,bench

revd1-ci-signoff: $(ECO_DIR)/revd1/design.json
	signoff run signoff/gtc_deframer_revd1.toml --only lock,design,bench

ci-early: $(FLOW_DIR)/scan_stitch.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# Every result from a clean checkout: revision A, the three ECOs on top of it, the compact and the low-power
# derivative, revision D and ECO 4 and ECO 5 in metal on it, each laid out to GDS with its hand-off views and the
# project's own checks, then the whole sign-off of every configuration under the release bars. Each step of
# scripts/signoff_steps.toml runs whatever the one before gave; the steps that signoff/misses.toml lists must fail as
# it says, every other step must pass, and a table of every step with each miss's figures ends the run
# (build/signoff_steps/summary.txt).
signoff:
	FINAL_DEF=$(FINAL_DEF) python3 scripts/run_signoff.py --steps scripts/signoff_steps.toml \
	    --misses signoff/misses.toml --out build/signoff_steps

# The steps run in make calls of their own, and sign-off reads what they built, so no built file is removed as an
# intermediate of one call
.SECONDARY:

# The release bars, once everything is built: each configuration in a folder of its own, so that the normal
# runs' reports stay, and every configuration to its verdict whatever the one before gave
release-signoff:
	@status=0; for config in $(SIGNOFF_CONFIGS); do \
	    signoff run $$config --release --out build/signoff_release/$$(basename $$config .toml) || status=1; \
	done; exit $$status

# What CI runs, with a closing count of passed and failed steps
ci:
	scripts/run_ci.sh

clean:
	rm -rf build/*
