# -----------------------------------------------------------------------------
# eco.mk
# Functional ECO on a routed database
# -----------------------------------------------------------------------------

# A patch is named on make's command line (doc/eco.rst). The start database
# is given without suffix and must have its .odb, .def and .spef, with the
# chain records and floorplan report of its build folder beside them.

ECO_PATCH_RTL    ?=
ECO_PATCH_POINTS ?=
ECO_START        ?= $(B)/final
ECO_RTL_FILES    ?= $(RTL_FILES)
ECO_PATCH_MODULE ?= $(basename $(notdir $(ECO_PATCH_RTL)))

E              := $(ROOT)/build/dpoa_eco
ECO_START_DIR   = $(patsubst %/,%,$(dir $(ECO_START)))
ECO_TARGETS    := eco-synth eco-patch eco-final eco-gds eco-picture eco-own-checks
eco_missing    := $(if $(strip $(ECO_PATCH_RTL)),,ECO_PATCH_RTL) $(if $(strip $(ECO_PATCH_POINTS)),,ECO_PATCH_POINTS)

.PHONY: $(ECO_TARGETS)

ifndef ECO_SUB
ifneq ($(strip $(eco_missing)),)

# -----------------------------------------------------------------------------
# No patch
# -----------------------------------------------------------------------------

$(ECO_TARGETS):
	@echo "eco: no patch is given ($(strip $(eco_missing)) unset), so $@ has nothing to build; doc/eco.rst gives the variables" >&2
	@exit 1

else

# -----------------------------------------------------------------------------
# Synthesis of the changed RTL
# -----------------------------------------------------------------------------

# The layout targets of flow.mk, made again with the ECO's build folder. The
# held files come from the ECO stages below, and the zero-delay capture run
# takes the routed netlist, since the ECO has no stitched netlist of its own.
eco_sub  = $(MAKE) --no-print-directory ECO_SUB=1 BUILD=$(E) RTL_FILES="$(ECO_RTL_FILES)" \
           NETLIST_SIM_DIR=$(E)/netlist_sim
eco_make = $(eco_sub) -o $(E)/final.odb -o $(E)/cts.odb -o $(E)/scan_stitch.odb -o $(E)/synth/$(DESIGN_TOP).v \
           scan_inputs="--netlist $(E)/final.v --chains $(E)/scan_chains_ordered.json"

# The block's synthesis script on the changed RTL: the reference of the
# equivalence check
$(E)/synth/$(DESIGN_TOP).v: $(ECO_RTL_FILES) FORCE
	$(eco_sub) synth

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

# The logic that the ECO adds, synthesized on its own, and the edit list that
# joins its ports to the start database's registers, D nets and ports
ECO_PATCH_NETLIST := $(E)/patch/$(ECO_PATCH_MODULE).v

$(ECO_PATCH_NETLIST): $(ECO_PATCH_RTL) $(synth_inputs)
	mkdir -p $(@D)
	$(call run_synth_patch,$(ECO_PATCH_MODULE),$<,$@.tmp) > $(@D)/synth.log 2>&1 || { tail -5 $(@D)/synth.log; exit 1; }
	mv $@.tmp $@

$(E)/patch/edits.tcl: $(ECO_PATCH_NETLIST) $(ECO_PATCH_POINTS) $(ROOT)/scripts/eco_stitch.py
	python3 $(ROOT)/scripts/eco_stitch.py --netlist $< --points $(ECO_PATCH_POINTS) --out $@.tmp
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# $(call eco_stage,SCRIPT,INPUT,OUTPUT,ENVIRONMENT)
eco_stage = mkdir -p $(E)/logs $(E)/reports && \
            STAGE_IN=$(2) STAGE_OUT=$(3) REPORT_DIR=$(E)/reports SDC_FILE=$(SDC_FILE) BUILD_DIR=$(E) $(4) \
            $(call run_layout,$(FLOW_DIR)/$(1).tcl,$(E)/logs/$(1).log) > /dev/null || \
            { tail -5 $(E)/logs/$(1).log; exit 1; }

