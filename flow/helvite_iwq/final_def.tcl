# ============================================================================
# final_def.tcl    Final DEF written again with the keep-out obstructions
# ============================================================================

# The flow's final report deletes every routing obstruction before it writes
# 6_final.def. The database it saved just before keeps the keep-out's M1 to
# M7 obstructions, so the DEF is written again from it.
read_db $::env(RESULTS_DIR)/6_final.odb

set kept [llength [[ord::get_db_block] getObstructions]]
if {$kept == 0} {
    utl::error FLW 971 "6_final.odb holds no routing obstruction."
}
write_def $::env(RESULTS_DIR)/6_final.def
utl::info FLW 972 "6_final.def written with $kept routing obstructions."
