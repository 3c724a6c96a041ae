# -----------------------------------------------------------------------------
# netlist.mk
# Scan, capture and reset simulations of the netlists
# -----------------------------------------------------------------------------

NETLIST_SIM_DIR := $(ROOT)/build/netlist_sim
SIM_CPUS        ?= 4-7

# Simulator command line with {list}, {top} and {seed} left for run.py
netlist_simulator = taskset -c $(SIM_CPUS) $(call run_sim_netlist,{list},{top},{seed})
netlist_run       = python3 $(ROOT)/tests/netlist/run.py --simulator '$(netlist_simulator)'

scan_inputs = --netlist $(B)/scan_stitch.v --chains $(B)/scan_chains.json

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: scan-sim capture-sim reset-sim netlist-sim-faults

# Flush and random patterns through every chain of the stitched netlist
scan-sim: $(B)/scan_stitch.v $(B)/scan_chains.json
	$(netlist_run) --test shift $(scan_inputs) --out $(NETLIST_SIM_DIR)/shift

# Controller pulses and capture on the stitched netlist
capture-sim: $(B)/scan_stitch.v $(B)/scan_chains.json
	$(netlist_run) --test capture $(scan_inputs) --out $(NETLIST_SIM_DIR)/capture

# No unknown control output after the minimum resets, RTL and netlist
reset-sim: $(B)/synth/$(DESIGN_TOP).v
	$(netlist_run) --test reset --netlist $(B)/synth/$(DESIGN_TOP).v --out $(NETLIST_SIM_DIR)/reset

# Each bench on a spoiled copy of its inputs, where it must fail
netlist-sim-faults: $(B)/scan_stitch.v $(B)/scan_chains.json $(B)/synth/$(DESIGN_TOP).v
	$(netlist_run) --test shift $(scan_inputs) --out $(NETLIST_SIM_DIR)/shift --fault chain-skip
	$(netlist_run) --test shift $(scan_inputs) --out $(NETLIST_SIM_DIR)/shift --fault chain-length
	$(netlist_run) --test shift $(scan_inputs) --out $(NETLIST_SIM_DIR)/shift --fault chain-polarity
	$(netlist_run) --test capture $(scan_inputs) --out $(NETLIST_SIM_DIR)/capture --fault gate-on-scan-en
	$(netlist_run) --test reset --netlist $(B)/synth/$(DESIGN_TOP).v --out $(NETLIST_SIM_DIR)/reset --fault ready-unknown
