# -----------------------------------------------------------------------------
# model.mk
# Model checking of the replay scheduler protocol
# -----------------------------------------------------------------------------

MODEL_ROOT    := $(if $(ROOT),$(ROOT),$(CURDIR))
MODEL_SOURCE  := $(MODEL_ROOT)/formal
MODEL_BUILD   := $(MODEL_ROOT)/build/formal
MODEL_LIMIT   := 300
MODEL_THREADS := 2

RUMUR        ?= rumur
MODEL_CC     ?= cc
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

MODELS := sched_messages sched_pipeline

# -----------------------------------------------------------------------------
# Fault runs
# -----------------------------------------------------------------------------

# Each run edits one line of a model and must end in the named failure.  The
# first four turn a design choice back to the faulty rule.  The others break
# the modelled hardware to show that each remaining check can fail.

FAULTS := frame_parity stale_descriptor room_without_arrival reuse_granted \
          grant_without_room alloc_granted copy_wrong_slot grant_without_valid \
          lose_slot_write slow_grant stuck_write_buffer

frame_parity.model  := sched_messages
frame_parity.edit   := s/^  FRAME_BITS     : 2;/  FRAME_BITS     : 1;/
frame_parity.expect := invariant "late SDP is due" failed

stale_descriptor.model  := sched_messages
stale_descriptor.edit   := s/^  FORWARD_WRITES : true;/  FORWARD_WRITES : false;/
stale_descriptor.expect := descriptor differs from the last write to the front bank

room_without_arrival.model  := sched_pipeline
room_without_arrival.edit   := s/ | take\[x\] | remove\[x\]) & !arrive\[x\];/ | take[x] | remove[x]);/
room_without_arrival.expect := invariant "one SDP of a stream between grant and take" failed

reuse_granted.model  := sched_pipeline
reuse_granted.edit   := s/^  EXCLUDE_GRANTED  : true;/  EXCLUDE_GRANTED  : false;/
reuse_granted.expect := entry overwritten while its payload copy is pending

grant_without_room.model  := sched_messages
grant_without_room.edit   := s/held(entry\[e\].stream) & room\[entry\[e\].stream\]/held(entry[e].stream)/
grant_without_room.expect := GRANT without room in the fire slot

alloc_granted.model  := sched_messages
alloc_granted.edit   := s/if !found & entry\[e\].state = FREE then/if !found \& entry[e].state != QUEUED then/
alloc_granted.expect := ALLOC to an entry that is not free

# One entry keeps the liveness proof short
stuck_write_buffer.model  := sched_messages
stuck_write_buffer.edit   := s/^  ENTRIES      : 3;/  ENTRIES      : 1;/;/rule "write buffer drain"/{n;s/buffer_count > 0/false/}
stuck_write_buffer.expect := liveness property "queue and write buffer drain" violated

copy_wrong_slot.model  := sched_pipeline
copy_wrong_slot.edit   := s/arrive\[entry\[granted.index\].stream\] := true;/arrive[0] := true;/
copy_wrong_slot.expect := invariant "no SDP lost or duplicated" failed

grant_without_valid.model  := sched_pipeline
grant_without_valid.edit   := s/if !grant & entry\[e\].valid & due\[e\] then/if !grant \& due[e] then/
grant_without_valid.expect := entry granted before it is due

lose_slot_write.model  := sched_pipeline
lose_slot_write.edit   := s/fire_slot\[x\].used := keep\[x\] | arrive\[x\];/fire_slot[x].used := keep[x];/
lose_slot_write.expect := invariant "no SDP lost or duplicated" failed

slow_grant.model  := sched_pipeline
slow_grant.edit   := s/^  WAIT_LIMIT   : 2;/  WAIT_LIMIT   : 1;/
slow_grant.expect := due SDP of a held stream not granted

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

.SECONDEXPANSION:

$(MODEL_BUILD)/%.m: $(MODEL_SOURCE)/%.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/fault_%.m: $(MODEL_SOURCE)/$$($$*.model).m
	@mkdir -p $(@D)
	sed -e '$($*.edit)' $< > $@
	@if cmp -s $< $@; then echo "fault $*: edit matched nothing"; rm -f $@; exit 1; fi

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

.SECONDARY: $(foreach name,$(MODELS) $(FAULTS:%=fault_%),$(addprefix $(MODEL_BUILD)/$(name),.m .c .bin))

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# A run that times out, crashes or prints no summary fails.  The last line of
# each log gives the states, rules and seconds from the verifier.

.PHONY: model
.NOTPARALLEL: model
model: $(MODELS:%=model-%) $(FAULTS:%=fault-%)

model-%: $(MODEL_BUILD)/%.bin
	@echo "model $*"
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then \
	  echo "  FAIL: over $(MODEL_LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -A 3 'error trace for' $(MODEL_BUILD)/$*.log; \
	  echo "  FAIL: see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "  pass in $$elapsed s, $$(tail -n 1 $(MODEL_BUILD)/$*.log | sed -e 's/^[[:space:]]*//')"

fault-%: $(MODEL_BUILD)/fault_%.bin
	@echo "fault $*"
	@timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/fault_$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "  FAIL: over $(MODEL_LIMIT) s"; exit 1; \
	elif [ $$status -eq 0 ] || ! grep -qF '$($*.expect)' $(MODEL_BUILD)/fault_$*.log; then \
	  echo "  FAIL: expected \"$($*.expect)\", see $(MODEL_BUILD)/fault_$*.log"; exit 1; \
	fi; \
	echo '  seen: $($*.expect)'
