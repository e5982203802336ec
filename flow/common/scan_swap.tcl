# ============================================================================
# scan_swap.tcl    Swap flops for ASAP7 scan flops
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

set domain [dict create]
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
        dict set domain [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
    }
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# A flop whose data comes, through buffers and inverters only, from a flop
# of another clock is a synchronizer's first stage and stays a plain flop.
# Reset synchronizer stages have an asynchronous clear and no scan twin.
proc driving_register {inst} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set net [[$inst findITerm [expr {$depth == 0 ? "D" : "A"}]] getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set name [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $name]} {
            return [$driver getName]
        }
        set inst $driver
    }
    return ""
}

set first_stages {}
dict for {name clock} $domain {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm D] eq "NULL"} {
        continue
    }
    set source [driving_register $inst]
    if {$source ne "" && [dict exists $domain $source] && [dict get $domain $source] ne $clock} {
        lappend first_stages $name
    }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
}

set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> size vt] && [$inst getName] ni $first_stages} {
        lappend flops [list $inst $size $vt]
    }
}

set swapped 0
foreach flop $flops {
    lassign $flop inst size vt

    # The scan flop has two more pins, so the flop is made anew under its
    # own name rather than swapped in place
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFH${size}_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

puts "Scan swap: $swapped flops to SDFH, [llength $first_stages] synchronizer first stages kept"
foreach name $first_stages {
    puts "  kept $name"
}
