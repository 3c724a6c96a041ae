# -----------------------------------------------------------------------------
# global_place.tcl
# Port buffers and timing-driven global placement
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

buffer_ports -inputs -outputs
global_connect

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $PLACE_DENSITY \
                 -random_seed $PLACE_SEED
global_connect

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area                          > $::env(REPORT_DIR)/global_place_area.rpt
report_worst_slack -max                     > $::env(REPORT_DIR)/global_place_timing.rpt
report_tns                                 >> $::env(REPORT_DIR)/global_place_timing.rpt
report_checks -path_delay max -group_path_count 5 \
                                           >> $::env(REPORT_DIR)/global_place_timing.rpt

write_db $::env(STAGE_OUT).odb
