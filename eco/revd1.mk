# Revision D1: ECO 4 and ECO 5 on revision D's routed layout, in metal alone; the metal change check on a copy of
# revision D

$(if $(REVD_FINAL),,$(error eco/revd1.mk needs flow/revd.mk included before it))

REVD1_DIR := $(ECO_DIR)/revd1
REVD1_LAYOUT := $(REVD1_DIR)/layout
REVD1_FINAL := $(REVD1_LAYOUT)/final
METAL_CHECK_DIR := $(REVD1_DIR)/metal_check
METAL_CHECK_LAYOUT := $(METAL_CHECK_DIR)/layout
METAL_SCRIPTS := eco/metal.tcl eco/eco5_metal_anchors.tcl eco/metal_route.tcl eco/metal_finish.tcl eco/metal_def.py $(FLOW_SCRIPTS) $(SDC_FILES) \
    $(SRAM_LEF) $(SRAM_LIBERTY)
METAL_LOWER_TOP := met2

# The stop applies outside revision D's own flow, whose final stage makes these files.
ifneq ($(FLOW_DIR),$(REVD_DIR))
$(REVD_FINAL)/gtc_deframer.odb $(REVD_FINAL)/gtc_deframer.def:
	@echo "revision D's layout is missing: make revd-layout first"; exit 1
endif

# One layout session of a metal-only ECO: $(call metal_session,FOLDER,SCRIPT,LOG,ENVIRONMENT)
metal_session = env FLOW_DIR=$(1) VIEWS_DIR=$(VIEWS_DIR) $(4) $(LAYOUT) $(2) > $(1)/logs/$(3).log 2>&1 \
    || { tail -30 $(1)/logs/$(3).log; exit 1; }

# Route again the nets that a list names, from their pruned wiring: $(call metal_again,FOLDER,LIST,RESET_OPTIONS,TOP,NAME)
define metal_again
	@if [ -s $(1)/$(2) ]; then \
	    echo "$(5) on $$(tr '\n' ' ' < $(1)/$(2)): routing again up to $(4)"; \
	    cp $(1)/$(2) $(1)/again_$(5).txt; \
	    python3 eco/metal_def.py reset $(1)/spliced.def $(1)/pruned.def $(1)/again_$(5).txt $(1)/again_$(5).def $(3) \
	        | tee $(1)/logs/reset_$(5).log | grep 'shapes on' || true; \
	    $(call metal_session,$(1),eco/metal_route.tcl,route_$(5),METAL_DEF=$(1)/again_$(5).def \
	        METAL_CHANGES=$(1)/changes.tsv METAL_NETS="$$(cat $(1)/again_$(5).txt)" METAL_TOP_LAYER=$(4)); \
	    grep -a -E '^(route:|router)' $(1)/logs/route_$(5).log; \
	    grep -a -qx 'router violations 0' $(1)/logs/route_$(5).log || { echo "$(1): routing left violations"; exit 1; }; \
	    python3 eco/metal_def.py splice $(1)/again_$(5).def $(1)/routed.def $(1)/changes.tsv $(1)/spliced.def \
	        --only $(1)/again_$(5).txt > $(1)/logs/splice_$(5).log || exit 1; \
	    $(call metal_session,$(1),eco/metal_finish.tcl,finish,METAL_DEF=$(1)/spliced.def METAL_CHANGES=$(1)/changes.tsv); \
	fi
endef

