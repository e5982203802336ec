# ============================================================================
# clock_tree_pre.tcl    Clock wires, macro clock pins, input register lead
# ============================================================================

# Clock wires are estimated as M5 wires, 19 ohm/um against the platform's
# 51 for its clock wire
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder would give the register files a tree of their own,
# clocked apart from the flops. Their clock pins leave the net here, and
# clock_tree_post.tcl hangs each on the nearest leaf of the register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
            && [get_property [sta::db_to_sta_pin $iterm] is_clock]} {
            lappend ::macro_clock_pins $iterm
        }
    }
}
foreach iterm $::macro_clock_pins {
    $iterm disconnect
}
puts "Macro clock pins off the tree: [llength $::macro_clock_pins]"

# ----------------------------------------------------------------------------
# Input registers
# ----------------------------------------------------------------------------

# Inputs have a minimum delay of 0 from the registers' mean clock arrival.
# The tree put the ingress registers, behind their own clock gate, 11 ps
# after that mean at the fast corner (33 ps with the derates), and hold
# repair gave each of 640 inputs four or five buffers. Registers that take
# an input through buffers alone are built ahead of the mean instead, since
# sign-off allows port registers 5% of the period either side. The tree
# takes the latency as skew and removes it.
proc input_capture_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend pins {*}[input_capture_pins [$output getNet]]
            }
        } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend pins [sta::db_to_sta_pin [$inst findITerm CLK]]
        }
    }
    return $pins
}

set clock_ports {}
foreach port [get_ports -quiet [get_property [all_clocks] sources]] {
    lappend clock_ports [get_full_name $port]
}
set input_registers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"
        || [regexp {^scan_} [$bterm getName]] || [$bterm getName] in $clock_ports} {
        continue
    }
    lappend input_registers {*}[input_capture_pins [$bterm getNet]]
}
set input_registers [lsort -unique $input_registers]
set_clock_latency -$::env(INPUT_REGISTER_LEAD) $input_registers
puts "Input registers ahead of the tree: [llength $input_registers]"
