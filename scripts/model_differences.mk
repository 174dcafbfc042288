# Cases where the block and the reference model differ

$(if $(LOCKSTEP_DIR),,$(error scripts/model_differences.mk needs scripts/lockstep.mk included before it))
$(if $(ECO_DIR),,$(error scripts/model_differences.mk needs eco/eco.mk included before it))

# Directed bench with room for a whole frame
# The directed bench holds 4,096 line words, and a window at the frame's end needs more than 9,720, so its line
# memory is enlarged in a copy. Every case of the directed bench runs unchanged on the copy.
LONG_BENCH := $(LOCKSTEP_DIR)/long/lockstep_directed.sv
LONG_BENCH_SOURCES := $(LONG_BENCH) scripts/lockstep_monitor.sv

$(LONG_BENCH): scripts/lockstep_directed.sv
	@mkdir -p $(@D)
	@sed 's/line_words \[4096\]/line_words [16384]/' $< > $@
	@if cmp -s $< $@; then echo "no line memory of 4096 words in $<"; rm $@; exit 1; fi

# Revision D's ID comes from tie cells, whose plain model every revision D or D1 simulator needs
revision_cells = $(if $(filter revd revd1,$(1)),$(ECO_DIR)/$(1)/src/rtl/cells/sky130_fd_sc_hd__conb_1.v)

define long_simulator
$(LOCKSTEP_DIR)/$(1)/long/simulator: $(ECO_DIR)/$(1)/design.json $(LONG_BENCH_SOURCES) $(TB_SRAMS)
	$$(call lockstep_build,$$(@D),lockstep_directed,$$(call design_files,$$<) $(call revision_cells,$(1)) \
	    $(LONG_BENCH_SOURCES))
endef
$(foreach revision,revb revc revc_base revd revd1,$(eval $(call long_simulator,$(revision))))

# Each case on revisions B, C and D, checked against the outcome that its folder states for the revision
# The checker exits with 0 when the outcome is as stated, 1 when it differs and 2 when it cannot tell.
MODEL_DIFFERENCES_DIR := build/model_differences
MODEL_DIFFERENCES_FOLDER := tests/cases/model_differences
MODEL_DIFFERENCES_CASES := $(patsubst $(MODEL_DIFFERENCES_FOLDER)/%/line.mem,%,\
    $(wildcard $(MODEL_DIFFERENCES_FOLDER)/*/line.mem))
MODEL_DIFFERENCES_REVISIONS := revb revc revd
MODEL_DIFFERENCES_SIMULATORS := $(foreach revision,$(MODEL_DIFFERENCES_REVISIONS),\
    $(LOCKSTEP_DIR)/$(revision)/long/simulator)

# Cases whose outcome on a revision is known to differ from the one stated, as CASE:REVISION
MODEL_DIFFERENCES_MISSES :=

# Run one case on every revision side by side: $(call model_difference_runs,CASE_FOLDER,OUTPUT_FOLDER)
define model_difference_runs
	mkdir -p $(2); \
	for revision in $(MODEL_DIFFERENCES_REVISIONS); do \
	    timeout $(TB_TIMEOUT) $(LOCKSTEP_DIR)/$$revision/long/simulator +case=$(1)/ $(TB_PERIOD) \
	        +trace=$(2)/$$revision.trace > $(2)/$$revision.log 2>&1 & \
	done; wait
endef

.PHONY: model-differences model-differences-bad
model-differences: $(MODEL_DIFFERENCES_SIMULATORS)
	@[ -n "$(MODEL_DIFFERENCES_CASES)" ] || { echo "model differences: no cases in $(MODEL_DIFFERENCES_FOLDER)"; exit 1; }
	@status=0; \
	for name in $(MODEL_DIFFERENCES_CASES); do \
	    echo "model differences: $$name on $(MODEL_DIFFERENCES_REVISIONS)"; \
	    $(call model_difference_runs,$(MODEL_DIFFERENCES_FOLDER)/$$name,$(MODEL_DIFFERENCES_DIR)/$$name); \
	    for revision in $(MODEL_DIFFERENCES_REVISIONS); do \
	        scripts/model_differences.py $(MODEL_DIFFERENCES_FOLDER)/$$name/outcome.txt $$revision \
	            $(MODEL_DIFFERENCES_DIR)/$$name/$$revision.trace $(MODEL_DIFFERENCES_DIR)/$$name/$$revision.log; \
	        result=$$?; \
	        case " $(MODEL_DIFFERENCES_MISSES) " in *" $$name:$$revision "*) listed=1;; *) listed=0;; esac; \
	        if [ $$result = 1 ] && [ $$listed = 1 ]; then \
	            echo "model differences: $$name on $$revision differs from its stated outcome, a listed miss"; \
	        elif [ $$result = 0 ] && [ $$listed = 1 ]; then \
	            echo "model differences: $$name on $$revision is listed as a miss but now gives its outcome"; status=1; \
	        elif [ $$result != 0 ]; then \
	            status=1; \
	        fi; \
	    done; \
	done; \
	if [ $$status = 0 ]; then echo "model-differences: every case gives its stated outcome"; \
	else echo "model-differences: FAIL"; fi; exit $$status

# The check must fail on an outcome file with one retirement changed
MODEL_DIFFERENCES_BAD := $(MODEL_DIFFERENCES_FOLDER)/same_window_end
MODEL_DIFFERENCES_BAD_DIR := $(MODEL_DIFFERENCES_DIR)/bad
MODEL_DIFFERENCES_BAD_CASE := $(MODEL_DIFFERENCES_BAD_DIR)/$(notdir $(MODEL_DIFFERENCES_BAD))

model-differences-bad: $(MODEL_DIFFERENCES_SIMULATORS)
	@rm -rf $(MODEL_DIFFERENCES_BAD_DIR); mkdir -p $(MODEL_DIFFERENCES_BAD_CASE)
	@cp $(MODEL_DIFFERENCES_BAD)/* $(MODEL_DIFFERENCES_BAD_CASE)/
	@sed -i '0,/^grant .* retired$$/s/ retired$$/ missed/' $(MODEL_DIFFERENCES_BAD_CASE)/outcome.txt
	@if cmp -s $(MODEL_DIFFERENCES_BAD)/outcome.txt $(MODEL_DIFFERENCES_BAD_CASE)/outcome.txt; then \
	    echo "model-differences bad input: no retirement to change in $(MODEL_DIFFERENCES_BAD)/outcome.txt"; exit 1; fi
	@$(call model_difference_runs,$(MODEL_DIFFERENCES_BAD_CASE),$(MODEL_DIFFERENCES_BAD_DIR))
	@failed=0; \
	for revision in $(MODEL_DIFFERENCES_REVISIONS); do \
	    scripts/model_differences.py $(MODEL_DIFFERENCES_BAD_CASE)/outcome.txt $$revision \
	        $(MODEL_DIFFERENCES_BAD_DIR)/$$revision.trace $(MODEL_DIFFERENCES_BAD_DIR)/$$revision.log; \
	    case $$? in \
	        1) ;; \
	        0) echo "model-differences bad input: $$revision matches the altered outcome"; failed=1;; \
	        *) echo "model-differences bad input: the check could not run on $$revision"; failed=1;; \
	    esac; \
	done; \
	if [ $$failed = 0 ]; then echo "model-differences bad input: every revision reported as different, as expected"; fi; \
	exit $$failed
