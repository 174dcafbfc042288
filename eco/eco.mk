# ECO 1 on the revision A layout, then ECO 5; revision B: ECO 2 on ECO 1; revision C: ECO 3 on revision B

$(if $(FINAL_DEF),,$(error eco/eco.mk needs flow/flow.mk included before it))

ECO_DIR := build/eco
ECO_KEYS := $(ECO_DIR)/keys
ECO_SOURCES := $(shell find rtl tb model tests -type f -not -name '*.pyc') design.json

# Patches of each ECO, RTL before testbench; the testbench patches join once they exist
# ECO 5, the PLOAMu queue's three slots, goes with ECO 1 on revision A.
ECO5_PATCHES := $(wildcard eco/eco5_rtl.patch eco/eco5_tb.patch)
ECO1_BASE_PATCHES := $(wildcard eco/eco1_rtl.patch eco/eco1_tb.patch)
ECO1_PATCHES := $(ECO1_BASE_PATCHES) $(ECO5_PATCHES)
ECO2_PATCHES := $(wildcard eco/eco2_rtl.patch eco/eco2_tb.patch)
ECO3_PATCHES := $(wildcard eco/eco3_rtl.patch eco/eco3_tb.patch)
REVD_PATCHES := $(wildcard eco/revd_rtl.patch eco/revd_tb.patch)
ECO4_PATCHES := $(wildcard eco/eco4_rtl.patch eco/eco4_tb.patch)
REVD1_PATCHES := $(ECO4_PATCHES) $(ECO5_PATCHES)

# Netlist edits of each ECO
ECO1_EDITS ?= eco/eco1_edits.tcl
ECO5_EDITS ?= eco/eco5_edits.tcl
ECO2_EDITS ?= eco/eco2_edits.tcl
ECO3_EDITS ?= eco/eco3_edits.tcl
ECO_EDIT_HELPERS := $(wildcard eco/edits.tcl)

ECO1_BASE_FINAL := $(ECO_DIR)/eco1_base/layout/final
ECO1_FINAL := $(ECO_DIR)/eco1/layout/final
REVB_FINAL := $(ECO_DIR)/revb/layout/final
REVC_FINAL := $(ECO_DIR)/revc/layout/final

.PRECIOUS: $(ECO_KEYS)/%.synth.key $(ECO_DIR)/%/design.json

.PHONY: picture-revb eco-sources eco-synth eco1 revb revc eco-equivalence eco-equivalence-bad eco-bench eco-signoff handoff-revb

# Apply patches to a source copy: $(call apply_patches,FOLDER,PATCHES)
# The stamp lists every file of the copy with its checksum, so that later keys follow the patched content.
define apply_patches
	@for patch in $(2); do \
	    echo "applying $$patch to $(1)"; \
	    patch -p1 -s -d $(1) < $$patch || exit 1; \
	done
	@cd $(1) && find . -type f -not -name patched | LC_ALL=C sort | xargs sha256sum > patched
endef

# Record the patches of each copy with their checksums, rewritten only when they change
# A copy is made again when its list of patches changes, not only when a patch's date does.
define patch_list
$(ECO_KEYS)/$(1).patches: FORCE
	@mkdir -p $$(@D)
	@{ echo "$(2)"; for patch in $(2); do sha256sum $$$$patch; done; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call patch_list,eco1,$(ECO1_PATCHES)))
$(eval $(call patch_list,revb,$(ECO2_PATCHES)))
$(eval $(call patch_list,revc,$(ECO3_PATCHES)))
$(eval $(call patch_list,revc_base,$(ECO1_BASE_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES)))
$(eval $(call patch_list,revd,$(REVD_PATCHES)))
$(eval $(call patch_list,revd1,$(REVD1_PATCHES)))

# Source copies: eco1 patches revision A, revb patches eco1's copy
$(ECO_DIR)/eco1/src/patched: $(ECO_SOURCES) $(ECO1_PATCHES) $(ECO_KEYS)/eco1.patches
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r rtl tb model tests design.json $(@D)/
	$(call apply_patches,$(@D),$(ECO1_PATCHES))

$(ECO_DIR)/revb/src/patched: $(ECO_DIR)/eco1/src/patched $(ECO2_PATCHES) $(ECO_KEYS)/revb.patches
	@rm -rf $(@D)
	@mkdir -p $(dir $(@D))
	@cp -r $(ECO_DIR)/eco1/src $(@D)
	@rm $@
	$(call apply_patches,$(@D),$(ECO2_PATCHES))

