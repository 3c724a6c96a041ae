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

# Cell masters and places before an edit, then fillers out and incremental
# routing on
proc begin_edit {} {
    global block master_before place_before
    array unset master_before
    array unset place_before
    foreach inst [$block getInsts] {
        set master_before([$inst getName]) [[$inst getMaster] getName]
        set place_before([$inst getName]) [$inst getLocation]
    }
    remove_fillers
    global_route -start_incremental
}

# Legalizes only new and resized cells, with every other placed cell locked
# meanwhile, so that no wire of an unchanged net loses its pin. Then the
# nets of those cells, of cells that moved and the nets given are rerouted.
proc finish_edit {step extra_nets} {
    global block report master_before place_before TAP_CELL FILL_CELLS SIGNAL_LAYERS ROUTE_SEED
    set physical [list $TAP_CELL {*}$FILL_CELLS]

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

    array set touched {}
    foreach inst $changed {
        foreach name [net_names_of $inst] {
            set touched($name) 1
        }
    }
    foreach name $extra_nets {
        if {[$block findNet $name] ne "NULL"} {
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
    puts $report [format "%-8s %-24s %6d" $step "cells added" [llength $added]]
    puts $report [format "%-8s %-24s %6d" $step "cells resized" [llength $resized]]
    puts $report [format "%-8s %-24s %6d" $step "cells removed" $removed]
    puts $report [format "%-8s %-24s %6d" $step "nets rerouted" [array size touched]]

    global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/eco_${step}_congestion.rpt
    filler_placement $FILL_CELLS
    global_connect
    check_placement -verbose -report_file_name $::env(REPORT_DIR)/eco_${step}_check.rpt

    set markers 0
    set drc $::env(REPORT_DIR)/eco_${step}_drc.rpt
    file delete $drc
    if {[array size touched] > 0} {
        lassign [split $SIGNAL_LAYERS -] bottom_layer top_layer
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
                       -or_seed $ROUTE_SEED -verbose 1 -output_drc $drc
    }
    if {[file exists $drc]} {
        set file [open $drc]
        set markers [regexp -all -line {^\s*violation type} [read $file]]
        close $file
    }
    puts $report [format "%-8s %-24s %6d" $step "router violations" $markers]
}

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------

# The kit has one set of extraction rules, which serves both corners
define_process_corner -ext_model_index 0 X
read_extraction [file rootname $::env(STAGE_OUT)]_before.spef
report_corners $report eco_before

# -----------------------------------------------------------------------------
# Spare hold cells
# -----------------------------------------------------------------------------

# Hold cells went in on placement and global-route estimates, and some pad
# far past the margin once extracted: five cells on one West input left it
# 50 ps of hold. A cell whose worst hold path keeps the routed margin and
# 4 ps more without its own delay is taken out. Only the most spare cell of
# a string goes in one round, and timing is brought up to date between
# rounds. The nets that keep a removed cell's pins are rerouted and
# extracted before the repair below pads wherever the margin is not met, so
# that the repair does not read those nets without their wires.
set spare_margin [expr {$ROUTED_HOLD_MARGIN + 4.0}]

proc is_hold_cell {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

# Hold slack through a hold cell, less the largest delay of its own edges
proc spare_hold {inst} {
    set input  [get_pins [$inst getName]/A]
    set output [get_pins [$inst getName]/Y]
    set delay 0.0
    foreach edge {rise fall} {
        set delay [expr {max($delay, [get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge])}]
    }
    return [expr {[get_property $output slack_min] - $delay}]
}

# First cell of the string that a hold cell belongs to
proc string_head {inst} {
    while {1} {
        set driver [[$inst findITerm A] getNet]
        set previous ""
        foreach term [$driver getITerms] {
            if {[$term isOutputSignal]} {
                set previous [$term getInst]
            }
        }
        if {$previous eq "" || ![is_hold_cell $previous]} {
            return $inst
        }
        set inst $previous
    }
}

begin_edit
set spare_nets {}
set spare_removed 0
for {set round 1} {$round <= 8} {incr round} {
    array unset best
    array set best {}
    foreach inst [$block getInsts] {
        if {![is_hold_cell $inst]} {
            continue
        }
        set spare [spare_hold $inst]
        if {$spare < $spare_margin} {
            continue
        }
        set head [[string_head $inst] getName]
        if {![info exists best($head)] || $spare > [lindex $best($head) 1]} {
            set best($head) [list $inst $spare]
        }
    }
    if {[array size best] == 0} {
        break
    }
    set names {}
    foreach head [array names best] {
        set inst [lindex $best($head) 0]
        lappend names [$inst getName]
        lappend spare_nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
    }
    remove_buffers $names
    incr spare_removed [llength $names]
    puts $report [format "%-24s %6d in round %d" "spare hold cells" [llength $names] $round]
}
puts $report [format "%-24s %6d" "spare hold cells removed" $spare_removed]
finish_edit trim $spare_nets
read_extraction [file rootname $::env(STAGE_OUT)]_trimmed.spef
report_corners $report eco_trimmed

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

begin_edit
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_hold $ROUTED_HOLD_MARGIN
finish_edit repair {}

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
