# ============================================================================
# eco.tcl    Slew and hold ECO of a routed level
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ----------------------------------------------------------------------------
# Start database and sign-off parasitics
# ----------------------------------------------------------------------------

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# Sign-off extracts the same rules at every corner, so its SS and FF files
# differ only in name
read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef

# After the tree, the SDC takes its port budgets from the registers' mean
# clock arrival. It is read after the parasitics: read before them, the
# mean came from unloaded clock nets and timed the partition's inputs
# 8.7 ps earlier at the fast corner than sign-off does.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

proc hold_report {title} {
    foreach corner {slow fast} {
        set worst [lindex [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack] 0]
        set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)]
        puts [format "%-24s hold %-4s worst %7.2f ps, %4d ends under %s ps" $title $corner \
                  [get_property $worst slack] [llength $ends] $::env(ECO_HOLD_MARGIN)]
    }
}

proc slew_report {title} {
    set pins 0
    set nets {}
    foreach corner {slow fast} {
        with_output_to_variable text [list report_check_types -max_slew -scenes $corner -violators]
        foreach line [split $text \n] {
            if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
                incr pins
                dict set nets [get_full_name [get_nets -of_objects [get_pins $name]]] 1
            }
        }
    }
    puts [format "%-24s slew over the limit: %d pins on %d nets" $title $pins [dict size $nets]]
    return [dict size $nets]
}

set slew_before [slew_report "Start"]
hold_report "Start"

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Fill and decaps are placed anew after the ECO and are not counted
proc is_fill {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

# Taps and macros never change, and are left out of the share's base as
# sign-off leaves them out of its cell count
set start {}
set instances 0
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        continue
    }
    set master [$inst getMaster]
    dict set start [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        incr instances
    }
}

# The clock tree is frozen: its nets and the cells that drive them are left
# to neither repair
set tree_nets  {}
set tree_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    lappend tree_nets [$net getName]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend tree_cells [[$iterm getInst] getName]
        }
    }
}
set_dont_touch [get_nets $tree_nets]
set_dont_touch [get_cells [lsort -unique $tree_cells]]
puts "Clock tree held: [llength $tree_nets] nets, [llength [lsort -unique $tree_cells]] cells"

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# A revision's functional patch and spare cells come ahead of the repairs,
# which then see the new nets
if {[env_var_exists_and_non_empty ECO_PATCH_TCL] || [env_var_exists_and_non_empty ECO_SPARE_REGIONS]} {
    source [file join [file dirname [info script]] eco_edits.tcl]
}

set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
slew_report "After slew repair"

# Flat timing across the partitions sees some ends of the top later than
# this session does, because its port budgets count from the mean arrival
# over every register of the block. Where ECO_FLAT_HOLD names a flat run,
# each register of this level that it lists takes the difference at the
# fast corner as extra hold uncertainty on its clock pin, so that hold
# repair works to the flat slack. The extra comes off before the SDC is
# written.
set flat_pins {}
if {[env_var_exists_and_non_empty ECO_FLAT_HOLD]} {
    set lists [glob -nocomplain $::env(ECO_FLAT_HOLD)/hold_ends_*_fast.txt]
    if {[llength $lists] == 0} {
        error "eco.tcl: no flat hold ends in $::env(ECO_FLAT_HOLD)"
    }
    set flat {}
    foreach list $lists {
        set file [open $list]
        foreach line [split [read $file] \n] {
            if {[llength $line] != 2} {
                continue
            }
            lassign $line name slack
            if {![dict exists $flat $name] || $slack < [dict get $flat $name]} {
                dict set flat $name $slack
            }
        }
        close $file
    }

    set extras {}
    set elsewhere 0
    dict for {name slack} $flat {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            incr elsewhere
            continue
        }
        set path [lindex [find_timing_paths -path_delay min -to $pin -scenes fast] 0]
        if {$path eq ""} {
            error "eco.tcl: flat hold end $name is not timed here"
        }
        set here  [get_property $path slack]
        set extra [expr {$here - $slack}]
        set clock_pin [get_full_name [get_property $path endpoint_clock_pin]]
        if {$extra > 0 && (![dict exists $extras $clock_pin] || $extra > [dict get $extras $clock_pin])} {
            dict set extras $clock_pin $extra
        }
        if {$slack < $::env(ECO_HOLD_MARGIN)} {
            puts [format "  %-56s flat %7.2f ps, here %7.2f ps" $name $slack $here]
        }
    }
    # A pin's uncertainty replaces its clock's, so the SDC's goes in too
    if {![info exists ::hold_uncertainty]} {
        error "eco.tcl: the SDC sets no hold_uncertainty"
    }
    dict for {clock_pin extra} $extras {
        set_clock_uncertainty -hold [expr {$::hold_uncertainty + $extra}] [get_pins $clock_pin]
        lappend flat_pins $clock_pin
    }
    puts "Flat hold ends: [dict size $flat] listed, [llength $flat_pins] registers here held to them,\
          $elsewhere in partitions or at ports"
    hold_report "At flat slack"
}

