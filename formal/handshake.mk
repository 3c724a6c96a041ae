# -----------------------------------------------------------------------------
# handshake.mk
# Formal check of the register-file handshake pair
# -----------------------------------------------------------------------------

HANDSHAKE_ROOT   := $(if $(ROOT),$(ROOT),$(CURDIR))
HANDSHAKE_SOURCE := $(HANDSHAKE_ROOT)/formal/handshake
HANDSHAKE_BUILD  := $(HANDSHAKE_ROOT)/build/formal/handshake
HANDSHAKE_LIMIT  := 600
HANDSHAKE_CPUS   ?= 3-4

# The safety assertions in one proof, each bound in a proof of its own, since
# the counters of several bounds together slow the solver down, and the covers.
# The longest tasks come first, as they run two at a time.
HANDSHAKE_PROOFS := snapshot_taken safety status_taken status_flows exchange apb_seen agent_seen snapshot_sent
HANDSHAKE_TASKS  := snapshot_taken safety status_taken status_flows cover exchange apb_seen agent_seen snapshot_sent

# Every assertion must be proved and every cover reached. An undecided
# property, a cover not reached, a crash or a run over the limit fails the
# target.
.PHONY: formal-handshake
formal-handshake:
	@rm -rf $(HANDSHAKE_BUILD)
	@mkdir -p $(HANDSHAKE_BUILD)
	@echo "formal-handshake"
	@cd $(HANDSHAKE_SOURCE) && start=$$(date +%s); \
	taskset -c $(HANDSHAKE_CPUS) timeout $(HANDSHAKE_LIMIT) \
	    sby -j 2 --prefix $(HANDSHAKE_BUILD)/run handshake.sby $(HANDSHAKE_TASKS) > $(HANDSHAKE_BUILD)/sby.log 2>&1; \
	status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	python3 summary.py --source handshake_check.sv \
	    $(foreach proof,$(HANDSHAKE_PROOFS),--prove $(HANDSHAKE_BUILD)/run_$(proof)) \
	    --cover $(HANDSHAKE_BUILD)/run_cover; \
	checked=$$?; \
	if [ $$status -eq 124 ]; then echo "  FAIL: over $(HANDSHAKE_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || [ $$checked -ne 0 ]; then echo "  FAIL after $$elapsed s, see $(HANDSHAKE_BUILD)/sby.log"; exit 1; fi; \
	echo "  pass in $$elapsed s"

# Shortest counterexample of one assertion by bounded model checking, with
# the listed signals by step. PROPERTY names an assertion of the check,
# SIGNALS paths below its top (u_pair.u_agent.status_busy=busy, say), and
# PARAMETERS overrides of the check's parameters (-G POWER_UP_EDGES=34, say)
# and DEPTH the number of steps searched.
DEPTH ?= 200
HANDSHAKE_SIGNALS ?= agent_clk pclk agent_rst_n apb_rst_n agent_sees_reset channel_sees_reset \
                     agent_sends channel_captures agent_busy status_flight flow_wait window

.PHONY: formal-handshake-trace
formal-handshake-trace:
	@test -n "$(PROPERTY)" || { echo "PROPERTY must name an assertion of handshake_check.sv"; exit 1; }
	@mkdir -p $(HANDSHAKE_BUILD)
	@cd $(HANDSHAKE_SOURCE) && sed -e 's/PROPERTY/$(PROPERTY)/' -e 's/--top handshake_check$$/--top handshake_check $(PARAMETERS)/' \
	    -e 's/^trace: depth .*/trace: depth $(DEPTH)/' handshake.sby | \
	    taskset -c $(HANDSHAKE_CPUS) timeout $(HANDSHAKE_LIMIT) \
	    sby -f -d $(HANDSHAKE_BUILD)/trace_$(PROPERTY) -T trace > $(HANDSHAKE_BUILD)/trace_$(PROPERTY).log 2>&1; \
	if [ -f $(HANDSHAKE_BUILD)/trace_$(PROPERTY)/engine_0/trace.vcd ]; then \
	    grep -m 1 'failed assertion' $(HANDSHAKE_BUILD)/trace_$(PROPERTY).log | sed -e 's/.*summary: *//'; \
	    python3 trace_table.py $(HANDSHAKE_BUILD)/trace_$(PROPERTY)/engine_0/trace.vcd $(SIGNALS) $(if $(SIGNALS),,$(HANDSHAKE_SIGNALS)); \
	else \
	    tail -n 2 $(HANDSHAKE_BUILD)/trace_$(PROPERTY).log; \
	fi
