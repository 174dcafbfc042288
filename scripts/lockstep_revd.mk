# Lock-step comparisons of revision C before ECO 5 with revision D, and of revision C with revision D1

$(if $(LONG_BENCH),,$(error scripts/lockstep_revd.mk needs scripts/model_differences.mk included before it))
$(if $(LOCKSTEP_REPLAY_SOURCES),,$(error scripts/lockstep_revd.mk needs scripts/lockstep_revc.mk included before it))

# Build one revision's testbench around a design, with the trace monitor
# $(call revision_bench_build,FOLDER,BENCH,DESIGN,DESIGN_JSON). Both designs of a pair run the same testbench:
# revision C's before ECO 5 for revisions C and D, revision D1's for revisions C and D1.
define revision_bench_build
	@mkdir -p $(1)
	@echo "lockstep: building $(1)"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 \
	  --top-module gtc_deframer_tb -Mdir $(1) -o simulator +incdir+$(ECO_DIR)/$(2)/src/tb \
	  $(ECO_DIR)/$(2)/src/tb/gtc_deframer_tb.sv $(ECO_DIR)/$(2)/src/tb/cells/*.v \
	  $(call design_files,$(4)) $(call revision_cells,$(3)) scripts/lockstep_monitor.sv $(TB_SRAMS) \
	  > $(1).log 2>&1 || { echo "lockstep: build of $(1) failed, see $(1).log"; exit 1; }
endef

define revision_bench_simulator
$(LOCKSTEP_DIR)/$(1)/bench_$(2)/simulator: $(ECO_DIR)/$(1)/design.json $(ECO_DIR)/$(2)/design.json \
    scripts/lockstep_monitor.sv $(TB_SRAMS)
	$$(call revision_bench_build,$$(@D),$(2),$(1),$(ECO_DIR)/$(1)/design.json)
endef
$(eval $(call revision_bench_simulator,revc_base,revc_base))
$(eval $(call revision_bench_simulator,revd,revc_base))
$(eval $(call revision_bench_simulator,revc,revd1))
$(eval $(call revision_bench_simulator,revd1,revd1))

# Replay of recorded inputs, for revision D1 when the bench reacts to a read that ECO 4 changes
# Revision C's replay simulator comes from scripts/lockstep_revc.mk.
define replay_simulator
$(LOCKSTEP_DIR)/$(1)/replay/simulator: $(ECO_DIR)/$(1)/design.json $(LOCKSTEP_REPLAY_SOURCES) $(TB_SRAMS)
	$$(call lockstep_build,$$(@D),lockstep_replay,$$(call design_files,$$<) $(call revision_cells,$(1)) \
	    $(LOCKSTEP_REPLAY_SOURCES))
endef
$(eval $(call replay_simulator,revd1))

# Give a pair its own folder for each side, so that two comparisons never share a trace
# Each side links its design's simulators: $(call lockstep_side,SIDE,DESIGN,BENCH)
define lockstep_side
	@mkdir -p $(1)
	@ln -sfn $(abspath $(LOCKSTEP_DIR)/$(2)/bench_$(3)) $(1)/bench
	@ln -sfn $(abspath $(LOCKSTEP_DIR)/$(2)/long) $(1)/directed
endef

# Bench runs and their plusargs from a design description, run names first: $(call bench_runs,DESIGN_JSON)
# Plusargs beyond +test= are given to every run, which ignores those it does not read.
bench_runs = $$(python3 -c 'import json, sys; print(" ".join(arg.split()[0][6:] \
    for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1))
bench_plusargs = $$(python3 -c 'import json, sys; print(" ".join(sorted({word \
    for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"] for word in arg.split()[1:]})))' $(1))

# Directed cases of every kind, on the directed bench with room for a whole frame
REVD_DIRECTED := $(addprefix directed:,$(addprefix tests/cases/lockstep/,$(LOCKSTEP_CASES)) \
    $(addprefix tests/cases/delimiter_window_gap/,$(WINDOW_GAP_CASES)) \
    $(addprefix $(MODEL_DIFFERENCES_FOLDER)/,$(MODEL_DIFFERENCES_CASES)))

# Run a pair on every bench run and directed case: $(call revd_lockstep_runs,FIRST,SECOND,BENCH,COMPARE,RUNS)
revd_lockstep_runs = LOCKSTEP_COMPARE="$(4)" LOCKSTEP_TIMEOUT=$(TB_TIMEOUT) LOCKSTEP_LOG_BYTES=$(TB_LOG_BYTES) \
    LOCKSTEP_PLUSARGS="$(TB_PERIOD) $(call bench_plusargs,$(ECO_DIR)/$(3)/design.json)" \
    scripts/lockstep_runs.sh $(1) $(2) $(5)

.PHONY: lockstep-revd lockstep-revd-bad lockstep-revd1 lockstep-revd1-bad

# Revision C before ECO 5 against revision D: equal at every output in every cycle
REVD_PAIR := $(LOCKSTEP_DIR)/pair_revd
REVD_SIMULATORS := $(foreach design,revc_base revd,$(LOCKSTEP_DIR)/$(design)/bench_revc_base/simulator \
    $(LOCKSTEP_DIR)/$(design)/long/simulator)

lockstep-revd: $(REVD_SIMULATORS)
	$(call lockstep_side,$(REVD_PAIR)/revc,revc_base,revc_base)
	$(call lockstep_side,$(REVD_PAIR)/revd,revd,revc_base)
	@start=$$(date +%s); \
	$(call revd_lockstep_runs,$(REVD_PAIR)/revc,$(REVD_PAIR)/revd,revc_base,scripts/lockstep_revd.py,\
	    $(call bench_runs,$(ECO_DIR)/revc_base/design.json) $(REVD_DIRECTED)); status=$$?; \
	echo "lockstep-revd: $$(( $$(date +%s) - start )) s of runs"; \
	case $$status in \
	  0) echo "lockstep-revd: revisions C and D equal in every run";; \
	  1|2) echo "lockstep-revd: FAIL, a difference, see the lines marked UNEXPECTED"; exit 1;; \
	  *) echo "lockstep-revd: FAIL, a comparison could not be made"; exit 1;; \
	esac

# The comparison must report a revision D whose stepping byte has bit 2 tied high
REVD_BAD_DIR := $(LOCKSTEP_DIR)/revd_bad
REVD_BAD_JSON := $(REVD_BAD_DIR)/design.json

$(REVD_BAD_JSON): $(ECO_DIR)/revd/design.json
	@rm -rf $(REVD_BAD_DIR)/src; mkdir -p $(REVD_BAD_DIR)
	@cp -r $(ECO_DIR)/revd/src $(REVD_BAD_DIR)/src
	@sed -i 's/u_bit2 (.HI(), .LO(id\[2\]))/u_bit2 (.HI(id[2]), .LO())/' $(REVD_BAD_DIR)/src/rtl/metal_id.v
	@if cmp -s $(ECO_DIR)/revd/src/rtl/metal_id.v $(REVD_BAD_DIR)/src/rtl/metal_id.v; then \
	    echo "lockstep-revd bad input: no ID bit 2 on a LO pin in $(ECO_DIR)/revd/src/rtl/metal_id.v"; exit 1; fi
	@sed 's#$(ECO_DIR)/revd/src/#$(REVD_BAD_DIR)/src/#' $< > $@

$(REVD_BAD_DIR)/bench_revc_base/simulator: $(REVD_BAD_JSON) $(ECO_DIR)/revc_base/design.json scripts/lockstep_monitor.sv \
    $(TB_SRAMS)
	$(call revision_bench_build,$(@D),revc_base,revd,$(REVD_BAD_JSON))

lockstep-revd-bad: $(REVD_SIMULATORS) $(REVD_BAD_DIR)/bench_revc_base/simulator
	$(call lockstep_side,$(REVD_PAIR)/revc,revc_base,revc_base)
	@mkdir -p $(REVD_BAD_DIR)/side; ln -sfn $(abspath $(REVD_BAD_DIR)/bench_revc_base) $(REVD_BAD_DIR)/side/bench
	@$(call revd_lockstep_runs,$(REVD_PAIR)/revc,$(REVD_BAD_DIR)/side,revc_base,scripts/lockstep_revd.py,\
	    $(call bench_runs,$(ECO_DIR)/revc_base/design.json)) | tee $(REVD_BAD_DIR)/compare.log; \
	status=$${PIPESTATUS[0]}; \
	case $$status in \
	  0) echo "lockstep-revd bad input: no difference reported for ID bit 2 tied high"; exit 1;; \
	  1|2) ;; \
	  *) echo "lockstep-revd bad input: a comparison could not be made"; exit 1;; \
	esac; \
	if grep -q "UNEXPECTED, .*reg_rdata 47544301 in revision C, 47544305 in revision D" $(REVD_BAD_DIR)/compare.log; then \
	  echo "lockstep-revd bad input: difference reported as expected"; \
	else \
	  echo "lockstep-revd bad input: no read of ID 47544305 reported"; exit 1; \
	fi

# Revision C against revision D1: equal except reads of ID and of BURST_STATUS bit 13
# Both carry ECO 5, which revision D does not.
REVD1_PAIR := $(LOCKSTEP_DIR)/pair_revd1
REVD1_SIMULATORS := $(foreach design,revc revd1,$(LOCKSTEP_DIR)/$(design)/bench_revd1/simulator \
    $(LOCKSTEP_DIR)/$(design)/long/simulator $(LOCKSTEP_DIR)/$(design)/replay/simulator)

# Link both sides of the pair, with their replay simulators
define revd1_sides
	$(call lockstep_side,$(REVD1_PAIR)/revc,revc,revd1)
	$(call lockstep_side,$(REVD1_PAIR)/revd1,revd1,revd1)
	@ln -sfn $(abspath $(LOCKSTEP_DIR)/revc/replay) $(REVD1_PAIR)/revc/replay
	@ln -sfn $(abspath $(LOCKSTEP_DIR)/revd1/replay) $(REVD1_PAIR)/revd1/replay
endef

lockstep-revd1: $(REVD1_SIMULATORS)
	$(revd1_sides)
	@start=$$(date +%s); \
	$(call revd_lockstep_runs,$(REVD1_PAIR)/revc,$(REVD1_PAIR)/revd1,revd1,scripts/lockstep_revd.py --eco4,\
	    $(call bench_runs,$(ECO_DIR)/revd1/design.json) $(REVD_DIRECTED)); status=$$?; \
	echo "lockstep-revd1: $$(( $$(date +%s) - start )) s of runs"; \
	case $$status in \
	  0|1) echo "lockstep-revd1: every difference is a read that ECO 4 changes";; \
	  2) echo "lockstep-revd1: FAIL, a difference of no expected class, see the lines marked UNEXPECTED"; exit 1;; \
	  *) echo "lockstep-revd1: FAIL, a comparison could not be made"; exit 1;; \
	esac

# The comparison must report bit 13 of BURST_STATUS after an early burst (offset -16, the window's first word)
REVD1_BAD := tests/cases/lockstep/delimiter_first_word

lockstep-revd1-bad: $(REVD1_SIMULATORS)
	@[ -f $(REVD1_BAD)/line.mem ] || { echo "lockstep-revd1 bad input: no case in $(REVD1_BAD)"; exit 1; }
	$(revd1_sides)
	@$(call revd_lockstep_runs,$(REVD1_PAIR)/revc,$(REVD1_PAIR)/revd1,revd1,scripts/lockstep_revd.py --eco4,\
	    directed:$(REVD1_BAD)) | tee $(REVD1_PAIR)/bad.log; \
	status=$${PIPESTATUS[0]}; \
	case $$status in \
	  0) echo "lockstep-revd1 bad input: no difference reported for $(REVD1_BAD)"; exit 1;; \
	  1) ;; \
	  2) echo "lockstep-revd1 bad input: a difference of no expected class for $(REVD1_BAD)"; exit 1;; \
	  *) echo "lockstep-revd1 bad input: the comparison could not be made"; exit 1;; \
	esac; \
	if grep -q "expected, .*read of BURST_STATUS, bit 13 alone" $(REVD1_PAIR)/bad.log; then \
	  echo "lockstep-revd1 bad input: difference reported as expected"; \
	else \
	  echo "lockstep-revd1 bad input: no read of BURST_STATUS bit 13 reported for $(REVD1_BAD)"; exit 1; \
	fi
