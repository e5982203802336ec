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

# Partition abstract at the slow corner
export ADDITIONAL_LEFS ?= $(HELVITE_TOP_DIR)../../build/iwq_part/views/iwq_part.lef
export ADDITIONAL_LIBS ?= $(HELVITE_TOP_DIR)../../build/iwq_part/views/iwq_part_slow.lib

# LVT first: it gives the flops and clock buffers
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC

# DFFHQx4 has no scan twin. The platform assigns this list, so only an
# override keeps it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Two rows of four partitions around a 95 um spine. The partitions touch the
# die edges, so core and die are the same rectangle.
export DIE_AREA              = $(shell python3 $(HELVITE_TOP_DIR)die_area.py $(ADDITIONAL_LEFS))
export CORE_AREA             = $(DIE_AREA)

# Partitions, keep-out and pins. With this set, the flow skips its own pin
# placement.
export FOOTPRINT_TCL         = $(HELVITE_TOP_DIR)floorplan.tcl
export POST_FLOORPLAN_TCL    = $(HELVITE_TOP_DIR)../common/scan_swap.tcl

# A halo wider than half a channel leaves no rows in the channels
export MACRO_ROWS_HALO_X     = 5
export MACRO_ROWS_HALO_Y     = 1.08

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

# Root-port pins sit over the partition pins that they feed, with no rows
# between them for a port buffer
export DONT_BUFFER_PORTS                = 1

# Stop registers held at the edges, then chains 32 to 35 ordered by a first
# placement, ahead of the timing-driven one
export PRE_GLOBAL_PLACE_SKIP_IO_TCL     = $(HELVITE_TOP_DIR)spine_placement.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL    = $(HELVITE_TOP_DIR)scan_stitch.tcl

# The repair after placement reloads the design without the flow's barred cells
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(HELVITE_TOP_DIR)../common/dont_use.tcl

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(HELVITE_TOP_DIR)layer_rc.tcl
