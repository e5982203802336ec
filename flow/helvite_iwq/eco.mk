# ============================================================================
# eco.mk    Settings of the top's B0 ECO
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Slew repair aims 8% under the limit, at 101.2 ps, as in the partition: the
# flow's extraction of the wires that the router draws anew reads up to 7 ps
# more than sign-off's. Hold is repaired to 3 ps (the library's unit), at the
# flat slack of the ends that flow/common/eco.tcl is given.
export ECO_SLEW_MARGIN = 8
export ECO_HOLD_MARGIN = 3
