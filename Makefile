# -----------------------------------------------------------------------------
# Makefile
# Build, check and sign off the DisplayPort OUT adapter
# -----------------------------------------------------------------------------

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
JOBS  ?= 8

include $(ROOT)/flow/flow.mk
include $(ROOT)/formal/model.mk
include $(ROOT)/formal/handshake.mk
include $(ROOT)/tests/netlist/netlist.mk
include $(ROOT)/flow/eco.mk

SIGNOFF_CONFIG := signoff/dpoa.toml
SIGNOFF_OUT    := $(ROOT)/build/signoff

.DEFAULT_GOAL := all

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

.PHONY: bench test-model clocking clocking-faults metastability metastability-gates

# Testbench on the RTL, every run
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(JOBS) --out $(SIGNOFF_OUT)/bench

# Reference model against its own worked figures
test-model:
	python3 -m unittest discover -s model -p 'test_*.py'

# Clock controllers and reset synchronizers, all seeds. FAULT names a patch in
# tests/cases/clocking, which some run must then catch.
clocking:
	BUILD=$(ROOT)/build tests/clocking/run.sh '$(call run_sim,{list},{top},{seed})' $(FAULT)

# Every planted clocking fault
clocking-faults:
	for patch in tests/cases/clocking/*.patch; do \
	    $(MAKE) --no-print-directory clocking FAULT=$$(basename $$patch .patch) || exit 1; \
	done

# Every bench run with synchronizer first stages that resolve late. The
# sign-off command's bench may not bind into the design, so these run beside
# it, over the seeds below. A run that fails must stand in signoff/pending
# as metastability/RUN/seedN. METASTABILITY_ARGS adds plusargs. The kit's
# sequential models give the clock gate and latch cells that the RTL
# instantiates.
SEQ_MODELS          := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
METASTABILITY_SEEDS ?= 1 2 3 4 5 6 7 8
METASTABILITY_ARGS  ?=
metastability_run   = python3 $(ROOT)/tests/metastability/run.py \
                      --models "$(sort $(wildcard $(ROOT)/sim/macros/*.sv)) $(SEQ_MODELS)" \
                      --simulator '$(call run_bench,{list},{top},1,{plusargs})' \
                      --seeds "$(METASTABILITY_SEEDS)" --pending $(ROOT)/signoff/pending

# The sign-off bench's runs and the run of resets wholly inside capture,
# which that list has no room for
metastability:
	$(metastability_run) --design design.json --model tb/dpoa_metastability.sv --add-runs bypass_inside_capture \
	    --out $(ROOT)/build/metastability --key metastability $(METASTABILITY_ARGS)

# The same runs on the synthesized and the final netlist, with the model
# bound into the kit's flop cells. Runs go four at a time on one thread each.
METASTABILITY_JOBS ?= 4
metastability_gates_run = taskset -c $(SIM_CPUS) python3 $(ROOT)/tests/metastability/gates.py \
                          --cells $(PLATFORM_DIR)/verilog/stdcell --jobs $(METASTABILITY_JOBS) \
                          --simulator '$(call run_sim_netlist,{list},{top},1) {plusargs}' \
                          --pending $(ROOT)/signoff/pending

metastability-gates: SIM_THREADS := 1
metastability-gates:
	$(metastability_gates_run) --design design.json --model tb/dpoa_metastability_cells.sv \
	    --netlist synth=build/dpoa/synth/$(DESIGN_TOP).v --netlist final=build/dpoa/final.v \
	    --out $(ROOT)/build/metastability_gates --key metastability-gates $(METASTABILITY_ARGS)

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

.PHONY: ci ci-function ci-early

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(SIGNOFF_OUT)/ci-function

# Constraints and taps on the placed design, in every mode and corner
ci-early: $(B)/scan_stitch.def
	signoff run $(SIGNOFF_CONFIG) --early $(B)/scan_stitch.def -j $(JOBS) --out $(SIGNOFF_OUT)/ci-early

ci: test-model clocking clocking-faults metastability ci-function ci-place equiv ci-early

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

.PHONY: signoff own-checks

# The project's own scripts beside the sign-off command
OWN_CHECKS := scan-sim capture-sim capture-sim-timed reset-sim \
              targets check-floorplan check-chains check-views \
              exceptions scan-enable-proof scan-enable-timing \
              metastability \
              formal-handshake

own-checks: $(OWN_CHECKS)

# A clean rebuild of the layout to GDS and hand-off views, the sign-off
# command, then the own scripts, which run whatever the verdict. The verdict
# is kept in a file, because a recipe line that names make is run even by
# make -n, and the sign-off command must not be.
signoff:
	rm -rf $(B) $(NETLIST_SIM_DIR)
	$(MAKE) gds handoff
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --out $(SIGNOFF_OUT)/dpoa || touch $(B)/signoff.failed
	$(MAKE) own-checks
	test ! -e $(B)/signoff.failed

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

.PHONY: picture

# The README's picture is the placed layout, reduced to 400 pixels
picture: $(B)/$(DESIGN_TOP)_placed.png
	convert $< -resize 400x400 -colors 64 runs/layout.png

# -----------------------------------------------------------------------------
# Everything
# -----------------------------------------------------------------------------

.PHONY: all clean

all: test-model clocking bench place place-image handoff route-image targets

clean:
	rm -rf $(B) $(E) $(SIGNOFF_OUT) $(ROOT)/build/clocking $(ROOT)/build/formal $(NETLIST_SIM_DIR) \
	    $(ROOT)/build/metastability $(ROOT)/build/metastability_gates
