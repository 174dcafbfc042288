# gtc_deframer revision D: revision C's function with spare cells and a stepping number in metal, laid out in full
# on revision A's floorplan

REVD_DIR := build/revd
REVD_DESIGN := $(ECO_DIR)/revd/design.json
REVD_CONFIG := flow/revd.tcl
REVD_FINAL := $(REVD_DIR)/final
REVD_PIN_ORDER := $(FINAL_DEF)

# The flow's own stages, run in revision D's folder from its patched sources
# The design description is written first, since the stage rules read its file list when make starts.
REVD_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(REVD_DIR) FLOW_CONFIG=$(REVD_CONFIG) DESIGN_JSON=$(REVD_DESIGN) \
    VIEWS_DIR=$(VIEWS_DIR) PIN_ORDER_DEF=$(REVD_PIN_ORDER) SPARES=1 TRIM=1

.PHONY: revd-synth revd-place revd-cts revd-global-route revd-layout revd-routed-timing revd-equivalence

revd-synth: $(REVD_DESIGN)
	$(REVD_MAKE) synth

revd-place: $(REVD_DESIGN) $(REVD_PIN_ORDER)
	$(REVD_MAKE) place

revd-cts: $(REVD_DESIGN) $(REVD_PIN_ORDER)
	$(REVD_MAKE) cts

revd-global-route: $(REVD_DESIGN) $(REVD_PIN_ORDER)
	$(REVD_MAKE) $(REVD_DIR)/global_route.def

revd-layout: $(REVD_DESIGN) $(REVD_PIN_ORDER)
	$(REVD_MAKE) layout

revd-routed-timing: $(REVD_DESIGN) $(REVD_PIN_ORDER)
	$(REVD_MAKE) routed-timing

revd-equivalence: $(REVD_DESIGN) $(REVD_PIN_ORDER)
	$(REVD_MAKE) equivalence

# Spare groups on the final DEF: count, mix, and each within 100 um of its unit, none in the keep-out or a halo
REVD_SPARES_DEF ?= $(REVD_FINAL)/gtc_deframer.def
REVD_SPARES_BAD := $(wildcard tests/cases/spares/*.sed)
spares_check = env FLOW_CONFIG=$(REVD_CONFIG) SPARES_DEF=$(1) openroad -no_splash -exit scripts/check_spares.tcl

.PHONY: revd-spares-check revd-spares-check-bad
revd-spares-check:
	@mkdir -p $(REVD_DIR)/logs
	@$(call spares_check,$(REVD_SPARES_DEF)) > $(REVD_DIR)/logs/spares_check.log 2>&1; status=$$?; \
	    grep -E '^(ok|FAIL|Error|spare check)' $(REVD_DIR)/logs/spares_check.log; exit $$status

# Each bad input must change the DEF and fail the check
revd-spares-check-bad:
	@mkdir -p $(REVD_DIR)/bad $(REVD_DIR)/logs
	@for case in $(REVD_SPARES_BAD); do \
	    bad=$(REVD_DIR)/bad/$$(basename $$case .sed).def; \
	    sed -f $$case $(REVD_SPARES_DEF) > $$bad; \
	    if cmp -s $$bad $(REVD_SPARES_DEF); then echo "$$case changes nothing in $(REVD_SPARES_DEF)"; exit 1; fi; \
	    if $(call spares_check,$$bad) > $(REVD_DIR)/logs/spares_check_bad.log 2>&1; then \
	        echo "spare check passed $$bad"; exit 1; \
	    fi; \
	    grep -m 3 -E '^(FAIL|Error)' $(REVD_DIR)/logs/spares_check_bad.log; \
	    echo "spare check failed on $$case as expected"; \
	done
