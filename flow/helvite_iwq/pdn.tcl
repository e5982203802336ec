# ============================================================================
# pdn.tcl    Top power grid: rails, strip and spine straps, M7 to M9 mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc phase {value pitch} {
    return [expr {$value - floor($value / $pitch) * $pitch}]
}

set die_height   [microns [[$block getDieArea] yMax]]
set north_part   [$block findInst u_part_0]
set south_part   [$block findInst u_part_4]
set part_width   [microns [[$north_part getBBox] getDX]]

# Middle of each edge strip's rows (tapcell.tcl)
set strip_middle {}
foreach half {south north} {
    set low  $die_height
    set high 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[string match *_strip [$row getName]] && ([microns [$box yMin]] > $die_height / 2) == ($half eq "north")} {
            set low  [expr {min($low, [microns [$box yMin]])}]
            set high [expr {max($high, [microns [$box yMax]])}]
        }
    }
    lappend strip_middle [expr {($low + $high) / 2}]
}

# The partitions' M6 supply pins come in VSS and VDD pairs every 5.4 um
set pin_pitch 5.4

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M9 straps are the top's supply pins, where the bumps land
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 10.80 -offset 2.00

# M6 over the spine, and one pair along each edge strip's rows, fed by the
# M7 straps that cross the strip
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.80 -offset 2.00
lassign $strip_middle south_middle north_middle
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -number_of_straps 2 \
    -pitch [expr {$north_middle - $south_middle}] -offset [expr {$south_middle - 0.192}]

add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.512 -pitch 21.60 -offset 5.00 \
    -extend_to_boundary

# M8 at the partitions' pin pitch. The VDD strap spans the VDD pins of both
# partition rows, so their M7 runs straight up; VSS, which must keep 1 um
# from it, lies about 0.6 um from its pins.
proc pin_phase {inst net pitch} {
    return [phase [microns [[[$inst findITerm $net] getBBox] yMin]] $pitch]
}
set vdd_north [pin_phase $north_part VDD $pin_pitch]
set vdd_south [pin_phase $south_part VDD $pin_pitch]
if {abs($vdd_north - $vdd_south) > $pin_pitch / 2} {
    if {$vdd_north < $vdd_south} {
        set vdd_north [expr {$vdd_north + $pin_pitch}]
    } else {
        set vdd_south [expr {$vdd_south + $pin_pitch}]
    }
}
set m8_width   1.700
set m8_spacing 1.000
set vdd_center [expr {($vdd_north + $vdd_south) / 2 + 0.144}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $pin_pitch \
    -offset [phase [expr {$vdd_center - $m8_width - $m8_spacing}] $pin_pitch] -extend_to_boundary

# M8 and M9 carry nothing but supply: 2 um is their widest, 1 um the
# spacing that wires of this length need
add_pdn_stripe -grid top -layer M9 -width 2.000 -spacing 1.000 -pitch 6.00 -offset 1.00 \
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

# The drop analysis draws each partition's current from the middle of each
# of its M6 pins. A VSS strap covers the partition's middle, since VSS lies
# farther from its M8 strap, and the rest follow at the tightest pitch of
# 0.544 um straps. No top net crosses a partition: its outer pins are
# reached from the edge strip, the others from the spine.
set m7_pitch 1.232
define_pdn_grid -macro -cells iwq_part -name partition -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.072 -pitch $m7_pitch \
    -offset [phase [expr {$part_width / 2}] $m7_pitch]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}
