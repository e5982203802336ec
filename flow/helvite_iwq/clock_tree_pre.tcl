# ============================================================================
# clock_tree_pre.tcl    Clock wire estimate ahead of the top's tree
# ============================================================================

# Clock wires are estimated as M5 wires, 19 ohm/um against the platform's
# 51 for its clock wire
set_wire_rc -clock -layer M5

# The partitions' clock pins stay on the tree. Their models' clock tree
# path arcs give the tree builder each partition's own insertion delay.
foreach cell [get_cells -filter "ref_name == iwq_part" *] {
    set pin [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"]
    puts [format "  %-12s clock pin %s" [get_full_name $cell] [get_full_name $pin]]
}
