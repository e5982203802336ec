# ============================================================================
# synth.tcl    gatesyn synthesis of one level
# ============================================================================

lassign $argv level sdc_file output_dir threads source_root
if {$threads eq ""} {
    set threads 4
}

# The RTL is read from source_root/rtl: the repository's own, or a patched
# copy of it for an ECO revision
set root [file normalize [file join [file dirname [info script]] ..]]
if {$source_root eq ""} {
    set source_root $root
}
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $output_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner in three threshold voltages, LVT first
foreach vt {L R SL} {
    foreach group {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz
                   OA_%sVT_SS_nldm_211120.lib.gz SIMPLE_%sVT_SS_nldm_211120.lib.gz
                   SEQ_%sVT_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}

# Macro views last, since the first file sets the units
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeregfile_128x64.lef

# DFFHQx4 and DFFLQx4 have no scan twin; the rest is the platform's list
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L
set_thread_count $threads

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set sources [lsort [glob $source_root/rtl/lib/*.sv]]
lappend sources {*}[lsort [glob -nocomplain $source_root/rtl/part/*.sv]]

switch $level {
    iwq_part {
        read_rtl -top iwq_part {*}$sources
    }
    helvite_iwq {
        lappend sources {*}[lsort [glob -nocomplain $source_root/rtl/top/*.sv]]
        read_rtl -top helvite_iwq -blackbox iwq_part {*}$sources
    }
    default {
        error "unknown level $level"
    }
}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names, polarity and count, so that the sign-off RTL
# check and the equivalence checker can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Instantiated cells (clock gates, macros) stay as written
set_design_rules -keep_cells

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc_file
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $output_dir/stages

report_cell_usage -flat > $output_dir/cell_usage.txt
report_design_area
report_wns
report_tns
report_checks -path_count 5 > $output_dir/paths.txt

write_netlist $output_dir/$level.v
