# ============================================================================
# eco_timing.tcl    Slew and slack of a level at one mode and corner
# ============================================================================

set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)

# One corner's libraries alone, as sign-off times each corner in a session
# of its own
switch $corner {
    slow    { set libraries $::env(SLOW_LIB_FILES) }
    fast    { set libraries $::env(FAST_LIB_FILES) }
    default { error "eco_timing.tcl: unknown corner $corner" }
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)

# After the parasitics, so that the port budgets count from the extracted
# mean clock arrival
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

set nets {}
with_output_to_variable text { report_check_types -max_slew -violators }
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports $name]
        }
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
}
with_output_to_variable text { report_check_types -max_slew -max_count 1 }
if {![regexp -line {^\S+\s+[\d.]+\s+([\d.]+)\s+-?[\d.]+} $text -> largest]} {
    error "eco_timing.tcl: no slew check in the report"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
set hold  [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
set hold_ends [llength [find_timing_paths -path_delay min -group_path_count 100000 \
                            -endpoint_path_count 1 -slack_max 0]]

set line [format "%-6s %-5s slew_nets %3d largest_slew %7.2f setup_wns %8.2f hold_wns %7.2f hold_ends %4d" \
              $mode $corner [dict size $nets] $largest [get_property $setup slack] \
              [get_property $hold slack] $hold_ends]
puts $line
set file [open $::env(TIMING_REPORT) a]
puts $file $line
close $file

report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay max

# ----------------------------------------------------------------------------
# Named pins
# ----------------------------------------------------------------------------

# TIMING_PINS lists pins whose latest path, transition and driving cell go
# in the report as well
if {[info exists ::env(TIMING_PINS)] && $::env(TIMING_PINS) ne ""} {
    set file [open $::env(TIMING_REPORT) a]
    foreach name $::env(TIMING_PINS) {
        set pin  [get_pins $name]
        set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
        if {$path eq ""} {
            error "eco_timing.tcl: no timed path to $name"
        }
        set net    [get_nets -of_objects $pin]
        set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        set cell   [get_property [get_cells -of_objects $driver] ref_name]
        set slew   [get_property $pin slew_max]
        puts $file [format "%-6s %-5s pin %s setup_slack %8.2f slew %7.2f driver %s %s" $mode $corner $name \
                        [get_property $path slack] $slew [get_full_name $driver] $cell]
    }
    close $file
    report_checks -path_delay max -to [get_pins $::env(TIMING_PINS)] -format full_clock_expanded \
        -fields {slew cap fanout}
}

