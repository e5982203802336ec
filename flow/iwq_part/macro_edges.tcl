# ============================================================================
# macro_edges.tcl    M5 kept off the register files' pin-side strips
# ============================================================================

# Between a register file's supply bars, which start 48 nm inside its pin
# edge, and its M4 obstruction, 100 nm inside, M4 is free. Pins in line with
# a bar can only be entered from outside; the router instead dropped vias
# from an M5 track over that strip and ran M4 across the bar. M5 is kept off
# the strip, so no via lands there. The final DEF leaves routing
# obstructions out.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set m4    [$tech findLayer M4]
set m5    [$tech findLayer M5]

set strips 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }

    # Bars' and obstruction's inner edges, in the macro's own frame
    set bar_edge ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $m4} {
                    set bar_edge [expr {$bar_edge eq "" ? [$box xMin] : min($bar_edge, [$box xMin])}]
                }
            }
        }
    }
    set obstruction_edge ""
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $m4} {
            set obstruction_edge [$box xMin]
        }
    }
    if {$bar_edge eq "" || $obstruction_edge eq ""} {
        continue
    }

    set bbox [$inst getBBox]
    switch [$inst getOrient] {
        R0 {
            set low  [expr {[$bbox xMin] + $bar_edge}]
            set high [expr {[$bbox xMin] + $obstruction_edge}]
        }
        MY {
            set low  [expr {[$bbox xMax] - $obstruction_edge}]
            set high [expr {[$bbox xMax] - $bar_edge}]
        }
        default {
            error "macro_edges.tcl: [$inst getName] is [$inst getOrient], R0 or MY expected"
        }
    }
    odb::dbObstruction_create $block $m5 $low [$bbox yMin] $high [$bbox yMax]
    incr strips
}
puts "Macro pin-side strips kept free of M5: $strips"
