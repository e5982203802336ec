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

# Sixteen spare groups after global placement: four in the ingress band,
# two beside each record macro, four in the entry array and four among the
# commit staging registers
export POST_GLOBAL_PLACE_TCL = $(dir $(DESIGN_CONFIG))../common/spare_cells.tcl
export SPARE_REGIONS = {ingress 4 u_ingress.*} \
                       {record_hdr 2 macro=u_record_hdr.u_macro} \
                       {record_be 2 macro=u_record_be.u_macro} \
                       {entry 4 u_snoop_match.*} \
                       {staging 4 u_commit.stage_*,u_commit.record_*,u_commit.cmt_*}
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(dir $(DESIGN_CONFIG))../common/dont_use.tcl

export PLACE_DENSITY                    = 0.60

# A site of room each side of each cell while spreading: the replay
# search's AO32 and AO332 trees packed the rows at the centre channel's north
# mouth, where global routing ran a track over capacity
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export GPL_TIMING_DRIVEN                = 1
export GPL_ROUTABILITY_DRIVEN           = 1
export TNS_END_PERCENT                  = 100

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# In ps, the library's unit, past the SDC's 10 ps. The hold margin covers
# the 4 to 6 ps that flat timing across the top loses inside a partition.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# In percent. Slew repair at placement, after the tree and after global
# routing aims at 101.2 ps, 8% under the SDC's 110 ps, because the router's
# wires read up to 7 ps more in the flow's extraction than in sign-off's.
export SLEW_MARGIN        = 8

export PRE_CTS_TCL  = $(dir $(DESIGN_CONFIG))../common/clock_tree_pre.tcl
export POST_CTS_TCL = $(dir $(DESIGN_CONFIG))../common/clock_tree_post.tcl

# Repair waits for the hook after the tree, where the port budgets take the
# tree's latency
export SKIP_CTS_REPAIR_TIMING = 1

# CTS_ARGS replaces every other tree setting. TREE_ARGS brings the tree
# builder's own options from the make include: a skew bound, which keeps the
# registers on port paths near the mean arrival that sign-off holds to 5% of
# the period, and the input registers' lead below.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets $(TREE_ARGS) \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Lead in ps of the registers that capture an input (clock_tree_pre.tcl)
export INPUT_REGISTER_LEAD = 35

# ----------------------------------------------------------------------------
# Routing and final
# ----------------------------------------------------------------------------

# Read at the floorplan for the placer's routability estimate, and again
# ahead of global routing
export FASTROUTE_TCL        = $(dir $(DESIGN_CONFIG))global_route.tcl
export PRE_GLOBAL_ROUTE_TCL = $(dir $(DESIGN_CONFIG))global_route.tcl

export PRE_DETAIL_ROUTE_TCL = $(dir $(DESIGN_CONFIG))macro_edges.tcl

# The register files have no layout
export GDS_ALLOW_EMPTY = fakeregfile_128x64
