# Placement pictures with the flip-flops coloured by unit

UNIT_PICTURE_LEF := $(SRAM_MASTERS:%=$(SRAM_VIEWS)/lef/%.lef)
UNIT_PICTURE_DEF ?= $(FINAL_DEF)
COMPACT_UNIT_PICTURE_DEF ?= $(COMPACT_FINAL)/gtc_deframer.def
LP_UNIT_PICTURE_DEF ?= $(LP_FINAL)/gtc_deframer.def
REVC_UNIT_PICTURE_DEF ?= $(REVC_FINAL)/gtc_deframer.def
REVD_UNIT_PICTURE_DEF ?= $(REVD_FINAL)/gtc_deframer.def

# ECO 3's gates and its 33 flip-flops
ECO3_MARKS := '^eco3_' \
    '^u_grant_tracker/(next_window|frame_stage1|next_valid|stage1_next|switched|next_(inside|before|relative)_stage1)(\[|\$$)'

# Revision D's spare cells, their tie cells left out
SPARE_MARKS := '^spare_.*_(flop_[ab]|nand_[ab]|nor_[ab]|inv_[ab]|and|or|xor|mux|aoi|oai|buf|delay)$$'

.PHONY: unit-picture compact-unit-picture lp-unit-picture revc-unit-picture revd-unit-picture unit-picture-bad \
    revc-unit-picture-bad

# Draw one picture and print its unit table
# The DEF is read where it lies and is not a prerequisite, so a missing layout stops the script with its own
# message instead of starting a layout run.
# $(1): final DEF, $(2): picture, $(3): title, $(4): further options
define unit_picture
	@echo "unit picture $(2) from $(1)"
	@$(PYTHON_EXE) scripts/unit_picture.py $(1) $(2) $(UNIT_PICTURE_LEF:%=--lef %) --title '$(3)' $(4)
endef

unit-picture:
	$(call unit_picture,$(UNIT_PICTURE_DEF),doc/placement.png,revision A)

compact-unit-picture:
	$(call unit_picture,$(COMPACT_UNIT_PICTURE_DEF),doc/placement_compact.png,compact)

lp-unit-picture:
	$(call unit_picture,$(LP_UNIT_PICTURE_DEF),doc/placement_lp.png,low-power derivative)

revc-unit-picture:
	$(call unit_picture,$(REVC_UNIT_PICTURE_DEF),doc/placement_revc.png,revision C,\
	    $(ECO3_MARKS:%=--mark %) --mark-label 'ECO 3 cells')

revd-unit-picture:
	$(call unit_picture,$(REVD_UNIT_PICTURE_DEF),doc/placement_revd.png,revision D,\
	    $(SPARE_MARKS:%=--mark %) --mark-label 'spare cells')

# A truncated DEF and a missing one must both stop the script
unit-picture-bad:
	@mkdir -p $(FLOW_DIR)/bad
	@for def in tests/cases/unit_picture/truncated.def $(FLOW_DIR)/bad/missing.def; do \
	    if $(PYTHON_EXE) scripts/unit_picture.py $$def $(FLOW_DIR)/bad/unit_picture.png \
	        $(UNIT_PICTURE_LEF:%=--lef %) > $(FLOW_DIR)/bad/unit_picture.log 2>&1; then \
	        echo "unit picture accepted $$def"; exit 1; \
	    fi; \
	    grep '^unit_picture:' $(FLOW_DIR)/bad/unit_picture.log || { cat $(FLOW_DIR)/bad/unit_picture.log; exit 1; }; \
	done
	@echo "unit picture failed on both bad inputs as expected"

# Revision B's DEF holds none of ECO 3's cells, so the marks must stop the script
revc-unit-picture-bad:
	@mkdir -p $(ECO_DIR)/revc/bad
	@if $(PYTHON_EXE) scripts/unit_picture.py $(REVB_FINAL)/gtc_deframer.def $(ECO_DIR)/revc/bad/unit_picture.png \
	    $(UNIT_PICTURE_LEF:%=--lef %) $(ECO3_MARKS:%=--mark %) > $(ECO_DIR)/revc/bad/unit_picture.log 2>&1; then \
	    echo "unit picture marked ECO 3 cells in revision B"; exit 1; \
	fi
	@grep '^unit_picture: --mark' $(ECO_DIR)/revc/bad/unit_picture.log || { tail -5 $(ECO_DIR)/revc/bad/unit_picture.log; exit 1; }
	@echo "unit picture failed on revision B's DEF as expected"
