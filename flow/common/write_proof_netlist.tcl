# ============================================================================
# write_proof_netlist.tcl    Placed netlist for the equivalence proof
# ============================================================================

# The placed database, or PROOF_DB where an ECO gives its own
if {[info exists ::env(PROOF_DB)]} {
    read_db $::env(PROOF_DB)
} else {
    read_db $::env(RESULTS_DIR)/3_place.odb
}

# The scan outputs leave this copy, as they leave the reference: the RTL
# ties them low and the chains drive them
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 0
        odb::dbBTerm_destroy $bterm
    }
}

# Spare cells drive nothing and leave the copy as well
set spares 0
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr spares
    }
}
puts "Spare cells left out of the proved copy: $spares"

write_verilog -remove_cells {TAPCELL*} $::env(PROOF_NETLIST)
