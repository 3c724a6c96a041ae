# -----------------------------------------------------------------------------
# flow.mk
# Synthesis, layout stages, hand-off views and targets
# -----------------------------------------------------------------------------

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

include $(ROOT)/flow/config.mk
include $(ROOT)/tools/tools.mk

FLOW_DIR := $(ROOT)/flow
B        := $(BUILD)
HASH_DIR := $(B)/hash
LOG_DIR  := $(B)/logs
RPT_DIR  := $(B)/reports

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

vt_tag_RVT  := R
vt_tag_LVT  := L
vt_tag_SLVT := SL
lib_groups   = INVBUF_$(1)_$(2)_nldm_220122.lib.gz SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
               AO_$(1)_$(2)_nldm_211120.lib.gz OA_$(1)_$(2)_nldm_211120.lib.gz SEQ_$(1)_$(2)_nldm_220123.lib

# Standard cells come first, since the first Liberty file sets the units.
LIB_FILES := $(foreach vt,$(SYNTH_VT),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(call lib_groups,$(vt),SS))) \
             $(foreach macro,$(MACRO_CELLS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
# The macros have a typical view only, which serves the fast corner too.
FAST_LIB_FILES := $(foreach vt,$(SYNTH_VT),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(call lib_groups,$(vt),FF))) \
                  $(foreach macro,$(MACRO_CELLS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt_tag_$(vt))_1x_220121a.lef) \
             $(foreach macro,$(MACRO_CELLS),$(PLATFORM_DIR)/lef/$(macro).lef)
equiv_libs = $(LIB_FILES)

export DESIGN_TOP PLATFORM_DIR SYNTH_VT SLVT_MAX_PCT MACRO_CELLS THREADS LIB_FILES FAST_LIB_FILES LEF_FILES

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates.
# Each stamp holds one hash of the inputs and the settings named, and is
# rewritten only when that hash changes.
# $(call stamp,NAME,FILES,WORDS)
define stamp
$(HASH_DIR)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; cat $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:

# $(call run_stage,NAME,INPUT,OUTPUT)
run_stage = mkdir -p $(LOG_DIR) $(RPT_DIR) && \
            STAGE_IN=$(2) STAGE_OUT=$(3) REPORT_DIR=$(RPT_DIR) SDC_FILE=$(SDC_FILE) BUILD_DIR=$(B) \
            $(call run_layout,$(FLOW_DIR)/$(1).tcl,$(LOG_DIR)/$(1).log)

sdc_inputs    = $(SDC_FILE) $(ROOT)/constraints/dpoa_common.sdc
layout_inputs = $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/open.tcl $(sdc_inputs)
corner_inputs = $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/open_corners.tcl $(sdc_inputs)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

$(eval $(call stamp,synth,$(RTL_FILES) $(sdc_inputs) $(synth_inputs),$(SYNTH_VT) $(MACRO_CELLS) $(THREADS)))

$(B)/synth/$(DESIGN_TOP).v: $(HASH_DIR)/synth.sha
	rm -rf $(B)/synth && mkdir -p $(B)/synth $(LOG_DIR)
	SYNTH_DIR=$(B)/synth RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC_FILE) \
	$(run_synth) > $(LOG_DIR)/synth.log 2>&1 || { tail -20 $(LOG_DIR)/synth.log; exit 1; }

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------

# Each stage reads the checkpoint before it and writes its own.
$(eval $(call stamp,floorplan,$(B)/synth/$(DESIGN_TOP).v $(FLOW_DIR)/floorplan.tcl $(layout_inputs)))
$(eval $(call stamp,scan_swap,$(B)/floorplan.odb $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/scan_domains.tcl $(layout_inputs)))
$(eval $(call stamp,pdn,$(B)/scan_swap.odb $(FLOW_DIR)/pdn.tcl $(layout_inputs)))
$(eval $(call stamp,global_place,$(B)/pdn.odb $(FLOW_DIR)/global_place.tcl $(layout_inputs)))
$(eval $(call stamp,spares,$(B)/global_place.odb $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/scan_domains.tcl $(layout_inputs)))
$(eval $(call stamp,scan_stitch,$(B)/spares.odb $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/scan_domains.tcl $(layout_inputs)))
$(eval $(call stamp,detail_place,$(B)/scan_stitch.odb $(FLOW_DIR)/detail_place.tcl $(layout_inputs)))

