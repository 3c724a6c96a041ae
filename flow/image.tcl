# -----------------------------------------------------------------------------
# image.tcl
# Picture of a layout stage from its DEF
# -----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(STAGE_DEF)

# Supply straps would hide the cells
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}]
save_image -resolution $resolution \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $::env(IMAGE)
