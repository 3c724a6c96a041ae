# -----------------------------------------------------------------------------
# reports.mk
# Reports on the final layout
# -----------------------------------------------------------------------------

REPORT_MODES := func shift capture

# -----------------------------------------------------------------------------
# Timing exceptions
# -----------------------------------------------------------------------------

# One timer session per mode writes the endpoints of each exception, and the
# report joins them with the reasons written in the constraints.
# $(1) mode
define exception_table
$(RPT_DIR)/exceptions_$(1).tsv: $(B)/final.odb $(B)/final.spef $(ROOT)/scripts/exception_report.tcl \
                               $(ROOT)/constraints/dpoa_$(1).sdc $(ROOT)/constraints/dpoa_common.sdc
	mkdir -p $(RPT_DIR) $(LOG_DIR)
	STAGE_IN=$(B)/final MODE=$(1) TABLE=$$@ \
	    $$(call run_layout,$(ROOT)/scripts/exception_report.tcl,$(LOG_DIR)/exception_report_$(1).log) > /dev/null
endef
$(foreach mode,$(REPORT_MODES),$(eval $(call exception_table,$(mode))))

EXCEPTION_TABLES := $(foreach mode,$(REPORT_MODES),$(RPT_DIR)/exceptions_$(mode).tsv)

$(RPT_DIR)/exceptions.rpt: $(EXCEPTION_TABLES) $(ROOT)/scripts/exception_report.py
	python3 $(ROOT)/scripts/exception_report.py --layout $(patsubst $(ROOT)/%,%,$(B)/final.odb) \
	    $(EXCEPTION_TABLES) > $@.tmp
	mv $@.tmp $@

.PHONY: exceptions
exceptions: $(RPT_DIR)/exceptions.rpt

# -----------------------------------------------------------------------------
# Shift-mode exception proof
# -----------------------------------------------------------------------------

# The false path on the scan cells' D inputs is held to the cells whose SE
# the shift case analysis holds at 1.
$(RPT_DIR)/scan_enable_proof.rpt: $(B)/final.odb $(ROOT)/scripts/scan_enable_proof.tcl \
                                  $(ROOT)/constraints/dpoa_shift.sdc $(ROOT)/constraints/dpoa_common.sdc
	mkdir -p $(RPT_DIR) $(LOG_DIR)
	rm -f $@.tmp
	STAGE_IN=$(B)/final REPORT=$@.tmp \
	    $(call run_layout,$(ROOT)/scripts/scan_enable_proof.tcl,$(LOG_DIR)/scan_enable_proof.log) > /dev/null; \
	    status=$$?; cat $@.tmp 2>/dev/null; \
	    if [ $$status -ne 0 ]; then tail -3 $(LOG_DIR)/scan_enable_proof.log; exit 1; fi; mv $@.tmp $@

.PHONY: scan-enable-proof
scan-enable-proof: $(RPT_DIR)/scan_enable_proof.rpt

# -----------------------------------------------------------------------------
# Scan enable timing
# -----------------------------------------------------------------------------

# Both edges of scan_en from its port to every pin that it reaches, with the
# capture and shift constraints in one timer session per corner
SCAN_ENABLE_CORNERS := slow fast

# $(1) corner
define scan_enable_timing
$(RPT_DIR)/scan_enable_timing_$(1).rpt: $(B)/final.odb $(B)/final.spef $(ROOT)/scripts/scan_enable_timing.tcl \
                                        $(ROOT)/scripts/parasitic_annotation.tcl \
                                        $(ROOT)/constraints/dpoa_capture.sdc $(ROOT)/constraints/dpoa_shift.sdc \
                                        $(ROOT)/constraints/dpoa_common.sdc $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/scan_domains.tcl
	mkdir -p $(RPT_DIR) $(LOG_DIR)
	rm -f $$@.tmp
	STAGE_IN=$(B)/final CORNER=$(1) REPORT=$$@.tmp \
	    $$(call run_layout,$(ROOT)/scripts/scan_enable_timing.tcl,$(LOG_DIR)/scan_enable_timing_$(1).log) > /dev/null; \
	    status=$$$$?; cat $$@.tmp 2>/dev/null; \
	    if [ $$$$status -ne 0 ]; then tail -3 $(LOG_DIR)/scan_enable_timing_$(1).log; exit 1; fi; mv $$@.tmp $$@
endef
$(foreach corner,$(SCAN_ENABLE_CORNERS),$(eval $(call scan_enable_timing,$(corner))))

.PHONY: scan-enable-timing
scan-enable-timing: $(foreach corner,$(SCAN_ENABLE_CORNERS),$(RPT_DIR)/scan_enable_timing_$(corner).rpt)