$(ECO_DIR)/revc/src/patched: $(ECO_DIR)/revb/src/patched $(ECO3_PATCHES) $(ECO_KEYS)/revc.patches
	@rm -rf $(@D)
	@mkdir -p $(dir $(@D))
	@cp -r $(ECO_DIR)/revb/src $(@D)
	@rm $@
	$(call apply_patches,$(@D),$(ECO3_PATCHES))

# Revision C as it was before ECO 5, which revision D lays out anew
$(ECO_DIR)/revc_base/src/patched: $(ECO_SOURCES) $(ECO1_BASE_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO_KEYS)/revc_base.patches
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r rtl tb model tests design.json $(@D)/
	$(call apply_patches,$(@D),$(ECO1_BASE_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES))

# Revision D's sources: revision C's before ECO 5, with the stepping number from tie cells; ECO 4 and ECO 5 patch
# revision D's
$(ECO_DIR)/revd/src/patched: $(ECO_DIR)/revc_base/src/patched $(REVD_PATCHES) $(ECO_KEYS)/revd.patches
	@rm -rf $(@D)
	@mkdir -p $(dir $(@D))
	@cp -r $(ECO_DIR)/revc_base/src $(@D)
	@rm $@
	$(call apply_patches,$(@D),$(REVD_PATCHES))

$(ECO_DIR)/revd1/src/patched: $(ECO_DIR)/revd/src/patched $(REVD1_PATCHES) $(ECO_KEYS)/revd1.patches
	@rm -rf $(@D)
	@mkdir -p $(dir $(@D))
	@cp -r $(ECO_DIR)/revd/src $(@D)
	@rm $@
	$(call apply_patches,$(@D),$(REVD1_PATCHES))

# Design description of a copy, with its sources, bench and model inside the copy
$(ECO_DIR)/%/design.json: $(ECO_DIR)/%/src/patched
	@python3 -c 'import json, sys; \
	    source, copy, out = sys.argv[1:]; design = json.load(open(source)); \
	    inside = lambda paths: [copy + "/" + path for path in paths]; \
	    design["files"] = inside(design["files"]); design["inc"] = inside(design["inc"]); \
	    design["bench"].update({key: inside(design["bench"][key]) for key in ("files", "inc", "data")}); \
	    folder = copy + "/tests/cases/model/"; \
	    design["bench"]["plusargs"] = [arg + " +model_folder=" + folder if arg == "+test=model" else arg \
	        for arg in design["bench"]["plusargs"]]; \
	    design["model"] = copy + "/" + design["model"]; \
	    json.dump(design, open(out, "w"), indent=2)' $(@D)/src/design.json $(@D)/src $@
	@echo "wrote $@"

eco-sources: $(ECO_DIR)/eco1/design.json $(ECO_DIR)/revb/design.json $(ECO_DIR)/revc/design.json \
    $(ECO_DIR)/revd/design.json $(ECO_DIR)/revd1/design.json

# List a design description's RTL files: $(call design_files,DESIGN_JSON)
design_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Synthesis of the patched RTL, as for revision A
$(ECO_KEYS)/%.synth.key: $(ECO_DIR)/%/src/patched $(SDC_FILES) tools/synth.tcl $(SRAM_LIBERTY) $(SRAM_LEF) FORCE
	@mkdir -p $(@D)
	$(call refresh_key,$(SYNTHESIZE))

$(ECO_DIR)/%/synth/gtc_deframer.v: $(ECO_KEYS)/%.synth.key $(ECO_DIR)/%/design.json
	@mkdir -p $(ECO_DIR)/$*/logs
	@echo "stage synth of $*"
	@$(SYNTHESIZE) $(@D) $(FUNC_SDC) $(SLOW_LIBERTY) $(SRAM_LIBERTY) \
	    -- $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF) \
	    -- $(call design_files,$(ECO_DIR)/$*/design.json) > $(ECO_DIR)/$*/logs/synth.log 2>&1 \
	    || { tail -40 $(ECO_DIR)/$*/logs/synth.log; exit 1; }

eco-synth: $(ECO_DIR)/eco1/synth/gtc_deframer.v $(ECO_DIR)/revb/synth/gtc_deframer.v

