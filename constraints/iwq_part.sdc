# ============================================================================
# iwq_part.sdc    Partition timing constraints, all modes
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Sign-off names the mode (func or shift). Without it, the flow times both
# modes at the func period with scan_en free, so that shift paths through
# gated registers get hold repair.
set timing_mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
}
if {$timing_mode ni {flow func shift}} {
    error "iwq_part.sdc: no constraints for mode $timing_mode"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# Period in ps
set core_period 1176.5
if {$timing_mode eq "shift"} {
    set core_period 10000.0
}

create_clock -name core_clk -period $core_period [get_ports core_clk]

# In ps. The slew and hold ECO reads hold_uncertainty by name.
set hold_uncertainty 10
set_clock_uncertainty -setup 35                [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty [all_clocks]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

if {$timing_mode eq "func"} {
    # Functional mode: no shift, clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
} elseif {$timing_mode eq "shift"} {
    # Shift: every scan flop takes its scan input, every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

# The session that writes the timing views (VIEW set) leaves core_clk
# undriven, or the model counts that driver into every arc.
if {[info exists ::env(VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Placement repairs to 160 ps and the tree's hook sources this file again
# at 110 ps. Repairing to 110 ps from placement on took the routed
# partition from 52.4% to 53.4% utilization, over its target.
if {$timing_mode eq "flow" && ![info exists ::clock_tree_built]} {
    set_max_transition 160 [current_design]
} else {
    set_max_transition 110 [current_design]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register file has only a typical view, so it takes 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Counted from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Outside delays in ps, from the top's floorplan (Helvite-IWQ timing
# budgets, section 3). Only the ports that reach top-level ports change
# with the mode.
if {$timing_mode eq "shift"} {
    set root_in_delay    4010
    set root_out_delay   4130
    set scan_delay       4010
    set scan_en_delay    4380
} else {
    set root_in_delay    540
    set root_out_delay   660
    set scan_delay       540
    set scan_en_delay    380
}
set reset_delay          80
set config_delay         440
set status_delay         680
set request_out_delay    250
set request_credit_delay 130
set grant_delay          130
set avail_delay          280
set go_delay             130
set commit_delay         320
set snoop_in_delay       270
set snoop_out_delay      260

# ----------------------------------------------------------------------------
# Ingress edge: root port and scan
# ----------------------------------------------------------------------------

set root_inputs [get_ports {rp_valid rp_hdr* rp_data* rp_be*}]

set_input_delay  {*}$core_outside -max $root_in_delay  $root_inputs
set_input_delay  {*}$core_outside -min 0               $root_inputs
set_output_delay {*}$core_outside -max $root_out_delay [get_ports rp_ready]
set_output_delay {*}$core_outside -min 0               [get_ports rp_ready]

set_input_delay  {*}$core_outside -max $scan_delay [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0           [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0           [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Reset, shift enable and registers
# ----------------------------------------------------------------------------

# core_rst_n comes from a register of the top's reset tree beside the
# partition, and scan_en from the top's west edge through buffers only.
set_input_delay  {*}$core_outside -max $reset_delay   [get_ports core_rst_n]
set_input_delay  {*}$core_outside -min 0              [get_ports core_rst_n]
set_input_delay  {*}$core_outside -max $scan_en_delay [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0              [get_ports scan_en]

set_input_delay  {*}$core_outside -max $config_delay [get_ports cfg_*]
set_input_delay  {*}$core_outside -min 0             [get_ports cfg_*]
set_output_delay {*}$core_outside -max $status_delay [get_ports sts_*]
set_output_delay {*}$core_outside -min 0             [get_ports sts_*]

# ----------------------------------------------------------------------------
# Fabric edge: pair arbiter
# ----------------------------------------------------------------------------

set request_outputs [get_ports {req_valid req_addr* req_tag*}]
set grant_inputs    [get_ports {gnt_valid gnt_tag*}]

set_output_delay {*}$core_outside -max $request_out_delay    $request_outputs
set_output_delay {*}$core_outside -min 0                     $request_outputs
set_input_delay  {*}$core_outside -max $request_credit_delay [get_ports req_credit]
set_input_delay  {*}$core_outside -min 0                     [get_ports req_credit]
set_input_delay  {*}$core_outside -max $grant_delay          $grant_inputs
set_input_delay  {*}$core_outside -min 0                     $grant_inputs

set commit_outputs [get_ports {cmt_valid cmt_hdr* cmt_data* cmt_be*}]

set_output_delay {*}$core_outside -max $avail_delay  [get_ports cmt_avail]
set_output_delay {*}$core_outside -min 0             [get_ports cmt_avail]
set_input_delay  {*}$core_outside -max $go_delay     [get_ports cmt_go]
set_input_delay  {*}$core_outside -min 0             [get_ports cmt_go]
set_output_delay {*}$core_outside -max $commit_delay $commit_outputs
set_output_delay {*}$core_outside -min 0             $commit_outputs

# ----------------------------------------------------------------------------
# Fabric edge: snoop broadcast and merge
# ----------------------------------------------------------------------------

set snoop_inputs     [get_ports {snp_valid snp_addr*}]
set response_outputs [get_ports {srsp_valid srsp_hit srsp_ahead}]

set_input_delay  {*}$core_outside -max $snoop_in_delay  $snoop_inputs
set_input_delay  {*}$core_outside -min 0                $snoop_inputs
set_output_delay {*}$core_outside -max $snoop_out_delay $response_outputs
set_output_delay {*}$core_outside -min 0                $response_outputs
