# Tool commands of the gtc_deframer flow

TOOL_THREADS := 8

# Synthesis: gatesyn, reading the sign-off SDC procedures from their folder
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout: laypnr runs the OpenROAD scripts under flow/
LAYOUT = laypnr -threads $(TOOL_THREADS) -no_splash -exit

# Timing settings of the session that writes the hand-off timing models
export HANDOFF_TIMING_HOOK := tools/handoff_timing.tcl

# Global routing overflow: laypnr accepts edges over the adjusted capacity that still have free tracks and
# reports them as GRT-9010; the flow stops on any
GLOBAL_ROUTE_OVERFLOW = grep -h 'GRT-9010'

# Equivalence: gatesyn writes the reference, eqcheck proves the netlist against it
# tools/eqcheck.tcl exits 0 on a proof of equality, 1 on a proof of difference with a counterexample, and 2 on
# every other end: a time-out, a crash, a refused input or a report that it cannot read.
PROVE_EQUAL = tclsh tools/eqcheck.tcl -threads $(TOOL_THREADS) -budget 3600

# A planted difference shows within a minute, so its proof gets five minutes and ends without a verdict after that
PROVE_EQUAL_SHORT = tclsh tools/eqcheck.tcl -threads 4 -budget 300

# Four-state simulation: Poppy
SIM4 = poppy sim --timescale 1ns/1ps --threads 2 --build-threads 2
SIM4_RANDOM_START = --two-state=random:7 --two-state-module gtc_deframer

# Gate-level four-state runs with the kit's functional cell models and timing off: $(call SIM4_GATES,TOP,FILES)
SIM4_GATES = $(SIM4) -nospecify +define+FUNCTIONAL +define+UNIT_DELAY= --seed 1 --top $(1) $(2)

# RTL four-state runs from an all-unknown start: $(call SIM4_RTL,TOP,FILES)
SIM4_RTL = $(SIM4) --seed 1 --top $(1) $(2)


# Mutants that no port shows: each patch in tests/cases/mutants/ changes one module of a copy of rtl/, named by the
# first file it touches, and eqcheck proves the mutated module equal to the unchanged one at the module's ports.
# MUTANT_EXPECTED_DIFFERENT lists the patches whose proof must fail, which shows that the proof sees a mutant.
# A proof that ends without either verdict fails, whatever was expected.
MUTANT_DIR := build/mutants
MUTANT_PATCHES := $(wildcard tests/cases/mutants/*.patch)
MUTANT_EXPECTED_DIFFERENT := tests/cases/mutants/reg_running_stuck.patch

# tools/mutant_proof.tcl exits as tools/eqcheck.tcl does: 0 equal, 1 different with a counterexample, 2 no verdict
PROVE_MUTANT = tclsh tools/mutant_proof.tcl

.PHONY: mutant-proofs
mutant-proofs:
	@failed=0; \
	for patch in $(MUTANT_PATCHES); do \
	    name=$$(basename $$patch .patch); \
	    top=$$(sed -n 's#^+++ b/rtl/\(.*\)\.v$$#\1#p' $$patch | head -1); \
	    rm -rf $(MUTANT_DIR)/$$name; mkdir -p $(MUTANT_DIR)/$$name/src; \
	    cp -r rtl $(MUTANT_DIR)/$$name/src/; \
	    patch -p1 -s -d $(MUTANT_DIR)/$$name/src < $$patch || exit 1; \
	    echo "mutant $$name: proof of $$top against the RTL"; \
	    $(PROVE_MUTANT) $(MUTANT_DIR)/$$name/proof $$top $(SLOW_LIBERTY) rtl/*.v -- $(MUTANT_DIR)/$$name/src/rtl/*.v \
	        > $(MUTANT_DIR)/$$name/proof.log 2>&1; \
	    case $$? in 0) verdict=equal;; 1) verdict=different;; *) verdict=undecided;; esac; \
	    case " $(MUTANT_EXPECTED_DIFFERENT) " in *" $$patch "*) expected=different;; *) expected=equal;; esac; \
	    grep -a '^mutant equivalence\|^counterexample' $(MUTANT_DIR)/$$name/proof.log | cut -c1-160; \
	    echo "mutant $$name: $$verdict, expected $$expected"; \
	    if [ $$verdict != $$expected ]; then failed=1; fi; \
	done; \
	exit $$failed

# Cells by unit: gatesyn with the plan's units kept as modules
UNIT_CELLS = gatesyn tools/unit_cells.tcl
