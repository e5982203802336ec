# ============================================================================
# clock_tree_post.tcl    Macros on the tree, budgets, scan order, repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# A register file's clock pins load a net as much as 40 flops do, so each
# macro gets a BUFx12 of its own beside its pins, on the output of the
# nearest buffer that the clock port drives. A copy of that buffer served
# until the tree builder put a BUFx4 there, whose macro nets then slewed
# 167 ps against the limit of 160.
# The macros are then clocked 30 to 65 ps before the flops: they ask 50 ps
# of hold at their inputs, the hold buffers that a leaf's latency asked for
# crowded the channels until the router could not reach the pins, and the
# pins had over 300 ps of setup slack after the tree.
set firsts {}
foreach port [get_ports -quiet [get_property [all_clocks] sources]] {
    foreach iterm [[[sta::sta_to_db_port $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend firsts $inst
        }
    }
}
if {[llength $firsts] == 0} {
    error "clock_tree_post.tcl: no buffer on the clock port"
}

# The buffer stands under the M5 supply strap nearest its pins, off the
# macros. At the west end of a channel row, 4 um from a strap, the first
# buffer of this kind dropped VSS by 7.1 mV at sign-off, over the 6.3 mV
# that the partition is allowed.
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend blocks [$inst getBBox]
    }
}
proc over_block {x y blocks margin} {
    foreach box $blocks {
        if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
            $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
            return 1
        }
    }
    return 0
}

set macros {}
foreach iterm $::macro_clock_pins {
    dict lappend macros [[$iterm getInst] getName] $iterm
}

set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
dict for {name pins} $macros {
    set x 0
    set y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }

    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set best ""
    foreach strap $straps {
        if {![over_block $strap $y $blocks [expr {2 * $dbu}]] &&
            ($best eq "" || abs($strap - $x) < abs($best - $x))} {
            set best $strap
        }
    }
    if {$best ne ""} {
        set x $best
    }

    set nearest ""
    foreach first $firsts {
        lassign [$first getLocation] first_x first_y
        set distance [expr {abs($first_x - $x) + abs($first_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $first
            set nearest_distance $distance
        }
    }
    set source [[$nearest findITerm Y] getNet]

    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
    set net    [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED

    puts [format "  %-32s clkbuf_macro_%d %s on %s" $name $index \
              [[$buffer getMaster] getName] [$source getName]]
    incr index
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Constraints at the tree's latency
# ----------------------------------------------------------------------------

# Port delays follow the registers' mean clock arrival once the tree is
# built. The flow has unset SDC_FILE by now, so flow.mk passes the path.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Scan order by clock arrival
# ----------------------------------------------------------------------------

# Chains stitched by placement ran between flops of different gated leaves,
# up to 45 ps apart, and 770 shift paths asked for hold buffers. Each chain
# keeps its flops, its last flop and its ports, and is stitched again leaf
# by leaf from the latest leaf to the earliest, so that no flop captures
# from one clocked before it. Leaves within 3 ps are taken nearest first.
estimate_parasitics -placement

# {pin net}: the next scan input or scan output behind a net, through
# buffers and inverters, and the net it hangs on. Placement repair can leave
# a scan input behind a clock inverter (CKINVDC) of a rebuffered fanout tree.
proc scan_next {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list $bterm $net]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [list $iterm $net]
        }
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                set found [scan_next $output]
                if {[llength $found]} {
                    return $found
                }
            }
        }
    }
    return {}
}

