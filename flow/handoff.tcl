# -----------------------------------------------------------------------------
# handoff.tcl
# Abstract and timing view of one corner
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $THREADS

set corner $::env(CORNER)
set folder $::env(HANDOFF_DIR)

# -----------------------------------------------------------------------------
# Database and one corner's libraries
# -----------------------------------------------------------------------------

# One corner a session, so that no arc of the view takes another corner's
# delays.
read_db $::env(STAGE_IN).odb
set libraries [expr {$corner eq "slow" ? $::env(LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib $libraries {
    read_liberty $lib
}

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------

# The functional constraints less set_driving_cell, which make writes into
# the hand-off folder. The parasitics come first, so that the West budgets
# are taken against the register nearest the extracted mean arrival.
read_spef $::env(STAGE_IN).spef
set ::clock_tree_built 1
read_sdc $folder/sdc/dpoa_func.sdc
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

write_timing_model -library_name $::env(DESIGN_TOP)_$corner $folder/$::env(DESIGN_TOP)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $folder/$::env(DESIGN_TOP).lef
}
