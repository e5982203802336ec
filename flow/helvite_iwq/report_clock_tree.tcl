# ============================================================================
# report_clock_tree.tcl    Top registers against the partitions' registers
# ============================================================================

set corner $::env(CLOCK_CORNER)
switch $corner {
    slow    { set libraries $::env(SLOW_LIB_FILES) }
    fast    { set libraries $::env(FAST_LIB_FILES) }
    default { error "report_clock_tree.tcl: unknown corner $corner" }
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(CLOCK_DB)

# The flow's SDC names the slow library in its driving cells; the cell's
# name alone finds it at every corner
set file [open $::env(CLOCK_SDC)]
set constraints [read $file]
close $file
regsub -all {\-library \S+ } $constraints {} constraints
set copy [file join $::env(REPORTS_DIR) clock_tree_$corner.sdc]
set file [open $copy w]
puts -nonewline $file $constraints
close $file
read_sdc $copy
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Partition latency from its view
# ----------------------------------------------------------------------------

# The view's clock tree path arcs on core_clk: earliest and latest register
# of the partition after its clock pin, by the pin's slew
set view [lsearch -inline $libraries *iwq_part_*.lib]
set file [open $view]
set text [read $file]
close $file

proc quoted_after {text start key} {
    set at [string first $key $text $start]
    if {$at < 0} {
        error "report_clock_tree.tcl: no $key in the partition's view"
    }
    set from [expr {[string first \" $text $at] + 1}]
    set to   [expr {[string first \" $text $from] - 1}]
    return [list [string range $text $from $to] $at]
}

proc table_at {text kind slew} {
    set at [string first "timing_type : $kind;" $text]
    if {$at < 0} {
        error "report_clock_tree.tcl: no $kind arc in the partition's view"
    }
    set open     [string first ( $text [string first cell_rise $text $at]]
    set template [string range $text [expr {$open + 1}] [expr {[string first ) $text $open] - 1}]]
    set values   [split [lindex [quoted_after $text $at values] 0] ,]
    set index    [split [lindex [quoted_after $text [string first "lu_table_template($template)" $text] index_1] 0] ,]
    for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Arrival of the rising edge, midway between early and late, derates in
proc arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
        continue
    }

    # A spare group's flop takes its clock from the group's tie cell
    if {[llength [get_property $pin clocks]] == 0} {
        if {[string match spare_*_flop_0 [$inst getName]]} {
            continue
        }
        error "report_clock_tree.tcl: [get_full_name $pin] has no clock"
    }
    set clock [get_full_name [lindex [get_property $pin clocks] 0]]
    dict lappend sinks $clock [list [arrival $pin] [get_full_name $pin]]
}

proc summary {label sinks} {
    set sorted [lsort -real -index 0 $sinks]
    set sum 0.0
    foreach sink $sinks {
        set sum [expr {$sum + [lindex $sink 0]}]
    }
    set mean [expr {$sum / [llength $sinks]}]
    puts [format "  %-22s %5d pins  min %6.1f  max %6.1f  mean %6.1f  skew %5.1f ps" $label [llength $sinks] \
              [lindex $sorted 0 0] [lindex $sorted end 0] $mean [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}]]
    puts "                         earliest [lindex $sorted 0 1], latest [lindex $sorted end 1]"
    return $mean
}

puts "Clock tree at the $corner corner"
dict for {clock pins} $sinks {
    set mean($clock) [summary "$clock registers" $pins]
}

# Each partition's registers: clock pin arrival plus its view's clock tree
# path arcs. The earliest is a register file's clock pin, and the latest a
# register; the tree builder balances the top's registers against the latest.
set offsets {}
foreach cell [lsort -dictionary [get_cells -filter "ref_name == iwq_part" *]] {
    set pin   [get_pins [get_full_name $cell]/core_clk]
    set at    [arrival $pin]
    set slew  [get_property $pin slew_max_rise]
    set early [expr {$at + [table_at $text min_clock_tree_path $slew]}]
    set late  [expr {$at + [table_at $text max_clock_tree_path $slew]}]
    lappend offsets [expr {$late - $mean(core_clk)}]
    puts [format "  %-10s pin %6.1f ps (slew %5.1f), inside %6.1f to %6.1f, latest %+6.1f from the top's mean" \
              [get_full_name $cell] $at $slew $early $late [expr {$late - $mean(core_clk)}]]
}
set offsets [lsort -real $offsets]
puts [format "  partitions' latest registers %+.1f to %+.1f ps from the top's core_clk mean %.1f ps" \
          [lindex $offsets 0] [lindex $offsets end] $mean(core_clk)]
report_clock_skew
