# -----------------------------------------------------------------------------
# handshake.mk
# Formal check of the register-file handshake pair
# -----------------------------------------------------------------------------

HANDSHAKE_ROOT   := $(if $(ROOT),$(ROOT),$(CURDIR))
HANDSHAKE_SOURCE := $(HANDSHAKE_ROOT)/formal/handshake
HANDSHAKE_BUILD  := $(HANDSHAKE_ROOT)/build/formal/handshake
HANDSHAKE_LIMIT  := 600
HANDSHAKE_CPUS   ?= 3-4

# The proof and the covers run side by side, one solver process each. Every
# assertion must be proved and every cover reached. An undecided property, a
# cover not reached, a crash or a run over the limit fails the target.
.PHONY: formal-handshake
formal-handshake:
	@rm -rf $(HANDSHAKE_BUILD)
	@mkdir -p $(HANDSHAKE_BUILD)
	@echo "formal-handshake"
	@cd $(HANDSHAKE_SOURCE) && start=$$(date +%s); \
	taskset -c $(HANDSHAKE_CPUS) timeout $(HANDSHAKE_LIMIT) \
	    sby -j 2 --prefix $(HANDSHAKE_BUILD)/run handshake.sby prove cover > $(HANDSHAKE_BUILD)/sby.log 2>&1; \
	status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	python3 summary.py --source handshake_check.sv \
	    --prove $(HANDSHAKE_BUILD)/run_prove --cover $(HANDSHAKE_BUILD)/run_cover; \
	checked=$$?; \
	if [ $$status -eq 124 ]; then echo "  FAIL: over $(HANDSHAKE_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || [ $$checked -ne 0 ]; then echo "  FAIL after $$elapsed s, see $(HANDSHAKE_BUILD)/sby.log"; exit 1; fi; \
	echo "  pass in $$elapsed s"