$(B)/floorplan.odb: $(HASH_DIR)/floorplan.sha
	$(call run_stage,floorplan,$(B)/synth/$(DESIGN_TOP).v,$(B)/floorplan)

$(B)/scan_swap.odb: $(HASH_DIR)/scan_swap.sha
	$(call run_stage,scan_swap,$(B)/floorplan.odb,$(B)/scan_swap)

$(B)/pdn.odb: $(HASH_DIR)/pdn.sha
	$(call run_stage,pdn,$(B)/scan_swap.odb,$(B)/pdn)

$(B)/global_place.odb: $(HASH_DIR)/global_place.sha
	$(call run_stage,global_place,$(B)/pdn.odb,$(B)/global_place)

# Spare groups go in once the logic has its places, ahead of the chains
$(B)/spares.odb: $(HASH_DIR)/spares.sha
	$(call run_stage,spares,$(B)/global_place.odb,$(B)/spares)

$(B)/scan_stitch.odb: $(HASH_DIR)/scan_stitch.sha
	$(call run_stage,scan_stitch,$(B)/spares.odb,$(B)/scan_stitch)

$(B)/detail_place.odb: $(HASH_DIR)/detail_place.sha
	$(call run_stage,detail_place,$(B)/scan_stitch.odb,$(B)/detail_place)

# From the clock tree on, every stage times both corners
$(eval $(call stamp,cts,$(B)/detail_place.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scan_order.tcl $(FLOW_DIR)/scan_domains.tcl $(corner_inputs)))

$(B)/cts.odb: $(HASH_DIR)/cts.sha
	$(call run_stage,cts,$(B)/detail_place.odb,$(B)/cts)

$(eval $(call stamp,global_route,$(B)/cts.odb $(FLOW_DIR)/global_route.tcl $(corner_inputs)))

$(B)/global_route.odb: $(HASH_DIR)/global_route.sha
	$(call run_stage,global_route,$(B)/cts.odb,$(B)/global_route)

$(eval $(call stamp,detail_route,$(B)/global_route.odb $(FLOW_DIR)/detail_route.tcl $(corner_inputs)))

$(B)/detail_route.odb: $(HASH_DIR)/detail_route.sha
	$(call run_stage,detail_route,$(B)/global_route.odb,$(B)/detail_route)

# Repair on the extracted routes, as an ECO of the touched nets only
$(eval $(call stamp,eco,$(B)/detail_route.odb $(FLOW_DIR)/eco.tcl $(corner_inputs)))

$(B)/eco.odb: $(HASH_DIR)/eco.sha
	$(call run_stage,eco,$(B)/detail_route.odb,$(B)/eco)

$(eval $(call stamp,final,$(B)/eco.odb $(FLOW_DIR)/final.tcl $(corner_inputs)))

$(B)/final.odb: $(HASH_DIR)/final.sha
	$(call run_stage,final,$(B)/eco.odb,$(B)/final)

$(B)/final.def $(B)/final.v $(B)/final.spef $(B)/final.sdc: $(B)/final.odb ;

# Files that a stage writes beside its checkpoint
$(B)/scan_stitch.def $(B)/scan_stitch.v $(B)/scan_chains.json: $(B)/scan_stitch.odb ;
$(B)/scan_chains_ordered.json: $(B)/cts.odb ;
$(B)/detail_place.def: $(B)/detail_place.odb ;

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

# KLayout merges the cells' drawn layouts into the routed DEF. The SRAMs have
# no drawn layout and stay black boxes.
GDS_FILES := $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt_tag_$(vt))_220121a.gds)

$(B)/final.gds: $(B)/final.def $(FLOW_DIR)/gds.py
	klayout -zz -rd def_file=$(B)/final.def -rd out_file=$(B)/final.tmp.gds -rd lyt_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd "lef_files=$(LEF_FILES)" -rd "gds_files=$(GDS_FILES)" -rd "black_boxes=fake.*" \
	    -r $(FLOW_DIR)/gds.py > $(LOG_DIR)/gds.log 2>&1 || { tail -5 $(LOG_DIR)/gds.log; exit 1; }
	mv $(B)/final.tmp.gds $@

# -----------------------------------------------------------------------------
# Checks after global placement
# -----------------------------------------------------------------------------

# Unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supplies, on the checkpoint that continuous integration places.
$(eval $(call stamp,ci_checks,$(B)/scan_stitch.odb $(FLOW_DIR)/ci_checks.tcl $(layout_inputs)))

