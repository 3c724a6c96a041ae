# -----------------------------------------------------------------------------
# final.tcl
# Final database, netlist, parasitics and reports
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]

set out $::env(STAGE_OUT)

# -----------------------------------------------------------------------------
# Database and netlist
# -----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
global_connect
write_db  $out.odb
write_def $out.def

set physical [list $TAP_CELL {*}$FILL_CELLS]
write_verilog -remove_cells $physical $out.v
file copy -force $::env(SDC_FILE) $out.sdc

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The kit has one set of extraction rules, which serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $EXTRACTION_RULES
write_spef $out.spef
read_spef -corner slow $out.spef
read_spef -corner fast $out.spef

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set report [open $::env(REPORT_DIR)/final.rpt w]
report_corners $report final

set cells    0
set physical_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getName] in $physical} {
        incr physical_cells
    } else {
        incr cells
    }
}
puts $report [format "%-24s %8d" "cells" $cells]
puts $report [format "%-24s %8d" "taps and fill" $physical_cells]
close $report

foreach corner {slow fast} {
    set file $::env(REPORT_DIR)/final_timing_$corner.rpt
    report_clock_latency -corner $corner                              > $file
    report_checks -path_delay max -group_path_count 5 -corner $corner >> $file
    report_checks -path_delay min -group_path_count 5 -corner $corner >> $file
}
report_design_area > $::env(REPORT_DIR)/final_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                  >> $::env(REPORT_DIR)/final_area.rpt
