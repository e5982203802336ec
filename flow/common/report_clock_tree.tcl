# ============================================================================
# report_clock_tree.tcl    Clock insertion delay and skew at one corner
# ============================================================================

set corner $::env(CLOCK_CORNER)
switch $corner {
    slow    { set libraries $::env(SLOW_LIB_FILES) }
    fast    { set libraries $::env(FAST_LIB_FILES) }
    typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) [lsearch -all -inline $::env(SLOW_LIB_FILES) *fake*]] }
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
read_spef $::env(CLOCK_SPEF)

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Arrival of the rising edge, midway between early and late, derates in
set registers {}
set macros    {}
set slew      0.0
set slew_pin  ""
# A register file has two clock pins, of which all_registers names one
set pins {}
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
    lappend pins $pin
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [get_property [sta::db_to_sta_pin $iterm] is_clock]} {
                lappend pins [sta::db_to_sta_pin $iterm]
            }
        }
    }
}

foreach pin $pins {
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend macros [list $arrival [get_full_name $pin]]
    } else {
        lappend registers [list $arrival [get_full_name $pin]]
    }
    set pin_slew [get_property $pin slew_max_rise]
    if {$pin_slew > $slew} {
        set slew $pin_slew
        set slew_pin [get_full_name $pin]
    }
}

proc summary {label sinks} {
    if {[llength $sinks] == 0} {
        puts [format "  %-16s none" $label]
        return
    }
    set sorted [lsort -real -index 0 $sinks]
    set sum 0.0
    foreach sink $sinks {
        set sum [expr {$sum + [lindex $sink 0]}]
    }
    set first [lindex $sorted 0]
    set last  [lindex $sorted end]
    puts [format "  %-16s %5d pins  min %6.1f  max %6.1f  mean %6.1f  skew %5.1f ps" $label [llength $sinks] \
              [lindex $first 0] [lindex $last 0] [expr {$sum / [llength $sinks]}] \
              [expr {[lindex $last 0] - [lindex $first 0]}]]
    puts "                   earliest [lindex $first 1], latest [lindex $last 1]"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Clock tree at the $corner corner"
summary registers $registers
summary "macro pins" $macros
puts [format "  largest slew at a register or macro clock pin %.1f ps, %s" $slew $slew_pin]
report_clock_skew
