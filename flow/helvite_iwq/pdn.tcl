# ============================================================================
# pdn.tcl    Top power grid: spine grid and M7 to M9 mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Spine and mesh
# ----------------------------------------------------------------------------

# M9 straps are the top's supply pins, where the bumps land
define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails, and M5 and M6 straps over the spine's rows
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 10.80 -offset 2.00
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.80 -offset 2.00

# M7 crosses the partitions and lands on their M6 supply pins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.512 -pitch 21.60 -offset 5.00 \
    -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 1.600 -pitch 21.60 -offset 5.00 \
    -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 1.600 -pitch 21.60 -offset 5.00 \
    -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default V6 arrays stand 34 nm apart, under the 45 nm the rules ask
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# Default V8 arrays fail the GDS wire check
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The partitions' M6 straps are their supply pins, joined from M7
define_pdn_grid -macro -cells iwq_part -name partition -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
