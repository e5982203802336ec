# ============================================================================
# write_views.tcl    Placed DEF, abstract and timing views
# ============================================================================

set name  $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)

read_db $::env(RESULTS_DIR)/3_place.odb

switch $::env(VIEW) {
    layout {
        write_def $views/$name.def
        write_verilog $views/$name.v
        write_abstract_lef -bloat_occupied_layers $views/$name.lef
    }
    slow -
    fast {
        # One corner's libraries alone, so that no arc takes another's delay
        foreach lib $::env([string toupper $::env(VIEW)]_LIB_FILES) {
            read_liberty $lib
        }
        read_sdc $views/$name.sdc
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement

        # The model holds the partition's own latency, not the source's
        set_clock_latency -source 0 [all_clocks]
        write_timing_model -library_name ${name}_$::env(VIEW) $views/${name}_$::env(VIEW).lib
    }
    default {
        error "write_views.tcl: unknown view $::env(VIEW)"
    }
}
