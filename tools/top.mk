# ============================================================================
# top.mk    Top-level synthesis and layout to GDS
# ============================================================================

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

TOP_ROOT       ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME      ?= /opt/orfs/flow
TOP_BUILD      ?= $(TOP_ROOT)/build/helvite_iwq
TOP_ORFS       ?= $(TOP_BUILD)/orfs
TOP_RESULTS    ?= $(TOP_ORFS)/results/asap7/helvite_iwq/base
TOP_LOGS       ?= $(TOP_ORFS)/logs/asap7/helvite_iwq/base
TOP_STAMPS     ?= $(TOP_BUILD)/stamps
TOP_FINAL      ?= $(TOP_BUILD)/final
TOP_CLOSE      ?= $(TOP_BUILD)/close
TOP_THREADS    ?= 4

TOP_RTL        ?= $(sort $(wildcard $(TOP_ROOT)/rtl/lib/*.sv $(TOP_ROOT)/rtl/top/*.sv))
TOP_SDC        ?= $(TOP_ROOT)/constraints/helvite_iwq.sdc
TOP_NETLIST    ?= $(TOP_BUILD)/synth/helvite_iwq.v
TOP_FLOW       := $(TOP_ROOT)/flow/helvite_iwq
TOP_COMMON     := $(TOP_ROOT)/flow/common
TOP_CONFIG     ?= $(TOP_FLOW)/config.mk

# The partition's hand-off views, as the top's sign-off configuration reads them
PART_VIEWS     ?= $(TOP_ROOT)/build/iwq_part/final
PART_LEF       ?= $(PART_VIEWS)/iwq_part.lef
PART_FILES     := $(PART_LEF) $(PART_VIEWS)/iwq_part_slow.lib $(PART_VIEWS)/iwq_part_fast.lib

TOP_PLATFORM   := $(FLOW_HOME)/platforms/asap7

# -o keeps the flow's make from running its own synthesis
TOP_ORFS_MAKE   = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(TOP_CONFIG) \
                    WORK_HOME=$(TOP_ORFS) FLOW_HOME=$(FLOW_HOME) \
                    OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(TOP_THREADS) \
                    SDC_FILE=$(TOP_SDC) CONSTRAINTS_SDC=$(TOP_SDC) VERILOG_FILES=$(TOP_NETLIST) \
                    PARTITION_VIEWS=$(PART_VIEWS) TREE_ARGS="$(helvite_iwq_TREE_ARGS)" \
                    -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: TOP_FORCE
TOP_FORCE:

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

# As in flow.mk, dates are not used. The .in stamp holds the hash of the
# stage's files, of the config.mk lines that set its variables (comments
# and continuations followed), and of the stamp before it; it is rewritten
# only when that hash changes, and the stage runs when its .in is newer
# than its .out. A change of routing settings thus reruns routing alone.
#
# $(1) stage, $(2) stage before, $(3) files, $(4) config.mk variables,
# $(5) recipe, $(6) results whose hash the .out holds in place of the .in's
TOP_CONFIG_LINES = awk -v names="$(1)" -f $(TOP_ROOT)/tools/config_lines.awk $(TOP_CONFIG)

define top_stage
$(TOP_STAMPS)/$(1).in: $(if $(2),$(TOP_STAMPS)/$(2).out) TOP_FORCE
	@mkdir -p $$(@D)
	@set -o pipefail; { $(if $(2),cat $(TOP_STAMPS)/$(2).out;) sha256sum $(3) /dev/null; \
	   $(if $(4),$(call TOP_CONFIG_LINES,$(4));) } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(TOP_STAMPS)/$(1).out: $(TOP_STAMPS)/$(1).in
	@echo "== helvite_iwq $(1)"
	@start=$$$$(date +%s); \
	{ $(5); } && \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(TOP_STAMPS)/times.txt
	@$(if $(6),sha256sum $(6) | sha256sum > $$@,cp $$< $$@)
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The netlist's hash ends the chain when synthesis gives the same netlist
$(eval $(call top_stage,synth,,$(TOP_RTL) $(TOP_SDC) $(TOP_ROOT)/tools/synth.tcl,,\
    mkdir -p $(TOP_BUILD)/synth && \
    gatesyn $(TOP_ROOT)/tools/synth.tcl helvite_iwq $(TOP_SDC) $(TOP_BUILD)/synth $(TOP_THREADS) \
        > $(TOP_BUILD)/synth/gatesyn.log 2>&1 || { tail -20 $(TOP_BUILD)/synth/gatesyn.log; exit 1; },\
    $(TOP_NETLIST) $(TOP_SDC)))

# The flow's database of the netlist, with the libraries and corners
$(eval $(call top_stage,1_synth,synth,$(PART_FILES),\
    DESIGN_NAME PLATFORM ASAP7_USE_VT CORNER PARTITION_VIEWS ADDITIONAL_LEFS ADDITIONAL_LIBS \
    CORNERS SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS,\
    mkdir -p $(TOP_RESULTS) && \
    cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v && \
    cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc && \
    $(TOP_ORFS_MAKE) do-1_synth))

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

$(eval $(call top_stage,2_1_floorplan,1_synth,\
    $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/die_area.py $(TOP_COMMON)/scan_swap.tcl,\
    DIE_AREA CORE_AREA FOOTPRINT_TCL POST_FLOORPLAN_TCL MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y \
    MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER,\
    $(TOP_ORFS_MAKE) do-2_1_floorplan))
$(eval $(call top_stage,2_2_floorplan_macro,2_1_floorplan,,,\
    $(TOP_ORFS_MAKE) do-2_2_floorplan_macro))
$(eval $(call top_stage,2_3_floorplan_tapcell,2_2_floorplan_macro,\
    $(TOP_FLOW)/tapcell.tcl $(TOP_FLOW)/port_buffers.tcl,TAPCELL_TCL POST_TAPCELL_TCL,\
    $(TOP_ORFS_MAKE) do-2_3_floorplan_tapcell))
$(eval $(call top_stage,2_4_floorplan_pdn,2_3_floorplan_tapcell,$(TOP_FLOW)/pdn.tcl,PDN_TCL,\
    $(TOP_ORFS_MAKE) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))

$(eval $(call top_stage,3_1_place_gp_skip_io,2_4_floorplan_pdn,\
    $(TOP_FLOW)/spine_placement.tcl $(TOP_FLOW)/scan_stitch.tcl,\
    PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN DONT_BUFFER_PORTS \
    PRE_GLOBAL_PLACE_SKIP_IO_TCL POST_GLOBAL_PLACE_SKIP_IO_TCL,\
    $(TOP_ORFS_MAKE) do-3_1_place_gp_skip_io))
$(eval $(call top_stage,3_2_place_iop,3_1_place_gp_skip_io,,,\
    $(TOP_ORFS_MAKE) do-3_2_place_iop))
$(eval $(call top_stage,3_3_place_gp,3_2_place_iop,$(TOP_COMMON)/spare_cells.tcl,\
    POST_GLOBAL_PLACE_TCL SPARE_REGIONS,\
    $(TOP_ORFS_MAKE) do-3_3_place_gp))
$(eval $(call top_stage,3_4_place_resized,3_3_place_gp,,,\
    $(TOP_ORFS_MAKE) do-3_4_place_resized))
$(eval $(call top_stage,3_5_place_dp,3_4_place_resized,,,\
    $(TOP_ORFS_MAKE) do-3_5_place_dp do-3_place do-3_place.sdc))

# The repaired placement becomes 3_place.odb, from which the tree starts
$(eval $(call top_stage,3_6_place_repair_timing,3_5_place_dp,$(TOP_COMMON)/dont_use.tcl,\
    PRE_REPAIR_TIMING_POST_PLACE_TCL,\
    $(TOP_ORFS_MAKE) do-3_6_place_repair_timing && \
    cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb))

# ----------------------------------------------------------------------------
# Clock tree, routing and final
# ----------------------------------------------------------------------------

$(eval $(call top_stage,4_1_cts,3_6_place_repair_timing,\
    $(TOP_FLOW)/clock_tree_pre.tcl $(TOP_FLOW)/clock_tree_post.tcl $(TOP_ROOT)/tools/tree.mk,\
    HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN TNS_END_PERCENT PRE_CTS_TCL POST_CTS_TCL \
    SKIP_CTS_REPAIR_TIMING CTS_ARGS,\
    $(TOP_ORFS_MAKE) do-4_1_cts do-4_cts))

$(eval $(call top_stage,5_1_grt,4_1_cts,$(TOP_FLOW)/global_route.tcl,PRE_GLOBAL_ROUTE_TCL,\
    $(TOP_ORFS_MAKE) do-5_1_grt))
$(eval $(call top_stage,5_2_route,5_1_grt,,,\
    $(TOP_ORFS_MAKE) do-5_2_route))
$(eval $(call top_stage,5_3_fillcell,5_2_route,,,\
    $(TOP_ORFS_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc))

# Final database, extraction and report, the DEF again with the keep-out's
# routing obstructions, which the report deletes, then the merge with the
# partitions' GDS
$(eval $(call top_stage,6_final,5_3_fillcell,$(TOP_FLOW)/final_report.tcl $(TOP_FLOW)/layer_rc.tcl \
    $(TOP_FLOW)/final_def.tcl $(PART_VIEWS)/iwq_part.gds,\
    PRE_FINAL_REPORT_TCL ADDITIONAL_GDS GDS_ALLOW_EMPTY,\
    $(TOP_ORFS_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
    $(TOP_ORFS_MAKE) run RUN_SCRIPT=$(TOP_FLOW)/final_def.tcl RUN_LOG_NAME_STEM=6_final_def && \
    $(TOP_ORFS_MAKE) do-gds))

# The routed database, from which the closing ECO of close.mk starts
$(eval $(call top_stage,routed,6_final,,,\
    rm -rf $(TOP_BUILD)/routed && mkdir -p $(TOP_BUILD)/routed/final && \
    for kind in def odb gds v spef sdc; do \
        cp $(TOP_RESULTS)/6_final.$$$$kind $(TOP_BUILD)/routed/final/helvite_iwq.$$$$kind || exit 1; \
    done && \
    ln -s ../synth $(TOP_BUILD)/routed/synth))

# The names that signoff/helvite_iwq.toml reads: the closing ECO's database,
# GDS, netlist, SPEF, SDC, abstract and timing views (each corner in a
# session of its own, from the SDC without its driving cells), and beside
# them the crossing exceptions that the views cannot carry
$(eval $(call top_stage,handoff,routed,$(TOP_CLOSE)/stamps/handoff.out $(ROOT)/constraints/helvite_iwq_integration.sdc,,\
    rm -rf $(TOP_FINAL) && mkdir -p $(TOP_FINAL) && \
    cp $(TOP_CLOSE)/final/* $(TOP_FINAL)/ && \
    cp $(ROOT)/constraints/helvite_iwq_integration.sdc $(TOP_FINAL)/))

$(TOP_STAMPS)/handoff.in: $(TOP_CLOSE)/stamps/handoff.out

# Picture of the routed top; the router draws none, openroad reads the DEF
$(eval $(call top_stage,picture,handoff,$(TOP_FLOW)/place_picture.tcl,,\
    TECH_LEF=$(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    SC_LEF=$(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    ADDITIONAL_LEFS="$(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PART_LEF)" \
    DEF_FILE=$(TOP_FINAL)/helvite_iwq.def PICTURE=$(TOP_BUILD)/final_full.png QT_QPA_PLATFORM=offscreen \
        openroad -exit $(TOP_FLOW)/place_picture.tcl > $(TOP_BUILD)/final_picture.log 2>&1 && \
    convert $(TOP_BUILD)/final_full.png -resize 1400x $(TOP_FINAL)/helvite_iwq.png))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: top-synth top-floorplan top-place top-place-repair top-cts top-grt top-route \
        top-final top-routed top-handoff top-picture
top-synth:        $(TOP_STAMPS)/synth.out
top-floorplan:    $(TOP_STAMPS)/2_4_floorplan_pdn.out
top-place:        $(TOP_STAMPS)/3_5_place_dp.out
top-place-repair: $(TOP_STAMPS)/3_6_place_repair_timing.out
top-cts:          $(TOP_STAMPS)/4_1_cts.out
top-grt:          $(TOP_STAMPS)/5_1_grt.out
top-route:        $(TOP_STAMPS)/5_3_fillcell.out
top-final:        $(TOP_STAMPS)/6_final.out
top-routed:       $(TOP_STAMPS)/routed.out
top-handoff:      $(TOP_STAMPS)/handoff.out
top-picture:      $(TOP_STAMPS)/picture.out

# DEF of the repaired placement, for the picture and the floorplan check
TOP_PLACED_DEF := $(TOP_RESULTS)/3_6_place_repair_timing.odb.def

.PHONY: top-place-def top-place-check top-place-picture top-keepout-route top-clock-report
top-place-def: top-place-repair
	$(TOP_ORFS_MAKE) $(notdir $(TOP_PLACED_DEF))

top-place-check: top-place-def
	python3 $(TOP_ROOT)/flow/common/check_floorplan_top.py $(TOP_PLACED_DEF) $(PART_LEF) $(TOP_CONFIG)

top-place-picture: top-place-def
	TECH_LEF=$(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	SC_LEF=$(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	ADDITIONAL_LEFS="$(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PART_LEF)" \
	DEF_FILE=$(TOP_PLACED_DEF) PICTURE=$(TOP_BUILD)/place_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit $(TOP_FLOW)/place_picture.tcl > $(TOP_BUILD)/place_picture.log 2>&1
	convert $(TOP_BUILD)/place_full.png -resize 1400x $(TOP_BUILD)/place.png

# Global route of the placement, with the cut through the keep-out
top-keepout-route: top-place-repair
	cd $(TOP_BUILD) && ODB_FILE=$(TOP_RESULTS)/3_6_place_repair_timing.odb REPORT_DIR=$(TOP_BUILD) \
	    laypnr -threads $(TOP_THREADS) -exit $(TOP_FLOW)/keepout_congestion.tcl \
	    > $(TOP_BUILD)/keepout_route.log 2>&1
	grep "GRT-0096" -A12 $(TOP_BUILD)/keepout_route.log
	grep "FLW-093" $(TOP_BUILD)/keepout_route.log

# Clock arrival at the top's registers and the partitions' clock pins of
# the hand-off database, one session a corner
top-clock-report: top-handoff
	for corner in slow fast; do \
	    $(TOP_ORFS_MAKE) run RUN_SCRIPT=$(TOP_FLOW)/report_clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree_$$corner \
	        CLOCK_CORNER=$$corner CLOCK_DB=$(TOP_FINAL)/helvite_iwq.odb CLOCK_SPEF=$(TOP_FINAL)/helvite_iwq.spef \
	        CLOCK_SDC=$(TOP_FINAL)/helvite_iwq.sdc || exit 1; \
	done