# Run the ECO layout script on a start database: $(call run_eco,NAME,ECO,START,EDITS)
# Gcell edges over the adjusted capacity are only reported. The start database's routes already hold some, and
# the detailed route of the same run decides, so the stage fails on router or antenna violations instead.
define run_eco
	@mkdir -p $(ECO_DIR)/$(1)/logs $(ECO_DIR)/$(1)/layout
	@echo "stage $(1) from $(3)"
	@env FLOW_DIR=$(ECO_DIR)/$(1)/layout VIEWS_DIR=$(VIEWS_DIR) ECO_START=$(3) ECO_EDITS=$(4) ECO_NAME=$(2) \
	    $(LAYOUT) eco/layout.tcl > $(ECO_DIR)/$(1)/logs/$(2).log 2>&1 || { tail -40 $(ECO_DIR)/$(1)/logs/$(2).log; exit 1; }
	@if [ "$$(grep -a -E '^router violations' $(ECO_DIR)/$(1)/logs/$(2).log | tail -1)" != "router violations 0" ] \
	    || ! grep -a -qx 'antenna violations 0' $(ECO_DIR)/$(1)/logs/$(2).log; then \
	    rm -f $(ECO_DIR)/$(1)/layout/final/gtc_deframer.*; \
	    echo "$(1): routing left violations"; exit 1; fi
	@$(GLOBAL_ROUTE_OVERFLOW) $(ECO_DIR)/$(1)/logs/$(2).log | sed 's/^/note, global route: /' || true
	@grep -a -E '^(edits|scan|timing|placement|routing|router violations|antenna|fill|netlist):? ' $(ECO_DIR)/$(1)/logs/$(2).log
endef

# Merge an ECO's GDS as for revision A: $(call merge_eco_gds,FINAL_FOLDER,LOG)
define merge_eco_gds
	@echo "stage gds of $(1)"
	@$(LAYOUT_ENV) FINAL_DEF=$(1)/gtc_deframer.def FINAL_GDS=$(1)/gtc_deframer.gds $(PYTHON_EXE) flow/merge_gds.py \
	    > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	@tail -3 $(2)
endef

ECO_LAYOUT_SCRIPTS := eco/finish.tcl $(FLOW_SCRIPTS) scripts/clock_report.tcl $(SDC_FILES) $(ECO_EDIT_HELPERS)

# ECO 1 on the revision A layout, as released before ECO 5
$(ECO_KEYS)/eco1_base.key: $(FINAL_DEF) eco/layout.tcl $(ECO1_EDITS) $(ECO_LAYOUT_SCRIPTS) FORCE
	@mkdir -p $(@D)
	$(call refresh_key,$(LAYOUT))

$(ECO1_BASE_FINAL)/gtc_deframer.odb $(ECO1_BASE_FINAL)/gtc_deframer.def $(ECO1_BASE_FINAL)/gtc_deframer.v &: \
    $(ECO_KEYS)/eco1_base.key | $(FINAL_DIR)/gtc_deframer.odb
	$(call run_eco,eco1_base,eco1,$(FINAL_DIR)/gtc_deframer.odb,$(ECO1_EDITS))

# ECO 5 on the ECO 1 layout, which gives the ECO 1 configuration
# A session of its own keeps ECO 1's repair as it was, since the new cells of both would share one repair.
$(ECO_KEYS)/eco1.key: $(ECO1_BASE_FINAL)/gtc_deframer.def eco/layout.tcl $(ECO5_EDITS) eco/cone.tcl $(ECO_LAYOUT_SCRIPTS) FORCE
	@mkdir -p $(@D)
	$(call refresh_key,$(LAYOUT))

$(ECO1_FINAL)/gtc_deframer.odb $(ECO1_FINAL)/gtc_deframer.def $(ECO1_FINAL)/gtc_deframer.v &: $(ECO_KEYS)/eco1.key \
    | $(ECO1_BASE_FINAL)/gtc_deframer.odb
	$(call run_eco,eco1,eco5,$(ECO1_BASE_FINAL)/gtc_deframer.odb,$(ECO5_EDITS))

$(ECO_KEYS)/eco1.gds.key: $(ECO1_FINAL)/gtc_deframer.def flow/merge_gds.py $(SRAM_LEF) FORCE
	$(call refresh_key,$(PYTHON_EXE))

$(ECO1_FINAL)/gtc_deframer.gds: $(ECO_KEYS)/eco1.gds.key
	$(call merge_eco_gds,$(ECO1_FINAL),$(ECO_DIR)/eco1/logs/gds.log)

