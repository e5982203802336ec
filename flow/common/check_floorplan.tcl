# ============================================================================
# check_floorplan.tcl    Placed partition against its floorplan targets
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
proc check {ok text} {
    upvar failures failures
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Standard cells, taps and macros over the core, 52% within 3 points
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
check [expr {abs($utilization - 52.0) <= 3.0}] [format "utilization %.1f%% (52 +- 3)" $utilization]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set max_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
check [expr {$::env(MAX_ROUTING_LAYER) eq "M6"}] "flow routes up to $::env(MAX_ROUTING_LAYER) (M6)"

set misplaced {}
set high      {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box  [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set side [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "other"}]

    if {[regexp {^(rp_|scan_)} $name]} {
        set wanted north
    } else {
        set wanted south
    }
    if {$side ne $wanted} {
        lappend misplaced "$name ($side)"
    }
    set layer [[$box getTechLayer] getRoutingLevel]
    if {$layer > $max_layer || [[$box getTechLayer] getDirection] ne "VERTICAL"} {
        lappend high $name
    }
}
check [expr {[llength $misplaced] == 0}] "ingress and scan pins north, fabric pins south [lrange $misplaced 0 4]"
check [expr {[llength $high] == 0}] "pins on vertical layers up to $::env(MAX_ROUTING_LAYER) [lrange $high 0 4]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set above {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $max_layer} {
                lappend above [$net getName]
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $max_layer} {
                lappend above [$net getName]
            }
        }
    }
}
check [expr {[llength $above] == 0}] "no wire above $::env(MAX_ROUTING_LAYER) [lrange [lsort -unique $above] 0 4]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# One row across the middle; west to east, each pair is a mirrored macro
# with its pins east, a channel, and a macro with its pins west
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [[$inst getBBox] xMin] $inst]
    }
}
set macros [lmap item [lsort -integer -index 0 $macros] {lindex $item 1}]

set rows   [lsort -unique [lmap inst $macros {[$inst getBBox] yMin}]]
set first  [[lindex $macros 0] getBBox]
set centre [expr {([$first yMin] + [$first yMax]) / 2.0}]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
check [expr {[llength $rows] == 1 && abs($centre - $middle) < 0.05 * [$core dy]}] \
    [format "macros in one row, centre %.1f um from the core's middle" [expr {($centre - $middle) / $dbu}]]

set wrong {}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set inst [lindex $macros $i]
    set wanted [expr {$i % 2 == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
        lappend wrong "[$inst getName] [$inst getOrient]"
    }
    if {$i == 0} {
        continue
    }
    set west [[lindex $macros [expr {$i - 1}]] getBBox]
    set gap  [expr {[[$inst getBBox] xMin] - [$west xMax]}]
    if {$i % 2 == 1 && $gap <= 0} {
        lappend wrong "[$inst getName] no channel"
    }
    if {$i % 2 == 0 && $gap != 0} {
        lappend wrong "[$inst getName] not back to back"
    }
}
check [expr {[llength $wrong] == 0}] "macro pairs face their channels, back to back [lrange $wrong 0 4]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_buffer {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# Scan inputs and ports reached from a net through buffers, inverters and
# latches, each as {load latches}
proc scan_loads {net {latches {}}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list $bterm $latches]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend found [list $iterm $latches]
        } elseif {[is_buffer $inst] || ([regexp {^D[HL]L} [[$inst getMaster] getName]] && $pin eq "D")} {
            set through [expr {[is_buffer $inst] ? $latches : [concat $latches [list $inst]]}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet] $through]
                }
            }
        }
    }
    return $found
}

# Clock port and inversions behind a clock pin, through buffers, inverters
# and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [list [[lindex [$net getBTerms] 0] getName] [expr {$inversions % 2}]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[regexp {^(CK)?INV} [[$driver getMaster] getName]]} {
            incr inversions
        }
        set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}

set scan_inputs {}
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
        lappend scan_inputs [list [$bterm getName] $bterm]
    }
}

# A hop between clocks must pass exactly one lockup latch, open while the
# launching clock is low and clocked from it. The scan ports are timed on
# core_clk.
set chained   [dict create]
set lengths   {}
set broken    {}
set clocks    [dict create]
set hops      0
set lockups   0
set crossings {}
foreach item [lsort -dictionary -index 0 $scan_inputs] {
    set bterm [lindex $item 1]
    set net [$bterm getNet]
    set length 0
    set launch [list core_clk 0]
    set source [$bterm getName]
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend broken "[$bterm getName] after $length flops"
            break
        }
        lassign [lindex $loads 0] load latches
        if {[string match *dbBTerm $load]} {
            set capture [list core_clk 0]
            set target [$load getName]
        } else {
            set capture [clock_root [$load getInst]]
            set target [[$load getInst] getName]
            dict incr clocks [lindex $capture 0]
        }
        incr hops
        if {$launch ne $capture} {
            set lockup [expr {[llength $latches] == 1 && [regexp {^DLL} [[[lindex $latches 0] getMaster] getName]] \
                                  && [clock_root [lindex $latches 0]] eq $launch}]
            if {$lockup} {
                incr lockups
            } else {
                lappend crossings "$source ([lindex $launch 0]) to $target ([lindex $capture 0])"
            }
        }
        if {[string match *dbBTerm $load]} {
            regexp {\[([0-9]+)\]} [$bterm getName] -> first
            regexp {\[([0-9]+)\]} [$load getName] -> last
            if {$first ne $last} {
                lappend broken "[$bterm getName] ends at [$load getName]"
            }
            break
        }
        set flop [$load getInst]
        dict set chained [$flop getName] 1
        incr length
        set net [[$flop findITerm QN] getNet]
        set launch $capture
        set source $target
    }
    lappend lengths $length
}
check [expr {[llength $lengths] == 4 && [llength $broken] == 0}] "4 chains from scan_in\[k\] to scan_out\[k\] [lrange $broken 0 3]"
check [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "chains balanced: $lengths"
check [expr {$hops > 0 && [llength $crossings] == 0}] \
    "every chain hop within one clock or through a lockup latch ($hops hops, $lockups lockups, [llength $crossings] not; flops by clock: $clocks) [lrange $crossings 0 3]"

# Every flop is a scan flop on a chain, but for reset synchronizers (with
# an asynchronous clear), first stages whose data come from a flop of
# another clock root, and the spare groups' unclocked flops
set outside {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master] || [dict exists $chained [$inst getName]]} {
        continue
    }
    if {[string match DFFASR* $master]} {
        continue
    }

    # A spare group's flop takes no clock and joins no chain
    set clock_net [[$inst findITerm CLK] getNet]
    if {[string match spare_* [$inst getName]] && $clock_net ne "NULL" \
            && [string match spare_*_tie_net [$clock_net getName]]} {
        continue
    }
    set source [$inst findITerm D]
    set driver ""
    set net [$source getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_buffer $driver]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$driver ne "" && [regexp {^(DFF|SDF)} [[$driver getMaster] getName]] \
            && [clock_root $driver] ne [clock_root $inst]} {
        continue
    }
    lappend outside [$inst getName]
}
check [expr {[llength $outside] == 0}] "every flop but synchronizer stages on a chain ([llength $outside] off) [lrange $outside 0 4]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
    puts "Floorplan check: $failures failed"
    exit 1
}
puts "Floorplan check: all passed"
exit 0
