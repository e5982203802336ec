# ============================================================================
# tapcell.tcl    Row cuts, taps and end caps, edge strips kept
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Edge strips
# ----------------------------------------------------------------------------

# The strips between the partition rows and the north and south die edges
# hold the port buffers. The macro halo would cut their rows, so they are
# noted here and drawn again after the cut. A row against the partition
# would lay its rail on the partition's M1 and M2 obstruction, and the
# strip's supply stubs on M5 must clear the ports' 0.5 um M5 pins at the
# die edge, so the rows keep one row from the partition and 0.81 um from
# the die edge.
set partition_gap [expr {round(0.27 * $dbu)}]
set edge_gap      [expr {round(0.81 * $dbu)}]
set south_top    [$die yMax]
set north_bottom [$die yMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < [$die yMax] / 2} {
        set south_top [expr {min($south_top, [$box yMin])}]
    } else {
        set north_bottom [expr {max($north_bottom, [$box yMax])}]
    }
}

set strip_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set south [expr {[$box yMin] >= [$die yMin] + $edge_gap && [$box yMax] <= $south_top - $partition_gap}]
    set north [expr {[$box yMin] >= $north_bottom + $partition_gap && [$box yMax] <= [$die yMax] - $edge_gap}]
    if {$south || $north} {
        lappend strip_rows [list [$row getName] [$row getSite] [$box xMin] [$box yMin] \
            [$row getOrient] [$row getSiteCount] [$row getSpacing]]
    }
}

# ----------------------------------------------------------------------------
# Platform taps and cut
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

# ----------------------------------------------------------------------------
# Strip rows again, with taps every 49.896 um staggered as the platform's
# ----------------------------------------------------------------------------

proc in_strip {box south_top north_bottom} {
    return [expr {[$box yMax] <= $south_top || [$box yMin] >= $north_bottom}]
}

# Pieces that the cut left over are replaced by whole rows
foreach row [$block getRows] {
    if {[in_strip [$row getBBox] $south_top $north_bottom]} {
        odb::dbRow_destroy $row
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME) && [in_strip [$inst getBBox] $south_top $north_bottom]} {
        odb::dbInst_destroy $inst
    }
}

set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_pitch  [expr {round(49.896 * $dbu)}]
set tap_stagger [expr {$tap_pitch / 2}]
set tap_width  [$tap_master getWidth]
set taps 0
foreach strip_row $strip_rows {
    lassign $strip_row name site x y orient sites spacing
    set row [odb::dbRow_create $block ${name}_strip $site $x $y $orient HORIZONTAL $sites $spacing]
    set row_end [expr {$x + $sites * $spacing}]

    set places [list $x [expr {$row_end - $tap_width}]]
    set first [expr {$orient eq "R0" ? $x + $tap_stagger : $x + $tap_pitch}]
    for {set tap_x $first} {$tap_x < $row_end - 2 * $tap_width} {incr tap_x $tap_pitch} {
        lappend places $tap_x
    }
    set index 0
    foreach tap_x $places {
        set tap [odb::dbInst_create $block $tap_master TAP_STRIP_${name}_$index]
        $tap setOrient $orient
        $tap setLocation $tap_x $y
        $tap setPlacementStatus LOCKED
        incr index
        incr taps
    }
}
utl::info FLW 951 "Edge strips: [llength $strip_rows] rows drawn again with $taps taps and end caps."
