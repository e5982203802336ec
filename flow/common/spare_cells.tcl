# ============================================================================
# spare_cells.tcl    Spare cell groups placed by region
# ============================================================================

# Sourced after global placement, so that each region's registers stand
# where they will be legalized. Each group's inputs are on its own tie
# cell and its outputs are open. The gates, buffer and tie net are
# dont_touch. The flop is left free, because a dont_touch flop stops the
# tree builder, and it takes no clock and joins no chain.

set spare_masters {
    nand2_0 NAND2xp33_ASAP7_75t_R
    nand2_1 NAND2xp33_ASAP7_75t_R
    nor2_0  NOR2xp33_ASAP7_75t_R
    nor2_1  NOR2xp33_ASAP7_75t_R
    inv_0   INVx1_ASAP7_75t_R
    inv_1   INVx1_ASAP7_75t_R
    aoi22_0 AOI22xp33_ASAP7_75t_R
    buf_0   BUFx2_ASAP7_75t_R
    flop_0  SDFHx1_ASAP7_75t_R
}

# ----------------------------------------------------------------------------
# Region points
# ----------------------------------------------------------------------------

# The cells whose names match, with the DEF's escapes taken out, split along
# x into count runs, each at its median cell. With core set, only the half
# of the cells that spans the least x is used: a stop keeps some registers
# at the spine's centre, far from the rest.
proc spare_region_points {patterns count {core 0}} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend places [list {*}[$inst getLocation]]
                break
            }
        }
    }
    if {[llength $places] < $count} {
        error "spare_cells.tcl: [llength $places] cells match $patterns, fewer than $count groups"
    }
    set places [lsort -integer -index 0 $places]
    if {$core} {
        set half [expr {([llength $places] + 1) / 2}]
        set best 0
        for {set first 0} {$first + $half <= [llength $places]} {incr first} {
            set span [expr {[lindex $places [expr {$first + $half - 1}] 0] - [lindex $places $first 0]}]
            if {![info exists narrowest] || $span < $narrowest} {
                set narrowest $span
                set best $first
            }
        }
        set places [lrange $places $best [expr {$best + $half - 1}]]
    }
    set points {}
    set size [expr {double([llength $places]) / $count}]
    for {set run 0} {$run < $count} {incr run} {
        set first [expr {int($run * $size)}]
        set last  [expr {int(($run + 1) * $size) - 1}]
        set ys [lsort -integer [lmap place [lrange $places $first $last] {lindex $place 1}]]
        set middle [lindex $places [expr {($first + $last) / 2}]]
        lappend points [list [lindex $middle 0] [lindex $ys [expr {[llength $ys] / 2}]]]
    }
    return $points
}

# Beside a macro, on its side away from the core's centre, spread over its
# height
proc spare_macro_points {name count} {
    set block [ord::get_db_block]
    set macro [$block findInst $name]
    if {$macro eq "NULL"} {
        error "spare_cells.tcl: no macro $name"
    }
    set box  [$macro getBBox]
    set core [$block getCoreArea]
    set gap  [expr {2 * [$block getDbUnitsPerMicron]}]
    if {[$box xMin] + [$box xMax] < [$core xMin] + [$core xMax]} {
        set x [expr {max([$core xMin], [$box xMin] - $gap)}]
    } else {
        set x [expr {min([$core xMax] - $gap, [$box xMax] + $gap)}]
    }
    set points {}
    for {set index 0} {$index < $count} {incr index} {
        lappend points [list $x [expr {[$box yMin] + ($index + 0.5) * [$box dy] / $count}]]
    }
    return $points
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# SPARE_REGIONS holds one entry a region: label, groups, either name
# patterns or macro=INSTANCE, and optionally core
set block      [ord::get_db_block]
set db         [ord::get_db]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set spare_count 0
foreach region $::env(SPARE_REGIONS) {
    lassign $region label count query core
    if {[string match macro=* $query]} {
        set points [spare_macro_points [string range $query 6 end] $count]
    } else {
        set points [spare_region_points [split $query ,] $count [expr {$core eq "core"}]]
    }
    set group 0
    foreach point $points {
        set prefix spare_${label}_$group
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
        set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
        [$tie findITerm L] connect $tie_net
        set cells [list $tie]
        foreach {kind master_name} $spare_masters {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spare_cells.tcl: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                    [$inst findITerm [$mterm getName]] connect $tie_net
                }
            }
            lappend cells $inst
        }
        foreach inst $cells {
            $inst setLocation {*}[lmap value $point {expr {int($value)}}]
            $inst setPlacementStatus PLACED
            if {![string match *_flop_0 [$inst getName]]} {
                $inst setDoNotTouch 1
            }
        }
        $tie_net setDoNotTouch 1
        incr group
        incr spare_count [llength $cells]
    }
    puts "Spare groups in $label: $group"
}
global_connect
puts "Spare cells placed: $spare_count"
