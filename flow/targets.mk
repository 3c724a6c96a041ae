# -----------------------------------------------------------------------------
# targets.mk
# Targets that sign-off does not measure
# -----------------------------------------------------------------------------

TARGET_MODES   := func shift capture
TARGET_CORNERS := slow fast
SCRIPT_DIR     := $(ROOT)/scripts

$(RPT_DIR)/layout_targets.rpt: $(RPT_DIR)/floorplan.rpt $(B)/final.def $(SCRIPT_DIR)/layout_targets.py
	python3 $(SCRIPT_DIR)/layout_targets.py --floorplan $(RPT_DIR)/floorplan.rpt --def $(B)/final.def \
	    --lef $(LEF_FILES) > $@.tmp; \
	    status=$$?; cat $@.tmp; [ $$status -eq 0 ] && mv $@.tmp $@

# $(1) mode, $(2) corner
define clock_target
$(RPT_DIR)/clock_targets_$(1)_$(2).rpt: $(B)/final.odb $(B)/final.spef $(SCRIPT_DIR)/clock_targets.tcl $(SCRIPT_DIR)/mode_inputs.tcl \
                                        $(ROOT)/constraints/dpoa_$(1).sdc $(ROOT)/constraints/dpoa_common.sdc \
                                        $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/scan_domains.tcl $(ROOT)/signoff/pending
	mkdir -p $(RPT_DIR) $(LOG_DIR)
	rm -f $$@.tmp
	STAGE_IN=$(B)/final MODE=$(1) CORNER=$(2) REPORT=$$@.tmp PENDING=$(ROOT)/signoff/pending \
	    $$(call run_layout,$(SCRIPT_DIR)/clock_targets.tcl,$(LOG_DIR)/clock_targets_$(1)_$(2).log) > /dev/null; \
	    status=$$$$?; cat $$@.tmp 2>/dev/null; \
	    if [ $$$$status -ne 0 ]; then tail -3 $(LOG_DIR)/clock_targets_$(1)_$(2).log; exit 1; fi; mv $$@.tmp $$@
endef
$(foreach mode,$(TARGET_MODES),$(foreach corner,$(TARGET_CORNERS),$(eval $(call clock_target,$(mode),$(corner)))))

CLOCK_TARGET_REPORTS := $(foreach mode,$(TARGET_MODES),$(foreach corner,$(TARGET_CORNERS),$(RPT_DIR)/clock_targets_$(mode)_$(corner).rpt))

# Hold repair cells by endpoint class, at the fast corner of each mode
# $(1) mode
define hold_cell_count
$(RPT_DIR)/hold_cells_$(1)_fast.rpt: $(B)/final.def $(B)/final.spef $(SCRIPT_DIR)/hold_cells.tcl $(SCRIPT_DIR)/mode_inputs.tcl \
                                     $(SCRIPT_DIR)/parasitic_annotation.tcl \
                                     $(ROOT)/constraints/dpoa_$(1).sdc $(ROOT)/constraints/dpoa_common.sdc \
                                     $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/scan_domains.tcl
	mkdir -p $(RPT_DIR) $(LOG_DIR)
	rm -f $$@.tmp
	STAGE_IN=$(B)/final MODE=$(1) REPORT=$$@.tmp \
	    $$(call run_layout,$(SCRIPT_DIR)/hold_cells.tcl,$(LOG_DIR)/hold_cells_$(1)_fast.log) > /dev/null; \
	    status=$$$$?; cat $$@.tmp 2>/dev/null; \
	    if [ $$$$status -ne 0 ]; then tail -3 $(LOG_DIR)/hold_cells_$(1)_fast.log; exit 1; fi; mv $$@.tmp $$@
endef
$(foreach mode,$(TARGET_MODES),$(eval $(call hold_cell_count,$(mode))))

HOLD_CELL_REPORTS := $(foreach mode,$(TARGET_MODES),$(RPT_DIR)/hold_cells_$(mode)_fast.rpt)

# Worst figure of each target, and every tree, for the README and run records
$(RPT_DIR)/targets_summary.rst: $(RPT_DIR)/layout_targets.rpt $(CLOCK_TARGET_REPORTS) $(HOLD_CELL_REPORTS) \
                                $(SCRIPT_DIR)/targets_summary.py
	python3 $(SCRIPT_DIR)/targets_summary.py --reports $(RPT_DIR) --layout $(B)/final.odb --out $@ || { rm -f $@; exit 1; }

targets: $(RPT_DIR)/targets_summary.rst
