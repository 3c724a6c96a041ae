# -----------------------------------------------------------------------------
# ci_checks.tcl
# Constraint, macro and supply checks after global placement
# -----------------------------------------------------------------------------

# Every object query of the constraints is watched, so that a pattern that
# matches nothing fails here rather than dropping its constraint.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename $query ::unwatched_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::unwatched_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
source [file join [file dirname [info script]] open.tcl]
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename $query {}
    rename ::unwatched_$query $query
}

set failures {}
set report [open $::env(REPORT_DIR)/ci_checks.rpt w]

proc fail {text} {
    global failures report
    lappend failures $text
    puts $report "FAIL  $text"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

foreach query $unmatched {
    fail "constraint matches nothing: $query"
}

# The timer's own check lists unconstrained endpoints, unclocked registers,
# loops and stray generated clocks, and prints nothing when all are clean.
set setup_report $::env(REPORT_DIR)/ci_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $setup_report
set file [open $setup_report]
set lines [split [string trim [read $file]] "\n"]
close $file
if {[llength $lines] > 0 && [lindex $lines 0] ne ""} {
    fail "timing setup has [llength $lines] report lines, see [file tail $setup_report]"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro $name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        fail "macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
            if {$open_pins <= 20} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$open_pins > 20} {
    fail "[expr {$open_pins - 20}] more supply pins are unconnected"
}
# Cells are not legal yet, so the grid is checked as a floorplan grid and
# the cells by their logical supply connections above.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORT_DIR)/ci_grid_$net.rpt} message]} {
        fail "supply $net: $message"
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

puts $report [format "%d macros, %d failures" [llength $macros] [llength $failures]]
close $report
if {[llength $failures] > 0} {
    foreach text $failures {
        puts stderr "FAIL  $text"
    }
    error "[llength $failures] checks failed after global placement"
}
