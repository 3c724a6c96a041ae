# ----------------------------------------------------------------------------
# dpoa_flow.sdc
# Synthesis and layout constraints, all modes at once
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] dpoa_common.sdc]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1176  [get_ports core_clk]
create_clock -name lnk_clk  -period 1600  [get_ports lnk_clk]
create_clock -name pclk     -period 10000 [get_ports pclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -setup 50  [get_clocks lnk_clk]
set_clock_uncertainty -setup 300 [get_clocks {pclk scan_clk}]
set_clock_uncertainty -hold  10  [get_clocks {core_clk lnk_clk pclk scan_clk}]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# scan_mode and scan_en stay free, so every register sees its functional clock
# and scan_clk, and shift paths get hold repair. The switches put exactly one
# of the two on a tree, so scan_clk is never timed against a functional clock.
set_clock_groups -logically_exclusive -group [get_clocks {core_clk lnk_clk pclk}] -group [get_clocks scan_clk]

# The switches' scan-leg latches are transparent while scan_clk is low, and
# scan_mode and scan_en change only while scan_clk is parked low. Their paths
# into the latches are cut, since the timer would check them against the
# opening edge, half a scan_clk period after the pins' 4.5 ns budget.
set_false_path -from [get_ports {scan_mode scan_en}] -to [list $core_scan_request $lnk_scan_request $pclk_scan_request]

# scan_mode is a constant in every mode, held by each mode's case analysis.
# Left free here, it gates scan_clk at the switch output gates, where the
# inferred gating check asks it to hold until the falling scan_clk edge and
# hold repair cannot meet that, so its hold checks are cut.
set_false_path -hold -from [get_ports scan_mode]

# On scan_clk a scan cell's D input is captured only in capture mode, and
# there only in the pclk domain, whose registers see the same tree below the
# switch as on pclk. Its hold checks on scan_clk are cut, so that hold repair
# pads no path that only shift would time, where SE selects SI.
if {[llength $scan_data_inputs] > 0} {
  set_false_path -hold -from [get_clocks scan_clk] -to $scan_data_inputs
}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The functional clocks are asynchronous. Every path between them ends at a
# synchronizer or at data that one qualifies, so it is bounded to one core_clk
# period and has no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {lnk_clk pclk}]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks lnk_clk]  -to [get_clocks {core_clk pclk}]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk]     -to [get_clocks {core_clk lnk_clk}]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {lnk_clk pclk}]
set_false_path -hold -from [get_clocks lnk_clk]  -to [get_clocks {core_clk pclk}]
set_false_path -hold -from [get_clocks pclk]     -to [get_clocks {core_clk lnk_clk}]

# Raw resets are asynchronous in func and capture. They are bounded like the
# crossings, through the test bypass too, with no removal check.
set_max_delay 1176 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# West, router ingress
# The 25 ps insertion window is charged to these ports, so -25 and 495 ps
# stand for the specified 0 and 470 ps.
set core_outside [at_mean_arrival core_clk]
set_input_delay  {*}$core_outside -min -25 $west_inputs
set_input_delay  {*}$core_outside -max 495 $west_inputs
set_output_delay {*}$core_outside -min -25 $west_outputs
set_output_delay {*}$core_outside -max 495 $west_outputs

# East, PHY lanes, against the lnk_clk pin
set_output_delay -clock lnk_clk -min 0   $east_outputs
set_output_delay -clock lnk_clk -max 800 $east_outputs

# North, APB, interrupt and pulse counts
set pclk_outside [at_mean_arrival pclk]
set pclk_inputs  [concat $north_inputs [get_ports {scan_core_pulses[*] scan_lnk_pulses[*]}]]
set_input_delay  {*}$pclk_outside -min 0    $pclk_inputs
set_input_delay  {*}$pclk_outside -max 4500 $pclk_inputs
set_output_delay {*}$pclk_outside -min 0    $north_outputs
set_output_delay {*}$pclk_outside -max 4500 $north_outputs

# Scan chain ends and the mode pins, on scan_clk
set scan_outside [at_mean_arrival scan_clk]
set scan_inputs  [get_ports {scan_in[*] scan_mode scan_en}]
set_input_delay  {*}$scan_outside -min 0    $scan_inputs
set_input_delay  {*}$scan_outside -max 4500 $scan_inputs
set_output_delay {*}$scan_outside -min 0    $test_outputs
set_output_delay {*}$scan_outside -max 4500 $test_outputs
