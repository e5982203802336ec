# ============================================================================
# helvite_iwq.sdc    Top-level timing constraints, all modes
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Sign-off names the mode (func or shift). Without it, the flow times both
# modes at the func periods with scan_en and test_mode free, so that shift
# paths through gated registers get hold repair.
set timing_mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
}
if {$timing_mode ni {flow func shift}} {
    error "helvite_iwq.sdc: no constraints for mode $timing_mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Periods in ps
set core_period  1176.5
set apb_period   10000.0
set shift_period 10000.0
if {$timing_mode eq "shift"} {
    set core_period $shift_period
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pclk     -period $apb_period  [get_ports pclk]

# In ps. The slew and hold ECO reads hold_uncertainty by name.
set hold_uncertainty 10
set_clock_uncertainty -setup 35                [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty [all_clocks]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

if {$timing_mode eq "func"} {
    # Functional mode: scan flops take their data, clock gates their enables
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: test bypass of the reset synchronizers off
    set_case_analysis 0 [get_ports test_mode]
} elseif {$timing_mode eq "shift"} {
    # Shift: every scan flop takes its scan input, every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
    # Shift: both resets bypass their synchronizers, as the tester drives them
    set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 110 [current_design]

# On-chip variation. The register files' 10% belongs to the partition's
# constraints, from which its Liberty views are written.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Counted from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival pclk]

# Outside delays in ps. Shift gives every port 4 ns. In func and in the flow
# the chains' ports take the budget of the root ports beside them. scan_en
# and test_mode, held in both sign-off modes, take none in the flow, where
# a bound of their own replaces the core period (below).
if {$timing_mode eq "shift"} {
    set root_in_delay    4000
    set root_out_delay   4000
    set fabric_in_delay  4000
    set fabric_out_delay 4000
    set apb_in_delay     4000
    set apb_out_delay    4000
    set scan_delay       4000
    set control_delay    4000
} else {
    set root_in_delay    530
    set root_out_delay   530
    set fabric_in_delay  590
    set fabric_out_delay 640
    set apb_in_delay     4000
    set apb_out_delay    4000
    set scan_delay       530
    set control_delay    0
}

# ----------------------------------------------------------------------------
# core_clk: root ports
# ----------------------------------------------------------------------------

set root_inputs  [get_ports -filter "direction == input" rp*]
set root_outputs [get_ports -filter "direction == output" rp*]

set_input_delay  {*}$core_outside -max $root_in_delay  $root_inputs
set_input_delay  {*}$core_outside -min 0               $root_inputs
set_output_delay {*}$core_outside -max $root_out_delay $root_outputs
set_output_delay {*}$core_outside -min 0               $root_outputs

# ----------------------------------------------------------------------------
# core_clk: fabric stops
# ----------------------------------------------------------------------------

set fabric_inputs  [get_ports -filter "direction == input" fab*]
set fabric_outputs [get_ports -filter "direction == output" fab*]

set_input_delay  {*}$core_outside -max $fabric_in_delay  $fabric_inputs
set_input_delay  {*}$core_outside -min 0                 $fabric_inputs
set_output_delay {*}$core_outside -max $fabric_out_delay $fabric_outputs
set_output_delay {*}$core_outside -min 0                 $fabric_outputs

# ----------------------------------------------------------------------------
# core_clk: scan
# ----------------------------------------------------------------------------

# Timed on core_clk. A chain that passes through pclk registers does so
# between two lockup latches, whose hops the crossing exceptions below
# leave timed for hold in shift.
set_input_delay  {*}$core_outside -max $scan_delay    [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0              [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_delay    [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0              [get_ports scan_out*]
set_input_delay  {*}$core_outside -max $control_delay [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0              [get_ports scan_en]

# The flow times both modes at once with scan_en and test_mode free, while
# the tester changes them only between shift cycles at 100 MHz. Their paths
# in the flow are held to shift's 6 of 10 ns, what the tester's 4 ns leaves,
# so that the tree's 450 ps of latency and the partitions' scan_en arcs are
# not set against the 1176.5 ps core period. Hold stays timed at the core
# clock.
if {$timing_mode eq "flow"} {
    set_max_delay [expr {$shift_period - 4000}] -from [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# pclk: APB
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]

set_input_delay  {*}$apb_outside -max $apb_in_delay  $apb_inputs
set_input_delay  {*}$apb_outside -min 0              $apb_inputs
set_output_delay {*}$apb_outside -max $apb_out_delay $apb_outputs
set_output_delay {*}$apb_outside -min 0              $apb_outputs

# ----------------------------------------------------------------------------
# pclk: test mode
# ----------------------------------------------------------------------------

# test_mode selects the reset bypasses of both clocks, and one of them
# gates pready. On pclk that path keeps the APB output budget, and its
# paths into core_clk are bounded as crossings.
set_input_delay  {*}$apb_outside -max $control_delay [get_ports test_mode]
set_input_delay  {*}$apb_outside -min 0              [get_ports test_mode]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# core_rst_n clears its synchronizers at once, and their outputs gate
# rp*_ready and the fabric valids and credits. Two core periods, from which
# the bound takes those outputs' budgets, put them low by the partner's second
# edge. The partners share the reset and drop whatever they sample in that
# window, and one period left the east stops 700 um from the west pin short.
# In shift the same path runs through the test bypass.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] [expr {2 * $core_period}]

# The release is taken up by two-flop synchronizers, so there is no hold
# or removal requirement against the raw edge.
set_false_path -hold -from [get_ports core_rst_n]

# presetn clears its synchronizer and gates pready, within one pclk period
# less the APB output budget.
set_max_delay -ignore_clock_latency -from [get_ports presetn] $apb_period

# Released through a two-flop synchronizer, as core_rst_n
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Crossings between core_clk and pclk
# ----------------------------------------------------------------------------

set crossing_bound [expr {min($core_period, $apb_period)}]

# The clocks are asynchronous. Every crossing is a request or acknowledge
# toggle into a two-flop synchronizer, or a word held until that toggle
# arrives. One period of the faster clock keeps each word settled before
# its qualifier leaves the first synchronizer stage. The test controls'
# paths into the other clock are bounded alike.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk] $crossing_bound

# Acknowledge and read data, bounded alike
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk] $crossing_bound

# No hold relation exists between unrelated clocks. In shift the tester
# drives both in phase, and a scan chain changes clock only through a
# lockup latch, which launches on the falling edge. Shift therefore cuts
# only the paths launched on a rising edge, from which every register of
# the block launches, so that the lockup hops stay timed for hold.
if {$timing_mode eq "shift"} {
    set unrelated_from -rise_from
} else {
    set unrelated_from -from
}
set_false_path -hold $unrelated_from [get_clocks pclk] -to [get_clocks core_clk]

# Nor the other way
set_false_path -hold $unrelated_from [get_clocks core_clk] -to [get_clocks pclk]