$(ECO_KEYS)/eco1.routed_timing.key: $(ECO1_FINAL)/gtc_deframer.def flow/routed_timing.tcl flow/cut_resistances.tcl $(FLOW_SCRIPTS) $(SDC_FILES) \
    $(SRAM_LIBERTY) $(SRAM_LEF) FORCE
	@mkdir -p $(@D)
	$(call refresh_key,openroad)

$(ECO_DIR)/eco1/layout/routed_timing.rpt: $(ECO_KEYS)/eco1.routed_timing.key
	$(call routed_timing,$(ECO_DIR)/eco1/layout,$(ECO_DIR)/eco1/logs)

eco1: $(ECO1_FINAL)/gtc_deframer.gds $(ECO_DIR)/eco1/layout/routed_timing.rpt

# ECO 2 on the ECO 1 layout, which gives revision B
$(ECO_KEYS)/revb.key: $(ECO1_FINAL)/gtc_deframer.def eco/layout.tcl $(ECO2_EDITS) $(ECO_LAYOUT_SCRIPTS) FORCE
	@mkdir -p $(@D)
	$(call refresh_key,$(LAYOUT))

$(REVB_FINAL)/gtc_deframer.odb $(REVB_FINAL)/gtc_deframer.def $(REVB_FINAL)/gtc_deframer.v &: $(ECO_KEYS)/revb.key \
    | $(ECO1_FINAL)/gtc_deframer.odb
	$(call run_eco,revb,eco2,$(ECO1_FINAL)/gtc_deframer.odb,$(ECO2_EDITS))

$(ECO_KEYS)/revb.gds.key: $(REVB_FINAL)/gtc_deframer.def flow/merge_gds.py $(SRAM_LEF) FORCE
	$(call refresh_key,$(PYTHON_EXE))

$(REVB_FINAL)/gtc_deframer.gds: $(ECO_KEYS)/revb.gds.key
	$(call merge_eco_gds,$(REVB_FINAL),$(ECO_DIR)/revb/logs/gds.log)

$(ECO_KEYS)/revb.routed_timing.key: $(REVB_FINAL)/gtc_deframer.def flow/routed_timing.tcl flow/cut_resistances.tcl $(FLOW_SCRIPTS) $(SDC_FILES) \
    $(SRAM_LIBERTY) $(SRAM_LEF) FORCE
	@mkdir -p $(@D)
	$(call refresh_key,openroad)

$(ECO_DIR)/revb/layout/routed_timing.rpt: $(ECO_KEYS)/revb.routed_timing.key
	$(call routed_timing,$(ECO_DIR)/revb/layout,$(ECO_DIR)/revb/logs)

revb: $(REVB_FINAL)/gtc_deframer.gds $(ECO_DIR)/revb/layout/routed_timing.rpt

# ECO 3 on the revision B layout, which gives revision C
$(ECO_KEYS)/revc.key: $(REVB_FINAL)/gtc_deframer.def eco/layout.tcl $(ECO3_EDITS) eco/cone.tcl $(ECO_LAYOUT_SCRIPTS) FORCE
	@mkdir -p $(@D)
	$(call refresh_key,$(LAYOUT))

$(REVC_FINAL)/gtc_deframer.odb $(REVC_FINAL)/gtc_deframer.def $(REVC_FINAL)/gtc_deframer.v &: $(ECO_KEYS)/revc.key \
    | $(REVB_FINAL)/gtc_deframer.odb
	$(call run_eco,revc,eco3,$(REVB_FINAL)/gtc_deframer.odb,$(ECO3_EDITS))

$(ECO_KEYS)/revc.gds.key: $(REVC_FINAL)/gtc_deframer.def flow/merge_gds.py $(SRAM_LEF) FORCE
	$(call refresh_key,$(PYTHON_EXE))

$(REVC_FINAL)/gtc_deframer.gds: $(ECO_KEYS)/revc.gds.key
	$(call merge_eco_gds,$(REVC_FINAL),$(ECO_DIR)/revc/logs/gds.log)

$(ECO_KEYS)/revc.routed_timing.key: $(REVC_FINAL)/gtc_deframer.def flow/routed_timing.tcl flow/cut_resistances.tcl $(FLOW_SCRIPTS) $(SDC_FILES) \
    $(SRAM_LIBERTY) $(SRAM_LEF) FORCE
	@mkdir -p $(@D)
	$(call refresh_key,openroad)

$(ECO_DIR)/revc/layout/routed_timing.rpt: $(ECO_KEYS)/revc.routed_timing.key
	$(call routed_timing,$(ECO_DIR)/revc/layout,$(ECO_DIR)/revc/logs)