$(B)/ci_checks.pass: $(HASH_DIR)/ci_checks.sha
	rm -f $@
	$(call run_stage,ci_checks,$(B)/scan_stitch.odb,$(B)/ci_checks)
	touch $@

# The pins must stand as in the committed pin order table, which holds
# release 1.1's placement and order.
$(B)/floorplan_check.pass: $(B)/scan_stitch.def $(B)/scan_chains.json $(ROOT)/scripts/check_floorplan.py \
                          $(ROOT)/scripts/pin_order.py $(ROOT)/views/$(DESIGN_TOP)_pins.txt $(FLOW_DIR)/settings.tcl
	rm -f $@
	python3 $(ROOT)/scripts/check_floorplan.py --def $(B)/scan_stitch.def --settings $(FLOW_DIR)/settings.tcl \
	    --lef $(LEF_FILES) --chains $(B)/scan_chains.json --pins $(ROOT)/views/$(DESIGN_TOP)_pins.txt \
	    > $(RPT_DIR)/check_floorplan.rpt; \
	    status=$$?; cat $(RPT_DIR)/check_floorplan.rpt; exit $$status
	touch $@

# The chain rules again on the routed layout, in the order that the chains
# took once the clock trees stood
$(B)/chain_check.pass: $(B)/final.def $(B)/scan_chains_ordered.json $(ROOT)/scripts/check_floorplan.py \
                       $(FLOW_DIR)/settings.tcl
	rm -f $@
	python3 $(ROOT)/scripts/check_floorplan.py --def $(B)/final.def --settings $(FLOW_DIR)/settings.tcl \
	    --lef $(LEF_FILES) --chains $(B)/scan_chains_ordered.json --chains-only > $(RPT_DIR)/check_chains.rpt; \
	    status=$$?; cat $(RPT_DIR)/check_chains.rpt; exit $$status
	touch $@

# -----------------------------------------------------------------------------
# Equivalence of the netlist that continuous integration places
# -----------------------------------------------------------------------------

$(eval $(call stamp,equiv,$(B)/scan_stitch.v $(RTL_FILES) $(equiv_inputs)))

$(B)/equiv.pass: $(HASH_DIR)/equiv.sha $(B)/synth/$(DESIGN_TOP).v
	rm -f $@
	$(call run_equiv,$(B)/scan_stitch.v,$(B)/equiv) > $(LOG_DIR)/equiv.log 2>&1; \
	    status=$$?; tail -5 $(LOG_DIR)/equiv.log; exit $$status
	touch $@

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# OpenROAD draws the picture from the DEF, without a display.
run_image = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) -log $(2) $(1)

$(B)/$(DESIGN_TOP)_placed.png: $(B)/detail_place.def $(FLOW_DIR)/image.tcl
	STAGE_DEF=$(B)/detail_place.def IMAGE=$@ $(call run_image,$(FLOW_DIR)/image.tcl,$(LOG_DIR)/image.log)

$(B)/$(DESIGN_TOP)_routed.png: $(B)/final.def $(FLOW_DIR)/image.tcl
	STAGE_DEF=$(B)/final.def IMAGE=$@ IMAGE_RESOLUTION=0.5 $(call run_image,$(FLOW_DIR)/image.tcl,$(LOG_DIR)/image_routed.log)

include $(FLOW_DIR)/views.mk
include $(FLOW_DIR)/targets.mk
include $(FLOW_DIR)/reports.mk

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: synth floorplan place cts route eco final gds handoff targets ci-place ci-checks check-floorplan check-chains equiv place-image route-image

synth:           $(B)/synth/$(DESIGN_TOP).v
cts:             $(B)/cts.odb
route:           $(B)/detail_route.odb
eco:             $(B)/eco.odb
final:           $(B)/final.odb
gds:             $(B)/final.gds
handoff:         $(HANDOFF)/files.done
route-image:     $(B)/$(DESIGN_TOP)_routed.png
targets:         $(RPT_DIR)/layout_targets.rpt $(CLOCK_TARGET_REPORTS)
floorplan:       $(B)/pdn.odb
place:           $(B)/detail_place.odb
ci-place:        $(B)/scan_stitch.odb $(B)/ci_checks.pass $(B)/floorplan_check.pass
ci-checks:       $(B)/ci_checks.pass
check-floorplan: $(B)/floorplan_check.pass
check-chains:    $(B)/chain_check.pass
equiv:           $(B)/equiv.pass
place-image:     $(B)/$(DESIGN_TOP)_placed.png
