# ============================================================================
# floorplan.tcl    Partition outline and its area estimate
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization 0.52
set growth             0.15
set aspect             2.0
set core_margin        2.16
set row_height         0.270
set site_width         0.054
set tap_width          0.054
set tap_distance       30.0

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

set cell_area   0.0
set macro_area  0.0
set scan_growth 0.0
set flop_count  0
set macro_count 0
set port_count  0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
        continue
    }
    set cell_area [expr {$cell_area + $area}]

    # Every flop is counted at its scan twin's size, synchronizer stages too
    if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> size vt]} {
        set twin [[ord::get_db] findMaster SDFH${size}_$vt]
        set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
        incr flop_count
    }
}

# Every signal port gets a buffer at placement, as sign-off asks; the
# placer's choice on this kit is BUFx3
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr port_count
    }
}
set port_buffer [[ord::get_db] findMaster BUFx3_ASAP7_75t_R]
set port_area   [expr {$port_count * double([$port_buffer getWidth]) * [$port_buffer getHeight] / $dbu / $dbu}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Taps from a first estimate of the outline: two end caps and one tap each
# tap distance per row, and end caps at both sides of each macro it cuts
set logic_area [expr {($cell_area + $scan_growth) * (1.0 + $growth) + $port_area}]
set core_area  [expr {($logic_area + $macro_area) / $target_utilization}]
set height     [expr {sqrt($core_area / $aspect)}]
set rows       [expr {$height / $row_height}]
set taps       [expr {($rows * (2 + $aspect * $height / $tap_distance) + $macro_count * 2 * 34.0 / $row_height) * $tap_width * $row_height}]

set core_area  [expr {$core_area + $taps / $target_utilization}]
set estimated_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set estimated_width  [expr {ceil($aspect * $estimated_height / $site_width) * $site_width}]

# The top places this outline eight times, so the core stays at the size
# of the views that the top was built with, whatever a later netlist's
# estimate says. The macro row and the pins follow the core and stay put.
set width  160.92
set height 80.46

set core_x1 [expr {$core_margin + $width}]
set core_y1 [expr {$core_margin + $height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin $core_x1 $core_y1]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set placed_utilization [expr {100.0 * ($cell_area + $scan_growth + $port_area + $taps + $macro_area) / ($width * $height)}]
set routed_utilization [expr {100.0 * ($logic_area + $taps + $macro_area) / ($width * $height)}]

puts "Partition outline"
puts [format "  standard cells      %10.1f um2" $cell_area]
puts [format "  scan twins          %10.1f um2  (%d flops)" $scan_growth $flop_count]
puts [format "  port buffers        %10.1f um2  (%d ports)" $port_area $port_count]
puts [format "  tree and repair     %10.1f um2  (%.0f%%)" [expr {$logic_area - $cell_area - $scan_growth - $port_area}] [expr {100 * $growth}]]
puts [format "  taps                %10.1f um2" $taps]
puts [format "  macros              %10.1f um2  (%d)" $macro_area $macro_count]
puts [format "  core from the area  %10.3f x %.3f um" $estimated_width $estimated_height]
puts [format "  core                %10.3f x %.3f um" $width $height]
puts [format "  utilization placed  %10.1f %%" $placed_utilization]
puts [format "  utilization routed  %10.1f %%  (target %.0f%%)" $routed_utilization [expr {100 * $target_utilization}]]
