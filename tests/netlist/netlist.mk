# -----------------------------------------------------------------------------
# netlist.mk
# Scan, capture and reset simulations of the netlists
# -----------------------------------------------------------------------------

NETLIST_SIM_DIR ?= $(ROOT)/build/netlist_sim
SIM_CPUS        ?= 4-7

# Simulator command lines with {list}, {top}, {seed} and the timing words
# left for run.py
netlist_simulator = taskset -c $(SIM_CPUS) $(call run_sim_netlist,{list},{top},{seed})
timed_simulator   = taskset -c $(SIM_CPUS) \
                    $(call run_sim_timed,{list},{top},{seed},{sdf},{delays},{scope},{violations},$(MACRO_CELLS))
netlist_run       = python3 $(ROOT)/tests/netlist/run.py --simulator '$(netlist_simulator)'
timed_run         = python3 $(ROOT)/tests/netlist/run.py --timed-simulator '$(timed_simulator)'

scan_inputs   = --netlist $(B)/scan_stitch.v --chains $(B)/scan_chains.json
routed_inputs = --netlist $(B)/final.v --chains $(B)/scan_chains_ordered.json

# -----------------------------------------------------------------------------
# Capture-mode delays of the routed block
# -----------------------------------------------------------------------------

# One timer session per corner. The slow corner is simulated with its late
# delays and the fast corner with its early ones.
TIMED_DIR   := $(NETLIST_SIM_DIR)/timed
timed_sdf    = $(TIMED_DIR)/slow.sdf $(TIMED_DIR)/fast.sdf
timed_inputs = $(routed_inputs) --sinks $(TIMED_DIR)/slow.sinks --liberty $(LIB_FILES) \
               --corner slow:max:$(TIMED_DIR)/slow.sdf --corner fast:min:$(TIMED_DIR)/fast.sdf

# The timer runs beside the simulations, so it takes half the flow's threads.
$(TIMED_DIR)/%.sdf: private THREADS := 4
$(TIMED_DIR)/%.sdf: $(B)/final.odb $(ROOT)/scripts/capture_sdf.tcl $(ROOT)/constraints/dpoa_capture.sdc \
                    $(ROOT)/constraints/dpoa_common.sdc $(FLOW_DIR)/settings.tcl
	mkdir -p $(@D)
	STAGE_IN=$(B)/final CORNER=$* SDF=$@.tmp SINKS=$(@D)/$*.sinks \
	    $(call run_layout,$(ROOT)/scripts/capture_sdf.tcl,$(@D)/$*_sdf.log) > /dev/null || \
	    { tail -3 $(@D)/$*_sdf.log; exit 1; }
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: scan-sim capture-sim capture-sdf capture-sim-timed capture-sim-timed-fault reset-sim netlist-sim-faults

# Flush and random patterns through every chain of the routed netlist, in
# the order that the chains took once the clock trees stood
scan-sim: $(B)/final.v $(B)/scan_chains_ordered.json
	$(netlist_run) --test shift $(routed_inputs) --out $(NETLIST_SIM_DIR)/shift

# Controller pulses and capture on the stitched netlist, zero delay
capture-sim: $(B)/scan_stitch.v $(B)/scan_chains.json
	$(netlist_run) --test capture $(scan_inputs) --out $(NETLIST_SIM_DIR)/capture

# The same sequence on the routed netlist, with the extracted delays at the
# slow and fast corners
capture-sdf: $(timed_sdf)

capture-sim-timed: $(B)/final.v $(B)/scan_chains_ordered.json $(timed_sdf)
	$(timed_run) --test timed $(timed_inputs) --out $(TIMED_DIR)

# The core switch without its first stage, which only the capture windows
# at that stage's setup edge catch
capture-sim-timed-fault: $(B)/final.v $(B)/scan_chains_ordered.json $(timed_sdf)
	$(timed_run) --test timed $(timed_inputs) --out $(TIMED_DIR) --fault switch-single-stage

# No unknown control output after the minimum resets, RTL and netlist
reset-sim: $(B)/synth/$(DESIGN_TOP).v
	$(netlist_run) --test reset --netlist $(B)/synth/$(DESIGN_TOP).v --out $(NETLIST_SIM_DIR)/reset

# Each bench on a spoiled copy of its inputs, where it must fail
netlist-sim-faults: $(B)/scan_stitch.v $(B)/scan_chains.json $(B)/final.v $(B)/scan_chains_ordered.json \
                    $(B)/synth/$(DESIGN_TOP).v
	$(netlist_run) --test shift $(routed_inputs) --out $(NETLIST_SIM_DIR)/shift --fault chain-skip
	$(netlist_run) --test shift $(routed_inputs) --out $(NETLIST_SIM_DIR)/shift --fault chain-length
	$(netlist_run) --test shift $(routed_inputs) --out $(NETLIST_SIM_DIR)/shift --fault chain-polarity
	$(netlist_run) --test capture $(scan_inputs) --out $(NETLIST_SIM_DIR)/capture --fault gate-on-scan-en
	$(netlist_run) --test capture $(scan_inputs) --out $(NETLIST_SIM_DIR)/capture --fault count-forced
	$(netlist_run) --test reset --netlist $(B)/synth/$(DESIGN_TOP).v --out $(NETLIST_SIM_DIR)/reset --fault ready-unknown
	$(netlist_run) --test reset --netlist $(B)/synth/$(DESIGN_TOP).v --out $(NETLIST_SIM_DIR)/reset --fault exchange-incomplete
	$(netlist_run) --test reset --netlist $(B)/synth/$(DESIGN_TOP).v --out $(NETLIST_SIM_DIR)/reset --fault crossing-exchange-incomplete
