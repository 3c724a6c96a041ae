# ----------------------------------------------------------------------------
# dpoa_func.sdc
# Functional mode constraints
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] dpoa_common.sdc]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1176  [get_ports core_clk]
create_clock -name lnk_clk  -period 1600  [get_ports lnk_clk]
create_clock -name pclk     -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -setup 50  [get_clocks lnk_clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold  10  [get_clocks {core_clk lnk_clk pclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan_mode and scan_en are low
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk is parked low outside the test modes
set_case_analysis 0 [get_ports scan_clk]

# Scan legs of the three switches are closed. The constants on scan_mode do
# not pass the select latches, so their outputs are held here. The functional
# legs are left to their own registers, because the timer passes no rising
# edge through a clock gate whose enable is held at 1.
set_case_analysis 0 $core_scan_select
set_case_analysis 0 $lnk_scan_select
set_case_analysis 0 $pclk_scan_select

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The three clocks are asynchronous. Every path between them ends at a
# synchronizer or at data that one qualifies, so it is bounded to one core_clk
# period and has no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {lnk_clk pclk}]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks lnk_clk]  -to [get_clocks {core_clk pclk}]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk]     -to [get_clocks {core_clk lnk_clk}]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {lnk_clk pclk}]
set_false_path -hold -from [get_clocks lnk_clk]  -to [get_clocks {core_clk pclk}]
set_false_path -hold -from [get_clocks pclk]     -to [get_clocks {core_clk lnk_clk}]

# Raw resets are asynchronous and in func reach only the capture stages of
# the reset synchronizers. The timer also follows them through each
# synchronizer's test bypass, which scan_mode holds off, into the domain's
# registers, so the bound covers those paths too. They are bounded like the
# crossings, with no removal check.
set_max_delay 1176 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# West, router ingress
# The router's registers are balanced to the mean core_clk arrival. The 25 ps
# insertion window is charged to these ports, so -25 and 495 ps stand for the
# specified 0 and 470 ps.
set core_outside [at_mean_arrival core_clk]
set_input_delay  {*}$core_outside -min -25 $west_inputs
set_input_delay  {*}$core_outside -max 495 $west_inputs
set_output_delay {*}$core_outside -min -25 $west_outputs
set_output_delay {*}$core_outside -max 495 $west_outputs

# East, PHY lanes, against the lnk_clk pin
set_output_delay -clock lnk_clk -min 0   $east_outputs
set_output_delay -clock lnk_clk -max 800 $east_outputs

# North, APB, interrupt and test pins
set pclk_outside [at_mean_arrival pclk]
set_input_delay  {*}$pclk_outside -min 0    [concat $north_inputs $test_inputs]
set_input_delay  {*}$pclk_outside -max 4500 [concat $north_inputs $test_inputs]
set_output_delay {*}$pclk_outside -min 0    [concat $north_outputs $test_outputs]
set_output_delay {*}$pclk_outside -max 4500 [concat $north_outputs $test_outputs]
