# ============================================================================
# line_slices.tcl    Which line bits each register file holds
# ============================================================================

# Returns {instance bus first_bit} for each register file macro, ordered as
# the line leaves the ingress pins: rp_hdr, rp_data by bit, rp_be. The bus
# is found by tracing each macro's wdata_in[0] back to the ingress ports.
proc line_slices {} {
    set block [ord::get_db_block]
    set rank   {hdr 0 data 1 be 2 none 3}
    set slices {}

    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }

        set found {}
        set front [list [[$inst findITerm "wdata_in\[0\]"] getNet]]
        set seen  [dict create]
        for {set depth 0} {$depth < 6 && [llength $front] > 0} {incr depth} {
            set next {}
            foreach net $front {
                if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                    continue
                }
                dict set seen [$net getName] 1
                foreach bterm [$net getBTerms] {
                    if {[regexp {^rp_(hdr|data|be)\[([0-9]+)\]$} [$bterm getName] -> bus bit]} {
                        lappend found [list [expr {[dict get $rank $bus] * 100000 + $bit}] $bus $bit]
                    }
                }
                foreach iterm [$net getITerms] {
                    if {![$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
                        continue
                    }
                    foreach input [[$iterm getInst] getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                            lappend next [$input getNet]
                        }
                    }
                }
            }
            set front $next
        }

        if {[llength $found] == 0} {
            lappend slices [list [$inst getName] none 0 300000]
            continue
        }
        lassign [lindex [lsort -integer -index 0 $found] 0] key bus bit
        set first [expr {$bit - $bit % 64}]
        lappend slices [list [$inst getName] $bus $first [expr {[dict get $rank $bus] * 100000 + $first}]]
    }

    lmap slice [lsort -integer -index 3 $slices] {lrange $slice 0 2}
}
