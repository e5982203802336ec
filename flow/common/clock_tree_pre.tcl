# ============================================================================
# clock_tree_pre.tcl    Clock wire estimate, macro clock pins off the tree
# ============================================================================

# Clock wires are estimated as M5 wires, 19 ohm/um against the platform's
# 51 for its clock wire
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder would give the register files a tree of their own,
# clocked apart from the flops. Their clock pins leave the net here, and
# clock_tree_post.tcl hangs each on the nearest leaf of the register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
            && [get_property [sta::db_to_sta_pin $iterm] is_clock]} {
            lappend ::macro_clock_pins $iterm
        }
    }
}
foreach iterm $::macro_clock_pins {
    $iterm disconnect
}
puts "Macro clock pins off the tree: [llength $::macro_clock_pins]"
