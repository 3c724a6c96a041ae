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

.PHONY: eco-sources eco-bench eco-run eco-synth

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
ECO_BENCH     := $(addprefix $(ECO_SRC)/tb/,dpoa_tb_pkg.sv dpoa_lane_checker.sv dpoa_tb.sv)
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

endif
eco-synth: $(E)/synth/$(DESIGN_TOP).v
