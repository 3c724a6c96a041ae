# -----------------------------------------------------------------------------
# handoff.tcl
# Abstract and timing view of one corner
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $THREADS

set corner $::env(CORNER)
set folder $::env(HANDOFF_DIR)
file mkdir $folder/sdc

# -----------------------------------------------------------------------------
# Database and one corner's views
# -----------------------------------------------------------------------------

# One corner a session, so that no arc of the view takes another corner's
# delays.
read_db $::env(STAGE_IN).odb
set libraries [expr {$corner eq "slow" ? $::env(LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libraries {
    read_liberty $lib
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The functional constraints without set_driving_cell, since the view would
# otherwise count the slow driver into every arc from a port.
set constraints [file dirname $::env(SDC_FILE)]
foreach name {dpoa_common.sdc dpoa_func.sdc} {
    set input  [open $constraints/$name]
    set output [open $folder/sdc/$name w]
    foreach line [split [read $input] \n] {
        if {![string match "set_driving_cell*" [string trim $line]]} {
            puts $output $line
        }
    }
    close $input
    close $output
}

set ::clock_tree_built 1
read_sdc $folder/sdc/dpoa_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_IN).spef

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

write_timing_model -library_name $::env(DESIGN_TOP)_$corner $folder/$::env(DESIGN_TOP)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $folder/$::env(DESIGN_TOP).lef
}