# Metal-only ECO on a routed layout: $(call run_metal,FOLDER,START_ODB,EDIT_SCRIPTS)
# The edits leave a DEF whose changed nets still carry their old wiring. The stubs to pins that a net lost are
# cut from it, the changed nets are routed on met1 to met3 in a session that holds every other net, and their
# branches are spliced back. Nets that break an antenna rule then are routed again on met1 and met2 alone,
# since a diode would be a new cell, and nets whose spliced wiring the router faults lose their kept wiring and
# are routed anew, which the log counts against the frozen layers. The ECO fails on a router violation, an
# antenna, a fault of the spliced wiring or a slew over the limit. The GDS stays, since its key follows the DEF's
# content and a layout made again the same would not make it again.
define run_metal
	@rm -f $(1)/final/gtc_deframer.odb $(1)/final/gtc_deframer.def $(1)/final/gtc_deframer.v
	@mkdir -p $(1)/logs
	@echo "metal edits on $(2) by $(3)"
	@$(call metal_session,$(1),eco/metal.tcl,edit,ECO_START=$(2) ECO_EDITS="$(3)")
	@grep -a -E '^(anchors|spare|net|edits):' $(1)/logs/edit.log
	@python3 eco/metal_def.py prune $(1)/edit.def $(1)/changes.tsv $(1)/pruned.def > $(1)/logs/prune.log
	@echo "routing the changed nets with every other net held"
	@$(call metal_session,$(1),eco/metal_route.tcl,route,METAL_DEF=$(1)/pruned.def METAL_CHANGES=$(1)/changes.tsv)
	@grep -a -E '^(route:|router)' $(1)/logs/route.log
	@grep -a -qx 'router violations 0' $(1)/logs/route.log || { echo "$(1): routing left violations"; exit 1; }
	@python3 eco/metal_def.py splice $(1)/pruned.def $(1)/routed.def $(1)/changes.tsv $(1)/spliced.def \
	    > $(1)/logs/splice.log
	@$(call metal_session,$(1),eco/metal_finish.tcl,finish,METAL_DEF=$(1)/spliced.def METAL_CHANGES=$(1)/changes.tsv)
	$(call metal_again,$(1),antenna_nets.txt,,$(METAL_LOWER_TOP),antennas)
	$(call metal_again,$(1),faulty_nets.txt,--bare --changes $(1)/changes.tsv,met3,faults)
	@grep -a -E '^(antenna|spliced|wiring|slew|func_|shift_)' $(1)/logs/finish.log
	@if ! grep -a -qx 'antenna violations 0' $(1)/logs/finish.log \
	    || ! grep -a -qx 'spliced violations 0' $(1)/logs/finish.log \
	    || ! grep -a -q '^slew violations 0 ' $(1)/logs/finish.log; then \
	    rm -f $(1)/final/gtc_deframer.*; echo "$(1): antenna, wiring or slew violations left"; exit 1; fi
endef

# ECO 4 and ECO 5 on revision D
REVD1_EDITS ?= eco/eco4_edits.tcl eco/eco5_revd1_edits.tcl

$(ECO_KEYS)/revd1.key: $(REVD_FINAL)/gtc_deframer.def $(REVD1_EDITS) $(METAL_SCRIPTS) FORCE
	@mkdir -p $(@D)
	$(call refresh_key,$(LAYOUT))

$(REVD1_FINAL)/gtc_deframer.odb $(REVD1_FINAL)/gtc_deframer.def $(REVD1_FINAL)/gtc_deframer.v &: $(ECO_KEYS)/revd1.key \
    | $(REVD_FINAL)/gtc_deframer.odb
	$(call run_metal,$(REVD1_LAYOUT),$(REVD_FINAL)/gtc_deframer.odb,$(REVD1_EDITS))

$(ECO_KEYS)/revd1.gds.key: $(REVD1_FINAL)/gtc_deframer.def flow/merge_gds.py $(SRAM_LEF) FORCE
	$(call refresh_key,$(PYTHON_EXE))

$(REVD1_FINAL)/gtc_deframer.gds: $(ECO_KEYS)/revd1.gds.key
	@mkdir -p $(REVD1_DIR)/logs
	$(call merge_eco_gds,$(REVD1_FINAL),$(REVD1_DIR)/logs/gds.log)

$(ECO_KEYS)/revd1.routed_timing.key: $(REVD1_FINAL)/gtc_deframer.def flow/routed_timing.tcl flow/cut_resistances.tcl $(FLOW_SCRIPTS) $(SDC_FILES) \
    $(SRAM_LIBERTY) $(SRAM_LEF) FORCE
	$(call refresh_key,openroad)

$(REVD1_LAYOUT)/routed_timing.rpt: $(ECO_KEYS)/revd1.routed_timing.key
	$(call routed_timing,$(REVD1_LAYOUT),$(REVD1_DIR)/logs)

.PHONY: revd1 revd1-equivalence revd1-equivalence-bad revd1-frozen-bad revd-metal-check revd-metal-check-bad
revd1: $(REVD1_FINAL)/gtc_deframer.gds $(REVD1_LAYOUT)/routed_timing.rpt

# Netlist for the proof, with the used spare flip-flop named after the register it stands for
# The layout keeps the spare's own name, since [frozen] placement follows cells by name.
$(REVD1_DIR)/proof/gtc_deframer.v: $(REVD1_FINAL)/gtc_deframer.v
	@mkdir -p $(@D)
	@python3 eco/metal_def.py rename $< $(REVD1_LAYOUT)/names.map $@

