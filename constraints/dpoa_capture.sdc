# ----------------------------------------------------------------------------
# dpoa_capture.sdc
# At-speed capture mode constraints
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] dpoa_common.sdc]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1176  [get_ports core_clk]
create_clock -name lnk_clk  -period 1600  [get_ports lnk_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -setup 50  [get_clocks lnk_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks {core_clk lnk_clk scan_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Capture: scan_mode is high and scan_en low
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# pclk reaches only the pclk mux, whose functional leg is closed below, so it
# is held at 0 and its few select registers are not timed in this mode.
set_case_analysis 0 [get_ports pclk]

# The controllers have handed the core and link trees to their functional
# legs, which pass the capture pulses. Their scan legs are closed, so
# scan_clk reaches no core or link register.
set_case_analysis 0 $core_scan_select
set_case_analysis 0 $lnk_scan_select

# The pclk tree stays on scan_clk under scan_mode. The scan-leg request comes
# from registers on the held pclk, so it is held as well.
set_case_analysis 0 $pclk_func_select
set_case_analysis 1 $pclk_scan_select
set_case_analysis 1 $pclk_scan_request

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Crossings are not timed as synchronous paths in capture. They keep the
# functional bound of one core_clk period, with no hold check, because they
# end at the same synchronizers as in func.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {lnk_clk scan_clk}]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks lnk_clk]  -to [get_clocks {core_clk scan_clk}]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {core_clk lnk_clk}]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {lnk_clk scan_clk}]
set_false_path -hold -from [get_clocks lnk_clk]  -to [get_clocks {core_clk scan_clk}]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {core_clk lnk_clk}]

# The tester holds each domain reset through the synchronizer bypass. The
# ports stay asynchronous to the capture pulses and are bounded as in func.
set_max_delay 1176 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# West, router ingress, as in func
set core_outside [at_mean_arrival core_clk]
set_input_delay  {*}$core_outside -min -25 $west_inputs
set_input_delay  {*}$core_outside -max 495 $west_inputs
set_output_delay {*}$core_outside -min -25 $west_outputs
set_output_delay {*}$core_outside -max 495 $west_outputs

# East, PHY lanes, against the lnk_clk pin
set_output_delay -clock lnk_clk -min 0   $east_outputs
set_output_delay -clock lnk_clk -max 800 $east_outputs

# North, on the pclk tree, which runs on scan_clk
set scan_outside [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_outside -min 0    [concat $north_inputs $test_inputs]
set_input_delay  {*}$scan_outside -max 4500 [concat $north_inputs $test_inputs]
set_output_delay {*}$scan_outside -min 0    [concat $north_outputs $test_outputs]
set_output_delay {*}$scan_outside -max 4500 [concat $north_outputs $test_outputs]
