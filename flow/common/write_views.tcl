# ============================================================================
# write_views.tcl    DEF, abstract and timing views of a saved stage
# ============================================================================

set name  $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)

read_db $::env(VIEW_DB)

switch $::env(VIEW) {
    layout {
        write_def $views/$name.def
        write_verilog $views/$name.v
        write_abstract_lef -bloat_occupied_layers $views/$name.lef
    }
    abstract {
        write_abstract_lef -bloat_occupied_layers $views/$name.lef
    }
    slow -
    typical -
    fast {
        # One corner's libraries alone, so that no arc takes another's delay.
        # The typical corner has no list of the flow's own: the register
        # file's one view serves every corner, and a partition's slow view
        # (at the top) has a typical one beside it.
        if {$::env(VIEW) eq "typical"} {
            set libraries $::env(TC_NLDM_LIB_FILES)
            foreach lib $::env(SLOW_LIB_FILES) {
                if {[string match *fakeregfile* $lib]} {
                    lappend libraries $lib
                } elseif {[string match *_slow.lib $lib]} {
                    lappend libraries [string range $lib 0 end-9]_typical.lib
                }
            }
        } else {
            set libraries $::env([string toupper $::env(VIEW)]_LIB_FILES)
        }
        foreach lib $libraries {
            read_liberty $lib
        }
        if {[info exists ::env(VIEW_SDC)]} {
            read_sdc $::env(VIEW_SDC)
        } else {
            read_sdc $views/$name.sdc
        }
        source $::env(PLATFORM_DIR)/setRC.tcl

        # Extracted wires and the built tree once routed
        if {[info exists ::env(VIEW_SPEF)]} {
            set_propagated_clock [all_clocks]
            read_spef $::env(VIEW_SPEF)
        } else {
            estimate_parasitics -placement
        }

        # The model holds the partition's own latency, not the source's
        set_clock_latency -source 0 [all_clocks]
        write_timing_model -library_name ${name}_$::env(VIEW) $views/${name}_$::env(VIEW).lib
    }
    default {
        error "write_views.tcl: unknown view $::env(VIEW)"
    }
}
