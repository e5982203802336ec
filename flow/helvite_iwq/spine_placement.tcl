# ============================================================================
# spine_placement.tcl    Stop port registers held at the die edges
# ============================================================================

# The stops' own credit and grant input registers and their request, snoop
# response and credit output registers are held within 20 um of their pins.
# Left alone, the placer draws them up to 270 um inward. The 640 commit
# payload registers of each stop stay free: held in the same strips they
# packed into a wall that overflowed global routing by about 14,000 tracks.
# The snoop input registers stay free too: the arbiter at the spine centre
# reads them in the next cycle, and from the edge that path missed by 190 ps
# while the input itself had 450 ps to spare. Only the stop's own registers are taken: the reset
# synchronizer also starts paths to these ports, and its output gates
# outputs on all four edges. Members must stay in their strip, other cells
# may share it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set strip_width 20.0

# Spine between the partition rows
set spine_low  [$die yMin]
set spine_high [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box yMax] < [$die yMax] / 2} {
            set spine_low [expr {max($spine_low, [$box yMax])}]
        } else {
            set spine_high [expr {min($spine_high, [$box yMin])}]
        }
    }
}

foreach {side stops x1 x2} [list \
        west {0 1} [$die xMin] [expr {[$die xMin] + round($strip_width * $dbu)}] \
        east {2 3} [expr {[$die xMax] - round($strip_width * $dbu)}] [$die xMax]] {
    set region [odb::dbRegion_create $block stop_registers_$side]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 $spine_low $x2 $spine_high
    set group [odb::dbGroup_create $region stop_registers_$side]

    set members 0
    foreach stop $stops {
        set ports {}
        foreach port [get_ports fab${stop}_*] {
            if {![regexp {_cmt_(hdr|data|be)\[|_snp_(valid|addr|id)} [get_full_name $port]]} {
                lappend ports $port
            }
        }
        set registers [concat \
            [get_fanout -from $ports -endpoints_only -only_cells] \
            [get_fanin -to $ports -startpoints_only -only_cells]]
        foreach cell $registers {
            set name [get_full_name $cell]
            if {$name eq ""} {
                continue
            }
            set inst [$block findInst $name]
            if {$inst ne "NULL" && [string match "u_stop_${stop}.*" $name] && [$inst getGroup] eq "NULL"
                    && [[$inst getMaster] isSequential]} {
                $group addInst $inst
                incr members
            }
        }
    }
    utl::info FLW 941 [format "Region stop_registers_%s: %d registers within %.0f um of the %s edge" \
        $side $members $strip_width $side]
}
