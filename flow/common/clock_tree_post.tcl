# ============================================================================
# clock_tree_post.tcl    Macros on the tree, budgets at its latency, repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# A register file's clock pins load a net as much as 40 flops do, so each
# macro gets a buffer of its own beside its pins. It hangs on the output of
# the nearest buffer that the clock port drives, and copies that buffer.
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

    set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_macro_$index]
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

# Outputs drive the top's nets, which the B0 revision holds to 110 ps
set_max_transition 110 [all_outputs]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew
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
