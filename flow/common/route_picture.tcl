# ============================================================================
# route_picture.tcl    Picture of a routed partition from its DEF
# ============================================================================

foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Signal wires and the M1 and M2 rails would hide the cells; the M5 and M6
# straps and the macros stay. Filler cells are left out, so that the
# placement's density shows.
save_image -resolution 0.1 \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(PICTURE)
