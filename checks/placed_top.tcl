# ============================================================================
# placed_top.tcl    Netlist and estimated wires of the placed top
# ============================================================================

# Until the top is routed it has neither a netlist of its own nor a SPEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
write_verilog $::env(NETLIST)

# Wires from the placement, with the platform's layer resistance and capacitance
foreach flavour {LVT RVT SLVT} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*] {
        read_liberty $library
    }
}
foreach library $::env(EXTRA_LIBS) {
    read_liberty $library
}
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
