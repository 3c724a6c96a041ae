# -----------------------------------------------------------------------------
# eco_patch.tcl
# Functional ECO patch stitched into a routed database
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]

set out    $::env(STAGE_OUT)
set report [open $::env(REPORT_DIR)/eco_patch.rpt w]

# -----------------------------------------------------------------------------
# Start database
# -----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
read_spef -corner slow $::env(START_SPEF)
read_spef -corner fast $::env(START_SPEF)
report_corners $report start

source [file join [file dirname [info script]] eco_edit.tcl]

record_start

proc layout_net {spec} {
    global block
    lassign $spec kind name
    switch $kind {
        port {
            # An input port reaches the logic through its port buffer
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "eco_patch: no port $name"
            }
            set loads [[$bterm getNet] getITerms]
            if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                error "eco_patch: port $name does not drive one port buffer"
            }
            foreach term [[[lindex $loads 0] getInst] getITerms] {
                if {[$term isOutputSignal]} {
                    return [$term getNet]
                }
            }
            error "eco_patch: the buffer of port $name has no output"
        }
        qn  { return [[register_term $name QN] getNet] }
        d   { return [[register_term $name D] getNet] }
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
    }
    error "eco_patch: unknown net kind $kind"
}

# -----------------------------------------------------------------------------
# Patch cells
# -----------------------------------------------------------------------------

begin_edit
source $::env(ECO_EDITS)

# Nets that the flow holds, such as the test-mode pins, take the patch's
# loads with the hold lifted for the connection alone.
proc connect_term {term net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $term connect $net
    $net setDoNotTouch $held
}

set patch_cells {}
foreach cell $eco_cells {
    lassign $cell name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco_patch: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin spec} $pins {
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} {
            error "eco_patch: $master_name has no pin $pin"
        }
        connect_term $term [layout_net $spec]
    }
    lappend patch_cells $inst
}

# The registers take their new D inputs last, after every released D net
# was read above
foreach output $eco_outputs {
    lassign $output net_name name
    set term [register_term $name D]
    $term disconnect
    $term connect [$block findNet $net_name]
}
global_connect
puts $report [format "%-24s %6d" "patch cells" [llength $patch_cells]]
puts $report [format "%-24s %6d" "register inputs" [llength $eco_outputs]]

# -----------------------------------------------------------------------------
# Placement beside the loads
# -----------------------------------------------------------------------------

# A new cell starts at the mean of the drivers of its inputs and the loads of
# its output, cells not yet placed aside, and is then legalized into free
# sites with every other cell locked.
proc term_point {term} {
    set box [[$term getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_point {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc neighbour_points {inst placed_name} {
    upvar $placed_name placed
    set points {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} {
                continue
            }
            if {[$term isOutputSignal] == [$other isOutputSignal]} {
                continue
            }
            set name [[$other getInst] getName]
            if {[info exists placed($name)] && !$placed($name)} {
                continue
            }
            lappend points [term_point $other]
        }
        foreach bterm [$net getBTerms] {
            lappend points [port_point $bterm]
        }
    }
    return $points
}

array set placed {}
foreach inst $patch_cells {
    set placed([$inst getName]) 0
}
set pending $patch_cells
while {[llength $pending] > 0} {
    set next {}
    foreach inst $pending {
        set points [neighbour_points $inst placed]
        if {[llength $points] == 0} {
            lappend next $inst
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setPlacementStatus PLACED
        set placed([$inst getName]) 1
    }
    if {[llength $next] == [llength $pending]} {
        error "eco_patch: [llength $next] patch cells have no placed neighbour"
    }
    set pending $next
}

# No cell of the start database may be resized, moved or removed, so repair
# below can only add cells.
set held {}
foreach inst [$block getInsts] {
    if {[info exists start_master([$inst getName])] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}

finish_edit stitch
read_extraction ${out}_stitched.spef
report_corners $report stitched

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Only paths through the patch can miss here, since the start database met
# every check at the routed margins. The repair pads no end that meets its
# margin, which would add cells all over the block, and moves no cell, which
# would change the clock tree.
begin_edit
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN -skip_cell_moves -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
unset_dont_use $HOLD_CELLS
repair_timing -hold -hold_margin $ROUTED_HOLD_MARGIN -hold_missed_only -skip_cell_moves
set_dont_use $HOLD_CELLS
finish_edit repair
read_extraction ${out}.spef
report_corners $report repaired
close $report

foreach corner {slow fast} {
    set file $::env(REPORT_DIR)/eco_patch_timing_$corner.rpt
    report_checks -path_delay max -group_path_count 5 -corner $corner  > $file
    report_checks -path_delay min -group_path_count 5 -corner $corner >> $file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                  > $::env(REPORT_DIR)/eco_patch_electrical.rpt

foreach inst $held {
    $inst setDoNotTouch 0
}
write_db  $out.odb
write_def $out.def
