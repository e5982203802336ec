# ============================================================================
# place_picture.tcl    Picture of the placed top from its DEF
# ============================================================================

foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells under a few pixels are not drawn, so the picture is taken at 0.2 um
# a pixel and scaled down afterwards. Supply nets would hide the cells.
save_image -resolution 0.2 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE)
