# -----------------------------------------------------------------------------
# detail_route.tcl
# Fill, detailed routing and antenna check
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]

set report [open $::env(REPORT_DIR)/detail_route.rpt w]

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Every row gap is filled before routing, so the router sees the decap
# cells' metal and no later cell can sit too close to a wire.
filler_placement $FILL_CELLS
global_connect
check_placement -verbose -report_file_name $::env(REPORT_DIR)/detail_route_check.rpt

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

read_guides [file rootname $::env(STAGE_IN)].guide
lassign [split $SIGNAL_LAYERS -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
               -or_seed $ROUTE_SEED -verbose 1 \
               -output_drc $::env(REPORT_DIR)/detail_route_drc.rpt

# The kit's LEF has no antenna rules, so this is expected to find none.
set antennas [check_antennas -report_file $::env(REPORT_DIR)/detail_route_antenna.rpt]

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set markers 0
if {[file exists $::env(REPORT_DIR)/detail_route_drc.rpt]} {
    set file [open $::env(REPORT_DIR)/detail_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts $report [format "%-24s %6d" "router violations" $markers]
puts $report [format "%-24s %6d" "antenna violations" $antennas]
estimate_parasitics -global_routing
report_corners $report detail_route
close $report

write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