revc: $(REVC_FINAL)/gtc_deframer.gds $(ECO_DIR)/revc/layout/routed_timing.rpt

# Equivalence of an ECO's netlist with its patched RTL: $(call prove_eco,NAME,NETLIST,FOLDER)
prove_eco = $(PROVE_EQUAL) $(3) $(2) $(ECO_DIR)/$(1)/synth/stages $(SLOW_LIBERTY) $(SRAM_LIBERTY) \
    -- $(call design_files,$(ECO_DIR)/$(1)/design.json)

.PHONY: eco1-equivalence revb-equivalence revc-equivalence
eco1-equivalence: $(ECO1_FINAL)/gtc_deframer.v $(ECO_DIR)/eco1/synth/gtc_deframer.v
	@echo "equivalence of eco1"
	@$(call prove_eco,eco1,$<,$(ECO_DIR)/eco1/equivalence) > $(ECO_DIR)/eco1/logs/equivalence.log 2>&1; \
	    status=$$?; grep -E '^(equivalence|reference leaves)' $(ECO_DIR)/eco1/logs/equivalence.log; exit $$status

revb-equivalence: $(REVB_FINAL)/gtc_deframer.v $(ECO_DIR)/revb/synth/gtc_deframer.v
	@echo "equivalence of revb"
	@$(call prove_eco,revb,$<,$(ECO_DIR)/revb/equivalence) > $(ECO_DIR)/revb/logs/equivalence.log 2>&1; \
	    status=$$?; grep -E '^(equivalence|reference leaves)' $(ECO_DIR)/revb/logs/equivalence.log; exit $$status

revc-equivalence: $(REVC_FINAL)/gtc_deframer.v $(ECO_DIR)/revc/synth/gtc_deframer.v
	@echo "equivalence of revc"
	@$(call prove_eco,revc,$<,$(ECO_DIR)/revc/equivalence) > $(ECO_DIR)/revc/logs/equivalence.log 2>&1; \
	    status=$$?; grep -E '^(equivalence|reference leaves)' $(ECO_DIR)/revc/logs/equivalence.log; exit $$status

eco-equivalence: eco1-equivalence revb-equivalence

# The equivalence check must fail on the ECO 1 netlist with its line reset held
# The tie cell ahead of the line reset synchronizer drives its low output instead, so the macros never see the
# initialization sweep. A gate of the ECO itself only shows after a long burst sequence, which the proof's
# search did not reach in 18 minutes.
$(ECO_DIR)/eco1/bad/reset_held.v: $(ECO1_FINAL)/gtc_deframer.v
	@mkdir -p $(@D)
	sed 's/\(sky130_fd_sc_hd__conb_1 \\u_reset_line\/stage1[^ ]* *(\)\.HI(/\1.LO(/' $< > $@
	@if cmp -s $< $@; then echo "no tie cell ahead of the line reset synchronizer in $<"; rm $@; exit 1; fi

# Only a proof of difference passes; a proof of equality, a time-out or a crash fails.
prove_eco_short = $(PROVE_EQUAL_SHORT) $(3) $(2) $(ECO_DIR)/$(1)/synth/stages $(SLOW_LIBERTY) $(SRAM_LIBERTY) \
    -- $(call design_files,$(ECO_DIR)/$(1)/design.json)

# ECO_EQUIVALENCE_BAD_NETLIST may name the good netlist instead, which the step must then fail.
ECO_EQUIVALENCE_BAD_NETLIST ?= $(ECO_DIR)/eco1/bad/reset_held.v

eco-equivalence-bad: $(ECO_EQUIVALENCE_BAD_NETLIST) $(ECO_DIR)/eco1/synth/gtc_deframer.v
	@mkdir -p $(ECO_DIR)/eco1/logs
	@$(call prove_eco_short,eco1,$<,$(ECO_DIR)/eco1/equivalence_bad) > $(ECO_DIR)/eco1/logs/equivalence_bad.log 2>&1; \
	status=$$?; grep -E '^(proving|counterexample|equivalence)' $(ECO_DIR)/eco1/logs/equivalence_bad.log | cut -c1-200; \
	case $$status in \
	    1) echo "equivalence failed as expected, with a counterexample";; \
	    0) echo "equivalence passed $<"; exit 1;; \
	    *) echo "equivalence gave no verdict on $<"; exit 1;; \
	esac

