# ============================================================================
# save_picture.tcl    Picture of a placed DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Supply wires leave this session's copy, so that the cells show; display
# controls need the window, which an offscreen run has not
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}

save_image -width 640 $::env(PICTURE)

exit
