# -----------------------------------------------------------------------------
# eco.tcl
# Repair on extracted routes, rerouting only touched nets
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]

set report [open $::env(REPORT_DIR)/eco.rpt w]

proc net_names_of {inst} {
    set names {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend names [$net getName]
        }
    }
    return $names
}

proc read_extraction {spef} {
    global EXTRACTION_RULES
    extract_parasitics -ext_model_file $EXTRACTION_RULES
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------

# The kit has one set of extraction rules, which serves both corners
define_process_corner -ext_model_index 0 X
read_extraction [file rootname $::env(STAGE_OUT)]_before.spef
report_corners $report eco_before

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set physical [list $TAP_CELL {*}$FILL_CELLS]
array set master_before {}
array set place_before {}
foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
    set place_before([$inst getName]) [$inst getLocation]
}

remove_fillers
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_hold $ROUTED_HOLD_MARGIN

# -----------------------------------------------------------------------------
# Changed cells
# -----------------------------------------------------------------------------

set added   {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists master_before($name)]} {
        lappend added $inst
    } elseif {$master_before($name) ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}
set removed 0
foreach name [array names master_before] {
    if {$master_before($name) ni $physical && [$block findInst $name] eq "NULL"} {
        incr removed
    }
}

# Only new and resized cells are legalized. Every other placed cell is
# locked meanwhile, so that no wire of an unchanged net loses its pin.
set changed [concat $added $resized]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[llength $changed] > 0} {
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Touched nets
# -----------------------------------------------------------------------------

array set touched {}
foreach inst $changed {
    foreach name [net_names_of $inst] {
        set touched($name) 1
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists place_before($name)] && $place_before($name) ne [$inst getLocation]} {
        foreach net [net_names_of $inst] {
            set touched($net) 1
        }
    }
}
foreach name [array names touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

puts $report [format "%-24s %6d" "cells added" [llength $added]]
puts $report [format "%-24s %6d" "cells resized" [llength $resized]]
puts $report [format "%-24s %6d" "cells removed" $removed]
puts $report [format "%-24s %6d" "nets rerouted" [array size touched]]

# -----------------------------------------------------------------------------
# Routing of the touched nets
# -----------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/eco_congestion.rpt
filler_placement $FILL_CELLS
global_connect
check_placement -verbose -report_file_name $::env(REPORT_DIR)/eco_check.rpt

if {[array size touched] == 0} {
    puts $report "nothing was left to fix"
} else {
    lassign [split $SIGNAL_LAYERS -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
                   -or_seed $ROUTE_SEED -verbose 1 \
                   -output_drc $::env(REPORT_DIR)/eco_drc.rpt
}

set markers 0
if {[file exists $::env(REPORT_DIR)/eco_drc.rpt]} {
    set file [open $::env(REPORT_DIR)/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts $report [format "%-24s %6d" "router violations" $markers]

# -----------------------------------------------------------------------------
# Extraction and reports
# -----------------------------------------------------------------------------

read_extraction [file rootname $::env(STAGE_OUT)].spef
report_corners $report eco_after
close $report

foreach corner {slow fast} {
    set file $::env(REPORT_DIR)/eco_timing_$corner.rpt
    report_checks -path_delay max -group_path_count 5 -corner $corner  > $file
    report_checks -path_delay min -group_path_count 5 -corner $corner >> $file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                  > $::env(REPORT_DIR)/eco_electrical.rpt

write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
