# ============================================================================
# pins.tcl    Top-level pins by edge, from the partitions' pins
# ============================================================================

set block [ord::get_db_block]
set tech  [$block getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc micron {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Root ports and partition scan, straight over the partition's pins
# ----------------------------------------------------------------------------

# rp{p}_NAME sits over u_part_{p}'s rp_NAME, and scan port 4p + k over
# u_part_{p}'s scan pin k. rp{p}_ready passes the top's reset gate, so the
# pairs are found by name rather than by a common net.
proc partition_pin {port} {
    if {[regexp {^rp([0-9])_(.*)$} $port -> part pin]} {
        return [list u_part_$part rp_$pin]
    }
    if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $port -> direction chain] && $chain < 32} {
        return [list u_part_[expr {$chain / 4}] "scan_${direction}\[[expr {$chain % 4}]\]"]
    }
    return {}
}

set placed {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set pair [partition_pin $port]
    if {$pair eq ""} {
        continue
    }
    lassign $pair inst_name pin_name
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        utl::error FLW 910 "Port $port has no partition pin $inst_name/$pin_name."
    }
    set north [expr {[[$inst getBBox] yMin] > [$die yMax] / 2}]
    set box   [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set x     [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y     [expr {$north ? $die_height - 0.25 : 0.25}]
    place_pin -pin_name $port -layer [$layer getName] -location [list $x $y] -pin_size {0.024 0.5}
    lappend placed $port
}
utl::info FLW 911 "Placed [llength $placed] ports over partition pins."

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# In the channel between partitions 1 and 2, on an M5 track
set part_1 [$block findInst u_part_1]
set part_2 [$block findInst u_part_2]
set clock_x [micron [expr {([[$part_1 getBBox] xMax] + [[$part_2 getBBox] xMin]) / 2}]]
set clock_x [expr {0.012 + round(($clock_x - 0.012) / 0.048) * 0.048}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x [expr {$die_height - 0.25}]] \
    -pin_size {0.024 0.5}
lappend placed core_clk

# ----------------------------------------------------------------------------
# Fabric, APB, reset and test pins on the spine's side edges
# ----------------------------------------------------------------------------

# Every second M4 and M6 track across the spine, from the top down
set spine_low  [micron [[[$block findInst u_part_4] getBBox] yMax]]
set spine_high [micron [[$part_1 getBBox] yMin]]
set slots {}
foreach {layer offset pitch} {M4 0.012 0.048 M6 0.016 0.064} {
    set step  [expr {2 * $pitch}]
    set first [expr {ceil(($spine_low + 0.5 - $offset) / $step)}]
    for {set y [expr {$offset + $first * $step}]} {$y < $spine_high - 0.5} {set y [expr {$y + $step}]} {
        lappend slots [list [format %.3f $y] $layer]
    }
}
set slots [lsort -real -decreasing -index 0 $slots]

proc place_side {ports slots x} {
    if {[llength $ports] > [llength $slots]} {
        utl::error FLW 912 "[llength $ports] pins for [llength $slots] slots on the edge at x = $x."
    }
    foreach port $ports slot [lrange $slots 0 [expr {[llength $ports] - 1}]] {
        lassign $slot y layer
        set width [expr {$layer eq "M4" ? 0.024 : 0.032}]
        place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list 0.5 $width]
    }
}

proc ports_matching {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

set west_misc {}
foreach port [ports_matching *] {
    if {$port ni $placed && ![string match fab* $port]} {
        lappend west_misc $port
    }
}

# West: stop 1 comes from column 1, beyond the keep-out, so its pins are
# split above and below stop 0's, and its wires pass the keep-out on both
# sides. Top to bottom: half of stop 1, stop 0, APB, reset and test, the
# other half of stop 1.
set stop_1 [ports_matching fab1_*]
set half   [expr {[llength $stop_1] / 2}]
set west   [concat [lrange $stop_1 0 [expr {$half - 1}]] [ports_matching fab0_*] $west_misc \
                [lrange $stop_1 $half end]]
set east [concat [ports_matching fab2_*] [ports_matching fab3_*]]
place_side $west $slots [expr {0.25}]
place_side $east $slots [expr {$die_width - 0.25}]
utl::info FLW 913 "West edge [llength $west] pins, east edge [llength $east], [llength $slots] slots each."

# ----------------------------------------------------------------------------
# Nothing left over
# ----------------------------------------------------------------------------

set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        incr unplaced
        utl::warn FLW 914 "Port [$bterm getName] is not placed."
    }
}
if {$unplaced > 0} {
    utl::error FLW 915 "$unplaced ports are not placed."
}
