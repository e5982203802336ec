# ============================================================================
# scan_stitch.tcl    Top's own scan chains 32 to 35 by placement
# ============================================================================

# The common stitch script takes every scan_in port as a chain of its own
# flops, and at the top ports 0 to 31 belong to the partitions' chains.
# Only the top's four chains are stitched here, by the same method.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set first_chain 32
set chain_count 4

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

# Every pin is fixed, so the flow skips its placement without pins
global_placement -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Flops by band
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
set flops [lsort -real -decreasing -index 2 $flops]

# Each chain snakes through a horizontal band over an even number of strips,
# so that it starts and ends at the west edge beside its ports
set strip_height 4.0
set chains {}
set first 0
for {set k 0} {$k < $chain_count} {incr k} {
    set last [expr {(($k + 1) * [llength $flops]) / $chain_count - 1}]
    set band [lrange $flops $first $last]
    set first [expr {$last + 1}]

    set top    [lindex $band 0 2]
    set bottom [lindex $band end 2]
    set strips [expr {max(2, int(($top - $bottom) / $strip_height))}]
    if {$strips % 2 == 1} {
        incr strips
    }
    set pitch [expr {($top - $bottom) / $strips + 1e-6}]

    set order {}
    for {set s 0} {$s < $strips} {incr s} {
        set strip {}
        foreach flop $band {
            if {min($strips - 1, int(($top - [lindex $flop 2]) / $pitch)) == $s} {
                lappend strip $flop
            }
        }
        set direction [expr {$s % 2 == 0 ? "-increasing" : "-decreasing"}]
        lappend order {*}[lsort -real $direction -index 1 $strip]
    }
    lappend chains $order
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# SDFH has QN only, so each stage inverts the shifted data
proc scan_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

for {set k 0} {$k < $chain_count} {incr k} {
    set port_index [expr {$first_chain + $k}]
    set previous [[$block findBTerm "scan_in\[$port_index\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$port_index"]
        [$block findBTerm "scan_in\[$port_index\]"] connect $previous
    }
    foreach flop [lindex $chains $k] {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net $inst]
    }

    # The tie cell that held the output low goes
    set port [$block findBTerm "scan_out\[$port_index\]"]
    set old  [$port getNet]
    $port disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$old getITerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $port connect $previous
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]
    set length 0.0
    for {set i 1} {$i < [llength $chain]} {incr i} {
        set a [lindex $chain [expr {$i - 1}]]
        set b [lindex $chain $i]
        set length [expr {$length + abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
    }
    utl::info FLW 921 [format "Chain %d: %d flops, %.0f um, %s to %s" [expr {$first_chain + $k}] \
        [llength $chain] $length [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
}
