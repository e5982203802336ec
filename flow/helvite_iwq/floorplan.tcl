# ============================================================================
# floorplan.tcl    Partition rows, keep-out and channels of the top
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

set partitions [lsort -dictionary [get_cells -filter "ref_name == iwq_part" *]]
if {[llength $partitions] != 8} {
    utl::error FLW 901 "Expected 8 iwq_part instances, found [llength $partitions]."
}

set master [[$block findInst [get_full_name [lindex $partitions 0]]] getMaster]
set part_width  [expr {[$master getWidth]  / double($dbu)}]
set part_height [expr {[$master getHeight] / double($dbu)}]

# Columns on the 0.432 um grid keep the partitions' pins on the top's M3 and M5 tracks
set column_grid  0.432
set column_pitch [expr {floor(($die_width - $part_width) / 3.0 / $column_grid + 1e-9) * $column_grid}]

# The rows stand 2.16 um (eight rows) in from the north and south edges,
# the strips that hold the port buffers
set edge_band    2.16
set north_y      [expr {$die_height - $part_height - $edge_band}]

# Ports 0 to 3 north with ingress up, 4 to 7 mirrored south with ingress down
foreach cell $partitions {
    set name   [get_full_name $cell]
    set port   [string range $name [expr {[string last _ $name] + 1}] end]
    set column [expr {$port % 4}]
    set x      [expr {$column * $column_pitch}]
    if {$port < 4} {
        place_macro -macro_name $name -location [list $x $north_y] -orientation R0 -exact
    } else {
        place_macro -macro_name $name -location [list $x $edge_band] -orientation MX -exact
    }
    [$block findInst $name] setPlacementStatus FIRM
}

set spine_low   [expr {$edge_band + $part_height}]
set spine_high  $north_y
set channel     [expr {$column_pitch - $part_width}]
utl::info FLW 902 [format "Die %.3f x %.3f um, partition %.3f x %.3f um, channels %.3f um, spine %.3f um" \
    $die_width $die_height $part_width $part_height $channel [expr {$spine_high - $spine_low}]]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# Reserved for the I/O die's monitor: no cells and no wires below M8
set keepout_size 25.0
set keepout_x    [expr {$die_width / 3.0}]
set keepout_y    [expr {($spine_low + $spine_high) / 2.0}]
set keepout      [list [expr {$keepout_x - $keepout_size / 2}] [expr {$keepout_y - $keepout_size / 2}] \
                       [expr {$keepout_x + $keepout_size / 2}] [expr {$keepout_y + $keepout_size / 2}]]
create_blockage -region $keepout

lassign $keepout x1 y1 x2 y2
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [[$block getTech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
utl::info FLW 903 [format "Keep-out %.3f %.3f %.3f %.3f" {*}$keepout]

# Rows under the keep-out would carry M1 and M2 rails into it
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= round($y2 * $dbu) || [$box yMax] <= round($y1 * $dbu)} {
        continue
    }
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set site_width [$site getWidth]
    set row_x  [$box xMin]
    set row_y  [$box yMin]
    set sites  [$row getSiteCount]
    odb::dbRow_destroy $row
    set west_sites [expr {int((round($x1 * $dbu) - $row_x) / $site_width)}]
    set east_x     [expr {$row_x + int(ceil((round($x2 * $dbu) - $row_x) / double($site_width))) * $site_width}]
    set east_sites [expr {$sites - ($east_x - $row_x) / $site_width}]
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
}

source [file join [file dirname [info script]] pins.tcl]
