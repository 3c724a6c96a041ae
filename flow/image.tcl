# -----------------------------------------------------------------------------
# image.tcl
# Picture of a placed stage from its DEF
# -----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(STAGE_DEF)

# Supply straps would hide the cells
save_image -resolution 0.25 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $::env(IMAGE)
