# ============================================================================
# config.mk    Flow settings of the top level helvite_iwq
# ============================================================================

HELVITE_TOP_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = helvite_iwq
export DESIGN_NICKNAME = helvite_iwq
export PLATFORM        = asap7

export VERILOG_FILES   ?= $(HELVITE_TOP_DIR)../../build/helvite_iwq/synth/helvite_iwq.v
export SDC_FILE        ?= $(HELVITE_TOP_DIR)../../constraints/helvite_iwq.sdc

# LVT first: it gives the flops and clock buffers
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC

# ----------------------------------------------------------------------------
# Partition views and corners
# ----------------------------------------------------------------------------

# The routed partition's hand-off views; their clock arcs carry its latency
PARTITION_VIEWS        ?= $(HELVITE_TOP_DIR)../../build/iwq_part/final
export ADDITIONAL_LEFS  = $(PARTITION_VIEWS)/iwq_part.lef
export ADDITIONAL_LIBS  = $(PARTITION_VIEWS)/iwq_part_slow.lib

export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/iwq_part_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/iwq_part_fast.lib

# DFFHQx4 has no scan twin. The platform assigns this list, so only an
# override keeps it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Two rows of four partitions around a 95 um spine, 2.16 um in from the
# north and south edges. Core and die are the same rectangle.
export DIE_AREA              = $(shell python3 $(HELVITE_TOP_DIR)die_area.py $(ADDITIONAL_LEFS))
export CORE_AREA             = $(DIE_AREA)

# Partitions, keep-out and pins. With this set, the flow skips its own pin
# placement.
export FOOTPRINT_TCL         = $(HELVITE_TOP_DIR)floorplan.tcl
export POST_FLOORPLAN_TCL    = $(HELVITE_TOP_DIR)../common/scan_swap.tcl

# A halo wider than half a channel leaves no rows in the channels
export MACRO_ROWS_HALO_X     = 5
export MACRO_ROWS_HALO_Y     = 1.08

# The halo also takes the edge strips' rows, which the port buffers need
export TAPCELL_TCL           = $(HELVITE_TOP_DIR)tapcell.tcl
export POST_TAPCELL_TCL      = $(HELVITE_TOP_DIR)port_buffers.tcl

export PDN_TCL               = $(HELVITE_TOP_DIR)pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY                    = 0.60
export GPL_TIMING_DRIVEN                = 1
export GPL_ROUTABILITY_DRIVEN           = 1

# The ports over the partition pins already have their buffers in the edge
# strips, on don't-touch nets; the placer buffers every other port. With
# none at all, sign-off found 5,192 ports without a buffer.
export DONT_BUFFER_PORTS                = 0

# Stop registers held at the edges, then chains 32 to 35 ordered by a first
# placement, ahead of the timing-driven one
export PRE_GLOBAL_PLACE_SKIP_IO_TCL     = $(HELVITE_TOP_DIR)spine_placement.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL    = $(HELVITE_TOP_DIR)scan_stitch.tcl

# Thirty-two spare groups after global placement: four beside each stop,
# among the half of its registers that lies nearest together, three beside
# each pair arbiter, one each beside the snoop arbiter and merge, two in
# the APB block
export POST_GLOBAL_PLACE_TCL = $(HELVITE_TOP_DIR)../common/spare_cells.tcl
export SPARE_REGIONS = {stop0 4 u_stop_0.* core} {stop1 4 u_stop_1.* core} \
                       {stop2 4 u_stop_2.* core} {stop3 4 u_stop_3.* core} \
                       {pair0 3 g_pair?0?.*} {pair1 3 g_pair?1?.*} \
                       {pair2 3 g_pair?2?.*} {pair3 3 g_pair?3?.*} \
                       {snoop_arb 1 u_snoop_arb.*} {snoop_merge 1 u_snoop_merge.*} \
                       {apb 2 u_apb_regs.*}

# The repair after placement reloads the design without the flow's barred cells
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(HELVITE_TOP_DIR)../common/dont_use.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# In ps, past the SDC's 10 ps, on every path, shift paths among them, at
# both corners: a hold target of 13 ps. At 18 ps the repair after global
# routing put some 3,300 hold buffers into the edge strips, and the router
# left 190 shorts and spacing faults above partition 0. Flat timing across
# the partitions sees some fabric inputs of the stops later than the top's
# own session does, and the closing ECO works those ends to their flat
# slack.
export HOLD_SLACK_MARGIN  = 3
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT    = 100

export PRE_CTS_TCL  = $(HELVITE_TOP_DIR)clock_tree_pre.tcl
export POST_CTS_TCL = $(HELVITE_TOP_DIR)clock_tree_post.tcl

# Repair waits for the hook after the tree, where the port budgets take the
# tree's latency
export SKIP_CTS_REPAIR_TIMING = 1

# The partitions' clock arcs carry their own insertion delay, which the
# tree builder balances against the top's registers. TREE_ARGS brings the
# tree builder's own skew bound from the make include.
export CTS_ARGS = -repair_clock_nets $(TREE_ARGS) \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Routing and final
# ----------------------------------------------------------------------------

# The placer keeps the platform's estimate; routing takes its own reserve
export PRE_GLOBAL_ROUTE_TCL = $(HELVITE_TOP_DIR)global_route.tcl

# The final database drops the stop register regions, and M8 and M9 get
# their resistance
export PRE_FINAL_REPORT_TCL = $(HELVITE_TOP_DIR)final_report.tcl

# The partitions' GDS holds the register files as empty cells
export ADDITIONAL_GDS  = $(PARTITION_VIEWS)/iwq_part.gds
export GDS_ALLOW_EMPTY = fakeregfile.*
