# gtc_deframer_lp: the low-power derivative in revision A's footprint, with its own synthesis

LP_DIR := build/lp
LP_DESIGN := design_lp.json
LP_CONFIG := flow/lp.tcl
LP_FINAL := $(LP_DIR)/final
LP_PIN_ORDER := $(FINAL_DEF)
LP_RTL_FILES = $(call design_json_files,$(LP_DESIGN))

# The flow's own stages, run in the derivative's folder from its own sources
LP_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(LP_DIR) FLOW_CONFIG=$(LP_CONFIG) DESIGN_JSON=$(LP_DESIGN) \
    VIEWS_DIR=$(VIEWS_DIR) PIN_ORDER_DEF=$(LP_PIN_ORDER)

.PHONY: lp-synth lp-floorplan lp-place lp-cts lp-global-route lp-layout lp-routed-timing lp-equivalence

lp-synth:
	$(LP_MAKE) synth

lp-floorplan: $(LP_PIN_ORDER)
	$(LP_MAKE) floorplan

lp-place: $(LP_PIN_ORDER)
	$(LP_MAKE) place

lp-cts: $(LP_PIN_ORDER)
	$(LP_MAKE) cts

lp-global-route: $(LP_PIN_ORDER)
	$(LP_MAKE) $(LP_DIR)/global_route.def

lp-layout: $(LP_PIN_ORDER)
	$(LP_MAKE) layout

lp-routed-timing: $(LP_PIN_ORDER)
	$(LP_MAKE) routed-timing

lp-equivalence: $(LP_PIN_ORDER)
	$(LP_MAKE) equivalence

# Slack of every macro port's select, the header loop and the lookup's result, placed and globally routed, in
# revision A and the derivative
.PHONY: lp-select-paths
lp-select-paths: $(FLOW_DIR)/placed.odb $(FLOW_DIR)/global_route.odb $(LP_DIR)/placed.odb $(LP_DIR)/global_route.odb
	@for folder in $(FLOW_DIR) $(LP_DIR); do for stage in placed global_route; do \
	    echo "$$folder $$stage"; \
	    env FLOW_DIR=$$folder VIEWS_DIR=$(VIEWS_DIR) PATHS_STAGE=$$stage PATHS_REPORT=$$folder/select_paths_$$stage.rpt \
	        $(LAYOUT) scripts/select_paths.tcl > $$folder/logs/select_paths_$$stage.log 2>&1 \
	        || { tail -20 $$folder/logs/select_paths_$$stage.log; exit 1; }; \
	    cat $$folder/select_paths_$$stage.rpt; \
	done; done

# Hand-off views of the derivative, with their read-backs
.PHONY: lp-handoff lp-abstract-check lp-abstract-bad lp-clock-paths
lp-handoff: $(LP_FINAL)/gtc_deframer.gds $(LP_FINAL)/gtc_deframer.def $(HANDOFF_SCRIPTS)
	$(call handoff_views,$(LP_DIR),$(LP_DIR)/logs,$(LP_FINAL)/gtc_deframer.gds)
	$(call handoff_readback,$(LP_DIR),$(LP_DIR)/logs)

# The derivative's abstract must equal revision A's byte for byte and read back against revision A's layout
# The pins' antenna figures follow each layout's own wiring, so they are set apart and counted, and every other
# statement must be equal.
LP_ABSTRACT := $(LP_DIR)/handoff/gtc_deframer.lef
LP_ABSTRACT_CHECK := $(LP_DIR)/abstract_check

