# -----------------------------------------------------------------------------
# eco.mk
# Release 1.2: the functional ECO on the routed database of release 1.1
# -----------------------------------------------------------------------------

# The released RTL and bench stay as they are. The ECO's RTL and bench are
# copies under the build folder with the patches of eco/ applied, and its
# layout is a scripted stage on release 1.1's final database ($(B)/final).

ECO_DIR      := $(ROOT)/eco
E            := $(ROOT)/build/dpoa_eco
ECO_SRC      := $(E)/src
ECO_CONFIG   := signoff/dpoa_eco.toml
ECO_RTL      := $(ECO_SRC)/rtl/dpoa_pkg.sv $(filter-out %/dpoa_pkg.sv,$(patsubst $(ROOT)/rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard $(ROOT)/rtl/dpoa*.sv))))
ECO_PATCHES  := $(ECO_DIR)/rtl.patch $(ECO_DIR)/tb.patch

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# Remade when the content of the released sources or of a patch changes
$(E)/hash/sources.sha: $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/tb/*.sv) $(ECO_PATCHES) FORCE
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/sources.done: $(E)/hash/sources.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 -s --no-backup-if-mismatch < $(ECO_DIR)/rtl.patch
	cd $(ECO_SRC) && patch -p1 -s --no-backup-if-mismatch < $(ECO_DIR)/tb.patch
	touch $@

$(ECO_RTL): $(ECO_SRC)/sources.done ;

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: eco-sources eco-bench eco-run eco-metastability eco-metastability-gates eco-synth eco-patch eco-final eco-gds eco-own-checks \
        eco-picture

eco-sources: $(ECO_SRC)/sources.done

# The ECO's bench on its RTL, every run
eco-bench: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(JOBS) --out $(SIGNOFF_OUT)/eco-bench

# -----------------------------------------------------------------------------
# One bench run in the simulator
# -----------------------------------------------------------------------------

# make eco-run BENCH_RUN=NAME runs +test=NAME of the patched bench on the
# patched RTL as they stand, so an edit of the copies holds until the sources
# or patches change. The kit's sequential models give the clock gate and
# latch cells that the RTL instantiates.
BENCH_RUN     ?= saturation
ECO_BENCH     := $(addprefix $(ECO_SRC)/tb/,dpoa_tb_pkg.sv dpoa_metastability_pkg.sv dpoa_lane_checker.sv dpoa_tb.sv)
ECO_RUN_DIR   := $(E)/bench
SEQ_MODELS    := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

eco-run: $(ECO_SRC)/sources.done
	@mkdir -p $(ECO_RUN_DIR)
	@printf '%s\n' $(sort $(wildcard $(ROOT)/sim/macros/*.sv)) $(SEQ_MODELS) $(ECO_RTL) $(ECO_BENCH) \
	    > $(ECO_RUN_DIR)/$(BENCH_RUN).f
	cd $(ROOT) && $(call run_bench,$(ECO_RUN_DIR)/$(BENCH_RUN).f,dpoa_tb,1,+test=$(BENCH_RUN)) \
	    > $(ECO_RUN_DIR)/$(BENCH_RUN).log 2>&1; \
	    status=$$?; \
	    grep -h '^BENCH' $(ECO_RUN_DIR)/$(BENCH_RUN).log; \
	    test $$status -eq 0 && test "$$(tail -n 1 $(ECO_RUN_DIR)/$(BENCH_RUN).log)" = "BENCH PASS"

# Every run of the patched bench with late-resolving synchronizer stages
eco-metastability: $(ECO_SRC)/sources.done
	$(metastability_run) --design eco/design.json --model $(ECO_SRC)/tb/dpoa_metastability.sv \
	    --out $(E)/metastability --key eco-metastability $(METASTABILITY_ARGS)

# The same on the ECO's synthesized and final netlists
eco-metastability-gates: SIM_THREADS := 1
eco-metastability-gates: $(ECO_SRC)/sources.done
	$(metastability_gates_run) --design eco/design.json --model $(ECO_SRC)/tb/dpoa_metastability_cells.sv \
	    --netlist synth=build/dpoa_eco/synth/$(DESIGN_TOP).v --netlist final=build/dpoa_eco/final.v \
	    --out $(E)/metastability_gates --key eco-metastability-gates $(METASTABILITY_ARGS)

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------

ifndef ECO_SUB

# The layout targets of flow.mk, made again with the ECO's build folder. The
# held files come from the ECO stage below, and the zero-delay capture run
# takes the routed netlist, since the ECO has no stitched netlist of its own.
eco_sub  = $(MAKE) --no-print-directory ECO_SUB=1 BUILD=$(E) RTL_FILES="$(ECO_RTL)" \
           NETLIST_SIM_DIR=$(E)/netlist_sim
eco_make = $(eco_sub) -o $(E)/final.odb -o $(E)/cts.odb -o $(E)/scan_stitch.odb -o $(E)/synth/$(DESIGN_TOP).v \
           scan_inputs="--netlist $(E)/final.v --chains $(E)/scan_chains_ordered.json"

# Release 1.1's synthesis script on the patched RTL: the reference of the
# equivalence check, and the source of the registers that the ECO changes
$(E)/synth/$(DESIGN_TOP).v: $(ECO_SRC)/sources.done FORCE
	$(eco_sub) synth

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

# The logic that the ECO adds, synthesized on its own, and the edit list that
# joins its ports to the start database's registers, D nets and ports
$(E)/patch/dpoa_eco_patch.v: $(ECO_DIR)/dpoa_eco_patch.sv $(synth_inputs)
	mkdir -p $(@D)
	$(call run_synth_patch,dpoa_eco_patch,$<,$@.tmp) > $(@D)/synth.log 2>&1 || { tail -5 $(@D)/synth.log; exit 1; }
	mv $@.tmp $@

$(E)/patch/edits.tcl: $(E)/patch/dpoa_eco_patch.v $(ECO_DIR)/patch_points.json $(ROOT)/scripts/eco_stitch.py
	python3 $(ROOT)/scripts/eco_stitch.py --netlist $< --points $(ECO_DIR)/patch_points.json --out $@.tmp
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# $(call eco_stage,SCRIPT,INPUT,OUTPUT,ENVIRONMENT)
eco_stage = mkdir -p $(E)/logs $(E)/reports && \
            STAGE_IN=$(2) STAGE_OUT=$(3) REPORT_DIR=$(E)/reports SDC_FILE=$(SDC_FILE) BUILD_DIR=$(E) $(4) \
            $(call run_layout,$(FLOW_DIR)/$(1).tcl,$(E)/logs/$(1).log) > /dev/null || \
            { tail -5 $(E)/logs/$(1).log; exit 1; }

# The stamp holds the start database, so that a release 1.1 layout that
# changes in content reruns the ECO.
$(E)/hash/eco_patch.sha: $(B)/final.odb $(B)/final.spef $(E)/patch/edits.tcl $(FLOW_DIR)/eco_patch.tcl \
                         $(FLOW_DIR)/eco_edit.tcl $(corner_inputs) FORCE
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(E)/eco.odb: $(E)/hash/eco_patch.sha
	$(call eco_stage,eco_patch,$(B)/final.odb,$(E)/eco,START_SPEF=$(B)/final.spef ECO_EDITS=$(E)/patch/edits.tcl)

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
$(E)/scan_chains.json $(E)/scan_chains_ordered.json $(E)/reports/floorplan.rpt: $(E)/%: $(B)/%
	mkdir -p $(@D) && cp $< $@

# The layout, the files that the own scripts take from the start, and the
# patched sources and their synthesis, which sign-off reads beside the layout
eco_layout = $(E)/final.odb $(E)/scan_chains.json $(E)/scan_chains_ordered.json $(E)/reports/floorplan.rpt \
             $(ECO_SRC)/sources.done $(E)/synth/$(DESIGN_TOP).v

# GDS, hand-off views and the own scripts, through the targets of flow.mk
ECO_OWN_CHECKS := scan-sim capture-sim capture-sim-timed reset-sim targets check-chains check-views \
                  exceptions scan-enable-proof scan-enable-timing

eco-gds: $(eco_layout)
	$(eco_make) gds handoff route-image

# The cells that the ECO added, over the outline and the SRAMs
$(E)/$(DESIGN_TOP)_eco_cells.png: $(E)/final.def $(B)/final.def $(ROOT)/scripts/eco_picture.py
	python3 $(ROOT)/scripts/eco_picture.py --start $(B)/final.def --final $(E)/final.def --lef $(LEF_FILES) \
	    --macros $(MACRO_CELLS) --out $@

eco-picture: $(E)/$(DESIGN_TOP)_eco_cells.png

eco-own-checks: eco-gds eco-metastability
	$(eco_make) $(ECO_OWN_CHECKS)

endif
eco-synth: $(E)/synth/$(DESIGN_TOP).v
eco-patch: $(E)/patch/edits.tcl
eco-final: $(E)/final.odb