revd1-equivalence: $(REVD1_DIR)/proof/gtc_deframer.v $(ECO_DIR)/revd1/synth/gtc_deframer.v
	@mkdir -p $(REVD1_DIR)/logs
	@echo "equivalence of revd1"
	@$(call prove_eco,revd1,$<,$(REVD1_DIR)/equivalence) > $(REVD1_DIR)/logs/equivalence.log 2>&1; \
	    status=$$?; grep -E '^(equivalence|reference leaves)' $(REVD1_DIR)/logs/equivalence.log; exit $$status
	@echo "register-by-register equivalence of revd1's layout"
	@$(call signoff_equiv,signoff/gtc_deframer_revd1.toml,-D layout=$(REVD1_FINAL),$(REVD1_DIR)/equiv,pass)

# Sign-off's equiv group on a layout, held to the expected verdict: $(call signoff_equiv,CONFIG,OPTIONS,FOLDER,EXPECTED)
# The proof from reset above finds no trace for a change that shows only in a register read, which comes through
# the register bridge's handshake after the memories' initialization sweep; this group compares each register's
# next state and names the one that differs.
define signoff_equiv
	signoff run $(1) $(2) --only equiv --out $(3) > $(3).log 2>&1; status=$$?; \
	grep -a -E '^(PASS|FAIL) |^ *fail |^SIGNOFF' $(3).log | cut -c1-200; \
	case $(4) in \
	    pass) grep -a -q '^SIGNOFF PARTIAL' $(3).log && [ $$status -eq 0 ];; \
	    fail) grep -a -q '^SIGNOFF FAIL' $(3).log && grep -a -q '^ *fail registers' $(3).log \
	        && echo "equiv failed as expected";; \
	esac
endef

# The layout with the NAND of lb_offset[4:3] on a copy of lb_offset[6] in place of bit 3 must fail the equiv group
# The same change in the netlist (tests/cases/eco4_layout/wrong_offset_bit.awk) gave the proof from reset no
# verdict in 257 s, so that proof is not seen to fail on it.
$(REVD1_DIR)/bad/wrong_net/gtc_deframer.def: $(REVD1_FINAL)/gtc_deframer.def tests/cases/eco4_layout/wrong_net_def.awk
	@mkdir -p $(@D)
	awk -f tests/cases/eco4_layout/wrong_net_def.awk $< > $@
	@if cmp -s $< $@; then echo "no spare NAND2 input moved in $@"; rm $@; exit 1; fi
	@cp $(REVD1_FINAL)/gtc_deframer.gds $(@D)/

revd1-equivalence-bad: $(REVD1_DIR)/bad/wrong_net/gtc_deframer.def
	@mkdir -p $(REVD1_DIR)/logs
	@$(call signoff_equiv,signoff/gtc_deframer_revd1.toml,-D layout=$(REVD1_DIR)/bad/wrong_net,$(REVD1_DIR)/equiv_bad,fail)

# Sign-off's frozen group must fail on the final DEF with a used spare moved by one site, and with a met4 wire of
# a tapped net moved by one track
REVD1_TAPPED = $$(awk -F'\t' '$$1 == "net" && $$3 == "branch" && $$4 > 0 { print $$2 }' $(REVD1_LAYOUT)/changes.tsv)
REVD1_SPARES = $$(cut -f1 $(REVD1_LAYOUT)/names.map) $$(sed -n 's/^spare: .* is \([^ ]*\) .*/\1/p' $(REVD1_LAYOUT)/spares.rpt)

$(REVD1_DIR)/bad/spare_moved/gtc_deframer.def: $(REVD1_FINAL)/gtc_deframer.def tests/cases/eco4_layout/spare_moved.awk
	@mkdir -p $(@D)
	awk -v cells="$(REVD1_SPARES)" -f tests/cases/eco4_layout/spare_moved.awk $< > $@
	@if cmp -s $< $@; then echo "no used spare moved in $@"; rm $@; exit 1; fi

$(REVD1_DIR)/bad/met4_moved/gtc_deframer.def: $(REVD1_FINAL)/gtc_deframer.def tests/cases/eco4_layout/met4_moved.awk
	@mkdir -p $(@D)
	awk -v nets="$(REVD1_TAPPED)" -f tests/cases/eco4_layout/met4_moved.awk $< > $@
	@if cmp -s $< $@; then echo "no met4 wire of a tapped net moved in $@"; rm $@; exit 1; fi

