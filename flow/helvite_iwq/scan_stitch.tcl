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

# The SDC times the chains' ports on core_clk
set chain_clock core_clk

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

# Every pin is fixed, so the flow skips its placement without pins
global_placement -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

set clock_of [dict create]
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
        dict set clock_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
    }
}

# {inst x y clock}; the flops of other clocks (the APB slave's on pclk)
# are kept apart
set flops  {}
set others {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $clock_of $name]} {
        error "scan_stitch: no clock reaches $name"
    }
    lassign [$inst getLocation] x y
    set flop [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $clock_of $name]]
    if {[lindex $flop 3] eq $chain_clock} {
        lappend flops $flop
    } else {
        lappend others $flop
    }
}
set flops [lsort -real -decreasing -index 2 $flops]
set total [expr {[llength $flops] + [llength $others]}]

proc distance {a b} {
    expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------

# Equal shares of all flops. The other clocks' flops go to the chain whose
# band holds their mean height, which takes that many core_clk flops fewer.
set counts {}
for {set k 0} {$k < $chain_count} {incr k} {
    lappend counts [expr {(($k + 1) * $total) / $chain_count - ($k * $total) / $chain_count}]
}

set host -1
if {[llength $others]} {
    set middle 0.0
    foreach flop $others {
        set middle [expr {$middle + [lindex $flop 2] / [llength $others]}]
    }
    set host [expr {$chain_count - 1}]
    set last -1
    for {set k 0} {$k < $chain_count} {incr k} {
        incr last [lindex $counts $k]
        if {$middle >= [lindex $flops $last 2]} {
            set host $k
            break
        }
    }
    lset counts $host [expr {[lindex $counts $host] - [llength $others]}]
}

# Each chain snakes through a horizontal band over an even number of strips,
# so that it starts and ends at the west edge beside its ports
set strip_height 4.0
set chains {}
set first 0
foreach count $counts {
    set band [lrange $flops $first [expr {$first + $count - 1}]]
    incr first $count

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
# Segment of the other clocks
# ----------------------------------------------------------------------------

# Nearest flop next, from the westmost, then into the host chain between
# the two core_clk flops where it adds the least wire, in either direction
if {$host >= 0} {
    set rest [lsort -real -index 1 $others]
    set segment [list [lindex $rest 0]]
    set rest [lrange $rest 1 end]
    while {[llength $rest]} {
        set pick 0
        for {set i 1} {$i < [llength $rest]} {incr i} {
            if {[distance [lindex $segment end] [lindex $rest $i]] < [distance [lindex $segment end] [lindex $rest $pick]]} {
                set pick $i
            }
        }
        lappend segment [lindex $rest $pick]
        set rest [lreplace $rest $pick $pick]
    }

    set order [lindex $chains $host]
    set best ""
    foreach candidate [list $segment [lreverse $segment]] {
        for {set i 1} {$i < [llength $order]} {incr i} {
            set before [lindex $order [expr {$i - 1}]]
            set after  [lindex $order $i]
            set added [expr {[distance $before [lindex $candidate 0]] + [distance [lindex $candidate end] $after] \
                             - [distance $before $after]}]
            if {$best eq "" || $added < [lindex $best 0]} {
                set best [list $added $i $candidate]
            }
        }
    }
    lassign $best added gap segment
    lset chains $host [concat [lrange $order 0 [expr {$gap - 1}]] $segment [lrange $order $gap end]]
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

# Where the clock changes, the shifted bit passes a latch on the launching
# flop's clock net, open while that clock is low. It holds the bit for half
# a period, so that the capturing flop's later clock cannot take the new
# one. The latch launches on the falling edge, which the SDC's crossing
# exceptions leave timed for hold.
proc lockup_latch {name launch previous} {
    set master_name [string map {SDFH DLL} [regsub {x[0-9]+_} [[$launch getMaster] getName] x1_]]
    set latch [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
    lassign [$launch getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    [$latch findITerm D] connect $previous
    set output [odb::dbNet_create [ord::get_db_block] "${name}_q"]
    [$latch findITerm Q] connect $output
    return $output
}

set lockups {}
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]
    set port_index [expr {$first_chain + $k}]
    if {[lindex $chain 0 3] ne $chain_clock || [lindex $chain end 3] ne $chain_clock} {
        error "scan_stitch: chain $port_index starts or ends off $chain_clock"
    }
    set previous [[$block findBTerm "scan_in\[$port_index\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$port_index"]
        [$block findBTerm "scan_in\[$port_index\]"] connect $previous
    }
    set launch ""
    set count 0
    foreach flop $chain {
        set inst [lindex $flop 0]
        if {$launch ne "" && [lindex $launch 3] ne [lindex $flop 3]} {
            set previous [lockup_latch "scan_lockup_${port_index}_$count" [lindex $launch 0] $previous]
            lappend lockups [list $port_index [[lindex $launch 0] getName] [lindex $launch 3] [$inst getName] [lindex $flop 3]]
            incr count
        }
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net $inst]
        set launch $flop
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
    set clocks [dict create]
    for {set i 0} {$i < [llength $chain]} {incr i} {
        dict incr clocks [lindex $chain $i 3]
        if {$i > 0} {
            set length [expr {$length + [distance [lindex $chain [expr {$i - 1}]] [lindex $chain $i]]}]
        }
    }
    utl::info FLW 921 [format "Chain %d: %d flops (%s), %.0f um, %s to %s" [expr {$first_chain + $k}] \
        [llength $chain] [join [lmap {clock count} $clocks {list $clock $count}] ", "] $length \
        [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
}
foreach lockup $lockups {
    utl::info FLW 922 [format "Chain %d: lockup latch from %s (%s) to %s (%s)" {*}$lockup]
}
