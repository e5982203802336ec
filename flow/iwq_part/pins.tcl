# ============================================================================
# pins.tcl    Partition pins over the register file slices
# ============================================================================

source [file join [file dirname [info script]] line_slices.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Slots
# ----------------------------------------------------------------------------

# Each macro's slot runs from its back edge to the middle of its channel.
# Ingress bits go on the north edge over the macro that stores them, and
# the same commit bits on the south edge under it.
set slots {}
foreach slice [line_slices] {
    lassign $slice name bus first
    set box [[$block findInst $name] getBBox]
    lappend slots [list [$box xMin] [$box xMax] $bus $first]
}
set slots [lsort -integer -index 0 $slots]
set slot_count [llength $slots]

for {set i 0} {$i < $slot_count} {incr i} {
    lassign [lindex $slots $i] low high
    if {$i % 2 == 0} {
        set high [expr {($high + [lindex $slots [expr {$i + 1}] 0]) / 2}]
    } else {
        set low [expr {($low + [lindex $slots [expr {$i - 1}] 1]) / 2}]
    }
    if {$i == 0} {
        set low [$core xMin]
    }
    if {$i == $slot_count - 1} {
        set high [$core xMax]
    }
    dict set span $i [list $low $high]
}

# ----------------------------------------------------------------------------
# Pin lists
# ----------------------------------------------------------------------------

set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set ports [lsort -dictionary $ports]

proc take {pattern} {
    upvar ports ports
    set taken [lsearch -all -inline -regexp $ports $pattern]
    set ports [lsearch -all -inline -not -regexp $ports $pattern]
    return $taken
}

set west   0
set centre [expr {$slot_count / 2 - 1}]
set east   [expr {$slot_count - 1}]

for {set i 0} {$i < $slot_count} {incr i} {
    dict set north $i {}
    dict set south $i {}
}

# Scan pins beside the ingress pins, chains from west to east
dict lappend north $west {*}[take {^scan_(in|en)}]

for {set i 0} {$i < $slot_count} {incr i} {
    lassign [lindex $slots $i] low high bus first
    if {$bus eq "none"} {
        continue
    }
    foreach side {north south} prefix {rp cmt} {
        foreach port [take "^${prefix}_${bus}\\\["] {
            regexp {\[([0-9]+)\]} $port -> bit
            if {$bit >= $first && $bit < $first + 64} {
                dict lappend $side $i $port
            } else {
                lappend ports $port
            }
        }
    }
}
set ports [lsort -dictionary $ports]

dict lappend north $east {*}[take {^scan_out}]
dict lappend north $centre {*}[take {^rp_}]

# Status counters at the ends, the clock and reset at the centre, and the
# request, grant, snoop and commit handshakes beside them
dict lappend south $west {*}[take {^sts_(commits|replays)}]
dict lappend south $east {*}[take {^(sts_|cfg_)}]
set handshakes [take {^(req_|gnt_|snp_|srsp_|cmt_)}]
set half [expr {[llength $handshakes] / 2}]
dict lappend south $centre {*}[lrange $handshakes 0 [expr {$half - 1}]] core_clk
dict lappend south [expr {$centre + 1}] core_rst_n {*}[lrange $handshakes $half end]
take {^core_(clk|rst_n)$}

if {[llength $ports] > 0} {
    error "pins.tcl: no place for [llength $ports] ports, such as [lindex $ports 0]"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Vertical layer M5, spread evenly over each slot on M5 tracks
set layer [$tech findLayer M5]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] track_origin track_count track_step

set placed 0
foreach side {north south} y [list [$die yMax] [$die yMin]] {
    for {set i 0} {$i < $slot_count} {incr i} {
        set pins [dict get [set $side] $i]
        set count [llength $pins]
        lassign [dict get $span $i] low high
        set pitch [expr {double($high - $low) / max($count, 1)}]
        if {$pitch < 2 * $track_step} {
            error "pins.tcl: $count pins in slot $i of the $side edge"
        }
        for {set k 0} {$k < $count} {incr k} {
            set x [expr {$low + ($k + 0.5) * $pitch}]
            set x [expr {$track_origin + round(($x - $track_origin) / $track_step) * $track_step}]
            place_pin -pin_name [lindex $pins $k] -layer M5 \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -force_to_die_boundary
            incr placed
        }
    }
}
puts "Pins placed: $placed"