revd1-frozen-bad: $(REVD1_DIR)/bad/spare_moved/gtc_deframer.def $(REVD1_DIR)/bad/met4_moved/gtc_deframer.def
	@mkdir -p $(REVD1_DIR)/logs
	@for case in spare_moved met4_moved; do \
	    if signoff run signoff/gtc_deframer_revd1.toml -D layout=$(REVD1_DIR)/bad/$$case --only frozen \
	        --out $(REVD1_DIR)/frozen_bad/$$case > $(REVD1_DIR)/logs/frozen_$$case.log 2>&1; then \
	        tail -3 $(REVD1_DIR)/logs/frozen_$$case.log; echo "frozen passed $$case"; exit 1; fi; \
	    grep -a -E '^ *fail ' $(REVD1_DIR)/logs/frozen_$$case.log | cut -c1-200; \
	    grep -a -q '^SIGNOFF FAIL' $(REVD1_DIR)/logs/frozen_$$case.log \
	        || { tail -3 $(REVD1_DIR)/logs/frozen_$$case.log; echo "frozen gave no verdict on $$case"; exit 1; }; \
	    echo "frozen failed as expected on $$case"; \
	done

# Metal change check: on a copy of revision D, ID bit 0 moved to its LO pin and a spare NAND2 tapped onto two nets
# The copy must prove equal to the RTL with ID 0x47544300, and sign-off's frozen group must pass against
# revision D. Its bad input is the same netlist against revision D's own RTL, which the proof must find different.
$(METAL_CHECK_DIR)/src/patched: $(ECO_DIR)/revd/src/patched tests/cases/revd_metal/id_bit0_low.patch
	@rm -rf $(@D)
	@mkdir -p $(dir $(@D))
	@cp -r $(ECO_DIR)/revd/src $(@D)
	@rm $@
	$(call apply_patches,$(@D),tests/cases/revd_metal/id_bit0_low.patch)

$(ECO_KEYS)/revd_metal_check.key: $(REVD_FINAL)/gtc_deframer.def eco/metal_check.tcl $(METAL_SCRIPTS) FORCE
	@mkdir -p $(@D)
	$(call refresh_key,$(LAYOUT))

$(METAL_CHECK_LAYOUT)/final/gtc_deframer.def $(METAL_CHECK_LAYOUT)/final/gtc_deframer.v &: \
    $(ECO_KEYS)/revd_metal_check.key | $(REVD_FINAL)/gtc_deframer.odb
	$(call run_metal,$(METAL_CHECK_LAYOUT),$(REVD_FINAL)/gtc_deframer.odb,eco/metal_check.tcl)

# Prove the copy against a design description's RTL: $(call prove_metal_check,PROVE,DESIGN_JSON,FOLDER)
prove_metal_check = $(1) $(3) $(METAL_CHECK_LAYOUT)/final/gtc_deframer.v $(REVD_DIR)/synth/stages $(SLOW_LIBERTY) \
    $(SRAM_LIBERTY) -- $(call design_files,$(2))

revd-metal-check: $(METAL_CHECK_LAYOUT)/final/gtc_deframer.def $(METAL_CHECK_DIR)/design.json \
    $(METAL_CHECK_DIR)/synth/gtc_deframer.v
	@mkdir -p $(METAL_CHECK_DIR)/logs
	@echo "equivalence of the metal check with ID 0x47544300"
	@$(call prove_metal_check,$(PROVE_EQUAL),$(METAL_CHECK_DIR)/design.json,$(METAL_CHECK_DIR)/equivalence) \
	    > $(METAL_CHECK_DIR)/logs/equivalence.log 2>&1; \
	    status=$$?; grep -E '^(equivalence|reference leaves)' $(METAL_CHECK_DIR)/logs/equivalence.log; \
	    [ $$status -eq 0 ] || exit 1
	@echo "register-by-register equivalence of the metal check with its synthesis at ID 0x47544300"
	@$(call signoff_equiv,signoff/gtc_deframer_revd_metal_check.toml,,$(METAL_CHECK_DIR)/equiv,pass)
	@echo "frozen layout of the metal check against revision D"
	@signoff run signoff/gtc_deframer_revd_metal_check.toml --only frozen --out $(METAL_CHECK_DIR)/frozen \
	    > $(METAL_CHECK_DIR)/logs/frozen.log 2>&1; \
	    status=$$?; grep -a -E '^(PASS|FAIL) |^ *fail |^SIGNOFF' $(METAL_CHECK_DIR)/logs/frozen.log | cut -c1-200; \
	    grep -a -q '^SIGNOFF PARTIAL' $(METAL_CHECK_DIR)/logs/frozen.log && [ $$status -eq 0 ]
	@echo "li1 of the metal check against revision D"
	@$(call li1_check,$(METAL_CHECK_LAYOUT)/final/gtc_deframer.def) > $(METAL_CHECK_DIR)/logs/li1_check.log 2>&1; \
	    status=$$?; grep -E '^(li1|FAIL)' $(METAL_CHECK_DIR)/logs/li1_check.log; exit $$status

