# -----------------------------------------------------------------------------
# open_corners.tcl
# Checkpoint, both corners and constraints of a stage
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $THREADS

# -----------------------------------------------------------------------------
# Checkpoint and views
# -----------------------------------------------------------------------------

# The macros have a typical view only, so the same file serves both corners.
define_corners slow fast
read_db $::env(STAGE_IN)
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival once a tree stands. Stages
# after the tree set the flag before they source this file, and read the
# constraints again once their parasitics are in place.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source $PLATFORM_DIR/setRC.tcl
set_wire_rc -clock -layer $CLOCK_RC_LAYER
set_dont_use $DONT_USE

set_layer_rc -layer M8 -resistance $M8_RESISTANCE
set_layer_rc -layer M9 -resistance $M9_RESISTANCE

# -----------------------------------------------------------------------------
# Slack summary
# -----------------------------------------------------------------------------

# One line per corner: worst and total negative setup and hold slack in ps
proc report_corners {channel stage} {
    foreach scene [sta::scenes] {
        set figures {}
        foreach side {max min} {
            lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
            lappend figures [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
        }
        puts $channel [format "%-14s %-5s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f" \
            $stage [$scene name] {*}$figures]
    }
}

# Hold repair, with the platform's delay cells freed for it
proc repair_hold {margin} {
    global HOLD_CELLS
    unset_dont_use $HOLD_CELLS
    repair_timing -hold -hold_margin $margin
    set_dont_use $HOLD_CELLS
}
