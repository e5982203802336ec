# ============================================================================
# eco.mk    Settings of the partition's B0 ECO
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Slew repair aims 8% under the limit, at 101.2 ps: the flow's extraction
# of the wires that the router draws anew reads up to 7 ps more than
# sign-off's, which left 3 nets at 111.4 ps with a 5% margin. Hold is
# repaired to 3 ps (the library's unit).
export ECO_SLEW_MARGIN = 8
export ECO_HOLD_MARGIN = 3
