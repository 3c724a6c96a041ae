# ----------------------------------------------------------------------------
# dpoa_eco.toml
# Sign-off configuration of release 1.2, the functional ECO on the routed
# database of release 1.1
# ----------------------------------------------------------------------------

include = "signoff/dpoa_eco.limits.toml"
design  = "eco/design.json"
patience = 3

# The RTL and bench are release 1.1's with the patches of eco/ applied, in
# copies under the build folder (make eco-sources). The reference of the
# equivalence check is the patched RTL, synthesized with release 1.1's script.
[files]
synth = "build/dpoa_eco/synth/dpoa.v"
def   = "build/dpoa_eco/final.def"
gds   = "build/dpoa_eco/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/dpoa/final.def"
keep   = ["placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 1.2 is a functional ECO on the routed database of release 1.1, which chip integration already holds"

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
from   = ["core_rst_n", "lnk_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "the synchronizers' test bypass, held off by scan_mode at 0 in func; the search finds the raw pin through the mapped bypass gate, whose select the timing case analysis holds"

[[crossing]]
scheme = "synchroniser"
from   = ["u_crossing_buffer.rd_gray", "u_crossing_buffer.wr_gray"]
reason = "crossing-buffer pointers in Gray code, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_crossing_buffer.core_active", "u_crossing_buffer.link_active"]
reason = "reset state of each side of the crossing buffer, a level that changes only on reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.u_core_agent.u_hold.history[0]", "u_registers.u_hold.history[0]", "u_registers.u_link_agent.u_hold.history[0]"]
reason = "reset state of each end of the register-file handshakes, a level that changes only on reset"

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
# Hand-off views
# ----------------------------------------------------------------------------

# The pin and chain tables of the ECO layout equal release 1.1's, which are
# committed under views/.
[[rebuilt]]
committed = "views/dpoa_pins.txt"
built     = "build/dpoa_eco/handoff/dpoa_pins.txt"

[[rebuilt]]
committed = "views/dpoa_scan_chains.txt"
built     = "build/dpoa_eco/handoff/dpoa_scan_chains.txt"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

# The patch and its repair buffers
[[goal]]
figure = "cells_added"
max    = 400

# The start layout is frozen
[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Recorded only
[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Saturation run: the ring overflow counts of the patched RTL wrap again. The
# command holds the patched copy with make -o, so that the planted edit stays.
[[fault]]
name    = "overflow_count_wraps"
build   = '''sed -i "s/saturating_add(overflow_count\[stream\], 3'd1)/overflow_count[stream] + 16'd1/" build/dpoa_eco/src/rtl/dpoa_stream_buffer.sv && grep -q "overflow_count\[stream\] + 16'd1" build/dpoa_eco/src/rtl/dpoa_stream_buffer.sv'''
command = "make -o \"$(pwd -P)/build/dpoa_eco/src/sources.done\" eco-run BENCH_RUN=saturation SIM_THREADS=2"
says    = "overflow count after an event at the limit"
