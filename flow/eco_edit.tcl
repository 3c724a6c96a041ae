# -----------------------------------------------------------------------------
# eco_edit.tcl
# Edits of a routed database that leave start cells in place
# -----------------------------------------------------------------------------

# The caller sets block and report, and calls record_start first.

# Masters and places of the cells as the session found them, and the
# registers by name
proc record_start {} {
    global block physical start_master start_place TAP_CELL FILL_CELLS
    set physical [list $TAP_CELL {*}$FILL_CELLS]
    array unset start_master
    array unset start_place
    foreach inst [$block getInsts] {
        set start_master([$inst getName]) [[$inst getMaster] getName]
        set start_place([$inst getName]) [$inst getLocation]
    }
    index_registers
}

# Registers by their RTL name, without the suffix that synthesis gives
proc index_registers {} {
    global block register
    array unset register
    foreach inst [$block getInsts] {
        if {[regexp {^([^$]+)\$_[A-Z0-9_]+_$} [$inst getName] -> name]} {
            set register([string map {\\ {}} $name]) $inst
        }
    }
}

proc register_term {name pin} {
    global register
    if {![info exists register($name)]} {
        error "eco: no register $name in the database"
    }
    set term [$register($name) findITerm $pin]
    if {$term eq "NULL"} {
        error "eco: register $name has no pin $pin"
    }
    return $term
}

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

# Cells before an edit, then fill out and incremental routing on
proc begin_edit {} {
    global block edit_before
    array unset edit_before
    foreach inst [$block getInsts] {
        set edit_before([$inst getName]) 1
    }
    remove_fillers
    global_route -start_incremental
}

# Legalizes the cells that the edit added, with every other cell locked, then
# reroutes the nets of those cells and of start cells whose master or place
# changed (none, unless a step broke the frozen layout, which the report then
# shows). Nets whose wires the repair took out are routed again too.
proc finish_edit {step} {
    global block report start_master start_place edit_before FILL_CELLS SIGNAL_LAYERS ROUTE_SEED physical

    set added {}
    foreach inst [$block getInsts] {
        if {![info exists edit_before([$inst getName])]} {
            lappend added $inst
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {[llength $added] > 0} {
        detailed_placement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    array set touched {}
    set resized 0
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set changed [expr {![info exists edit_before($name)]}]
        if {!$changed && ![info exists start_master($name)]} {
            continue
        }
        if {!$changed && $start_master($name) ne [[$inst getMaster] getName]} {
            incr resized
            set changed 1
        }
        if {!$changed && $start_place($name) ne [$inst getLocation]} {
            incr moved
            set changed 1
        }
        if {$changed} {
            foreach net [net_names_of $inst] {
                set touched($net) 1
            }
        }
    }
    set removed 0
    foreach name [array names start_master] {
        if {$start_master($name) ni $physical && [$block findInst $name] eq "NULL"} {
            incr removed
        }
    }
    foreach name [array names touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts $report [format "%-8s %-24s %6d" $step "cells added" [llength $added]]
    puts $report [format "%-8s %-24s %6d" $step "start cells resized" $resized]
    puts $report [format "%-8s %-24s %6d" $step "start cells moved" $moved]
    puts $report [format "%-8s %-24s %6d" $step "start cells removed" $removed]
    puts $report [format "%-8s %-24s %6d" $step "nets rerouted" [array size touched]]

    global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/eco_patch_${step}_congestion.rpt
    filler_placement $FILL_CELLS
    global_connect
    check_placement -verbose -report_file_name $::env(REPORT_DIR)/eco_patch_${step}_check.rpt

    set drc $::env(REPORT_DIR)/eco_patch_${step}_drc.rpt
    file delete $drc
    lassign [split $SIGNAL_LAYERS -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
                   -or_seed $ROUTE_SEED -verbose 1 -output_drc $drc
    set markers 0
    if {[file exists $drc]} {
        set file [open $drc]
        set markers [regexp -all -line {^\s*violation type} [read $file]]
        close $file
    }
    puts $report [format "%-8s %-24s %6d" $step "router violations" $markers]
}

