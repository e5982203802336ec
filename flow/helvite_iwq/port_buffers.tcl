# ============================================================================
# port_buffers.tcl    Buffers between edge ports and partition pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Port and partition pin pairs
# ----------------------------------------------------------------------------

# pins.tcl put each root-port and partition scan port over its partition
# pin; those nets join the two and nothing else
set pairs {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] != 1} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    lappend pairs [list $x $bterm [lindex $iterms 0]]
}
set pairs [lsort -integer -index 0 $pairs]

# ----------------------------------------------------------------------------
# Strip rows
# ----------------------------------------------------------------------------

# Sites taken by taps and end caps, by row. The flow sources this file
# inside a procedure, so what the procedures below share is global.
set ::strip_rows {}
foreach row [$block getRows] {
    if {[string match *_strip [$row getName]]} {
        lappend ::strip_rows $row
        set ::strip_taken($row) {}
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach row $::strip_rows {
        set row_box [$row getBBox]
        if {[$box yMin] == [$row_box yMin]} {
            set first [expr {([$box xMin] - [$row_box xMin]) / [$row getSpacing]}]
            set last  [expr {([$box xMax] - [$row_box xMin] - 1) / [$row getSpacing]}]
            for {set site $first} {$site <= $last} {incr site} {
                dict set ::strip_taken($row) $site 1
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Places in the strips
# ----------------------------------------------------------------------------

# The free place nearest below a port in the strip of its edge, so that the
# port, the cell and the partition pin line up
set ::die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set middle $::die_middle

proc strip_place {port_x north width} {
    set best {}
    foreach row $::strip_rows {
        set row_box [$row getBBox]
        if {([$row_box yMin] > $::die_middle) != $north} {
            continue
        }
        set spacing [$row getSpacing]
        set sites   [expr {($width + $spacing - 1) / $spacing}]
        set target  [expr {round(($port_x - $width / 2.0 - [$row_box xMin]) / double($spacing))}]
        set found   -1
        for {set step 0} {$step < 200 && $found < 0} {incr step} {
            foreach start [list [expr {$target - $step}] [expr {$target + $step}]] {
                if {$start < 0 || $start + $sites > [$row getSiteCount]} {
                    continue
                }
                set free 1
                for {set site $start} {$site < $start + $sites} {incr site} {
                    if {[dict exists $::strip_taken($row) $site]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set found $start
                    break
                }
            }
        }
        if {$found < 0} {
            continue
        }
        set cost [expr {abs($found - $target) * 4 + [dict size $::strip_taken($row)] / 1000.0}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row $found $sites]
        }
    }
    if {$best eq ""} {
        return {}
    }
    lassign $best cost row start sites
    for {set site $start} {$site < $start + $sites} {incr site} {
        dict set ::strip_taken($row) $site 1
    }
    set row_box [$row getBBox]
    return [list [expr {[$row_box xMin] + $start * [$row getSpacing]}] [$row_box yMin] [$row getOrient]]
}

proc place_in_strip {inst port_x north} {
    set place [strip_place $port_x $north [[$inst getMaster] getWidth]]
    if {$place eq ""} {
        utl::error FLW 961 "No strip place for [$inst getName]."
    }
    lassign $place x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set index  0
foreach pair $pairs {
    lassign $pair port_x bterm iterm
    set north [expr {[[[$iterm getInst] getBBox] yMin] > $middle}]

    # Port side net stays on the port, the partition pin gets a net of its own
    set net    [$bterm getNet]
    set buffer [odb::dbInst_create $block $master port_buffer_$index]
    set inner  [odb::dbNet_create $block port_buffer_net_$index]
    $iterm disconnect
    $iterm connect $inner
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    $net setDoNotTouch 1
    place_in_strip $buffer $port_x $north
    incr index
}
utl::info FLW 962 "Port buffers placed in the edge strips: $index"

# ----------------------------------------------------------------------------
# Gates between a partition's outer pin and its port
# ----------------------------------------------------------------------------

# rp{p}_ready leaves its partition on the outer edge and reaches its port
# through the reset gate. No top net crosses a partition (pdn.tcl), so the
# gate stands in the strip beside the port, and the reset reaches it
# through a channel.
set gates 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [llength [$net getITerms]] != 1} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found port_x port_y
    if {$port_y > [$die yMin] + 1000 && $port_y < [$die yMax] - 1000} {
        continue
    }
    set gate [[lindex [$net getITerms] 0] getInst]
    if {[[$gate getMaster] isBlock] || [$gate isFixed]} {
        continue
    }
    set from_partition 0
    foreach input [$gate getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
            continue
        }
        foreach load [[$input getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                set from_partition 1
            }
        }
    }
    if {$from_partition} {
        place_in_strip $gate $port_x [expr {$port_y > $middle}]
        incr gates
    }
}
utl::info FLW 963 "Gates between partition pins and ports placed in the edge strips: $gates"
