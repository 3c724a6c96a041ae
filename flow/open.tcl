# -----------------------------------------------------------------------------
# open.tcl
# Libraries, previous checkpoint and constraints of a stage
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $THREADS

# -----------------------------------------------------------------------------
# Checkpoint and slow-corner views
# -----------------------------------------------------------------------------

set stage_in $::env(STAGE_IN)
if {[file extension $stage_in] eq ".v"} {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
} else {
    read_db $stage_in
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
if {[file extension $stage_in] eq ".v"} {
    read_verilog $stage_in
    link_design $::env(DESIGN_TOP)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------

read_sdc $::env(SDC_FILE)
source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE

# The platform gives M8 and M9 no resistance, and the drop analysis stops
# without one.
set_layer_rc -layer M8 -resistance $M8_RESISTANCE
set_layer_rc -layer M9 -resistance $M9_RESISTANCE
