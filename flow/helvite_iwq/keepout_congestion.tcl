# ============================================================================
# keepout_congestion.tcl    Global route of the placed top at the keep-out
# ============================================================================

# Run in the router's shell with ODB_FILE and REPORT_DIR set
read_db $::env(ODB_FILE)

set block [ord::get_db_block]
set tech  [$block getTech]
set dbu   [$block getDbUnitsPerMicron]

# Same layers and adjustment as the flow's global route
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -allow_congestion -verbose \
    -congestion_report_file $::env(REPORT_DIR)/keepout_congestion.rpt \
    -guide_file $::env(REPORT_DIR)/keepout_route.guide

# ----------------------------------------------------------------------------
# Keep-out and spine
# ----------------------------------------------------------------------------

set keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M4"} {
        set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
lassign $keepout kx1 ky1 kx2 ky2

set spine_low 0
set spine_high [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box yMax] < [[$block getDieArea] yMax] / 2} {
            set spine_low [expr {max($spine_low, [$box yMax])}]
        } else {
            set spine_high [expr {min($spine_high, [$box yMin])}]
        }
    }
}

# ----------------------------------------------------------------------------
# Cut through the keep-out
# ----------------------------------------------------------------------------

# Horizontal guides that cross the vertical line through the keep-out's
# centre, below and above it, against the tracks that each band offers
set cut_x [expr {($kx1 + $kx2) / 2}]
set bands [list below $spine_low $ky1 above $ky2 $spine_high]
set guide_file [open $::env(REPORT_DIR)/keepout_route.guide]
set crossing [dict create]
set net ""
while {[gets $guide_file line] >= 0} {
    set words [split [string trim $line]]
    if {[llength $words] == 5} {
        lassign $words x1 y1 x2 y2 layer
        if {$x1 >= $cut_x || $x2 <= $cut_x} {
            continue
        }
        foreach {band low high} $bands {
            if {$y1 < $high && $y2 > $low} {
                dict lappend crossing $band/$layer $net
            }
        }
    } elseif {[llength $words] == 1 && $words ne "(" && $words ne ")"} {
        set net $words
    }
}
close $guide_file

set total_nets 0
set total_tracks 0
foreach {band low high} $bands {
    foreach layer_name {M2 M4 M6} {
        set pitch  [[$tech findLayer $layer_name] getPitch]
        set tracks [expr {int(($high - $low) / $pitch)}]
        set key    $band/$layer_name
        set nets   [llength [lsort -unique [expr {[dict exists $crossing $key] ? [dict get $crossing $key] : {}}]]]
        incr total_nets $nets
        incr total_tracks $tracks
        utl::info FLW 931 [format "Cut at x %.1f um %s the keep-out, %s: %d nets on %d tracks (%.0f%%)" \
            [expr {$cut_x / double($dbu)}] $band $layer_name $nets $tracks [expr {100.0 * $nets / $tracks}]]
    }
}
utl::info FLW 932 [format "Cut at x %.1f um: %d nets on %d horizontal tracks beside the keep-out (%.0f%%)" \
    [expr {$cut_x / double($dbu)}] $total_nets $total_tracks [expr {100.0 * $total_nets / $total_tracks}]]
