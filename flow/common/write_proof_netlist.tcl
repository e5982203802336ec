# ============================================================================
# write_proof_netlist.tcl    Placed netlist for the equivalence proof
# ============================================================================

read_db $::env(RESULTS_DIR)/3_place.odb

# The scan outputs leave this copy, as they leave the reference: the RTL
# ties them low and the chains drive them
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog -remove_cells {TAPCELL*} $::env(PROOF_NETLIST)
