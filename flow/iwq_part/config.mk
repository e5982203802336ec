# ============================================================================
# config.mk    Flow settings of the iwq_part partition
# ============================================================================

export DESIGN_NAME     = iwq_part
export DESIGN_NICKNAME = iwq_part
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# The register file has a typical view only; the SDC derates it by 10%
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# DFFHQx4 has no scan twin. The platform assigns this list, so only an
# override keeps it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL     = $(dir $(DESIGN_CONFIG))floorplan.tcl
export POST_FLOORPLAN_TCL    = $(dir $(DESIGN_CONFIG))../common/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(dir $(DESIGN_CONFIG))macros.tcl
export POST_MACRO_PLACE_TCL  = $(dir $(DESIGN_CONFIG))pins.tcl
export TAPCELL_TCL           = $(dir $(DESIGN_CONFIG))tapcell.tcl
export PDN_TCL               = $(dir $(DESIGN_CONFIG))pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL    = $(dir $(DESIGN_CONFIG))../common/scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(dir $(DESIGN_CONFIG))../common/dont_use.tcl

export PLACE_DENSITY                    = 0.60
export GPL_TIMING_DRIVEN                = 1
export GPL_ROUTABILITY_DRIVEN           = 1
export TNS_END_PERCENT                  = 100

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# In ps, the library's unit. The hold margin covers B0's extra 5 ps and the
# 4 to 6 ps that flat timing across the top loses inside a partition.
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0
