# ----------------------------------------------------------------------------
# dpoa_eco.limits.toml
# Sign-off limits of the adapter after its functional ECO
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000              # ceiling, twice the planned 50,000 cells

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis, estimates
[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram7_256x32 = 0.8, fakeregfile_128x64 = 1.2 }

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[timing]
max_delay_ns = 1.176        # crossings and asynchronous inputs, one core_clk period

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func", "capture"]
period_ns      = 1.176
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["lnk_clk"]
modes          = ["func", "capture"]
period_ns      = 1.600
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# West, router ingress and time-sync count
[[timing.port]]
name      = ["ing_*"]
modes     = ["func", "capture"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# East, PHY lanes
# The PHY captures on its own lnk_clk, so the budget counts from the clock pin.
[[timing.port]]
name      = ["phy_*"]
modes     = ["func", "capture"]
output_ns = [0.0, 0.800]
against   = "pin"

# North, APB, interrupt and test pins
[[timing.port]]
name      = ["apb_*", "irq", "scan_*"]
modes     = ["func", "shift", "capture"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Every other port during shift, on scan_clk
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Drive and load
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

# One 128-bit ingress beat per core_clk cycle
[[goal]]
figure = "bench_ingress_gbps"
min    = 108.8

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Fixed at RTL freeze: 171.936 x 179.280 um at 56% utilization, never grows
[[goal]]
figure = "die_area_um2"
max    = 30825
