# -----------------------------------------------------------------------------
# detail_place.tcl
# Electrical repair and legal placement
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Slew, load and fanout, scan_en tree included
estimate_parasitics -placement
repair_design
global_connect

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $::env(REPORT_DIR)/detail_place_check.rpt

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# Every cell now stands on a rail, so the whole grid is checked. The drop,
# which stands in the stage log, is an early figure, fed at every top strap
# and with default switching.
check_power_grid -net VDD -error_file $::env(REPORT_DIR)/detail_place_grid_vdd.rpt
check_power_grid -net VSS -error_file $::env(REPORT_DIR)/detail_place_grid_vss.rpt
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
estimate_parasitics -placement
analyze_power_grid -net VDD -source_type STRAPS
analyze_power_grid -net VSS -source_type STRAPS

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_design_area                          > $::env(REPORT_DIR)/detail_place_area.rpt
report_worst_slack -max                     > $::env(REPORT_DIR)/detail_place_timing.rpt
report_tns                                 >> $::env(REPORT_DIR)/detail_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                           >> $::env(REPORT_DIR)/detail_place_timing.rpt
report_checks -path_delay max -group_path_count 5 \
                                           >> $::env(REPORT_DIR)/detail_place_timing.rpt

# Threshold mix, taps aside
set total 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr total
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set file [open $::env(REPORT_DIR)/detail_place_vt.rpt w]
puts $file [format "%-16s %8d" "standard cells" $total]
puts $file [format "%-16s %8d" "SLVT cells" $slvt]
puts $file [format "%-16s %8.1f" "SLVT share (%)" [expr {100.0 * $slvt / max($total, 1)}]]
close $file

write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