# The equivalence check must fail on the revision C netlist with its switch gate made an OR
# The gate decides that the next grant takes over the search, so the proof must find a cycle where it differs.
$(ECO_DIR)/revc/bad/switch_or.v: $(REVC_FINAL)/gtc_deframer.v
	@mkdir -p $(@D)
	sed 's/sky130_fd_sc_hd__and4_\([124]\) \(eco3_switch_search \)/sky130_fd_sc_hd__or4_\1 \2/' $< > $@
	@if cmp -s $< $@; then echo "no switch gate eco3_switch_search in $<"; rm $@; exit 1; fi

REVC_EQUIVALENCE_BAD_NETLIST ?= $(ECO_DIR)/revc/bad/switch_or.v

.PHONY: revc-equivalence-bad
revc-equivalence-bad: $(REVC_EQUIVALENCE_BAD_NETLIST) $(ECO_DIR)/revc/synth/gtc_deframer.v
	@mkdir -p $(ECO_DIR)/revc/logs
	@$(call prove_eco_short,revc,$<,$(ECO_DIR)/revc/equivalence_bad) > $(ECO_DIR)/revc/logs/equivalence_bad.log 2>&1; \
	status=$$?; grep -E '^(proving|counterexample|equivalence)' $(ECO_DIR)/revc/logs/equivalence_bad.log | cut -c1-200; \
	case $$status in \
	    1) echo "equivalence failed as expected, with a counterexample";; \
	    0) echo "equivalence passed $<"; exit 1;; \
	    *) echo "equivalence gave no verdict on $<"; exit 1;; \
	esac