# The ID shows only in a register read, which comes through the register port's clock-domain handshake, so the
# search needs the full budget rather than the five minutes of the other bad inputs.
revd-metal-check-bad: $(METAL_CHECK_LAYOUT)/final/gtc_deframer.def $(REVD_DIR)/synth/gtc_deframer.v
	@mkdir -p $(METAL_CHECK_DIR)/logs
	@$(call signoff_equiv,signoff/gtc_deframer_revd_metal_check.toml,-D synth=$(REVD_DIR)/synth/gtc_deframer.v,\
	    $(METAL_CHECK_DIR)/equiv_bad,fail)

# The li1 mask of revision D1: every new mcon via's li1 pad inside a cell pin, no li1 wire added
# Sign-off's frozen layers count a via's li1 pad as an li1 change, so this check stands in for li1 there.
li1_check = env FLOW_DIR=$(REVD1_LAYOUT) VIEWS_DIR=$(VIEWS_DIR) START_DEF=$(REVD_FINAL)/gtc_deframer.def FINAL_DEF=$(1) \
    openroad -no_splash -exit eco/li1_check.tcl

.PHONY: revd1-li1-check revd1-li1-check-bad
revd1-li1-check: $(REVD1_FINAL)/gtc_deframer.def
	@mkdir -p $(REVD1_DIR)/logs
	@$(call li1_check,$<) > $(REVD1_DIR)/logs/li1_check.log 2>&1; status=$$?; \
	    grep -E '^(li1|FAIL)' $(REVD1_DIR)/logs/li1_check.log; exit $$status

$(REVD1_DIR)/bad/li1_pad_off_pin.def: $(REVD1_FINAL)/gtc_deframer.def tests/cases/eco4_layout/li1_pad_off_pin.awk
	@mkdir -p $(@D)
	awk -f tests/cases/eco4_layout/li1_pad_off_pin.awk $< > $@
	@if cmp -s $< $@; then echo "no mcon via of eco4_early moved in $@"; rm $@; exit 1; fi

revd1-li1-check-bad: $(REVD1_DIR)/bad/li1_pad_off_pin.def
	@mkdir -p $(REVD1_DIR)/logs
	@if $(call li1_check,$<) > $(REVD1_DIR)/logs/li1_check_bad.log 2>&1; then \
	    echo "li1 check passed $<"; exit 1; fi
	@grep -E '^(li1|FAIL)' $(REVD1_DIR)/logs/li1_check_bad.log; echo "li1 check failed as expected"

# ECO 5's new wiring over the cells around the queue's spare group, the spares it uses in yellow
# The DEF is read where it lies, as for the unit pictures. Revision D's DEF holds no eco5_ net, so the script
# must stop on it.
CHANGE_PICTURE_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
CHANGE_PICTURE_AREA := 2320 630 2540 740
change_picture = $(PYTHON_EXE) scripts/change_picture.py $(1) $(CHANGE_PICTURE_LEF) $(REVD1_LAYOUT)/spares.rpt eco5_ $(2) \
    --area $(CHANGE_PICTURE_AREA)

.PHONY: revd1-change-picture revd1-change-picture-bad
revd1-change-picture:
	$(call change_picture,$(REVD1_FINAL)/gtc_deframer.def,doc/layout_revd1_eco5.png)

revd1-change-picture-bad:
	@mkdir -p $(REVD1_DIR)/bad
	@if $(call change_picture,$(REVD_FINAL)/gtc_deframer.def,$(REVD1_DIR)/bad/change.png) \
	    > $(REVD1_DIR)/bad/change_picture.log 2>&1; then echo "change picture drew revision D"; exit 1; fi
	@grep '^change_picture:' $(REVD1_DIR)/bad/change_picture.log || { tail -5 $(REVD1_DIR)/bad/change_picture.log; exit 1; }
	@echo "change picture failed on revision D's DEF as expected"
