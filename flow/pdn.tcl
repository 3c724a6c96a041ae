# -----------------------------------------------------------------------------
# pdn.tcl
# Power grid from follow-pin rails to M9 supply pins
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $RAIL_WIDTH -followpins
foreach {layer strap} [list M5 $M5_STRAP M6 $M6_STRAP M7 $M7_STRAP] {
    dict with strap {
        add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
                       -pitch $pitch -offset $offset -snap_to_grid
    }
}
foreach {layer strap} [list M8 $M8_STRAP M9 $M9_STRAP] {
    dict with strap {
        add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
                       -pitch $pitch -offset $offset
    }
}

# The default via arrays of M6 to M9 break the kit's cut spacing, so each
# of these connections gets an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $CUT_PITCH_M6_M7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $CUT_PITCH_M7_M8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $CUT_PITCH_M8_M9

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the macro. Straps over each macro
# on M5 to M7 pick them up and reach the core's M8 straps, since the core's
# M7 pitch can miss a narrow macro. The grid keeps its halo only at the
# sides, where the pins are, so that the core straps still reach the rails
# next to the top and bottom edges.
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
                -halo [list $MACRO_HALO 0 $MACRO_HALO 0] -grid_over_boundary
foreach {layer strap} [list M5 $MACRO_M5_STRAP M6 $MACRO_M6_STRAP M7 $MACRO_M7_STRAP] {
    dict with strap {
        add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing \
                       -pitch $pitch -offset $offset -snap_to_grid
    }
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $CUT_PITCH_M6_M7
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch $CUT_PITCH_M7_M8

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning -error_file $::env(REPORT_DIR)/pdn_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $::env(REPORT_DIR)/pdn_vss.rpt

write_db $::env(STAGE_OUT).odb