# The stamp holds the start database, so that a start layout that changes in
# content reruns the ECO.
$(E)/hash/eco_patch.sha: $(ECO_START).odb $(ECO_START).spef $(E)/patch/edits.tcl $(FLOW_DIR)/eco_patch.tcl \
                         $(FLOW_DIR)/eco_edit.tcl $(corner_inputs) FORCE
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(E)/eco.odb: $(E)/hash/eco_patch.sha
	$(call eco_stage,eco_patch,$(ECO_START).odb,$(E)/eco,START_SPEF=$(ECO_START).spef ECO_EDITS=$(E)/patch/edits.tcl)

# Hold of each sign-off mode on the patched D pins, one session a mode
ECO_HOLD_MODES := func shift capture

# $(1) mode, $(2) input checkpoint without suffix
define eco_hold_stage
$(E)/hash/hold_$(1).sha: $(2).odb $(E)/patch/edits.tcl $(FLOW_DIR)/eco_hold.tcl $(FLOW_DIR)/eco_edit.tcl \
                         $(ROOT)/constraints/dpoa_$(1).sdc $(corner_inputs) FORCE
	@mkdir -p $$(@D)
	@cat $$(filter-out FORCE,$$^) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(E)/hold_$(1).odb: $(E)/hash/hold_$(1).sha
	$$(call eco_stage,eco_hold,$(2).odb,$(E)/hold_$(1),MODE=$(1) STAGE_SPEF=$(2).spef ECO_EDITS=$(E)/patch/edits.tcl \
	    SDC_FILE=$(ROOT)/constraints/dpoa_$(1).sdc)
	mv $(E)/logs/eco_hold.log $(E)/logs/eco_hold_$(1).log
endef
$(eval $(call eco_hold_stage,func,$(E)/eco))
$(eval $(call eco_hold_stage,shift,$(E)/hold_func))
$(eval $(call eco_hold_stage,capture,$(E)/hold_shift))

$(E)/hash/final.sha: $(E)/hold_capture.odb $(FLOW_DIR)/final.tcl $(corner_inputs) FORCE
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(E)/final.odb: $(E)/hash/final.sha
	$(call eco_stage,final,$(E)/hold_capture.odb,$(E)/final)

$(E)/final.def $(E)/final.v $(E)/final.spef $(E)/final.sdc: $(E)/final.odb ;

# The chains and the floorplan report are those of the start database.
$(E)/scan_chains.json $(E)/scan_chains_ordered.json $(E)/reports/floorplan.rpt: $(E)/%: $(ECO_START_DIR)/%
	mkdir -p $(@D) && cp $< $@

# The layout, the files that the own scripts take from the start, and the
# synthesis of the changed RTL, which sign-off reads beside the layout
eco_layout = $(E)/final.odb $(E)/scan_chains.json $(E)/scan_chains_ordered.json $(E)/reports/floorplan.rpt \
             $(E)/synth/$(DESIGN_TOP).v

# -----------------------------------------------------------------------------
# Views, picture and own checks
# -----------------------------------------------------------------------------

# GDS, hand-off views and the own scripts, through the targets of flow.mk
ECO_OWN_CHECKS := scan-sim capture-sim capture-sim-timed reset-sim targets check-chains check-views \
                  exceptions scan-enable-proof scan-enable-timing

eco-gds: $(eco_layout)
	$(eco_make) gds handoff route-image

# The cells that the ECO added, over the outline and the SRAMs
$(E)/$(DESIGN_TOP)_eco_cells.png: $(E)/final.def $(ECO_START).def $(ROOT)/scripts/eco_picture.py
	python3 $(ROOT)/scripts/eco_picture.py --start $(ECO_START).def --final $(E)/final.def --lef $(LEF_FILES) \
	    --macros $(MACRO_CELLS) --out $@

eco-picture: $(E)/$(DESIGN_TOP)_eco_cells.png

eco-own-checks: eco-gds
	$(eco_make) $(ECO_OWN_CHECKS)

eco-synth: $(E)/synth/$(DESIGN_TOP).v
eco-patch: $(E)/patch/edits.tcl
eco-final: $(E)/final.odb

endif
endif
