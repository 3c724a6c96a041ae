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
