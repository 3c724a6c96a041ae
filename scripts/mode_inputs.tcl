# -----------------------------------------------------------------------------
# mode_inputs.tcl
# Layout files and constraints of one mode
# -----------------------------------------------------------------------------

set mode_inputs_dir [file dirname [file normalize [info script]]]

# Each file of STAGE_IN with the given suffixes must be readable. The mode's
# constraints are those under constraints/, or MODE_SDC in their place, and
# their path is returned. The calling script defines fail.
proc mode_inputs {mode suffixes} {
    global mode_inputs_dir
    foreach suffix $suffixes {
        if {![file readable $::env(STAGE_IN).$suffix]} {
            fail "cannot read $::env(STAGE_IN).$suffix"
        }
    }
    set sdc [file join $mode_inputs_dir .. constraints dpoa_$mode.sdc]
    if {[info exists ::env(MODE_SDC)]} {
        set sdc $::env(MODE_SDC)
    }
    if {![file readable $sdc]} {
        fail "no constraints for mode $mode"
    }
    return $sdc
}
