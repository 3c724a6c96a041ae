# -----------------------------------------------------------------------------
# eco_hold.tcl
# Hold of one mode on the registers that the ECO patch drives
# -----------------------------------------------------------------------------

# The flow's constraints time the patch as the functional mode does. In
# capture the pclk registers run on scan_clk, and the new path from the APB
# pins into the read data missed hold there by 0.7 ps at sign-off (run 29).
# Each mode's own constraints are read here, in a session of their own, and
# delay cells go in front of the patched D pins only.

set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]
source [file join [file dirname [info script]] eco_edit.tcl]

set mode   $::env(MODE)
set out    $::env(STAGE_OUT)
set report [open $::env(REPORT_DIR)/eco_hold_$mode.rpt w]

define_process_corner -ext_model_index 0 X
read_spef -corner slow $::env(STAGE_SPEF)
read_spef -corner fast $::env(STAGE_SPEF)
report_corners $report before

record_start

# -----------------------------------------------------------------------------
# Patched D pins
# -----------------------------------------------------------------------------

source $::env(ECO_EDITS)

set endpoints {}
foreach output $eco_outputs {
    set term [register_term [lindex $output 1] D]
    lappend endpoints [get_pins "[[$term getInst] getName]/D"]
}
if {[llength $endpoints] != [llength $eco_outputs]} {
    error "eco_hold: found [llength $endpoints] of [llength $eco_outputs] patched D pins"
}

# Next free number of a hold cell, so that the hold-cell count finds these
set hold_index 0
foreach inst [$block getInsts] {
    if {[regexp {^hold([0-9]+)$} [$inst getName] -> number] && $number >= $hold_index} {
        set hold_index [expr {$number + 1}]
    }
}

proc worst_hold {endpoints} {
    set worst 1e9
    foreach pin $endpoints {
        set worst [expr {min($worst, [get_property $pin slack_min])}]
    }
    return $worst
}
set worst [worst_hold $endpoints]
if {$worst > 1e6} {
    puts $report "worst patched hold       no hold check in this mode"
} else {
    puts $report [format "%-24s %8.1f ps" "worst patched hold" $worst]
}

# -----------------------------------------------------------------------------
# Delay cells
# -----------------------------------------------------------------------------

# One delay cell at a time in front of each D pin under the margin, timed
# again after each, then routed and extracted before the next round
set delay_cell [lindex $HOLD_CELLS 0]
set inserted 0
for {set round 1} {$round <= 3} {incr round} {
    set missing {}
    foreach pin $endpoints {
        if {[get_property $pin slack_min] < $ROUTED_HOLD_MARGIN} {
            lappend missing $pin
        }
    }
    if {[llength $missing] == 0} {
        break
    }
    begin_edit
    foreach pin $missing {
        for {set cell 0} {$cell < 6 && [get_property $pin slack_min] < $ROUTED_HOLD_MARGIN} {incr cell} {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            lassign [$inst getLocation] x y
            insert_buffer -load_pins [get_full_name $pin] -buffer_cell $delay_cell \
                          -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
                          -buffer_name hold$hold_index -net_name net_hold$hold_index
            incr hold_index
            incr inserted
        }
    }
    finish_edit ${mode}_$round
    read_extraction ${out}.spef
    puts $report [format "%-24s %8.1f ps after round %d" "worst patched hold" [worst_hold $endpoints] $round]
}
if {![file exists ${out}.spef]} {
    file copy -force $::env(STAGE_SPEF) ${out}.spef
}
puts $report [format "%-24s %6d" "delay cells inserted" $inserted]
report_corners $report after
close $report

write_db $out.odb
