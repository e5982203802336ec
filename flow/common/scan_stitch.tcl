# ============================================================================
# scan_stitch.tcl    Scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

# The flow skips its placement without pins when every pin is fixed, so the
# chains are ordered from a placement of their own.
set unplaced 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    global_placement -density $::env(PLACE_DENSITY)
}

# ----------------------------------------------------------------------------
# Chains and flops
# ----------------------------------------------------------------------------

# A chain of this level starts at each scan input that nothing reads yet;
# at the top, the other scan ports already run through the partitions
set chain_ports {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        lappend chain_ports $index
    }
}
set chain_ports [lsort -integer $chain_ports]
set chain_count [llength $chain_ports]
if {$chain_count == 0} {
    error "scan_stitch: no free scan_in port"
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
set flops [lsort -real -decreasing -index 2 $flops]

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Each chain takes an equal share of the flops in a horizontal band, north
# to south. Inside a band the chain runs west to east along an odd number of
# strips about 4 um tall, back and forth, so that it ends at the east end.
set strip_height 4.0
set chains {}
set first 0
for {set k 0} {$k < $chain_count} {incr k} {
    set last [expr {(($k + 1) * [llength $flops]) / $chain_count - 1}]
    set band [lrange $flops $first $last]
    set first [expr {$last + 1}]

    set top    [lindex $band 0 2]
    set bottom [lindex $band end 2]
    set strips [expr {max(1, int(($top - $bottom) / $strip_height))}]
    if {$strips % 2 == 0} {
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

# The scan flop has QN only, so each stage inverts the shifted data
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

for {set k 0} {$k < $chain_count} {incr k} {
    set port_index [lindex $chain_ports $k]
    set input    [$block findBTerm "scan_in\[$port_index\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$port_index"]
        $input connect $previous
    }
    foreach flop [lindex $chains $k] {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # The tie cell that held the port low goes, and the port joins the last QN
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

puts "Scan chains: $chain_count"
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]
    set length 0.0
    for {set i 1} {$i < [llength $chain]} {incr i} {
        set a [lindex $chain [expr {$i - 1}]]
        set b [lindex $chain $i]
        set length [expr {$length + abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
    }
    puts [format "  chain %d  %5d flops  %8.0f um  %s -> %s" [lindex $chain_ports $k] [llength $chain] $length \
              [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
}
