# ============================================================================
# flow.mk    gatesyn, laypnr and eqcheck rules for each level
# ============================================================================

# ----------------------------------------------------------------------------
# Tools and libraries
# ----------------------------------------------------------------------------

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD     := $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

include $(ROOT)/tools/tree.mk

GATESYN  := gatesyn
LAYPNR   := $(shell command -v laypnr)
OPENROAD := $(shell command -v openroad)
EQCHECK  := eqcheck

ASAP7_LIB  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_CELLS := $(sort $(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_[LR]VT_SS_nldm_2*.lib*) \
                     $(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))
MACRO_LIBS := $(ASAP7_LIB)/fakeregfile_128x64.lib

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

# Make's dates are not used. The .in stamp holds the hash of the stage's
# input files and of the stamp before it, and is rewritten only when that
# hash changes; the stage runs when its .in is newer than its .out. Comment
# lines of make files do not count.
#
# $(1) level, $(2) stage, $(3) stage before, $(4) input files, $(5) recipe,
# $(6) results whose hash the .out holds in place of the .in's, so that an
# unchanged netlist stops the chain
define stage
$(BUILD)/$(1)/stamps/$(2).in: $(if $(3),$(BUILD)/$(1)/stamps/$(3).out) FORCE
	@mkdir -p $$(@D)
	@{ $(if $(3),cat $(BUILD)/$(1)/stamps/$(3).out;) sha256sum $(filter-out %.mk,$(4)) /dev/null; \
	   $(foreach mk,$(filter %.mk,$(4)),sed -e '/^[[:space:]]*#/d' -e '/^[[:space:]]*$$$$/d' $(mk);) } \
	   | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/stamps/$(2).out: $(BUILD)/$(1)/stamps/$(2).in
	@echo "== $(1) $(2)"
	@start=$$$$(date +%s); \
	{ $(5); } && \
	echo "$(2) $$$$(( $$$$(date +%s) - start )) s" >> $(BUILD)/$(1)/stamps/times.txt
	@$(if $(6),sha256sum $(6) | sha256sum > $$@,cp $$< $$@)
endef

# ----------------------------------------------------------------------------
# Level rules
# ----------------------------------------------------------------------------

# $(1) level, $(2) RTL files
define level

$(1)_BUILD   := $(BUILD)/$(1)
$(1)_CONFIG  := $(ROOT)/flow/$(1)/config.mk
$(1)_SDC     := $(ROOT)/constraints/$(1).sdc
$(1)_RESULTS := $(BUILD)/$(1)/results/asap7/$(1)/base
$(1)_NETLIST := $(BUILD)/$(1)/synth/$(1).v
$(1)_FLOW    := $(ROOT)/flow/$(1)
$(1)_COMMON  := $(ROOT)/flow/common

$(1)_ORFS = $$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$$($(1)_CONFIG) WORK_HOME=$$($(1)_BUILD) FLOW_HOME=$(FLOW_HOME) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) SDC_FILE=$$($(1)_SDC) \
    CONSTRAINTS_SDC=$$($(1)_SDC) SYNTH_NETLIST_FILES=$$($(1)_NETLIST) \
    TREE_ARGS="$$($(1)_TREE_ARGS)" \
    -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

# Synthesis
$(call stage,$(1),synth,,$(2) $$($(1)_SDC) $(ROOT)/tools/synth.tcl,\
    cd $(ROOT) && $(GATESYN) tools/synth.tcl $(1) $$($(1)_SDC) $$($(1)_BUILD)/synth $(NUM_CORES) \
        > $$($(1)_BUILD)/synth/synth.log 2>&1 || { tail -20 $$($(1)_BUILD)/synth/synth.log; exit 1; }; \
    mkdir -p $$($(1)_RESULTS) && \
    cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v && \
    cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc && \
    $$($(1)_ORFS) do-1_synth,\
    $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc)

$(BUILD)/$(1)/stamps/synth.in: | $(BUILD)/$(1)/synth
$(BUILD)/$(1)/synth:
	mkdir -p $$@

# Floorplan
$(call stage,$(1),2_1_floorplan,synth,$(ROOT)/flow/$(1)/config.mk $$(wildcard $$($(1)_FLOW)/floorplan.tcl $$($(1)_FLOW)/global_route.tcl) $$($(1)_COMMON)/scan_swap.tcl,\
    $$($(1)_ORFS) do-2_1_floorplan)
$(call stage,$(1),2_2_floorplan_macro,2_1_floorplan,$$(wildcard $$($(1)_FLOW)/macros.tcl $$($(1)_FLOW)/pins.tcl $$($(1)_FLOW)/line_slices.tcl),\
    $$($(1)_ORFS) do-2_2_floorplan_macro)
$(call stage,$(1),2_3_floorplan_tapcell,2_2_floorplan_macro,$$(wildcard $$($(1)_FLOW)/tapcell.tcl),\
    $$($(1)_ORFS) do-2_3_floorplan_tapcell)
