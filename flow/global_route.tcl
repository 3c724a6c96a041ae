# -----------------------------------------------------------------------------
# global_route.tcl
# Global routing and repair on routed parasitics
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]

set report [open $::env(REPORT_DIR)/global_route.rpt w]

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS
set_global_routing_layer_adjustment $SIGNAL_LAYERS $ROUTE_ADJUSTMENT
set_global_routing_layer_adjustment M6 $ROUTE_ADJUSTMENT_M6

# Overflow stops the stage, since a route that only fits with it is not
# handed to the detailed router. The router writes the congestion file only
# when some edge is over its adjusted capacity.
proc check_overflow {file} {
    if {[file exists $file]} {
        set channel [open $file]
        set edges [regexp -all -line {^violation type} [read $channel]]
        close $channel
        if {$edges > 0} {
            error "global routing left $edges gcell edges over capacity, see $file"
        }
    }
}

set congestion $::env(REPORT_DIR)/global_route_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -verbose
check_overflow $congestion
estimate_parasitics -global_routing
report_corners $report global_route_first

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN

set cells_before [llength [$block getInsts]]
repair_hold $HOLD_MARGIN
puts $report [format "%-24s %6d" "hold cells added" [expr {[llength [$block getInsts]] - $cells_before}]]

detailed_placement
check_placement -verbose -report_file_name $::env(REPORT_DIR)/global_route_check.rpt
global_connect
global_route -end_incremental -congestion_report_file $congestion
check_overflow $congestion

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corners $report global_route
close $report

foreach corner {slow fast} {
    set file $::env(REPORT_DIR)/global_route_timing_$corner.rpt
    report_checks -path_delay max -group_path_count 5 -corner $corner  > $file
    report_checks -path_delay min -group_path_count 5 -corner $corner >> $file
}
report_design_area > $::env(REPORT_DIR)/global_route_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                  >> $::env(REPORT_DIR)/global_route_area.rpt

write_guides $::env(STAGE_OUT).guide
write_db $::env(STAGE_OUT).odb