# As in the tree step, the hold delay cells are freed for hold repair alone
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
# Hold repair pads only the ends under the margin, and moves no other cell.
# The router's own options for that come from the make include: without
# them the repair padded every end well past the margin, which sized 786
# cells and added 327 buffers to the partition.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_ARGS)
hold_report "After hold repair"

# Hold repair can leave a few ends (RSZ-0064). Each gets a delay cell of its
# own ahead of its pin, the largest first, for up to four rounds.
set delay_cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_R] 0]
for {set round 1} {$round <= 4} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $::env(ECO_HOLD_MARGIN)]
    if {[llength $ends] == 0} {
        break
    }
    foreach end $ends {
        set pin [get_property $end endpoint]
        if {[get_ports -quiet [get_full_name $pin]] ne ""} {
            error "eco.tcl: hold at the output [get_full_name $pin], which takes no delay cell"
        }
        insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name hold -net_name hold_net
    }
    puts "Delay cells, round $round: [llength $ends]"
}
set_dont_use $hold_cells
hold_report "After delay cells"
slew_report "After delay cells"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Only new and resized cells may move: every unchanged cell is locked while
# the legalizer runs, then given its own status again
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

set added   {}
set spares  {}
set resized {}
set moved   {}
set present {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start $name]} {
        if {[string match spare_* $name]} {
            lappend spares $inst
        } else {
            lappend added $inst
        }
        continue
    }
    lassign [dict get $start $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend moved $inst
    }
}
set removed [llength [lmap name [dict keys $start] {
    if {[dict exists $present $name]} continue
    set name
}]]

set changed [lsort -unique [concat $added $resized $moved]]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Every net on a changed cell loses its wires and is routed again from its
# updated guides
set rerouted 0
foreach inst [concat $changed $spares] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
global_route -end_incremental
puts "Nets routed again: $rerouted and the repairs' own"

unset_dont_touch [get_nets $tree_nets]
unset_dont_touch [get_cells [lsort -unique $tree_cells]]

set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {[file size $drc_report] > 0} {
    error "eco.tcl: the router left violations, listed in $drc_report"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

set hold_added 0
foreach inst $added {
    if {[string match hold* [$inst getName]]} {
        incr hold_added
    }
}
set share [expr {100.0 * [llength $changed] / $instances}]

set file [open $::env(ECO_REPORT) w]
puts $file [format "%-20s %s"   level      $::env(DESIGN_NAME)]
puts $file [format "%-20s %d"   instances  $instances]
puts $file [format "%-20s %d"   added      [llength $added]]
puts $file [format "%-20s %d"   hold_added $hold_added]
puts $file [format "%-20s %d"   resized    [llength $resized]]
puts $file [format "%-20s %d"   moved      [llength $moved]]
puts $file [format "%-20s %d"   removed    $removed]
puts $file [format "%-20s %d"   changed    [llength $changed]]
puts $file [format "%-20s %d"   spares     [llength $spares]]
puts $file [format "%-20s %.3f" changed_pct $share]
puts $file [format "%-20s %d"   slew_nets_before $slew_before]
close $file
puts [format "ECO: %d added (%d for hold), %d resized, %d moved, %d removed; %d of %d cells (%.2f%%)" \
          [llength $added] $hold_added [llength $resized] [llength $moved] $removed \
          [llength $changed] $instances $share]

foreach clock_pin $flat_pins {
    unset_clock_uncertainty -hold [get_pins $clock_pin]
}
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
