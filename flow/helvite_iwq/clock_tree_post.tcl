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

# Sign-off holds scan_en and test_mode at 0 in func and gives them 6 of
# 10 ns in shift. The SDC's flow mode times them at the core period from
# the mean arrival, which a 500 ps tree and the partitions' scan_en arcs
# cannot meet (-274 ps from test_mode, -58 ps from scan_en into u_part_6),
# and repair then gave up on every path. Their hold stays timed.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# B0's transition limit, which review R12 has A0 meet already on the
# broadcast and spine nets; every net of the top is a spine net
set_max_transition 110 [current_design]

# ----------------------------------------------------------------------------
# Partition scan ports
# ----------------------------------------------------------------------------

# pins.tcl leaves a port that is wired straight to the partition pin beneath
# it without a buffer. The scan outputs of u_part_3 and u_part_7 missed hold
# at the fast corner by up to 9.3 ps after global routing: their nets are
# left to the hold repair, whose buffers stand in the spine.
set released 0
foreach port [get_ports scan_out*] {
    set net [[sta::sta_to_db_port $port] getNet]
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        incr released
    }
}
puts "Scan output nets left to repair: $released"

# The repair pads no scan input of a partition. Sign-off read scan_in[19]
# into u_part_4 at +2.3 ps of hold, 4 ps under the flow's figure, and
# scan_in[3] into u_part_0 came to +1.4 ps in the flow. Each partition scan
# input gets a buffer in the spine's first row beside its partition, so the
# net runs down over the partition and back.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_middle [expr {[[$block getDieArea] yMax] / 2}]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set index 0
foreach port [get_ports scan_in*] {
    set bterm [sta::sta_to_db_port $port]
    set net   [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
        continue
    }
    set pin  [lindex $loads 0]
    set part [[$pin getInst] getBBox]
    lassign [$pin getAvgXY] found pin_x pin_y
    if {[$part yMin] > $die_middle} {
        set y [expr {[$part yMin] - round(2.16 * $dbu)}]
    } else {
        set y [expr {[$part yMax] + round(1.08 * $dbu)}]
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_in_hold_$index]
    set inner  [odb::dbNet_create $block scan_in_hold_net_$index]
    $net setDoNotTouch 0
    $pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    $pin connect $inner
    $buffer setLocation $pin_x $y
    $buffer setPlacementStatus PLACED
    incr index
}
puts "Partition scan inputs buffered in the spine: $index"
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
