# -----------------------------------------------------------------------------
# synth.tcl
# Flat synthesis of the block for ASAP7
# -----------------------------------------------------------------------------

set top       $::env(DESIGN_TOP)
set out_dir   $::env(SYNTH_DIR)
set vt_list   $::env(SYNTH_VT)
set slvt_max  $::env(SLVT_MAX_PCT)

set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The list holds the standard cells first, since the first file sets the
# time unit (ps), and the macros last.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# Scan swap needs a twin for every flop, so barred are the Q-output flops,
# latches, the scan cells themselves and the weak xp cells. Clock gates come
# only from the RTL wrappers, whose test enable is scan_en. Synthesis infers
# none in this block, because the registers are clocked through the clock
# controllers (SEQ-011), so the wide registers are gated in the RTL.
array set vt_tag {RVT R LVT L SLVT SL}
set dont_use {}
foreach vt $vt_list {
    set tag $vt_tag($vt)
    foreach pattern {DFFHQx4 DFFLQx4 DHLx* DLLx* SDF* ICG* *xp* *x1p*} {
        lappend dont_use ${pattern}_ASAP7_75t_$tag
    }
}
set_dont_use $dont_use

set first_tag $vt_tag([lindex $vt_list 0])
set_tie_cells -low  [list TIELOx1_ASAP7_75t_$first_tag L] \
              -high [list TIEHIx1_ASAP7_75t_$first_tag H] -per_port

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_rtl -top $top {*}$::env(RTL_FILES)

# Every register stays under its RTL name and polarity, so that the sign-off
# RTL check and the equivalence check can follow it.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Synthesis times the functional mode alone. With scan_mode free, the reset
# bypass and the scan legs of the switches would give the estimate paths from
# the test pins that layout repairs with real clock trees.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# In the functional mode the raw resets reach only the asynchronous capture
# stages of the reset synchronizers. The estimate does not carry the scan_mode
# constant through the synchronizers' bypass, and would time the port against
# every register that the domain reset clears, so those paths are cut here.
set_false_path -from [get_ports {core_rst_n lnk_rst_n apb_rst_n}]

# An instantiated clock gate whose enable is constant would otherwise go.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

# -----------------------------------------------------------------------------
# Synthesis and results
# -----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results          > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_estimate -path_count 10 > $out_dir/estimate.rpt

# -----------------------------------------------------------------------------
# Threshold mix
# -----------------------------------------------------------------------------

set total 0
set slvt  0
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master]} {
        continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
set share [expr {$total > 0 ? 100.0 * $slvt / $total : 0.0}]
set report [open $out_dir/vt.rpt w]
puts $report [format "%-22s %8d" "standard cells" $total]
puts $report [format "%-22s %8d" "SLVT cells" $slvt]
puts $report [format "%-22s %8.1f" "SLVT share (%)" $share]
close $report
if {$share > $slvt_max} {
    puts stderr [format "SLVT share %.1f%% is over %s%%" $share $slvt_max]
    exit 1
}
