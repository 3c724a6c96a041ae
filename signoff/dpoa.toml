# ----------------------------------------------------------------------------
# dpoa.toml
# Sign-off configuration of the DisplayPort OUT adapter
# ----------------------------------------------------------------------------

include = "signoff/dpoa.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/dpoa/synth/dpoa.v"
def   = "build/dpoa/final.def"
gds   = "build/dpoa/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dpoa_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpoa_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/dpoa_capture.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["*u_scan_latch*"]
reason = "each clock switch enables its scan leg through a latch that is transparent while scan_clk is low"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*", "scan_in*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

[[allow]]
what   = "unread_input"
names  = ["apb_addr[0]", "apb_addr[1]", "apb_prot"]
reason = "registers are word-aligned and the protection attributes are not used, as the interface document states"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_rst_sync.captured_n"]
modes  = ["func"]
reason = "asynchronous core reset, synchronized in the core domain"

[[crossing]]
scheme = "reset"
from   = ["lnk_rst_n"]
to     = ["u_lnk_rst_sync.captured_n"]
modes  = ["func"]
reason = "asynchronous link reset, synchronized in the link domain"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_apb_rst_sync.captured_n"]
modes  = ["func"]
reason = "asynchronous APB reset, synchronized in the pclk domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "lnk_rst_n", "apb_rst_n"]
modes  = ["shift", "capture"]
reason = "in the test modes the reset synchronizers are bypassed and the tester holds each reset pin steady while any clock pulses"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "the synchronizers' test bypass, held off by scan_mode at 0 in func; the search finds the raw pin through the mapped bypass gate, whose select the timing case analysis holds (the link's bypass maps to a NAND with scan_mode, which the case analysis blocks, so lnk_rst_n has no such path)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_crossing_buffer.rd_gray", "u_crossing_buffer.wr_gray"]
reason = "crossing-buffer pointers in Gray code, one bit changes per step. A clear can change several bits, but only while the receiving side masks its copy through the reset exchange, until the copy has settled"

[[crossing]]
scheme = "synchroniser"
from   = ["u_crossing_buffer.u_write_exchange.reset_state", "u_crossing_buffer.u_write_exchange.reset_echo", "u_crossing_buffer.u_read_exchange.reset_state", "u_crossing_buffer.u_read_exchange.reset_echo"]
reason = "reset state and echo of each end of the crossing buffer's reset exchange, levels of a four-phase handshake that each change only once the other level is seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.u_core_agent.u_exchange.reset_state", "u_registers.u_core_agent.u_exchange.peer_masked", "u_registers.u_core_channel.u_exchange.reset_state", "u_registers.u_core_channel.u_exchange.peer_masked", "u_registers.u_link_agent.u_exchange.reset_state", "u_registers.u_link_agent.u_exchange.peer_masked", "u_registers.u_link_channel.u_exchange.reset_state", "u_registers.u_link_channel.u_exchange.peer_masked"]
reason = "reset state and echo of each end of the register-file reset exchanges, levels of a four-phase handshake that each change only once the other level is seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.u_core_agent.config_acknowledge", "u_registers.u_core_agent.status_request", "u_registers.u_core_channel.config_request", "u_registers.u_core_channel.status_acknowledge", "u_registers.u_link_agent.config_acknowledge", "u_registers.u_link_agent.status_request", "u_registers.u_link_channel.config_request", "u_registers.u_link_channel.status_acknowledge"]
reason = "request and acknowledge toggles of the snapshot and status handshakes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.core_pulses", "u_registers.lnk_pulses"]
reason = "capture pulse counts, static while the controllers are armed"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.held_core", "u_registers.held_link"]
reason = "held snapshot words, loaded when the synchronized request toggle changes and stable until acknowledged"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_core_agent.status_words", "u_registers.u_link_agent.status_words", "u_registers.u_core_agent.status_events", "u_registers.u_link_agent.status_events"]
reason = "held status words and event flags, captured when the synchronized status toggle changes and stable until acknowledged"

# ----------------------------------------------------------------------------
# Registers clocked apart
# ----------------------------------------------------------------------------

# The registers that the West inputs reach in one stage, with their names as
# synthesis gives them
[[timing.offset]]
name   = ["u_ingress.skid_data*", "u_ingress.skid_tsync*", "u_ingress.skid_sop*", "u_ingress.skid_eop*", "u_ingress.skid_valid*", "u_ingress.skid_write_ptr*", "u_ingress.ready_q*"]
reason = "the West-port registers hang on a branch of the core tree of their own, padded to lead the registers' mean by about 50 ps at FF (about 80 ps at SS), so that the West inputs meet hold at FF without delay cells; the specification derives the lead in its section on the West-port branch"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Generated from the routed DEF, the stitch record and the routed netlist by
# make handoff, and committed by make update-views
[[rebuilt]]
committed = "views/dpoa_pins.txt"
built     = "build/dpoa/handoff/dpoa_pins.txt"

