# ============================================================================
# eco_edits.tcl    Functional patch and spare cells of a revision
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set new_cells {}

# ----------------------------------------------------------------------------
# Functional patch
# ----------------------------------------------------------------------------

# Each copied cell starts at the mean place of the placed cells on its nets
if {[env_var_exists_and_non_empty ECO_PATCH_TCL]} {
    set patch_cells {}
    source $::env(ECO_PATCH_TCL)
    foreach inst $patch_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer ne $inst && [$peer getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
                    lassign [$other getAvgXY] found x y
                    if {$found} {
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
        }
        if {[llength $xs] == 0} {
            error "eco_edits.tcl: patch cell [$inst getName] has no placed neighbour"
        }
        $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
            [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setPlacementStatus PLACED
        lappend new_cells $inst
    }
    puts "Functional patch: [llength $patch_cells] cells from $::env(ECO_PATCH_TCL)"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A group's cells, with inputs on the group's tie cell and outputs open. The
# flop takes no clock and joins no chain.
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

# Points of a region: the cells whose names match, with the DEF's escapes
# taken out, split along x into count runs, each at its median cell. With
# core set, only the half of the cells that spans the least x is used: a
# stop keeps some registers at the spine's centre, far from the rest.
proc region_points {patterns count {core 0}} {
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
        error "eco_edits.tcl: [llength $places] cells match $patterns, fewer than $count groups"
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

# Points beside a macro, on its side away from the core's centre, spread
# over its height
proc macro_points {name count} {
    set block [ord::get_db_block]
    set macro [$block findInst $name]
    if {$macro eq "NULL"} {
        error "eco_edits.tcl: no macro $name"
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

# ECO_SPARE_REGIONS holds one entry a region: label, groups, either name
# patterns or macro=INSTANCE, and optionally core
set spares {}
if {[env_var_exists_and_non_empty ECO_SPARE_REGIONS]} {
    set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
    foreach region $::env(ECO_SPARE_REGIONS) {
        lassign $region label count query core
        if {[string match macro=* $query]} {
            set points [macro_points [string range $query 6 end] $count]
        } else {
            set points [region_points [split $query ,] $count [expr {$core eq "core"}]]
        }
        set group 0
        foreach point $points {
            set prefix spare_${label}_$group
            set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
            set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
            [$tie findITerm L] connect $tie_net
            lappend spares $tie
            foreach {kind master_name} $spare_masters {
                set master [$db findMaster $master_name]
                if {$master eq "NULL"} {
                    error "eco_edits.tcl: no master $master_name"
                }
                set inst [odb::dbInst_create $block $master ${prefix}_$kind]
                foreach mterm [$master getMTerms] {
                    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                        [$inst findITerm [$mterm getName]] connect $tie_net
                    }
                }
                lappend spares $inst
            }
            foreach inst [lrange $spares end-9 end] {
                $inst setLocation {*}[lmap value $point {expr {int($value)}}]
                $inst setPlacementStatus PLACED
                $inst setDoNotTouch 1
            }
            $tie_net setDoNotTouch 1
            incr group
        }
        puts "Spare groups in $label: $group"
    }
    global_connect
    set new_cells [concat $new_cells $spares]
}

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------

# The new cells are legalized with every other cell locked, so that the
# repairs see them where they will stand
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "New cells placed: [llength $new_cells]"
