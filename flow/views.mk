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

$(HANDOFF)/$(DESIGN_TOP)_scan_chains.txt: $(B)/scan_chains.json $(B)/final.v $(ROOT)/scripts/scan_chains.py
	mkdir -p $(@D)
	python3 $(ROOT)/scripts/scan_chains.py --chains $(B)/scan_chains.json --netlist $(B)/final.v \
	    --lef $(LEF_FILES) --out $@

$(HANDOFF)/files.done: $(VIEW_FILES)
	touch $@

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: update-views

# Copy the generated tables into views/ for a commit
update-views: $(HANDOFF)/files.done
	cp $(addprefix $(HANDOFF)/,$(VIEW_TABLES)) $(ROOT)/views/
