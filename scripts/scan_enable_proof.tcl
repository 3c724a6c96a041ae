# -----------------------------------------------------------------------------
# scan_enable_proof.tcl
# Shift-mode D-input exception against held scan enables
# -----------------------------------------------------------------------------

# Environment: STAGE_IN (final layout, without extension), REPORT, LIB_FILES,
# and MODE_SDC in place of the shift constraints. The script exits with 1
# when the exception names a pin that is not the D input of a cell whose SE
# is held at 1, when such a D input is left out, and on anything that it
# cannot read.

proc fail {message} {
    puts stderr "scan_enable_proof: $message"
    exit 1
}

set sdc [file normalize [file join [file dirname [info script]] .. constraints dpoa_shift.sdc]]
if {[info exists ::env(MODE_SDC)]} {
    set sdc [file normalize $::env(MODE_SDC)]
}
foreach file [list $::env(STAGE_IN).odb $sdc] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

read_db $::env(STAGE_IN).odb
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# -----------------------------------------------------------------------------
# Exceptions as the constraints set them
# -----------------------------------------------------------------------------

set false_paths {}
proc record {command operation} {
    lappend ::false_paths [lrange $command 1 end]
}
trace add execution set_false_path enter record
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail "cannot read $sdc: $message"
}
trace remove execution set_false_path enter record

# The exception on the scan cells' D inputs is the one false path whose only
# option is -to, with pins alone
set excepted {}
set found 0
foreach arguments $false_paths {
    if {[llength $arguments] != 2 || [lindex $arguments 0] ne "-to"} {
        continue
    }
    set objects [lindex $arguments 1]
    if {[llength $objects] == 0} {
        fail "the false path -to [lindex $arguments 1] names nothing"
    }
    set pins 1
    foreach object $objects {
        if {[catch {get_full_name $object}] || [catch {get_property $object direction}]} {
            set pins 0
            break
        }
    }
    if {!$pins} {
        continue
    }
    incr found
    lappend excepted {*}$objects
}
if {$found != 1} {
    fail "$found false paths to pins alone in $sdc, expected the one on the scan cells' D inputs"
}

# -----------------------------------------------------------------------------
# Held scan enables
# -----------------------------------------------------------------------------

# Every cell with a D, an SI and an SE pin, and the constant that the shift
# case analysis leaves on its SE
array set held {}
set scan_cells 0
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    set se [get_pins -quiet $name/SE]
    if {[llength $se] != 1 || [llength [get_pins -quiet $name/SI]] != 1 || [llength [get_pins -quiet $name/D]] != 1} {
        continue
    }
    incr scan_cells
    if {[sta::pin_sim_logic_value $se] eq "1"} {
        set held($name/D) 1
    }
}

# -----------------------------------------------------------------------------
# Both directions
# -----------------------------------------------------------------------------

set errors {}
array set named {}
foreach pin $excepted {
    set name [get_full_name $pin]
    set named($name) 1
    if {![info exists held($name)]} {
        set cell [get_full_name [get_cells -of_objects $pin]]
        set se [get_pins -quiet $cell/SE]
        if {[llength $se] == 0} {
            lappend errors "$name is excepted, but its cell has no SE pin"
        } else {
            lappend errors "$name is excepted, but SE of its cell is held at '[sta::pin_sim_logic_value $se]', not 1"
        }
    }
}
foreach name [array names held] {
    if {![info exists named($name)]} {
        lappend errors "$name belongs to a cell whose SE is held at 1, but is not excepted"
    }
}

set report [open $::env(REPORT) w]
puts $report "Shift-mode exception on scan-cell D inputs"
puts $report [format "%-44s %s" "constraints" [file tail $sdc]]
puts $report [format "%-44s %6d" "cells with D, SI and SE" $scan_cells]
puts $report [format "%-44s %6d" "of them with SE held at 1" [array size held]]
puts $report [format "%-44s %6d" "D inputs excepted" [array size named]]
foreach error [lrange $errors 0 19] {
    puts $report "FAIL  $error"
}
if {[llength $errors] > 20} {
    puts $report "FAIL  and [expr {[llength $errors] - 20}] more"
}
if {[llength $errors] == 0 && [array size held] == 0} {
    lappend errors "no cell has SE held at 1"
    puts $report "FAIL  no cell has SE held at 1"
}
puts $report [expr {[llength $errors] == 0 ? "PASS  the excepted pins are exactly the D inputs of the cells whose SE is held at 1" : "FAIL  [llength $errors] pins"}]
close $report
exit [expr {[llength $errors] == 0 ? 0 : 1}]
