# Benches of revisions D and D1

.PHONY: revd-bench revd1-bench revd1-bench-bad revd1-bad-base-bench revd1-bad-edge-bench
revd-bench: $(ECO_DIR)/revd/design.json $(TB_SRAMS)
	$(call eco_bench,revd)

revd1-bench: $(ECO_DIR)/revd1/design.json $(TB_SRAMS)
	$(call eco_bench,revd1)

# Copy revision D with revision D1's bench alone
$(ECO_DIR)/revd1_bad_base/src/patched: $(ECO_DIR)/revd/src/patched eco/eco4_tb.patch
	@rm -rf $(@D)
	@mkdir -p $(dir $(@D))
	@cp -r $(ECO_DIR)/revd/src $(@D)
	@rm $@
	$(call apply_patches,$(@D),eco/eco4_tb.patch)

# Copy revision D1 with bit 13 set at an offset of -8
REVD1_BAD_EDGE := tests/cases/eco4/edge_off_by_one.patch

$(ECO_DIR)/revd1_bad_edge/src/patched: $(ECO_DIR)/revd1/src/patched $(REVD1_BAD_EDGE)
	@rm -rf $(@D)
	@mkdir -p $(dir $(@D))
	@cp -r $(ECO_DIR)/revd1/src $(@D)
	@rm $@
	$(call apply_patches,$(@D),$(REVD1_BAD_EDGE))

# Run the bench of each bad copy, whose failures are judged below
# Errors are ignored here, so the old build is removed first. A build that fails then leaves no BENCH FAIL to find.
.IGNORE: revd1-bad-base-bench revd1-bad-edge-bench
revd1-bad-base-bench: $(ECO_DIR)/revd1_bad_base/design.json $(TB_SRAMS)
	@rm -rf $(ECO_DIR)/revd1_bad_base/bench
	$(call eco_bench,revd1_bad_base)

revd1-bad-edge-bench: $(ECO_DIR)/revd1_bad_edge/design.json $(TB_SRAMS)
	@rm -rf $(ECO_DIR)/revd1_bad_edge/bench
	$(call eco_bench,revd1_bad_edge)

# Faults that run registers must report on each bad copy
REVD1_BAD_BASE_FAULTS := 'register ID (000) reads 47544301' 'BURST_STATUS bit 13'
REVD1_BAD_EDGE_FAULTS := 'register BURST_STATUS (004) reads 00002000, expected 00000000' 'BURST_STATUS bit 13'

# Check that run registers ends in BENCH FAIL and names each fault: $(call bench_fails,COPY,FAULTS)
define bench_fails
	@log=$(ECO_DIR)/$(1)/bench/test=registers.log; \
	last=$$(grep -a -x "BENCH PASS\|BENCH FAIL" $$log 2>/dev/null | tail -n 1); \
	echo "$(1): run registers $${last:-gave no verdict}, $$(cat $$log 2>/dev/null | grep -a -c '^ERROR') mismatch lines"; \
	missing=0; \
	for fault in $(2); do \
	    grep -a '^ERROR' $$log 2>/dev/null | grep -a -F -m 2 "$$fault" | cut -c1-180 | sed 's/^/    /' | grep . \
	        || { echo "    no mismatch names $$fault"; missing=1; }; \
	done; \
	if [ "$$last" != "BENCH FAIL" ] || [ $$missing = 1 ]; then echo "$(1): the bench missed the fault"; exit 1; fi; \
	echo "$(1): the bench failed as expected"
endef

revd1-bench-bad: revd1-bad-base-bench revd1-bad-edge-bench
	$(call bench_fails,revd1_bad_base,$(REVD1_BAD_BASE_FAULTS))
	$(call bench_fails,revd1_bad_edge,$(REVD1_BAD_EDGE_FAULTS))
