# ============================================================================
# flat_timing.tcl    Flat timing across the partitions at one mode and corner
# ============================================================================

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set routed  [expr {$::env(FLAT_TOP_STAGE) eq "routed"}]
set nldm    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set partitions [lsort [split $::env(FLAT_PARTITIONS)]]

proc fail {text} {
    puts "FAIL  $text"
    exit 1
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

switch $corner {
    slow    { set suffix SS }
    fast    { set suffix FF }
    default { fail "unknown corner $corner" }
}
set libraries {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach flavour {LVT RVT SLVT} {
        set found [lsort [glob -nocomplain $nldm/asap7sc7p5t_${group}_${flavour}_${suffix}_nldm_2*.lib*]]
        if {[llength $found] == 0} {
            fail "no $group $flavour library at $suffix"
        }
        # The oldest release, as the flow reads
        lappend libraries [lindex $found 0]
    }
}
# The register file has a typical view only
lappend libraries $nldm/fakeregfile_128x64.lib
foreach library $libraries {
    read_liberty $library
}

foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PART_NETLIST) $::env(FLAT_PART_SPEF) $::env(FLAT_TOP_SPEF)] {
    if {![file exists $file]} {
        fail "missing $file"
    }
}
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design helvite_iwq

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The partitions' wires by instance path, then the top's own
foreach instance $partitions {
    if {[llength [get_cells $instance]] != 1} {
        fail "no partition instance $instance"
    }
    read_spef -path $instance $::env(FLAT_PART_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top's SDC in the sign-off mode. Its port budgets count from the mean
# register arrival once the tree is built, here over every register of the
# block; the placed top has no tree, so its clocks stay ideal.
set ::SIGNOFF_MODE $mode
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$routed} {
    set_propagated_clock [all_clocks]
}

# The register files' 10%, which the top's SDC leaves to the partition's
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set key "${mode}_${corner}"
set unannotated 0
with_output_to_variable coverage {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $coverage -> unannotated]} {
    fail "unparsed parasitic annotation report"
}

foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    puts [format "flat_%s_wns_ps_%s %.1f" $check $key [expr {$worst * 1e12}]]
    puts [format "flat_%s_tns_ps_%s %.1f" $check $key [expr {$total * 1e12}]]
}

# Every hold end under FLAT_HOLD_ENDS ps, for an ECO of the top
if {[info exists ::env(FLAT_HOLD_ENDS)]} {
    set file [open $::env(FLAT_REPORTS)/hold_ends_$key.txt w]
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $::env(FLAT_HOLD_ENDS)] {
        puts $file [format "%s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    close $file
}

# Paths that enter or leave a partition, through its pins
set boundary_pins {}
foreach pin [get_pins -of_objects [get_cells $partitions]] {
    if {[get_property $pin name] ne "core_clk"} {
        lappend boundary_pins $pin
    }
}
foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -through $boundary_pins -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        fail "no $check path through a partition's pins"
    }
    set rank 0
    foreach path $paths {
        incr rank
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        puts [format "flat_boundary_%s_%s_%d %.1f ps %s -> %s" $check $key $rank \
                  [get_property $path slack] $start $end]
    }
}
puts "flat_unannotated_drivers_$key $unannotated"

report_checks -path_delay max -through $boundary_pins -format full_clock_expanded -fields {slew cap} \
    -digits 1 > $::env(FLAT_REPORTS)/boundary_setup_$key.rpt
report_checks -path_delay min -through $boundary_pins -format full_clock_expanded -fields {slew cap} \
    -digits 1 > $::env(FLAT_REPORTS)/boundary_hold_$key.rpt
report_checks -path_delay max -group_path_count 20 -format end > $::env(FLAT_REPORTS)/setup_$key.rpt
report_checks -path_delay min -group_path_count 20 -format end > $::env(FLAT_REPORTS)/hold_$key.rpt
puts "flat_done_$key 1"