lp-abstract-check: $(LP_ABSTRACT) $(HANDOFF_DIR)/gtc_deframer.lef
	$(call slot_abstract_check,$(LP_ABSTRACT),$(HANDOFF_DIR)/gtc_deframer.lef,$(FLOW_DIR),$(LP_ABSTRACT_CHECK),\
	    $(LP_DIR)/logs/abstract_check.log,revision A's)

# Both must fail on the derivative's abstract with a pin moved
$(LP_DIR)/bad/abstract_moved_pin.lef: $(LP_ABSTRACT) tests/cases/handoff/moved_pin.awk
	@mkdir -p $(@D)
	awk -f tests/cases/handoff/moved_pin.awk $< > $@
	@if cmp -s $< $@; then echo "no frame_ready pin moved in $@"; rm $@; exit 1; fi

lp-abstract-bad: $(LP_DIR)/bad/abstract_moved_pin.lef $(HANDOFF_DIR)/gtc_deframer.lef
	$(call slot_abstract_bad,$<,$(HANDOFF_DIR)/gtc_deframer.lef,$(FLOW_DIR),$(LP_ABSTRACT_CHECK),$(LP_DIR)/bad,\
	    $(LP_DIR)/logs/abstract_check_bad.log,revision A's)

# Clock tree paths of the derivative's timing models against revision A's, corner by corner
# A difference over 0.1 ns is reported, and the integration notes state it.
lp-clock-paths: $(HANDOFF_CORNERS:%=$(LP_DIR)/handoff/gtc_deframer_%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/gtc_deframer_%.lib)
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	    python3 scripts/clock_paths_compare.py $$corner $(HANDOFF_DIR)/gtc_deframer_$$corner.lib \
	        $(LP_DIR)/handoff/gtc_deframer_$$corner.lib || status=1; \
	done; exit $$status

# Picture for the README
doc/layout_lp.png: $(LP_FINAL)/gtc_deframer.def flow/picture.tcl
	$(call layout_picture,$(LP_DIR),$(LP_DIR)/synth/gtc_deframer.v,$(LP_CONFIG),$<,$@)

.PHONY: lp-picture
lp-picture: doc/layout_lp.png

# Floorplan and scan check with revision A's rules and pin order on the derivative's final layout
LP_CHECK_ENV = FLOW_DIR=$(LP_DIR) VIEWS_DIR=$(VIEWS_DIR) NETLIST=$(LP_DIR)/synth/gtc_deframer.v FLOW_CONFIG=$(LP_CONFIG) \
    START_DEF=$(LP_DIR)/scan.def PIN_ORDER_DEF=$(LP_PIN_ORDER)

.PHONY: lp-check-floorplan lp-scan-shift lp-reset-x-check lp-checks lp-equivalence-bad
lp-check-floorplan: $(LP_FINAL)/gtc_deframer.def $(LP_DIR)/scan.def
	$(call floorplan_check,$(LP_CHECK_ENV),$(LP_DIR)/logs,$<)

# Scan shift through the derivative's chains on its final netlist, and reset X on its RTL
LP_CHECKS_DIR := $(LP_DIR)/checks
LP_RESET_X_SOURCES = $(filter-out rtl/lp/sram_%,$(LP_RTL_FILES)) rtl/lp/sram_1024x8.v rtl/lp/sram_256x32.v $(TB_SRAMS) \
    tb/cells/sky130_fd_sc_hd__sdlclkp_1.v

lp-scan-shift: $(LP_FINAL)/gtc_deframer.v $(TB_SRAMS)
	$(call final_scan_shift,$(LP_DIR),$(LP_CHECKS_DIR))

lp-reset-x-check: $(TB_SRAMS)
	@$(call reset_x_check,$(LP_CHECKS_DIR)/reset_x_check.log,$(LP_RESET_X_SOURCES))

lp-checks: lp-check-floorplan lp-scan-shift lp-reset-x-check

# The equivalence check must prove the planted change different in the derivative's netlist too
lp-equivalence-bad: $(LP_PIN_ORDER)
	$(LP_MAKE) equivalence-bad

# The comparison must fail on a model without max clock tree paths
$(LP_DIR)/bad/max_clock_path_dropped.lib: $(LP_DIR)/handoff/gtc_deframer_ss_100C_1v60.lib tests/cases/handoff/max_clock_path_dropped.sed
	@mkdir -p $(@D)
	sed -f tests/cases/handoff/max_clock_path_dropped.sed $< > $@
	@if cmp -s $< $@; then echo "no max_clock_tree_path arc changed in $@"; rm $@; exit 1; fi

.PHONY: lp-clock-paths-bad
lp-clock-paths-bad: $(LP_DIR)/bad/max_clock_path_dropped.lib $(HANDOFF_DIR)/gtc_deframer_ss_100C_1v60.lib
	@if python3 scripts/clock_paths_compare.py ss_100C_1v60 $(HANDOFF_DIR)/gtc_deframer_ss_100C_1v60.lib $<; then \
	    echo "clock path comparison passed $<"; exit 1; \
	else echo "clock path comparison failed as expected"; fi

# Control mutant 107, the PLOAM flag read inverted in the burst parser, proved equal to the parser at its ports
# with scan_en low
# The equality rests on the state gate staying closed in the word before a burst's first byte, so the same proof
# with that gate open on both sides must find a difference.
LP_MUTANT_DIR := $(LP_DIR)/mutant_107
LP_MUTANT := tests/cases/mutants/lp/ploam_read_inverted.patch
LP_MUTANT_BAD := tests/cases/mutants/lp/state_gate_open.patch
LP_MUTANT_SOURCES := rtl/clock_gate.v rtl/lp/burst_parser.v

# Copy the parser's sources and apply patches in order: $(call lp_mutant_sources,FOLDER,PATCHES)
define lp_mutant_sources
	@rm -rf $(1); mkdir -p $(1)
	@cp --parents $(LP_MUTANT_SOURCES) $(1)/
	@for patch in $(2); do \
	    patch -s -p1 -d $(1) < $$patch || { echo "lp mutant 107: $$patch no longer applies"; exit 1; }; \
	done
endef

# Prove the parser and hold the verdict to the expected one: $(call lp_mutant_proof,FOLDER,GOLDEN,MUTANT,EXPECTED)
define lp_mutant_proof
	@echo "lp mutant 107: proof of burst_parser in $(1), expected $(4)"
	@$(PROVE_MUTANT) $(1)/proof burst_parser $(SLOW_LIBERTY) $(2) -- $(3) > $(1)/proof.log 2>&1; \
	case $$? in 0) verdict=equal;; 1) verdict=different;; *) verdict=undecided;; esac; \
	grep -a '^mutant equivalence\|^counterexample' $(1)/proof.log | cut -c1-160; \
	echo "lp mutant 107: $$verdict, expected $(4)"; \
	[ $$verdict = $(4) ]