$(call stage,$(1),2_4_floorplan_pdn,2_3_floorplan_tapcell,$$(wildcard $$($(1)_FLOW)/pdn.tcl),\
    $$($(1)_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)

# Placement; the timing repair's database becomes 3_place.odb, from which
# the clock tree starts
$(call stage,$(1),3_1_place_gp_skip_io,2_4_floorplan_pdn,$$($(1)_COMMON)/scan_stitch.tcl,\
    $$($(1)_ORFS) do-3_1_place_gp_skip_io)
$(call stage,$(1),3_2_place_iop,3_1_place_gp_skip_io,,\
    $$($(1)_ORFS) do-3_2_place_iop)
$(call stage,$(1),3_3_place_gp,3_2_place_iop,$$($(1)_COMMON)/spare_cells.tcl,\
    $$($(1)_ORFS) do-3_3_place_gp)
$(call stage,$(1),3_4_place_resized,3_3_place_gp,,\
    $$($(1)_ORFS) do-3_4_place_resized)
$(call stage,$(1),3_5_place_dp,3_4_place_resized,,\
    $$($(1)_ORFS) do-3_5_place_dp do-3_place do-3_place.sdc)
$(call stage,$(1),3_6_place_repair_timing,3_5_place_dp,,\
    $$($(1)_ORFS) do-3_6_place_repair_timing && \
    cp $$($(1)_RESULTS)/3_6_place_repair_timing.odb $$($(1)_RESULTS)/3_place.odb)

# Placed DEF and abstract, each timing view in a session of its own, from
# an SDC without the driving cells, whose arcs would enter every view
$(call stage,$(1),views,3_6_place_repair_timing,$$($(1)_COMMON)/write_views.tcl,\
    mkdir -p $$($(1)_BUILD)/views && \
    grep -v '^set_driving_cell' $$($(1)_RESULTS)/3_place.sdc > $$($(1)_BUILD)/views/$(1).sdc && \
    for view in layout slow typical fast; do \
        $$($(1)_ORFS) run RUN_SCRIPT=$$($(1)_COMMON)/write_views.tcl RUN_LOG_NAME_STEM=views_$$$$view \
            VIEW=$$$$view VIEW_DB=$$($(1)_RESULTS)/3_place.odb VIEWS_DIR=$$($(1)_BUILD)/views || exit 1; \
    done)

# Clock tree; its hooks hang the macros' clock pins on the register tree,
# source the SDC again for the tree's latency and repair
$(call stage,$(1),4_1_cts,3_6_place_repair_timing,$$($(1)_COMMON)/clock_tree_pre.tcl $$($(1)_COMMON)/clock_tree_post.tcl $(ROOT)/tools/tree.mk,\
    $$($(1)_ORFS) do-4_1_cts do-4_cts)

# Routing, global then detailed, and filler cells
$(call stage,$(1),5_1_grt,4_1_cts,$$(wildcard $$($(1)_FLOW)/global_route.tcl),\
    $$($(1)_ORFS) do-5_1_grt)
$(call stage,$(1),5_2_route,5_1_grt,$$(wildcard $$($(1)_FLOW)/macro_edges.tcl),\
    $$($(1)_ORFS) do-5_2_route)
$(call stage,$(1),5_3_fillcell,5_2_route,,\
    $$($(1)_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc)

# Final database, extraction and report, then the GDS merge
$(call stage,$(1),6_final,5_3_fillcell,,\
    $$($(1)_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
    $$($(1)_ORFS) do-gds)

# Hand-off: the final database's files, the abstract, and each timing view
# in a session of its own with the extracted wires
$(1)_FINAL = $$($(1)_BUILD)/final

$(call stage,$(1),handoff,6_final,$$($(1)_COMMON)/write_views.tcl,\
    rm -rf $$($(1)_FINAL) && mkdir -p $$($(1)_FINAL) && \
    for kind in def odb gds v spef sdc; do \
        cp $$($(1)_RESULTS)/6_final.$$$$kind $$($(1)_FINAL)/$(1).$$$$kind || exit 1; \
    done && \
    grep -v '^set_driving_cell' $$($(1)_RESULTS)/6_final.sdc > $$($(1)_FINAL)/$(1)_views.sdc && \
    for view in abstract slow typical fast; do \
        $$($(1)_ORFS) run RUN_SCRIPT=$$($(1)_COMMON)/write_views.tcl RUN_LOG_NAME_STEM=final_$$$$view \
            VIEW=$$$$view VIEW_DB=$$($(1)_RESULTS)/6_final.odb VIEW_SPEF=$$($(1)_RESULTS)/6_final.spef \
            VIEW_SDC=$$($(1)_FINAL)/$(1)_views.sdc VIEWS_DIR=$$($(1)_FINAL) || exit 1; \
    done)

# Clock tree insertion delay and skew of the final database, one session a
# corner
.PHONY: $(1)-clock-report
$(1)-clock-report: $(BUILD)/$(1)/stamps/handoff.out
	for corner in slow fast; do \
	    $$($(1)_ORFS) run RUN_SCRIPT=$$($(1)_COMMON)/report_clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree_$$$$corner \
	        CLOCK_CORNER=$$$$corner CLOCK_DB=$$($(1)_RESULTS)/6_final.odb CLOCK_SPEF=$$($(1)_RESULTS)/6_final.spef \
	        CLOCK_SDC=$$($(1)_RESULTS)/6_final.sdc || exit 1; \
	done

# Picture of the placed partition
$(call stage,$(1),picture,views,$$($(1)_COMMON)/save_picture.tcl,\
    QT_QPA_PLATFORM=offscreen $$($(1)_ORFS) run RUN_SCRIPT=$$($(1)_COMMON)/save_picture.tcl \
        RUN_LOG_NAME_STEM=picture OPENROAD_EXE=$(OPENROAD) \
        DEF_FILE=$$($(1)_BUILD)/views/$(1).def PICTURE=$$($(1)_BUILD)/place.png)

# Picture of the routed partition, with its straps, for the specification
$(call stage,$(1),route_picture,handoff,$$($(1)_COMMON)/route_picture.tcl,\
    QT_QPA_PLATFORM=offscreen $$($(1)_ORFS) run RUN_SCRIPT=$$($(1)_COMMON)/route_picture.tcl \
        RUN_LOG_NAME_STEM=route_picture OPENROAD_EXE=$(OPENROAD) \
        DEF_FILE=$$($(1)_FINAL)/$(1).def PICTURE=$$($(1)_BUILD)/route_full.png && \
    convert $$($(1)_BUILD)/route_full.png -resize 900x $$($(1)_FINAL)/$(1).png)

# Floorplan and scan targets, checked on the placed DEF or on CHECK_DEF
.PHONY: $(1)-check
$(1)-check: $(BUILD)/$(1)/stamps/views.out
	$$($(1)_ORFS) run RUN_SCRIPT=$$($(1)_COMMON)/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    OPENROAD_EXE=$(OPENROAD) DEF_FILE=$$(or $$(CHECK_DEF),$$($(1)_BUILD)/views/$(1).def)

# Placement gate: SDC queries, unconstrained endpoints, macros, supplies
.PHONY: $(1)-gate
$(1)-gate: $(BUILD)/$(1)/stamps/views.out
	$$($(1)_ORFS) run RUN_SCRIPT=$$($(1)_COMMON)/check_place.tcl RUN_LOG_NAME_STEM=check_place \
	    OPENROAD_EXE=$(OPENROAD) DEF_FILE=$$(or $$(CHECK_DEF),$$($(1)_BUILD)/views/$(1).def) \
	    CHECK_SDC=$$(or $$(CHECK_SDC),$$($(1)_SDC))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder: it runs
# in the build folder's real path, with its inputs one folder below. The
# scan outputs leave both sides, and scan_en is held at 0.
$(1)_PROOF = $$(realpath $(BUILD))/$(1)/eqcheck

$(call stage,$(1),eqcheck,3_6_place_repair_timing,$(2) $(ROOT)/tools/proof.sh $(ROOT)/flow/common/write_proof_netlist.tcl,\
    rm -rf $$($(1)_PROOF) && mkdir -p $$($(1)_PROOF)/in && \
    $$($(1)_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/write_proof_netlist.tcl RUN_LOG_NAME_STEM=proof_netlist \
        PROOF_NETLIST=$$($(1)_PROOF)/in/net.v > $$($(1)_PROOF)/netlist.log 2>&1 && \
    LEVEL=$(1) PROOF_DIR=$$($(1)_PROOF) STAGES=$$($(1)_BUILD)/synth/stages THREADS=$(NUM_CORES) \
        LIBS="$(SLOW_CELLS) $(MACRO_LIBS)" RTL="$(2)" sh $(ROOT)/tools/proof.sh)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-views $(1)-picture $(1)-equivalence
$(1)-synth:     $(BUILD)/$(1)/stamps/synth.out
$(1)-floorplan: $(BUILD)/$(1)/stamps/2_4_floorplan_pdn.out
$(1)-place:     $(BUILD)/$(1)/stamps/3_6_place_repair_timing.out
$(1)-views:     $(BUILD)/$(1)/stamps/views.out
$(1)-picture:   $(BUILD)/$(1)/stamps/picture.out
$(1)-equivalence:   $(BUILD)/$(1)/stamps/eqcheck.out

.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-handoff $(1)-route-picture
$(1)-cts:       $(BUILD)/$(1)/stamps/4_1_cts.out
$(1)-grt:       $(BUILD)/$(1)/stamps/5_1_grt.out
$(1)-route:     $(BUILD)/$(1)/stamps/5_3_fillcell.out
$(1)-final:     $(BUILD)/$(1)/stamps/6_final.out
$(1)-handoff:   $(BUILD)/$(1)/stamps/handoff.out
$(1)-route-picture: $(BUILD)/$(1)/stamps/route_picture.out

endef

IWQ_PART_RTL = $(sort $(wildcard $(ROOT)/rtl/lib/*.sv)) $(sort $(wildcard $(ROOT)/rtl/part/*.sv))

$(eval $(call level,iwq_part,$(IWQ_PART_RTL)))
