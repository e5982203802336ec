# ============================================================================
# layer_rc.tcl    M8 and M9 resistance for the power analysis
# ============================================================================

# The platform leaves M8 and M9 without resistance, and the drop analysis stops there
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
