# ============================================================================
# clock_tree_post.tcl    Budgets at the tree's latency, then repair
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints at the tree's latency
# ----------------------------------------------------------------------------

# Port delays follow the registers' mean clock arrival once the tree is
# built. The flow has unset SDC_FILE by now, so top.mk passes the path.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Ports that placement left without a buffer
# ----------------------------------------------------------------------------

# The placer's port buffering passes over a few ports (paddr[7] to paddr[9]
# reached logic straight from the pin), and repair takes a port buffer off
# now and then. Every signal port but the clocks without a buffer of its
# own gets one here, on a don't-touch net as in port_buffers.tcl, and the
# legalizer below draws it in from the pin.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    dict set data_inputs [get_full_name $port] 1
}
set clock_ports {}
foreach port [all_inputs] {
    if {![dict exists $data_inputs [get_full_name $port]]} {
        lappend clock_ports [get_full_name $port]
    }
}
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set cells [$net getITerms]
    if {[llength $cells] == 0} {
        continue
    }
    if {[llength $cells] == 1 && [string match {BUF*} [[[[lindex $cells 0] getInst] getMaster] getName]]} {
        continue
    }
    set buffer [odb::dbInst_create $block $buffer_master port_repair_buffer_$added]
    set inner  [odb::dbNet_create $block port_repair_net_$added]
    foreach iterm $cells {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    $net setDoNotTouch 1
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "Port [$bterm getName] buffered"
    incr added
}
puts "Ports buffered after the tree: $added"
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
report_clock_skew
