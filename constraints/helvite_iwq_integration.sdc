# ============================================================================
# helvite_iwq_integration.sdc    Block exceptions for the chip's SDC
# ============================================================================

# Sourced by the chip's SDC after its clocks, with the block's instance and
# the chip clocks on its core_clk and pclk pins:
#   set iwq_instance   u_iwq
#   set iwq_core_clock core_clk
#   set iwq_apb_clock  apb_clk
# The block's Liberty views carry no exception with -to, so these four
# bounds would otherwise be timed as single-cycle paths with hold.

foreach name {iwq_instance iwq_core_clock iwq_apb_clock} {
    if {![info exists $name]} {
        error "helvite_iwq_integration.sdc: set $name before sourcing"
    }
}

set iwq_core_period 1176.5
set iwq_apb_period  10000.0
set iwq_crossing    [expr {min($iwq_core_period, $iwq_apb_period)}]

# ----------------------------------------------------------------------------
# core_clk into pclk: scan_en
# ----------------------------------------------------------------------------

# scan_en is timed on core_clk and also reaches registers on pclk, which the
# block bounds as a crossing, without hold
set_max_delay -ignore_clock_latency $iwq_crossing \
    -from [get_clocks $iwq_core_clock] -through [get_pins $iwq_instance/scan_en] -to [get_clocks $iwq_apb_clock]
set_false_path -hold \
    -from [get_clocks $iwq_core_clock] -through [get_pins $iwq_instance/scan_en] -to [get_clocks $iwq_apb_clock]

# ----------------------------------------------------------------------------
# pclk into core_clk: test_mode
# ----------------------------------------------------------------------------

# test_mode is timed on pclk and also selects core_clk's reset bypass
set_max_delay -ignore_clock_latency $iwq_crossing \
    -from [get_clocks $iwq_apb_clock] -through [get_pins $iwq_instance/test_mode] -to [get_clocks $iwq_core_clock]
set_false_path -hold \
    -from [get_clocks $iwq_apb_clock] -through [get_pins $iwq_instance/test_mode] -to [get_clocks $iwq_core_clock]
