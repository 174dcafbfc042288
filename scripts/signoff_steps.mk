# The step runner of make signoff (scripts/run_signoff.py) on small cases

SIGNOFF_STEPS_CASES := tests/cases/signoff_steps
SIGNOFF_STEPS_DIR := build/own_checks/signoff_steps

.PHONY: signoff-steps-check signoff-steps-bad

# The good case must pass with one step passed and two missed as listed (one of them reported with exit status 0),
# and show the failed miss's figure
signoff-steps-check: scripts/run_signoff.py $(SIGNOFF_STEPS_CASES)/good.toml
	@rm -rf $(SIGNOFF_STEPS_DIR)/good
	@mkdir -p $(SIGNOFF_STEPS_DIR)
	@python3 scripts/run_signoff.py --steps $(SIGNOFF_STEPS_CASES)/good.toml --misses $(SIGNOFF_STEPS_CASES)/good.toml \
	    --out $(SIGNOFF_STEPS_DIR)/good > $(SIGNOFF_STEPS_DIR).good.log 2>&1 \
	    || { cat $(SIGNOFF_STEPS_DIR).good.log; echo "signoff steps: FAIL, the good case failed"; exit 1; }
	@grep -q "^1 passed, 2 missed as listed, 0 failed" $(SIGNOFF_STEPS_DIR).good.log \
	    && grep -q "figure.txt: ERROR 10 ns run b: 3 messages taken" $(SIGNOFF_STEPS_DIR).good.log \
	    || { cat $(SIGNOFF_STEPS_DIR).good.log; echo "signoff steps: FAIL, the good case's table is not as expected"; exit 1; }
	@echo "signoff steps: the good case passed with its miss and figure"

# Each bad case must fail, saying what its first line gives
signoff-steps-bad: scripts/run_signoff.py $(wildcard $(SIGNOFF_STEPS_CASES)/bad_*.toml)
	@status=0; for case in $(SIGNOFF_STEPS_CASES)/bad_*.toml; do \
	    name=$$(basename $$case .toml); rm -rf $(SIGNOFF_STEPS_DIR)/$$name; mkdir -p $(SIGNOFF_STEPS_DIR); \
	    says=$$(sed -n '1s/^# says: //p' $$case); \
	    if [ -z "$$says" ]; then echo "$$name: no '# says:' line"; status=1; continue; fi; \
	    if python3 scripts/run_signoff.py --steps $$case --misses $$case --out $(SIGNOFF_STEPS_DIR)/$$name \
	        > $(SIGNOFF_STEPS_DIR)/$$name.log 2>&1; then \
	        echo "$$name: FAIL, the runner passed"; status=1; \
	    elif ! grep -Eq "$$says" $(SIGNOFF_STEPS_DIR)/$$name.log; then \
	        echo "$$name: FAIL, the runner failed without '$$says'"; tail -5 $(SIGNOFF_STEPS_DIR)/$$name.log; status=1; \
	    else \
	        echo "$$name: failed as expected"; \
	    fi; \
	done; exit $$status
