# ============================================================================
# integration_sdc.tcl    Block exceptions applied to its slow view
# ============================================================================

# A one-instance chip around the block's slow Liberty view, with the chip's
# own clock names, sources the integration SDC. Each crossing through
# scan_en and test_mode must then be timed against the crossing bound with no
# hold check, and the same paths without the file must not be.

foreach name {BLOCK_LIB INTEGRATION_SDC WORK} {
    if {![info exists ::env($name)]} {
        puts "FAIL  integration: $name not set"
        exit 1
    }
}
file mkdir $::env(WORK)
set netlist [file join $::env(WORK) chip.v]
set out [open $netlist w]
puts $out "module chip (core_clk_pad, apb_clk_pad, scan_en_pad, test_mode_pad);"
puts $out "  input core_clk_pad, apb_clk_pad, scan_en_pad, test_mode_pad;"
puts $out "  helvite_iwq u_iwq (.core_clk(core_clk_pad), .pclk(apb_clk_pad), .scan_en(scan_en_pad), .test_mode(test_mode_pad));"
puts $out "endmodule"
close $out

read_liberty $::env(BLOCK_LIB)
read_verilog $netlist
link_design chip

create_clock -name chip_core -period 1176.5 [get_ports core_clk_pad]
create_clock -name chip_apb  -period 10000  [get_ports apb_clk_pad]
set_input_delay 100 -clock chip_core [get_ports scan_en_pad]
set_input_delay 100 -clock chip_apb  [get_ports test_mode_pad]

# ----------------------------------------------------------------------------
# Paths before and after the file
# ----------------------------------------------------------------------------

proc report {delay pin from to} {
    sta::redirect_string_begin
    report_checks -path_delay $delay -from [get_ports ${pin}_pad] -to [get_clocks $to] -format end
    return [sta::redirect_string_end]
}

# Required time of the worst setup path, and whether a hold path is timed.
# The pad's input delay names the launching clock; -through on the block's
# pin finds no path where that pin also ends one.
proc crossing {pin from to} {
    set required none
    foreach line [split [report max $pin $from $to] "\n"] {
        if {[regexp {^u_iwq/\S+\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> value]} {
            set required $value
            break
        }
    }
    set holds [expr {![string match "*No paths found*" [report min $pin $from $to]]}]
    return [list $required $holds]
}

set before [list [crossing scan_en chip_core chip_apb] [crossing test_mode chip_apb chip_core]]

set iwq_instance   u_iwq
set iwq_core_clock chip_core
set iwq_apb_clock  chip_apb
source $::env(INTEGRATION_SDC)

set after [list [crossing scan_en chip_core chip_apb] [crossing test_mode chip_apb chip_core]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failed 0
foreach pin {scan_en test_mode} old $before new $after {
    lassign $old old_required old_holds
    lassign $new new_required new_holds
    puts [format "  %-10s before: required %s ps, %d hold paths   after: required %s ps, %d hold paths" \
              $pin $old_required $old_holds $new_required $new_holds]
    if {$old_required eq "none" || $new_required eq "none"} {
        puts "FAIL  integration: no path through $pin between the chip clocks"
        set failed 1
        continue
    }
    # Required time of the bound is the bound itself, less the setup time
    if {$new_required > 1176.5 + 1e-3 || $new_holds != 0 || $old_holds == 0 ||
        abs($new_required - $old_required) < 1e-3} {
        puts "FAIL  integration: the exceptions do not hold on $pin"
        set failed 1
    }
}
if {$failed} {
    exit 1
}
puts "PASS  integration: both crossings bounded at 1176.5 ps without hold"
exit 0