[[rebuilt]]
committed = "views/dpoa_scan_chains.txt"
built     = "build/dpoa/handoff/dpoa_scan_chains.txt"

# ----------------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------------

# Each command holds the layout stages with make -o, so that the copy of the
# build that sign-off plants a fault in reruns only the check. The held files
# are named by the copy's own path.

# Floorplan and scan check: one West pin moved from M4 to M3
[[fault]]
name    = "floorplan_pin_layer"
build   = "perl -0pi -e 's/(- ing_valid \\+ NET ing_valid .*?\\+ LAYER )M4/${1}M3/s' build/dpoa/scan_stitch.def"
command = "make -o \"$(pwd -P)/build/dpoa/scan_stitch.odb\" check-floorplan THREADS=2"
says    = "FAIL  pin sides and layers"
needs   = ["build/dpoa/scan_stitch.def", "build/dpoa/scan_chains.json"]

# Clock targets: a clock-path slew limit that the trees miss
[[fault]]
patch   = "tests/faults/clock_path_slew_limit.patch"
command = "make -o \"$(pwd -P)/build/dpoa/hash/final.sha\" targets THREADS=2"
says    = "pins over their limit"
needs   = ["build/dpoa/final.odb", "build/dpoa/final.spef"]

# Layout targets: the floorplan's utilization a point off
[[fault]]
name    = "layout_utilization"
build   = "sed -i 's/^utilization .*/utilization                       57.10 %/' build/dpoa/reports/floorplan.rpt"
command = "make -o \"$(pwd -P)/build/dpoa/hash/final.sha\" targets THREADS=2"
says    = "MISS"
needs   = ["build/dpoa/final.odb", "build/dpoa/final.spef"]

# Hold cell count: 600 repair buffers that drive register inputs renamed as
# hold cells in the routed DEF and its SPEF, which puts the count over the limit
[[fault]]
name    = "hold_cell_names"
build   = "python3 tests/faults/rename_hold_cells.py build/dpoa/final.def build/dpoa/final.spef --count 600"
command = "make -o \"$(pwd -P)/build/dpoa/hash/final.sha\" targets THREADS=2"
says    = "hold cells on the final layout, over the limit of 1109"
needs   = ["build/dpoa/final.odb", "build/dpoa/final.def", "build/dpoa/final.spef"]

# View check: the setup arc of one West input moved by 20 ps in the SS view
[[fault]]
name    = "view_setup_arc"
build   = "python3 tests/faults/shift_liberty_arc.py build/dpoa/handoff/dpoa_slow.lib --pin ing_valid --timing-type setup_rising --shift 20"
command = "make check-views THREADS=2"
says    = "differs from the block by"
needs   = ["build/dpoa/final.odb", "build/dpoa/final.spef", "build/dpoa/handoff/dpoa.lef"]

# Chain table: two flops of chain 3 swapped in the record of the chains as
# ordered after the tree, which the routed netlist then contradicts
[[fault]]
name    = "chain_record_order"
build   = '''python3 -c "import json; path = 'build/dpoa/scan_chains_ordered.json'; record = json.load(open(path)); flops = record['chains'][3]['flops']; flops[0], flops[1] = flops[1], flops[0]; json.dump(record, open(path, 'w'))"'''
command = "make -o \"$(pwd -P)/build/dpoa/cts.odb\" -o \"$(pwd -P)/build/dpoa/final.odb\" \"$(pwd -P)/build/dpoa/handoff/dpoa_scan_chains.txt\""
says    = "the netlist has"
needs   = ["build/dpoa/scan_chains_ordered.json", "build/dpoa/final.v"]

# Chain rules on the routed layout: two flops of chain 3 swapped in the
# record of the chains as ordered after the tree
[[fault]]
name    = "routed_chain_order"
build   = '''python3 -c "import json; path = 'build/dpoa/scan_chains_ordered.json'; record = json.load(open(path)); flops = record['chains'][3]['flops']; flops[5], flops[6] = flops[6], flops[5]; json.dump(record, open(path, 'w'))"'''
command = "make -o \"$(pwd -P)/build/dpoa/cts.odb\" -o \"$(pwd -P)/build/dpoa/final.odb\" check-chains"
says    = "chains [3] differ"
needs   = ["build/dpoa/scan_chains_ordered.json", "build/dpoa/final.def"]

# Shift exception proof: the false path on the scan cells' D inputs also
# names a synchronizer's first stage
[[fault]]
patch   = "tests/faults/scan_exception_extra_pin.patch"
command = "make -o \"$(pwd -P)/build/dpoa/final.odb\" scan-enable-proof THREADS=2"
says    = "is excepted, but its cell has no SE pin"
needs   = ["build/dpoa/final.odb"]

# scan_en timing: the rise timed against the shift edge of its own cycle
[[fault]]
patch   = "tests/faults/scan_enable_short_shift.patch"
command = "make -o \"$(pwd -P)/build/dpoa/final.odb\" scan-enable-timing THREADS=2"
says    = "classes miss their budget"
needs   = ["build/dpoa/final.odb", "build/dpoa/final.spef"]