# Bench of a patched copy, built from its design description and run from the project root as sign-off runs it
ECO_BENCH_LOG_BYTES := 20000000
define eco_bench
	@mkdir -p $(ECO_DIR)/$(1)/bench $(ECO_DIR)/$(1)/logs
	@echo "building the bench of $(1)"
	@files=$$(python3 -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; \
	    print(" ".join(["+incdir+" + path for path in bench["inc"]] + bench["files"]))' $(ECO_DIR)/$(1)/design.json); \
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 \
	    --top-module $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(ECO_DIR)/$(1)/design.json) \
	    -Mdir $(ECO_DIR)/$(1)/bench/verilator $$files \
	    $(ECO_DIR)/$(1)/src/tb/cells/*.v $(ECO_DIR)/$(1)/src/rtl/cells/*.v \
	    $(call design_files,$(ECO_DIR)/$(1)/design.json) $(TB_SRAMS) > $(ECO_DIR)/$(1)/logs/bench_build.log 2>&1 \
	    || { tail -30 $(ECO_DIR)/$(1)/logs/bench_build.log; exit 1; }
	@failed=0; \
	for run in $$(python3 -c 'import json, sys; print(" ".join(arg.replace(" ", "@") for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(ECO_DIR)/$(1)/design.json); do \
	    name=$$(echo $$run | sed "s/@+model_folder=.*//" | tr -d + | tr @ ,); \
	    timeout $(TB_TIMEOUT) $(ECO_DIR)/$(1)/bench/verilator/V$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(ECO_DIR)/$(1)/design.json) \
	        $$(echo $$run | tr @ ' ') $(TB_PERIOD) 2>&1 | head -c $(ECO_BENCH_LOG_BYTES) > $(ECO_DIR)/$(1)/bench/$$name.log; \
	    if grep -x "BENCH PASS\|BENCH FAIL" $(ECO_DIR)/$(1)/bench/$$name.log | tail -n 1 | grep -qx "BENCH PASS"; then \
	        echo "bench $(1) $$run: pass"; \
	    else \
	        echo "bench $(1) $$run: FAIL, see $(ECO_DIR)/$(1)/bench/$$name.log"; failed=1; \
	    fi; \
	done; \
	exit $$failed
endef

.PHONY: eco1-bench revb-bench revc-bench
eco1-bench: $(ECO_DIR)/eco1/design.json $(TB_SRAMS)
	$(call eco_bench,eco1)

revb-bench: $(ECO_DIR)/revb/design.json $(TB_SRAMS)
	$(call eco_bench,revb)

revc-bench: $(ECO_DIR)/revc/design.json $(TB_SRAMS)
	$(call eco_bench,revc)

eco-bench: eco1-bench revb-bench

# Revision B's own checks: scan shift on its netlist with the updated chains, reset X on its RTL, floorplan on its DEF
.PHONY: revb-scan-shift revb-reset-x-check revb-check-floorplan revb-checks
REVB_CHECKS_DIR := $(ECO_DIR)/revb/checks

revb-scan-shift: $(REVB_FINAL)/gtc_deframer.v $(TB_SRAMS)
	@mkdir -p $(REVB_CHECKS_DIR)
	@cp $(REVB_FINAL)/gtc_deframer.v $(REVB_CHECKS_DIR)/gtc_deframer.v
	@cp $(ECO_DIR)/revb/layout/chains.rpt $(REVB_CHECKS_DIR)/chains.rpt
	@scripts/scan_shift.sh $(REVB_CHECKS_DIR)/gtc_deframer.v $(REVB_CHECKS_DIR)/chains.rpt $(REVB_CHECKS_DIR)/scan_shift.log \
	    $(call SIM4_GATES,scan_shift_tb,$(CELL_MODELS) $(TB_SRAMS) $(REVB_CHECKS_DIR)/gtc_deframer.v scripts/scan_shift.sv)

revb-reset-x-check: $(ECO_DIR)/revb/design.json $(TB_SRAMS)
	@scripts/reset_x_check.sh $(REVB_CHECKS_DIR)/reset_x_check.log $(call SIM4_RTL,reset_x_check_tb, \
	    $(call design_files,$(ECO_DIR)/revb/design.json) $(TB_SRAMS) $(ECO_DIR)/revb/src/tb/cells/sky130_fd_sc_hd__sdlclkp_1.v \
	    scripts/reset_x_check.sv)

revb-check-floorplan: $(REVB_FINAL)/gtc_deframer.def $(FLOW_DIR)/scan.def
	@mkdir -p $(ECO_DIR)/revb/logs
	@$(LAYOUT_ENV) START_DEF=$(FLOW_DIR)/scan.def PLACED_DEF=$(REVB_FINAL)/gtc_deframer.def \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $(ECO_DIR)/revb/logs/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(ok|FAIL|chain|die|floorplan|utilization)' $(ECO_DIR)/revb/logs/check_floorplan.log; exit $$status

revb-checks: revb-scan-shift revb-reset-x-check revb-check-floorplan

# Revision C's own checks, as for revision B
.PHONY: revc-scan-shift revc-reset-x-check revc-check-floorplan revc-checks
REVC_CHECKS_DIR := $(ECO_DIR)/revc/checks

revc-scan-shift: $(REVC_FINAL)/gtc_deframer.v $(TB_SRAMS)
	@mkdir -p $(REVC_CHECKS_DIR)
	@cp $(REVC_FINAL)/gtc_deframer.v $(REVC_CHECKS_DIR)/gtc_deframer.v
	@cp $(ECO_DIR)/revc/layout/chains.rpt $(REVC_CHECKS_DIR)/chains.rpt
	@scripts/scan_shift.sh $(REVC_CHECKS_DIR)/gtc_deframer.v $(REVC_CHECKS_DIR)/chains.rpt $(REVC_CHECKS_DIR)/scan_shift.log \
	    $(call SIM4_GATES,scan_shift_tb,$(CELL_MODELS) $(TB_SRAMS) $(REVC_CHECKS_DIR)/gtc_deframer.v scripts/scan_shift.sv)

revc-reset-x-check: $(ECO_DIR)/revc/design.json $(TB_SRAMS)
	@mkdir -p $(REVC_CHECKS_DIR)
	@scripts/reset_x_check.sh $(REVC_CHECKS_DIR)/reset_x_check.log $(call SIM4_RTL,reset_x_check_tb, \
	    $(call design_files,$(ECO_DIR)/revc/design.json) $(TB_SRAMS) $(ECO_DIR)/revc/src/tb/cells/sky130_fd_sc_hd__sdlclkp_1.v \
	    scripts/reset_x_check.sv)

revc-check-floorplan: $(REVC_FINAL)/gtc_deframer.def $(FLOW_DIR)/scan.def
	@mkdir -p $(ECO_DIR)/revc/logs
	@$(LAYOUT_ENV) START_DEF=$(FLOW_DIR)/scan.def PLACED_DEF=$(REVC_FINAL)/gtc_deframer.def \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $(ECO_DIR)/revc/logs/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(ok|FAIL|chain|die|floorplan|utilization)' $(ECO_DIR)/revc/logs/check_floorplan.log; exit $$status

revc-checks: revc-scan-shift revc-reset-x-check revc-check-floorplan

# Hand-off views of revision C
handoff-revc: $(REVC_FINAL)/gtc_deframer.gds $(REVC_FINAL)/gtc_deframer.def $(HANDOFF_SCRIPTS)
	$(call handoff_views,$(ECO_DIR)/revc/layout,$(ECO_DIR)/revc/logs,$(REVC_FINAL)/gtc_deframer.gds)
	$(call handoff_readback,$(ECO_DIR)/revc/layout,$(ECO_DIR)/revc/logs)

# Revision C's abstract against revision B's, read back against revision B's layout
# Pin antenna figures follow each layout's own wiring, so they are counted apart, and every other statement must
# be equal for the chip to keep revision B's slot.
REVB_ABSTRACT := $(ECO_DIR)/revb/layout/handoff/gtc_deframer.lef
REVC_ABSTRACT := $(ECO_DIR)/revc/layout/handoff/gtc_deframer.lef
REVC_ABSTRACT_CHECK := $(ECO_DIR)/revc/abstract_check

.PHONY: revc-abstract-check revc-abstract-bad
revc-abstract-check: $(REVC_ABSTRACT) $(REVB_ABSTRACT)
	$(call slot_abstract_check,$(REVC_ABSTRACT),$(REVB_ABSTRACT),$(ECO_DIR)/revb/layout,$(REVC_ABSTRACT_CHECK),\
	    $(ECO_DIR)/revc/logs/abstract_check.log,revision B's)

# Both must fail on revision C's abstract with a pin moved
$(ECO_DIR)/revc/bad/abstract_moved_pin.lef: $(REVC_ABSTRACT) tests/cases/handoff/moved_pin.awk
	@mkdir -p $(@D)
	awk -f tests/cases/handoff/moved_pin.awk $< > $@
	@if cmp -s $< $@; then echo "no frame_ready pin moved in $@"; rm $@; exit 1; fi

revc-abstract-bad: $(ECO_DIR)/revc/bad/abstract_moved_pin.lef $(REVB_ABSTRACT)
	$(call slot_abstract_bad,$<,$(REVB_ABSTRACT),$(ECO_DIR)/revb/layout,$(REVC_ABSTRACT_CHECK),$(ECO_DIR)/revc/bad,\
	    $(ECO_DIR)/revc/logs/abstract_check_bad.log,revision B's)

# Picture of the revision C layout
doc/layout_revc.png: $(REVC_FINAL)/gtc_deframer.def flow/picture.tcl
	@mkdir -p $(ECO_DIR)/revc/logs
	@env FLOW_DIR=$(ECO_DIR)/revc/layout VIEWS_DIR=$(VIEWS_DIR) QT_QPA_PLATFORM=offscreen \
	    XDG_RUNTIME_DIR=$(abspath $(ECO_DIR))/runtime \
	    PICTURE_DEF=$< PICTURE=$@ openroad -no_splash -exit flow/picture.tcl > $(ECO_DIR)/revc/logs/picture.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/revc/logs/picture.log; exit 1; }

.PHONY: picture-revc handoff-revc
picture-revc: doc/layout_revc.png

# Whole sign-off of both ECO configurations, one at a time
eco-signoff: eco1 revb $(ECO_DIR)/eco1/synth/gtc_deframer.v $(ECO_DIR)/revb/synth/gtc_deframer.v
	signoff run signoff/gtc_deframer_eco1.toml
	signoff run signoff/gtc_deframer_revb.toml

# Hand-off views of revision B
handoff-revb: $(REVB_FINAL)/gtc_deframer.gds $(REVB_FINAL)/gtc_deframer.def $(HANDOFF_SCRIPTS)
	$(call handoff_views,$(ECO_DIR)/revb/layout,$(ECO_DIR)/revb/logs,$(REVB_FINAL)/gtc_deframer.gds)
	$(call handoff_readback,$(ECO_DIR)/revb/layout,$(ECO_DIR)/revb/logs)

# Picture of the revision B layout
doc/layout_revb.png: $(REVB_FINAL)/gtc_deframer.def flow/picture.tcl
	@mkdir -p $(ECO_DIR)/revb/logs
	@env FLOW_DIR=$(ECO_DIR)/revb/layout VIEWS_DIR=$(VIEWS_DIR) QT_QPA_PLATFORM=offscreen \
	    XDG_RUNTIME_DIR=$(abspath $(ECO_DIR))/runtime \
	    PICTURE_DEF=$< PICTURE=$@ openroad -no_splash -exit flow/picture.tcl > $(ECO_DIR)/revb/logs/picture.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/revb/logs/picture.log; exit 1; }

picture-revb: doc/layout_revb.png
