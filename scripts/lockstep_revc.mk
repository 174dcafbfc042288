# Lock-step comparison of revision B and revision C

$(if $(LOCKSTEP_DIR),,$(error scripts/lockstep_revc.mk needs scripts/lockstep.mk included before it))
$(if $(ECO_DIR),,$(error scripts/lockstep_revc.mk needs eco/eco.mk included before it))

# Each revision's RTL comes from its patched copy, and runs on the locked bench, since ECO 3 changes no port.
REVC_LOCKSTEP_SIDES := revb revc
LOCKSTEP_REPLAY_SOURCES := scripts/lockstep_replay.sv scripts/lockstep_monitor.sv

define revc_lockstep_simulators
$(LOCKSTEP_DIR)/$(1)/bench/simulator: $(ECO_DIR)/$(1)/design.json $(LOCKSTEP_BENCH_SOURCES) $(TB_SRAMS)
	$$(call lockstep_build,$$(@D),gtc_deframer_tb,$$(call design_files,$$<) scripts/lockstep_monitor.sv)

$(LOCKSTEP_DIR)/$(1)/directed/simulator: $(ECO_DIR)/$(1)/design.json $(LOCKSTEP_DIRECTED_SOURCES) $(TB_SRAMS)
	$$(call lockstep_build,$$(@D),lockstep_directed,$$(call design_files,$$<) $(LOCKSTEP_DIRECTED_SOURCES))

$(LOCKSTEP_DIR)/$(1)/replay/simulator: $(ECO_DIR)/$(1)/design.json $(LOCKSTEP_REPLAY_SOURCES) $(TB_SRAMS)
	$$(call lockstep_build,$$(@D),lockstep_replay,$$(call design_files,$$<) $(LOCKSTEP_REPLAY_SOURCES))
endef
$(foreach side,$(REVC_LOCKSTEP_SIDES),$(eval $(call revc_lockstep_simulators,$(side))))

REVC_LOCKSTEP_SIMULATORS := $(foreach side,$(REVC_LOCKSTEP_SIDES),$(LOCKSTEP_DIR)/$(side)/bench/simulator \
    $(LOCKSTEP_DIR)/$(side)/directed/simulator $(LOCKSTEP_DIR)/$(side)/replay/simulator)

.PHONY: lockstep-revc-build lockstep-revc lockstep-revc-bad
lockstep-revc-build: $(REVC_LOCKSTEP_SIMULATORS)

# Grant transfers by order, every other output in every cycle, each difference with its class
# The comparison exits with 0 for equal runs, 1 where every difference is of an expected class, 2 for any other
# difference and 3 where it could not compare.
REVC_LOCKSTEP_ENV = LOCKSTEP_COMPARE=scripts/lockstep_revc.py LOCKSTEP_TIMEOUT=$(TB_TIMEOUT) \
    LOCKSTEP_LOG_BYTES=$(TB_LOG_BYTES) LOCKSTEP_PLUSARGS="$(TB_PERIOD)"

lockstep-revc: $(REVC_LOCKSTEP_SIMULATORS)
	@start=$$(date +%s); $(REVC_LOCKSTEP_ENV) scripts/lockstep_runs.sh $(LOCKSTEP_DIR)/revb $(LOCKSTEP_DIR)/revc \
	    $(TB_RUNS) $(addprefix directed:,$(LOCKSTEP_CASES)); status=$$?; \
	echo "lockstep-revc: $$(( $$(date +%s) - start )) s of runs"; \
	case $$status in \
	  0|1) echo "lockstep-revc: every difference is of an expected class";; \
	  2) echo "lockstep-revc: a difference of no expected class, see the lines marked UNEXPECTED"; exit 1;; \
	  *) echo "lockstep-revc: a comparison could not be made"; exit 1;; \
	esac

# The comparison must report the burst that revision B misses and revision C serves in a window-gap case
REVC_LOCKSTEP_BAD := tests/cases/delimiter_window_gap/gap2_first_word

lockstep-revc-bad: $(REVC_LOCKSTEP_SIMULATORS)
	@[ -f $(REVC_LOCKSTEP_BAD)/line.mem ] || { echo "lockstep-revc bad input: no case in $(REVC_LOCKSTEP_BAD)"; exit 1; }
	@$(REVC_LOCKSTEP_ENV) scripts/lockstep_runs.sh $(LOCKSTEP_DIR)/revb $(LOCKSTEP_DIR)/revc \
	    directed:$(REVC_LOCKSTEP_BAD) | tee $(LOCKSTEP_DIR)/revc_bad.log; \
	status=$${PIPESTATUS[0]}; \
	case $$status in \
	  0) echo "lockstep-revc bad input: no difference reported for $(REVC_LOCKSTEP_BAD)"; exit 1;; \
	  1) ;; \
	  2) echo "lockstep-revc bad input: a difference reported, not only the burst that revision B misses"; exit 1;; \
	  *) echo "lockstep-revc bad input: the comparison could not be made"; exit 1;; \
	esac; \
	if grep -q "revision B misses a burst that revision C serves" $(LOCKSTEP_DIR)/revc_bad.log; then \
	  echo "lockstep-revc bad input: difference reported as expected"; \
	else \
	  echo "lockstep-revc bad input: no missed burst reported for $(REVC_LOCKSTEP_BAD)"; exit 1; \
	fi