endef

.PHONY: lp-mutant-proof lp-mutant-proof-bad
LP_MUTANT_PORTS := $(LP_MUTANT_DIR)/ports
LP_MUTANT_GATE_OPEN := $(LP_MUTANT_DIR)/gate_open

lp-mutant-proof: $(LP_MUTANT) $(LP_MUTANT_SOURCES)
	$(call lp_mutant_sources,$(LP_MUTANT_PORTS)/mutant,$(LP_MUTANT))
	$(call lp_mutant_proof,$(LP_MUTANT_PORTS),$(LP_MUTANT_SOURCES),\
	    $(addprefix $(LP_MUTANT_PORTS)/mutant/,$(LP_MUTANT_SOURCES)),equal)

lp-mutant-proof-bad: $(LP_MUTANT) $(LP_MUTANT_BAD) $(LP_MUTANT_SOURCES)
	$(call lp_mutant_sources,$(LP_MUTANT_GATE_OPEN)/golden,$(LP_MUTANT_BAD))
	$(call lp_mutant_sources,$(LP_MUTANT_GATE_OPEN)/mutant,$(LP_MUTANT) $(LP_MUTANT_BAD))
	$(call lp_mutant_proof,$(LP_MUTANT_GATE_OPEN),$(addprefix $(LP_MUTANT_GATE_OPEN)/golden/,$(LP_MUTANT_SOURCES)),\
	    $(addprefix $(LP_MUTANT_GATE_OPEN)/mutant/,$(LP_MUTANT_SOURCES)),different)