# Handshake proof: release 1.1's count-based reset exchange in place of the
# four-phase one, bound to the check as release 1.1 connected it. The proof
# needs nothing built.
[[fault]]
patch   = "tests/faults/count_exchange.patch"
command = "make formal-handshake"
says    = "status_capture_requested: counterexample"
needs   = []

# Crossing-buffer exchange in the late-resolution runs. The ends echo at the
# mask, before the link's pointer is cleared, and the level identity fails.
[[fault]]
patch   = "tests/faults/crossing_echo_before_answer.patch"
command = "make metastability METASTABILITY_SEEDS=1 METASTABILITY_ARGS=\"--runs bypass_inside_capture\""
says    = "0 of 1 runs passed"
needs   = []

# The link clears its read pointer under a block's reads
# (read_clear_between_blocks)
[[fault]]
patch   = "tests/faults/crossing_clear_in_block.patch"
command = "make metastability METASTABILITY_SEEDS=1 METASTABILITY_ARGS=\"--runs resets\""
says    = "dpoa_crossing_buffer.sv:290"
needs   = []

# A pointer cleared at its own reset, while the other side still uses its
# copy (write_pointer_copy_current and read_pointer_copy_current)
[[fault]]
patch   = "tests/faults/crossing_write_clear_at_reset.patch"
command = "make metastability METASTABILITY_SEEDS=1 METASTABILITY_ARGS=\"--runs resets\""
says    = "dpoa_crossing_buffer.sv:317"
needs   = []

[[fault]]
patch   = "tests/faults/crossing_read_clear_at_reset.patch"
command = "make metastability METASTABILITY_SEEDS=1 METASTABILITY_ARGS=\"--runs resets\""
says    = "dpoa_crossing_buffer.sv:321"
needs   = []

# An echo that rises without the answer (echo_rises_when_answered)
[[fault]]
patch   = "tests/faults/exchange_echo_unanswered.patch"
command = "make metastability METASTABILITY_SEEDS=1 METASTABILITY_ARGS=\"--runs resets\""
says    = "dpoa_registers_exchange.sv:146"
needs   = []

# ----------------------------------------------------------------------------
# Faults of the netlist simulations
# ----------------------------------------------------------------------------

# Each netlist bench on a copy with one input spoiled. Where the bench reads
# a layout netlist, make -o holds the checkpoint that the netlist comes from,
# so that the copy reruns the bench alone.

# Scan shift: one flop of chain 3 left out of the chain
[[fault]]
name    = "scan_chain_skip"
build   = "python3 tests/faults/spoil_netlist.py chain-skip build/dpoa/final.v build/dpoa/scan_chains_ordered.json"
command = "make -o \"$(pwd -P)/build/dpoa/cts.odb\" -o \"$(pwd -P)/build/dpoa/final.odb\" scan-sim SIM_THREADS=2"
says    = "unloaded bits wrong"
needs   = ["build/dpoa/final.v", "build/dpoa/scan_chains_ordered.json"]

# Four-state reset: the APB ready flop without its reset, synthesized anew
[[fault]]
patch   = "tests/faults/reset_ready_unknown.patch"
command = "make reset-sim SIM_THREADS=2"
says    = "check failed: apb_ready"
needs   = ["build/dpoa/synth/dpoa.v"]

# Zero-delay capture: the core controller reads a count of two for every count
[[fault]]
name    = "capture_extra_pulses"
build   = "python3 tests/faults/spoil_netlist.py count-forced build/dpoa/scan_stitch.v"
command = "make -o \"$(pwd -P)/build/dpoa/scan_stitch.odb\" capture-sim SIM_THREADS=2"
says    = "rising edges, expected 1"
needs   = ["build/dpoa/scan_stitch.v", "build/dpoa/scan_chains.json"]

# Timed capture: the core switch's functional leg rises 560 ps late, so its
# pulses leave it as runts at both corners. The clock-tree checkpoint is held
# too, since a copy of a project over 3 GB lacks it and the chain record
# would otherwise be remade from the placement.
[[fault]]
name    = "timed_capture_runt"
build   = "make -o \"$(pwd -P)/build/dpoa/final.odb\" capture-sdf && python3 tests/faults/narrow_pulse.py build/dpoa/final.v build/netlist_sim/timed/slow.sdf build/netlist_sim/timed/fast.sdf"
command = "make -o \"$(pwd -P)/build/dpoa/final.odb\" -o \"$(pwd -P)/build/dpoa/cts.odb\" -o \"$(pwd -P)/build/dpoa/scan_stitch.odb\" capture-sim-timed SIM_THREADS=1"
says    = "ps, below"
needs   = ["build/dpoa/final.odb", "build/dpoa/final.spef", "build/dpoa/final.v", "build/dpoa/scan_chains_ordered.json"]
release = true
