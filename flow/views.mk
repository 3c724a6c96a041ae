# -----------------------------------------------------------------------------
# views.mk
# Hand-off views for chip integration
# -----------------------------------------------------------------------------

HANDOFF := $(B)/handoff
MODE_SDC := $(ROOT)/constraints/dpoa_common.sdc $(foreach mode,func shift capture,$(ROOT)/constraints/dpoa_$(mode).sdc)

# One session for each corner's timing view; the slow one also writes the LEF
run_handoff = mkdir -p $(HANDOFF) $(LOG_DIR) && \
              STAGE_IN=$(B)/final CORNER=$(1) HANDOFF_DIR=$(HANDOFF) SDC_FILE=$(SDC_FILE) \
              $(call run_layout,$(FLOW_DIR)/handoff.tcl,$(LOG_DIR)/handoff_$(1).log)

$(HANDOFF)/$(DESIGN_TOP)_slow.lib $(HANDOFF)/$(DESIGN_TOP).lef: $(B)/final.odb $(FLOW_DIR)/handoff.tcl $(MODE_SDC)
	$(call run_handoff,slow)

$(HANDOFF)/$(DESIGN_TOP)_fast.lib: $(B)/final.odb $(FLOW_DIR)/handoff.tcl $(MODE_SDC)
	$(call run_handoff,fast)

$(HANDOFF)/files.done: $(HANDOFF)/$(DESIGN_TOP)_slow.lib $(HANDOFF)/$(DESIGN_TOP)_fast.lib $(B)/final.gds
	mkdir -p $(HANDOFF)/constraints
	cp $(B)/final.gds $(HANDOFF)/$(DESIGN_TOP).gds
	cp $(B)/final.v $(HANDOFF)/$(DESIGN_TOP).v
	cp $(B)/final.spef $(HANDOFF)/$(DESIGN_TOP).spef
	cp $(MODE_SDC) $(HANDOFF)/constraints/
	touch $@
