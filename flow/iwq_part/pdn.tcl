# ============================================================================
# pdn.tcl    Partition power grid, rails to M6 pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# M1 and M2 rails strapped by M5 and M6; the M6 straps are the pins that
# the top reaches from M7
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------

# Their obstructions cover M1 to M4 only, so the core's M5 straps cross them
# and drop onto the M4 supply bars
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [[$inst getMaster] getName]
    }
}

define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells [lsort -unique $macros] -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
