# ============================================================================
# check_place.tcl    Placed design gate: constraints, macros and supplies
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
# Slow corner, macros included
foreach lib [expr {[info exists ::env(SLOW_LIB_FILES)] ? $::env(SLOW_LIB_FILES) : $::env(LIB_FILES)}] {
    read_liberty $lib
}
read_def $::env(DEF_FILE)

set failures 0
proc check {ok text} {
    upvar #0 failures failures
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Every object query of the SDC is counted while it is read, so a name that
# matches nothing is caught even under -quiet.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query sdc_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list sdc_QUERY {*}$args]]
        if {[llength $found] == 0} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
source $::env(CHECK_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename sdc_$query $query
}
check [expr {[llength $unmatched] == 0}] "every SDC query matches [lrange $unmatched 0 3]"

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set report [sta::redirect_string_end]
set findings [lsearch -all -inline -not -regexp [split $report "\n"] {^\s*$}]

# The spare groups' flops take their clock from their group's tie cell, so
# they are the only unclocked registers that may stand
set spare_clocks [lsearch -all -inline -regexp $findings {^\s*spare_\w+_flop_0/CLK$}]
set spare_clocks [lmap line $spare_clocks {
    set pin [get_pins [string trim $line]]
    expr {[string match spare_*_tie_net [get_full_name [get_nets -of_objects $pin]]] ? $line : [continue]}
}]
set findings [lmap line $findings {expr {$line in $spare_clocks ? [continue] : $line}}]
set findings [lmap line $findings {
    expr {[regexp {There are (\d+) unclocked register/latch pins} $line -> count] && $count == [llength $spare_clocks] \
        ? [continue] : $line}
}]
check [expr {[llength $findings] == 0}] "no unconstrained endpoint or unclocked register [lrange $findings 0 3]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]

set illegal {}
set macros  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
        lappend illegal "[$inst getName] [$inst getPlacementStatus]"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
              [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$inst getName] outside the core"
    } elseif {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend illegal "[$inst getName] off the grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set one [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set two [[lindex $macros $j] getBBox]
        if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] &&
            [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
            lappend illegal "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
check [expr {[llength $macros] > 0 && [llength $illegal] == 0}] \
    "[llength $macros] macros placed, inside the core, on the grid, apart [lrange $illegal 0 3]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check [expr {[llength $loose] == 0}] "every supply pin on its supply net [lrange $loose 0 3]"

set bare {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] == 0} {
        lappend bare [$net getName]
    }
}
check [expr {[llength $bare] == 0}] "every supply net has grid wiring [lrange $bare 0 3]"

if {$failures > 0} {
    puts "check_place: $failures failed"
    exit 1
}
puts "check_place: all passed"
