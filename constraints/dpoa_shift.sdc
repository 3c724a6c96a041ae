# ----------------------------------------------------------------------------
# dpoa_shift.sdc
# Scan shift mode constraints
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] dpoa_common.sdc]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: scan_mode and scan_en are high
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks reach only the switches, whose functional legs are
# closed below, so they are held at 0 and the switches' own select registers
# are not timed in this mode.
set_case_analysis 0 [get_ports core_clk]
set_case_analysis 0 [get_ports lnk_clk]
set_case_analysis 0 [get_ports pclk]

# Every tree runs on scan_clk through its switch's scan leg
set_case_analysis 0 $core_func_select
set_case_analysis 1 $core_scan_select
set_case_analysis 0 $lnk_func_select
set_case_analysis 1 $lnk_scan_select
set_case_analysis 0 $pclk_func_select
set_case_analysis 1 $pclk_scan_select

# The scan-leg requests come from the switches' registers, which stand still
# on the held functional clocks, so the latches' inputs are held too.
set_case_analysis 1 $core_scan_request
set_case_analysis 1 $lnk_scan_request
set_case_analysis 1 $pclk_scan_request

# ----------------------------------------------------------------------------
# Scan cells
# ----------------------------------------------------------------------------

# scan_en holds SE of every scan cell at 1, so each one captures SI and never
# D. The timer does not apply the cells' SE conditions to their checks, so
# the D checks are cut here. scripts/scan_enable_proof.tcl reads this mode's
# session and shows that the pins named are exactly the D inputs of the
# cells whose SE is held at 1.
set_false_path -to $scan_data_inputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The synchronizers are bypassed and the tester holds each domain reset
# steady while scan_clk runs. The ports stay asynchronous, bounded as in func
# with no removal check.
set_max_delay 1176 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Every other port is driven and strobed on scan_clk
set scan_outside [at_mean_arrival scan_clk]
set shift_inputs  [concat $west_inputs $north_inputs $test_inputs]
set shift_outputs [concat $west_outputs $east_outputs $north_outputs $test_outputs]
set_input_delay  {*}$scan_outside -min 0    $shift_inputs
set_input_delay  {*}$scan_outside -max 4500 $shift_inputs
set_output_delay {*}$scan_outside -min 0    $shift_outputs
set_output_delay {*}$scan_outside -max 4500 $shift_outputs
