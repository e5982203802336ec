# ============================================================================
# dont_use.tcl    Barred cells for repairs after a reload
# ============================================================================

# The post-placement repair reloads the design without the flow's barred
# cells, and would size into the scan flops and the small xp cells
set_dont_use $::env(DONT_USE_CELLS)
