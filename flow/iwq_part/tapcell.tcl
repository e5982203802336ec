# ============================================================================
# tapcell.tcl    Well taps, also in the macro channels
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tap   [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Rows stop 1.08 um short of each macro (four rows above and below), which
# keeps the macro's M4 pins clear
tapcell -distance 30 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x 1.08 \
    -halo_width_y 1.08

# ----------------------------------------------------------------------------
# Short rows
# ----------------------------------------------------------------------------

# The tap command can leave a short row beside a macro without a tap; such
# a row gets one at its west end.
set taps {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap} {
        lappend taps [$inst getBBox]
    }
}

set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set covered 0
    foreach tap_box $taps {
        if {[$tap_box yMin] == [$box yMin] && [$tap_box xMin] >= [$box xMin] && [$tap_box xMax] <= [$box xMax]} {
            set covered 1
            break
        }
    }
    if {$covered} {
        continue
    }
    set inst [odb::dbInst_create $block $tap "TAP_SHORT_ROW_[incr added]"]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus LOCKED
}
puts "Taps added in short rows: $added"