proc leaf_arrival {inst} {
    set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc chain_length {insts dbu} {
    set length 0.0
    for {set i 1} {$i < [llength $insts]} {incr i} {
        lassign [[lindex $insts [expr {$i - 1}]] getLocation] ax ay
        lassign [[lindex $insts $i] getLocation] bx by
        set length [expr {$length + double(abs($ax - $bx) + abs($ay - $by)) / $dbu}]
    }
    return $length
}

set arrival_bin 3.0
set total_before 0.0
set total_after  0.0
foreach bterm [lsort -dictionary [lmap b [$block getBTerms] {$b getName}]] {
    if {![regexp {^scan_in\[([0-9]+)\]$} $bterm -> index]} {
        continue
    }
    lassign [scan_next [[$block findBTerm $bterm] getNet]] item start_net
    if {$item eq "" || [string match *dbBTerm $item]} {
        error "clock_tree_post.tcl: no chain on $bterm"
    }

    # Trace; each flop keeps the net that feeds its successor
    set flops {}
    set source [dict create]
    while {![string match *dbBTerm $item]} {
        set inst [$item getInst]
        lappend flops $inst
        lassign [scan_next [[$inst findITerm QN] getNet]] item net
        if {$item eq ""} {
            error "clock_tree_post.tcl: chain $index broken at [$inst getName]"
        }
        dict set source [$inst getName] $net
    }

    # The last flop stays last, on the scan output
    set last  [lindex $flops end]
    set flops [lrange $flops 0 end-1]

    # Leaves
    set leaves [dict create]
    foreach inst $flops {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set groups {}
    dict for {name members} $leaves {
        set sum 0.0
        set x 0
        set y 0
        foreach inst $members {
            set sum [expr {$sum + [leaf_arrival $inst]}]
            lassign [$inst getLocation] fx fy
            incr x $fx
            incr y $fy
        }
        set count [llength $members]
        lappend groups [list [expr {$sum / $count}] [expr {$x / $count}] [expr {$y / $count}] $members]
    }
    set groups [lsort -real -decreasing -index 0 $groups]

    # Order: bins of arrival from the latest, nearest leaf first in a bin,
    # nearest flop first in a leaf
    lassign [[lindex $flops 0] getLocation] at_x at_y
    set order {}
    while {[llength $groups]} {
        set limit [expr {[lindex $groups 0 0] - $arrival_bin}]
        set best 0
        set best_distance ""
        for {set i 0} {$i < [llength $groups] && [lindex $groups $i 0] >= $limit} {incr i} {
            set distance [expr {abs([lindex $groups $i 1] - $at_x) + abs([lindex $groups $i 2] - $at_y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        set members [lindex $groups $best 3]
        set groups [lreplace $groups $best $best]
        while {[llength $members]} {
            set pick 0
            set pick_distance ""
            for {set i 0} {$i < [llength $members]} {incr i} {
                lassign [[lindex $members $i] getLocation] fx fy
                set distance [expr {abs($fx - $at_x) + abs($fy - $at_y)}]
                if {$pick_distance eq "" || $distance < $pick_distance} {
                    set pick $i
                    set pick_distance $distance
                }
            }
            set inst [lindex $members $pick]
            set members [lreplace $members $pick $pick]
            lappend order $inst
            lassign [$inst getLocation] at_x at_y
        }
    }

    lappend order $last
    lappend flops $last

    # Stitch
    set before [chain_length $flops $dbu]
    set after  [chain_length $order $dbu]
    set total_before [expr {$total_before + $before}]
    set total_after  [expr {$total_after + $after}]

    set previous $start_net
    foreach inst $order {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $previous
        if {$inst ne $last} {
            set previous [dict get $source [$inst getName]]
        }
    }
    puts [format "  chain %d  %5d flops  %3d leaves  %7.0f um before, %7.0f um after" $index [llength $order] \
              [dict size $leaves] $before $after]
}
puts [format "Scan chains stitched by arrival: %.0f um before, %.0f um after" $total_before $total_after]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew
report_worst_slack -min

repair_design_helper
repair_timing_helper -setup

# The platform bars every *xp* cell, the kit's hold delay cells among them.
# At the fast corner HB4xp67 delays 34 ps in the area of a BUFx4, which
# delays 18, so hold repair alone may take them. The bar is restored
# afterwards because their weak drive must not serve slew or setup repair.
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
report_clock_skew
