# -----------------------------------------------------------------------------
# views.mk
# Hand-off views for chip integration
# -----------------------------------------------------------------------------

HANDOFF      := $(B)/handoff
VIEW_CHECK   := $(HANDOFF)/check
VIEW_CORNERS := slow fast
MODE_SDC     := $(ROOT)/constraints/dpoa_common.sdc $(foreach mode,func shift capture,$(ROOT)/constraints/dpoa_$(mode).sdc)
VIEW_SDC     := $(HANDOFF)/sdc/dpoa_common.sdc $(HANDOFF)/sdc/dpoa_func.sdc
VIEW_TABLES  := $(DESIGN_TOP)_pins.txt $(DESIGN_TOP)_scan_chains.txt

VIEW_FILES := $(HANDOFF)/$(DESIGN_TOP).gds $(HANDOFF)/$(DESIGN_TOP).lef $(HANDOFF)/$(DESIGN_TOP).v \
              $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN_TOP)_$(corner).lib $(HANDOFF)/$(DESIGN_TOP)_$(corner).spef) \
              $(foreach sdc,$(MODE_SDC),$(HANDOFF)/constraints/$(notdir $(sdc))) \
              $(addprefix $(HANDOFF)/,$(VIEW_TABLES))

# -----------------------------------------------------------------------------
# Timing and abstract views
# -----------------------------------------------------------------------------

# The timing views are written without set_driving_cell, since every arc from
# a port would otherwise take in the driver's delay.
$(HANDOFF)/sdc/%.sdc: $(ROOT)/constraints/%.sdc
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

# One session for each corner's timing view; the slow one also writes the LEF
run_handoff = mkdir -p $(HANDOFF) $(LOG_DIR) && \
              STAGE_IN=$(B)/final CORNER=$(1) HANDOFF_DIR=$(HANDOFF) \
              $(call run_layout,$(FLOW_DIR)/handoff.tcl,$(LOG_DIR)/handoff_$(1).log) > /dev/null || \
              { tail -5 $(LOG_DIR)/handoff_$(1).log; exit 1; }

$(HANDOFF)/$(DESIGN_TOP)_slow.lib $(HANDOFF)/$(DESIGN_TOP).lef &: $(B)/final.odb $(B)/final.spef $(FLOW_DIR)/handoff.tcl $(VIEW_SDC)
	$(call run_handoff,slow)

$(HANDOFF)/$(DESIGN_TOP)_fast.lib: $(B)/final.odb $(B)/final.spef $(FLOW_DIR)/handoff.tcl $(VIEW_SDC)
	$(call run_handoff,fast)

# -----------------------------------------------------------------------------
# Layout, netlist, parasitics and constraints
# -----------------------------------------------------------------------------

$(HANDOFF)/$(DESIGN_TOP).gds: $(B)/final.gds
	mkdir -p $(@D) && cp $< $@

$(HANDOFF)/$(DESIGN_TOP).v: $(B)/final.v
	mkdir -p $(@D) && cp $< $@

# The kit has one set of extraction rules, so both corners get the same
# parasitics, as in sign-off.
$(HANDOFF)/$(DESIGN_TOP)_%.spef: $(B)/final.spef
	mkdir -p $(@D) && cp $< $@

$(HANDOFF)/constraints/%.sdc: $(ROOT)/constraints/%.sdc
	mkdir -p $(@D) && cp $< $@

# -----------------------------------------------------------------------------
# Pin order and scan chains
# -----------------------------------------------------------------------------

# Both tables are committed under views/ by make update-views, and sign-off
# compares them with these.
$(HANDOFF)/$(DESIGN_TOP)_pins.txt: $(B)/final.def $(ROOT)/scripts/pin_order.py
	mkdir -p $(@D)
	python3 $(ROOT)/scripts/pin_order.py --def $(B)/final.def --out $@

# The chains are ordered again once the clock trees stand, so the routed
# netlist follows the record written then.
$(HANDOFF)/$(DESIGN_TOP)_scan_chains.txt: $(B)/scan_chains_ordered.json $(B)/final.v $(ROOT)/scripts/scan_chains.py
	mkdir -p $(@D)
	python3 $(ROOT)/scripts/scan_chains.py --chains $(B)/scan_chains_ordered.json --netlist $(B)/final.v \
	    --lef $(LEF_FILES) --out $@

# -----------------------------------------------------------------------------
# Read-back check
# -----------------------------------------------------------------------------

# $(call run_view_timing,ROLE,CORNER)
run_view_timing = ROLE=$(1) CORNER=$(2) STAGE_IN=$(B)/final HANDOFF_DIR=$(HANDOFF) CHECK_DIR=$(VIEW_CHECK) \
                  $(call run_layout,$(ROOT)/scripts/view_timing.tcl,$(LOG_DIR)/view_timing_$(1)_$(2).log) > /dev/null || \
                  { tail -3 $(LOG_DIR)/view_timing_$(1)_$(2).log; exit 1; }

# $(call check_views,REPORT): LEF pins against the DEF, and each Liberty
# view against the block timed at its corner
check_views = rm -rf $(VIEW_CHECK) && mkdir -p $(VIEW_CHECK) $(LOG_DIR) && \
              $(foreach corner,$(VIEW_CORNERS),($(call run_view_timing,block,$(corner))) && \
                                               ($(call run_view_timing,view,$(corner))) && ) \
              python3 $(ROOT)/scripts/check_views.py --top $(DESIGN_TOP) --lef $(HANDOFF)/$(DESIGN_TOP).lef \
                  --def $(B)/final.def --timing $(VIEW_CHECK) --corners $(VIEW_CORNERS) > $(1).tmp; \
              status=$$?; cat $(1).tmp 2>/dev/null; [ $$status -eq 0 ] && mv $(1).tmp $(1)

$(HANDOFF)/views_check.rpt: $(VIEW_FILES) $(B)/final.odb $(ROOT)/scripts/view_timing.tcl $(ROOT)/scripts/check_views.py
	$(call check_views,$@)

$(HANDOFF)/files.done: $(VIEW_FILES) $(HANDOFF)/views_check.rpt
	touch $@

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: check-views update-views

# The read-back check on the views as they stand, without remaking them
check-views:
	$(call check_views,$(HANDOFF)/views_check.rpt)

# Copy the generated tables into views/ for a commit
update-views: $(HANDOFF)/files.done
	cp $(addprefix $(HANDOFF)/,$(VIEW_TABLES)) $(ROOT)/views/
