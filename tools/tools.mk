# -----------------------------------------------------------------------------
# tools.mk
# How each flow step invokes its tool
# -----------------------------------------------------------------------------

ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

SYNTH_TOOL    := gatesyn
LAYOUT_TOOL   := laypnr
SIM_TOOL      := poppy
EQUIV_TOOL    := eqcheck

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Settings come from the environment that flow.mk exports.
run_synth      = $(SYNTH_TOOL) $(ROOT)/tools/synth.tcl
synth_inputs   = $(ROOT)/tools/synth.tcl

# $(call run_synth_patch,TOP,SOURCES,NETLIST): a small patch module for a
# functional ECO, flat and untimed, with the block's cells and the cells that
# the block's synthesis bars
patch_dont_use  = DFFHQx4 DFFLQx4 DHLx* DLLx* SDF* ICG* *xp* *x1p*
run_synth_patch = $(SYNTH_TOOL) --top $(1) $(foreach lib,$(filter-out %/fake%,$(LIB_FILES)),--lib $(lib)) \
                  $(foreach vt,$(SYNTH_VT),$(foreach cell,$(patch_dont_use),--dont-use '$(cell)_ASAP7_75t_$(vt_tag_$(vt))')) \
                  --threads $(THREADS) --same-polarity -o $(3) $(2)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# $(call run_layout,SCRIPT,LOG): one stage script, threads pinned
run_layout     = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log $(2) $(1)

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# $(call run_sim,FILELIST,TOP,SEED): compiles and runs in four states
run_sim        = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)

# $(call run_sim_netlist,FILELIST,TOP,SEED): gate level from X, cell timing off
SIM_THREADS   ?= 4
run_sim_netlist = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) -nospecify

# $(call run_bench,FILELIST,TOP,SEED,PLUSARGS): one testbench run on the RTL.
# The exit status tells nothing of the bench's verdict, which is in its output.
run_bench     = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) \
                --build-threads $(SIM_THREADS) $(4)

# $(call run_sim_timed,FILELIST,TOP,SEED,SDF,DELAYS,SCOPE,VIOLATIONS,MACROS):
# gate level with the cells' specify blocks and the SDF annotated at SCOPE,
# DELAYS min, typ or max. The SRAM models have no specify blocks and are
# timed at their pins. Timing checks take negative limits, leave every value
# as it is, and list each violation in VIOLATIONS: a header line, then one
# tab-separated row each, its time in ps first.
sim_comma     := ,
sim_space     := $(subst x, ,x)
run_sim_timed = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) \
                -sdf $(5):$(6)=$(4) -sdf_macro $(subst $(sim_space),$(sim_comma),$(strip $(8))) \
                +neg_tchk -tchk_report $(7)

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# $(call run_equiv,NETLIST,FOLDER): netlist against the RTL, scan shift off
run_equiv      = python3 $(ROOT)/tools/equiv.py --netlist $(1) --folder $(2) \
                 --top $(DESIGN_TOP) --stages $(BUILD)/synth/stages \
                 --libs "$(equiv_libs)" --rtl "$(RTL_FILES)" --threads $(THREADS) \
                 --clocks "$(CLOCK_PORTS)" --resets "$(RESET_PORTS)"
equiv_inputs   = $(ROOT)/tools/equiv.py

endif
