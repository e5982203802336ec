# ============================================================================
# macros.tcl    Register file row across the partition
# ============================================================================

source [file join [file dirname [info script]] line_slices.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

# Pin edges face each other across a 10 um channel, which leaves about
# 260 um2 of rows between the halos. Five hold buffers for each of a pair's
# 160 timed inputs (the macro asks 50 ps of hold) take about 70 um2 of it,
# and the read capture registers most of the rest.
set channel [expr {round(10.0 * $dbu)}]

set slices [line_slices]
set macro  [[$block findInst [lindex $slices 0 0]] getMaster]
set width  [$macro getWidth]
set height [$macro getHeight]

set core      [$block getCoreArea]
set row_width [expr {[llength $slices] * $width + [llength $slices] / 2 * $channel}]
set site      [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Row start on the site grid, centred
set x0 [expr {[$core xMin] + (([$core dx] - $row_width) / 2 / $site_width) * $site_width}]

# Macro origin on a row boundary, and its M4 pins centred on M4 tracks
set pin   [lindex [[lindex [[$macro findMTerm "rdata_out\[0\]"] getMPins] 0] getGeometry] 0]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] track_origin track_count track_step

set rows_below [expr {([$core dy] - $height) / 2 / $row_height}]
for {set k 0} {$k < 64} {incr k} {
    set y0 [expr {[$core yMin] + ($rows_below + ($k % 2 ? -($k + 1) / 2 : $k / 2)) * $row_height}]
    if {($y0 + $pin_y - $track_origin) % $track_step == 0} {
        break
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The pins are 24 nm wide at the macro's edge, with its supply bars on M4
# 24 nm further in. Where an M5 track crossed a pin, the router dropped a
# via on the pin whose enclosure broke spacing to a bar. Each pin edge
# therefore lies 16 nm inside the nearest M5 track, which leaves every pin
# between two tracks; channels widen by up to 47 nm for it.
lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_step
set pin_clearance 16

proc snap_up {value origin step} {
    expr {$origin + (($value - $origin + $step - 1) / $step) * $step}
}

# In each pair the west macro is mirrored, so that its pins face east
set x [expr {[snap_up [expr {$x0 + $width + $pin_clearance}] $m5_origin $m5_step] - $pin_clearance - $width}]
set index 0
foreach slice $slices {
    lassign $slice name bus first
    set orientation [expr {$index % 2 == 0 ? "MY" : "R0"}]
    if {$orientation eq "R0"} {
        set x [expr {[snap_up [expr {$x - $pin_clearance}] $m5_origin $m5_step] + $pin_clearance}]
    }

    place_macro -macro_name $name \
        -location [list [expr {double($x) / $dbu}] [expr {double($y0) / $dbu}]] \
        -orientation $orientation
    puts [format "  %-40s %-4s %3d  %-2s  %.3f %.3f" $name $bus $first $orientation \
              [expr {double($x) / $dbu}] [expr {double($y0) / $dbu}]]

    set x [expr {$x + $width + ($index % 2 == 0 ? $channel : 0)}]
    incr index
}
